// Drift tracker: pairs the stripes' correlation sets, fits the peak and
// filters the offset that goes back to the stripes, eleven register stages
// from corr_ to ofs_. When every enabled stripe holds a new set of one tile
// with one grid center, the sets are added shift by shift and the peak is
// searched in the center row. A stripe sends one set per 16 accepted beats, so
// the sums are held in gated banks and the later stages read them while they
// are stable.
module vca_drift_tracker
  import vca_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic [3:0]                         stripe_en,
  input  logic                               track_en,
  input  logic [2:0]                         drift_k,
  input  logic                               load,
  input  logic [9:0]                         load_x,
  input  logic [9:0]                         load_y,
  input  logic [3:0]                         corr_valid,
  input  logic [3:0][3:0]                    corr_tile,
  input  logic [3:0][5:0]                    corr_cx,
  input  logic [3:0][5:0]                    corr_cy,
  input  logic [3:0][N_SHIFT*SUM_W-1:0]      corr_sum,
  output logic [9:0]                         ofs_x,
  output logic [9:0]                         ofs_y
);

  localparam int NX = N_SHIFT_X;
  localparam int HALF = (NX - 1) / 2;
  // A tile sum is at most 64 * 64 * 255 < 2^20, so the top uses 20 of the
  // 24 bits of each sum.
  localparam int TILE_W = 20;
  localparam int HW = TILE_W + 1;
  localparam int TW = TILE_W + 2;
  localparam int BW = 8;

  // latest set of each stripe
  logic [3:0][3:0]               set_tile;
  logic [3:0][5:0]               set_cx;
  logic [3:0][5:0]               set_cy;
  logic [3:0][N_SHIFT*SUM_W-1:0] set_sum;
  logic [3:0]                    pending;

  // A disabled stripe's sums are cleared here rather than masked in front of
  // the adders, which keeps stripe_en's fanout off the sum stage.
  for (genvar s = 0; s < 4; s++) begin : g_set
    logic                     set_clk;
    logic [3:0]               tile_q;
    logic [5:0]               cx_q;
    logic [5:0]               cy_q;
    logic [N_SHIFT*SUM_W-1:0] sum_q;

    vca_clock_gate u_gate (
      .clk       (clk),
      .enable    (corr_valid[s] || !stripe_en[s]),
      .reset     (!rst_n),
      .scan_en   (scan_en),
      .gated_clk (set_clk)
    );

    always_ff @(posedge set_clk) begin
      tile_q <= corr_tile[s];
      cx_q <= corr_cx[s];
      cy_q <= corr_cy[s];
      if (stripe_en[s]) begin
        sum_q <= corr_sum[s];
      end else begin
        sum_q <= '0;
      end
    end

    assign set_tile[s] = tile_q;
    assign set_cx[s] = cx_q;
    assign set_cy[s] = cy_q;
    assign set_sum[s] = sum_q;
  end

  // pairing against the lowest enabled stripe
  logic [3:0] ref_tile;
  logic [5:0] ref_cx;
  logic [5:0] ref_cy;
  logic       complete;
  logic       centered;
  logic       fire;

  always_comb begin
    ref_tile = set_tile[3];
    ref_cx = set_cx[3];
    ref_cy = set_cy[3];
    for (int s = 2; s >= 0; s--) begin
      if (stripe_en[s]) begin
        ref_tile = set_tile[s];
        ref_cx = set_cx[s];
        ref_cy = set_cy[s];
      end
    end

    complete = stripe_en != 4'b0000;
    centered = 1'b1;
    for (int s = 0; s < 4; s++) begin
      if (stripe_en[s]) begin
        if (!pending[s] || set_tile[s] != ref_tile) begin
          complete = 1'b0;
        end
        if (set_cx[s] != ref_cx || set_cy[s] != ref_cy) begin
          centered = 1'b0;
        end
      end
    end

    fire = complete && centered && !load;
  end

  // A complete group is used up even when its centers differ.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= corr_valid | (pending & {4{!complete}});
    end
  end

  // valid chain, stages 2 to 9
  logic [9:2] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:2], fire};
    end
  end

  // pairwise and total sums of the shifts that the fit can use
  logic pair_clk;
  logic total_clk;

  vca_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (fire),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  vca_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .reset     (!rst_n),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  logic [5:0]                    pair_cx;
  logic [5:0]                    pair_cy;
  logic [5:0]                    total_cx;
  logic [5:0]                    total_cy;
  logic [2:0][NX-1:0][TW-1:0]    total;

  always_ff @(posedge pair_clk) begin
    pair_cx <= ref_cx;
    pair_cy <= ref_cy;
  end

  always_ff @(posedge total_clk) begin
    total_cx <= pair_cx;
    total_cy <= pair_cy;
  end

  for (genvar iy = 0; iy < 3; iy++) begin : g_row
    for (genvar ix = 0; ix < NX; ix++) begin : g_shift
      localparam int SHIFT = NX * iy + ix;

      if (iy == 1 || (ix >= 1 && ix <= NX - 2)) begin : g_used
        logic [3:0][TILE_W-1:0] tile_sum;
        logic [HW-1:0]          pair_north;
        logic [HW-1:0]          pair_south;
        logic [TW-1:0]          total_q;

        for (genvar s = 0; s < 4; s++) begin : g_stripe
          assign tile_sum[s] = set_sum[s][SUM_W * SHIFT +: TILE_W];
        end

        always_ff @(posedge pair_clk) begin
          pair_north <= HW'(tile_sum[0]) + HW'(tile_sum[1]);
          pair_south <= HW'(tile_sum[2]) + HW'(tile_sum[3]);
        end

        always_ff @(posedge total_clk) begin
          total_q <= TW'(pair_north) + TW'(pair_south);
        end

        assign total[iy][ix] = total_q;
      end else begin : g_unused
        assign total[iy][ix] = '0;
      end
    end
  end

  // peak search among the center row's interior shifts, first largest wins
  logic [NX-1:0] winner;
  logic [NX-1:0] peak_at;

  always_comb begin
    for (int c = 0; c < NX; c++) begin
      winner[c] = c >= 1 && c <= NX - 2;
      for (int j = 1; j <= NX - 2; j++) begin
        if (j < c && total[1][c] <= total[1][j]) begin
          winner[c] = 1'b0;
        end
        if (j > c && total[1][c] < total[1][j]) begin
          winner[c] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    peak_at <= winner;
  end

  // neighbours of the peak, and the grid position of the peak
  logic [TW-1:0]          x_lower;
  logic [TW-1:0]          x_upper;
  logic [TW-1:0]          y_lower;
  logic [TW-1:0]          y_upper;
  logic [TW-1:0]          center;
  logic signed [BW-1:0]   peak_offset;
  logic signed [BW-1:0]   base_x;
  logic signed [BW-1:0]   base_y;

  always_comb begin
    x_lower = '0;
    x_upper = '0;
    y_lower = '0;
    y_upper = '0;
    center = '0;
    peak_offset = '0;
    for (int c = 1; c <= NX - 2; c++) begin
      if (peak_at[c]) begin
        x_lower = x_lower | total[1][c - 1];
        x_upper = x_upper | total[1][c + 1];
        y_lower = y_lower | total[0][c];
        y_upper = y_upper | total[2][c];
        center = center | total[1][c];
        peak_offset = peak_offset | BW'(c - HALF);
      end
    end
  end

  always_ff @(posedge clk) begin
    base_x <= BW'(signed'(total_cx)) + peak_offset;
    base_y <= BW'(signed'(total_cy));
  end

  // fits, stages 5 to 9
  logic [4:0] x_fraction;
  logic [4:0] y_fraction;
  logic       x_negative;
  logic       y_negative;
  logic       update;

  vca_drift_fit #(.TW(TW)) u_fit_x (
    .clk      (clk),
    .lower    (x_lower),
    .peak     (center),
    .upper    (x_upper),
    .fraction (x_fraction),
    .negative (x_negative)
  );

  vca_drift_fit #(.TW(TW)) u_fit_y (
    .clk      (clk),
    .lower    (y_lower),
    .peak     (center),
    .upper    (y_upper),
    .fraction (y_fraction),
    .negative (y_negative)
  );

  // filters, stages 10 and 11
  assign update = stage_valid[9] && track_en;

  vca_drift_filter #(.BW(BW)) u_filter_x (
    .clk        (clk),
    .rst_n      (rst_n),
    .base       (base_x),
    .drift_k    (drift_k),
    .fraction   (x_fraction),
    .negative   (x_negative),
    .update     (update),
    .load       (load),
    .load_value (load_x),
    .ofs        (ofs_x)
  );

  vca_drift_filter #(.BW(BW)) u_filter_y (
    .clk        (clk),
    .rst_n      (rst_n),
    .base       (base_y),
    .drift_k    (drift_k),
    .fraction   (y_fraction),
    .negative   (y_negative),
    .update     (update),
    .load       (load),
    .load_value (load_y),
    .ofs        (ofs_y)
  );

endmodule
