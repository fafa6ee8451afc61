// Shift correlator. Each raw beat gives N_SHIFT masked sums of its four pixels, which add
// into the tile group of the tile being scanned. The sixteen tile groups rotate by one
// place at every tile change, so the working group is always the same one. After the last
// beat of a tile in line 63 the sums go out on corr_ and the tile comes back as zero.
module vca_correlator
  import vca_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     restart,

  input  logic                     beat_valid,
  input  logic                     beat_pending,
  input  logic [31:0]              beat_data,
  input  logic [7:0]               beat_index,
  input  logic [15:0]              beat_line,
  input  logic                     beat_line_start,
  input  logic                     beat_first_line,
  input  logic [9:0]               offset_x,
  input  logic [9:0]               offset_y,

  output logic                     take,
  output logic                     ready_next,
  output logic                     idle,

  output logic                     mask_request,
  output logic [5:0]               mask_row,
  output logic [2:0]               mask_word,
  output logic [2:0]               mask_shift,
  input  logic                     mask_grant,
  input  logic                     mask_return,
  input  logic [7:0]               mask_bits,

  output logic                     corr_valid,
  output logic [3:0]               corr_tile,
  output logic [5:0]               corr_cx,
  output logic [5:0]               corr_cy,
  output logic [N_SHIFT*SUM_W-1:0] corr_sum
);

  localparam int WINDOW = N_SHIFT_X + 3;
  localparam int PART_W = 10;

  logic                   clear;
  logic [2:0][WINDOW-1:0] window;
  logic                   active_valid;
  logic                   take_last;
  logic [1:0][5:0]        center_x;
  logic [1:0][5:0]        center_y;

  assign clear = reset | restart;
  assign take = beat_pending & active_valid;
  assign take_last = take & (beat_index == 8'd255);

  vca_corr_masks #(
    .WINDOW (WINDOW)
  ) u_masks (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .restart           (restart),
    .beat_valid        (beat_valid),
    .beat_line_start   (beat_line_start),
    .beat_first_line   (beat_first_line),
    .beat_line         (beat_line),
    .offset_x          (offset_x),
    .offset_y          (offset_y),
    .take              (take),
    .take_last         (take_last),
    .mask_request      (mask_request),
    .mask_row          (mask_row),
    .mask_word         (mask_word),
    .mask_shift        (mask_shift),
    .mask_grant        (mask_grant),
    .mask_return       (mask_return),
    .mask_bits         (mask_bits),
    .window            (window),
    .active_valid      (active_valid),
    .active_valid_next (ready_next),
    .center_x          (center_x),
    .center_y          (center_y)
  );

  // masked sums of the beat
  logic [N_SHIFT-1:0][PART_W-1:0] partial;

  for (genvar s = 0; s < N_SHIFT; s++) begin : g_partial
    logic [3:0][PART_W-1:0] masked;

    for (genvar j = 0; j < 4; j++) begin : g_pixel
      assign masked[j] = window[s / N_SHIFT_X][j + s % N_SHIFT_X] ? PART_W'(beat_data[8*j +: 8]) : '0;
    end

    assign partial[s] = masked[0] + masked[1] + masked[2] + masked[3];
  end

  // partial stage
  logic                           part_valid;
  logic [N_SHIFT-1:0][PART_W-1:0] part_sum;
  logic [3:0]                     part_tile;
  logic                           part_first;
  logic                           part_output;
  logic [5:0]                     part_center_x;
  logic [5:0]                     part_center_y;

  always_ff @(posedge clk) begin
    if (clear) begin
      part_valid <= 1'b0;
    end else begin
      part_valid <= take;
    end
    part_sum <= partial;
    part_tile <= beat_index[7:4];
    part_first <= (beat_index[3:0] == 4'd0);
    part_output <= (beat_index[3:0] == 4'd15) & (beat_line[5:0] == 6'd63);
    part_center_x <= beat_line[6] ? center_x[1] : center_x[0];
    part_center_y <= beat_line[6] ? center_y[1] : center_y[0];
  end

  // Tile groups form a ring. Group 0 holds the tile being scanned and group 1 the next
  // one. When a tile ends, every group moves down one place and the finished tile goes to
  // group 15, so no group is ever read through a multiplexer. A valid bit travels with each
  // group, and a group whose bit is 0 counts as zero, which clears the ring without
  // touching its data.
  logic [N_SHIFT*SUM_W-1:0]      ring [TILES];
  logic [TILES-1:0]              ring_valid;
  logic [N_SHIFT-1:0][SUM_W-1:0] work;
  logic [N_SHIFT-1:0][SUM_W-1:0] next_tile;
  logic [N_SHIFT-1:0][SUM_W-1:0] work_next;
  logic [N_SHIFT*SUM_W-1:0]      work_in;
  logic                          switch_tile;
  logic                          work_done;
  logic [3:0]                    work_tile;
  logic [5:0]                    work_center_x;
  logic [5:0]                    work_center_y;
  logic                          output_pending;

  assign switch_tile = part_valid & part_first;
  assign work = ring[0];
  assign next_tile = ring_valid[1] ? ring[1] : '0;

  for (genvar s = 0; s < N_SHIFT; s++) begin : g_work
    assign work_next[s] = (switch_tile ? next_tile[s] : work[s]) + SUM_W'(part_sum[s]);
  end

  assign work_in = clear ? '0 : work_next;

  vca_corr_group u_work (
    .clk      (clk),
    .enable   (part_valid | restart),
    .reset    (reset),
    .scan_en  (scan_en),
    .data_in  (work_in),
    .data_out (ring[0])
  );

  for (genvar g = 1; g < TILES; g++) begin : g_group
    vca_corr_group u_group (
      .clk      (clk),
      .enable   (switch_tile),
      .reset    (reset),
      .scan_en  (scan_en),
      .data_in  (ring[(g + 1) % TILES]),
      .data_out (ring[g])
    );
  end

  // a tile that has gone out on corr_ comes back as zero
  always_ff @(posedge clk) begin
    if (clear) begin
      ring_valid <= '0;
    end else if (switch_tile) begin
      ring_valid <= {ring_valid[0] & ~work_done, ring_valid[TILES-1:2], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      work_done <= 1'b0;
      work_tile <= '0;
      work_center_x <= '0;
      work_center_y <= '0;
      output_pending <= 1'b0;
    end else begin
      output_pending <= part_valid & part_output;
      if (part_valid) begin
        work_done <= part_output;
        work_tile <= part_tile;
        work_center_x <= part_center_x;
        work_center_y <= part_center_y;
      end
    end
  end

  // output registers
  logic output_clock;

  vca_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_pending),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  always_ff @(posedge output_clock) begin
    corr_sum <= work;
    corr_tile <= work_tile;
    corr_cx <= work_center_x;
    corr_cy <= work_center_y;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      corr_valid <= 1'b0;
    end else begin
      corr_valid <= output_pending;
    end
  end

  assign idle = ~part_valid & ~output_pending;

endmodule
