// Shift correlator. Each raw beat gives N_SHIFT masked sums of its four pixels, which add
// into a working register for the tile being scanned. When the next tile begins, the
// working sums go back to their tile group and the next tile's sums, fetched one tile
// ahead, take their place. After the last beat of a tile in line 63 the sums go out on
// corr_ and the group is written back as zero.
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

  always_comb begin
    for (int s = 0; s < N_SHIFT; s++) begin
      partial[s] = '0;
      for (int j = 0; j < 4; j++) begin
        if (window[s / N_SHIFT_X][j + s % N_SHIFT_X]) begin
          partial[s] = partial[s] + PART_W'(beat_data[8*j +: 8]);
        end
      end
    end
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
    part_center_x <= center_x[beat_line[6]];
    part_center_y <= center_y[beat_line[6]];
  end

  // working sums
  logic                            switch_tile;
  logic [N_SHIFT-1:0][SUM_W-1:0]   work;
  logic [N_SHIFT-1:0][SUM_W-1:0]   work_next;
  logic [N_SHIFT-1:0][SUM_W-1:0]   ahead;
  logic [N_SHIFT-1:0][SUM_W-1:0]   ahead_next;
  logic                            work_valid;
  logic                            work_done;
  logic [3:0]                      work_tile;
  logic [5:0]                      work_center_x;
  logic [5:0]                      work_center_y;
  logic                            output_pending;
  logic                            work_clock;
  logic                            ahead_clock;

  assign switch_tile = part_valid & part_first;

  always_comb begin
    for (int s = 0; s < N_SHIFT; s++) begin
      work_next[s] = (switch_tile ? ahead[s] : work[s]) + SUM_W'(part_sum[s]);
    end
  end

  vca_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (part_valid | restart),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (work_clock)
  );

  always_ff @(posedge work_clock) begin
    work <= clear ? '0 : work_next;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      work_valid <= 1'b0;
      work_done <= 1'b0;
      work_tile <= '0;
      work_center_x <= '0;
      work_center_y <= '0;
      output_pending <= 1'b0;
    end else begin
      output_pending <= part_valid & part_output;
      if (part_valid) begin
        work_valid <= 1'b1;
        work_done <= part_output;
        work_tile <= part_tile;
        work_center_x <= part_center_x;
        work_center_y <= part_center_y;
      end
    end
  end

  // tile groups
  logic [N_SHIFT*SUM_W-1:0] group_data [TILES];
  logic [N_SHIFT*SUM_W-1:0] write_back;
  logic [3:0]               ahead_tile;

  // a tile that has gone out on corr_ is written back as zero
  assign write_back = (clear | work_done) ? '0 : work;
  assign ahead_tile = part_tile + 4'd1;

  for (genvar g = 0; g < TILES; g++) begin : g_group
    vca_corr_group u_group (
      .clk      (clk),
      .enable   ((switch_tile & work_valid & (work_tile == 4'(g))) | restart),
      .reset    (reset),
      .scan_en  (scan_en),
      .data_in  (write_back),
      .data_out (group_data[g])
    );
  end

  // the next tile's sums, read while the current tile is scanned
  assign ahead_next = clear ? '0 : group_data[ahead_tile];

  vca_clock_gate u_ahead_gate (
    .clk       (clk),
    .enable    (switch_tile | restart),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (ahead_clock)
  );

  always_ff @(posedge ahead_clock) begin
    ahead <= ahead_next;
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
