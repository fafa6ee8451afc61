// Stripe partition. Every input from the top is registered once here and every output to
// the top comes from a register. The pixel port, cfg_hold and drn_ready go into their
// registers (beat register, pix_ready, drain output) through a few gates instead.
// The front end (ingress, row buffers, resampler, map fetch) feeds the contact accumulator;
// the shift correlator works on the raw beats beside it.
module vca_stripe
  import vca_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [31:0]              pix_data,
  input  logic                     pix_valid,
  input  logic                     pix_line,
  input  logic                     pix_tile,
  output logic                     pix_ready,

  input  logic [9:0]               ofs_x,
  input  logic [9:0]               ofs_y,

  output logic                     corr_valid,
  output logic [3:0]               corr_tile,
  output logic [5:0]               corr_cx,
  output logic [5:0]               corr_cy,
  output logic [N_SHIFT*SUM_W-1:0] corr_sum,

  output logic                     drn_valid,
  input  logic                     drn_ready,
  output logic [DRAIN_W-1:0]       drn_data,

  input  logic                     cfg_en,
  input  logic                     cfg_hold,
  input  logic                     cfg_flush,
  input  logic                     cfg_map_we,
  input  logic [8:0]               cfg_map_addr,
  input  logic [63:0]              cfg_map_data,

  output logic                     sts_beat,
  output logic                     sts_idle,
  output logic                     sts_ready,
  output logic                     sts_marker_err,
  output logic                     sts_row_skip,

  input  logic                     scan_en,
  input  logic [STRIPE_CHAINS-1:0] scan_in,
  output logic [STRIPE_CHAINS-1:0] scan_out
);

  // chains are stitched in the flow
  assign scan_out = '0;

  // input registers
  logic        rst_n_q;
  logic        reset;
  logic [9:0]  ofs_x_q;
  logic [9:0]  ofs_y_q;
  logic        cfg_en_q;
  logic        cfg_flush_q;
  logic        cfg_map_we_q;
  logic [8:0]  cfg_map_addr_q;
  logic [63:0] cfg_map_data_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = ~rst_n_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_en_q <= 1'b0;
      cfg_flush_q <= 1'b0;
      cfg_map_we_q <= 1'b0;
    end else begin
      cfg_en_q <= cfg_en;
      cfg_flush_q <= cfg_flush;
      cfg_map_we_q <= cfg_map_we;
    end
    ofs_x_q <= ofs_x;
    ofs_y_q <= ofs_y;
    cfg_map_addr_q <= cfg_map_addr;
    cfg_map_data_q <= cfg_map_data;
  end

  // ingress
  logic             fifo_pop;
  logic             fetch_empty;
  logic             correlator_idle;
  logic             correlator_take;
  logic             correlator_ready_next;
  logic             beat_valid;
  logic             beat_pending;
  logic [31:0]      beat_data;
  logic [7:0]       beat_index;
  logic [15:0]      beat_line;
  logic             beat_line_start;
  logic             beat_first_line;
  logic [9:0]       offset_x;
  logic [9:0]       offset_y;
  logic [1:0][3:0]  line_fraction_x;
  logic [1:0][3:0]  line_fraction_y;
  logic [1:0][5:0]  line_shift_x;
  logic [1:0][15:0] line_map_row;
  logic [1:0]       line_row_negative;
  logic [1:0]       line_first;
  logic             restart;
  logic             front_end_busy;
  logic             clear_done;

  vca_ingress u_ingress (
    .clk                   (clk),
    .reset                 (reset),
    .reset_request         (~rst_n),
    .pix_data              (pix_data),
    .pix_valid             (pix_valid),
    .pix_line              (pix_line),
    .pix_tile              (pix_tile),
    .pix_ready             (pix_ready),
    .enable                (cfg_en_q),
    .hold                  (cfg_hold),
    .flush                 (cfg_flush_q),
    .offset_x_in           (ofs_x_q),
    .offset_y_in           (ofs_y_q),
    .clear_done            (clear_done),
    .fifo_pop              (fifo_pop),
    .fetch_empty           (fetch_empty),
    .correlator_idle       (correlator_idle),
    .correlator_take       (correlator_take),
    .correlator_ready_next (correlator_ready_next),
    .beat_valid            (beat_valid),
    .beat_pending          (beat_pending),
    .beat_data             (beat_data),
    .beat_index            (beat_index),
    .beat_line             (beat_line),
    .beat_line_start       (beat_line_start),
    .beat_first_line       (beat_first_line),
    .offset_x              (offset_x),
    .offset_y              (offset_y),
    .line_fraction_x       (line_fraction_x),
    .line_fraction_y       (line_fraction_y),
    .line_shift_x          (line_shift_x),
    .line_map_row          (line_map_row),
    .line_row_negative     (line_row_negative),
    .line_first            (line_first),
    .marker_error          (sts_marker_err),
    .beat_accepted         (sts_beat),
    .restart               (restart),
    .busy                  (front_end_busy)
  );

  // row buffers and resampler
  logic [31:0] previous_data;
  logic        resampled_valid;
  logic [31:0] resampled_gray;
  logic [7:0]  resampled_index;
  logic        resampled_line_start;
  logic        resampled_parity;

  vca_row_buffers u_row_buffers (
    .clk             (clk),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_parity     (beat_line[0]),
    .beat_first_line (beat_first_line),
    .previous_data   (previous_data)
  );

  vca_resampler u_resampler (
    .clk             (clk),
    .reset           (reset),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_line_start (beat_line_start),
    .beat_parity     (beat_line[0]),
    .previous_data   (previous_data),
    .line_fraction_x (line_fraction_x),
    .line_fraction_y (line_fraction_y),
    .line_first      (line_first),
    .out_valid       (resampled_valid),
    .out_gray        (resampled_gray),
    .out_index       (resampled_index),
    .out_line_start  (resampled_line_start),
    .out_parity      (resampled_parity)
  );

  // map fetch
  logic        mask_request;
  logic [5:0]  mask_row;
  logic [2:0]  mask_word;
  logic [2:0]  mask_shift;
  logic        mask_grant;
  logic        mask_return;
  logic [7:0]  mask_bits;
  logic        acc_beat_valid;
  logic        acc_beat_ready;
  logic [3:0]  acc_beat_keep;
  logic [31:0] acc_beat_gray;
  logic [19:0] acc_beat_contact;
  logic [15:0] acc_beat_column;
  logic [15:0] acc_beat_map_line;
  logic        acc_beat_line_start;

  vca_map_fetch u_map_fetch (
    .clk               (clk),
    .reset             (reset),
    .in_valid          (resampled_valid),
    .in_gray           (resampled_gray),
    .in_index          (resampled_index),
    .in_line_start     (resampled_line_start),
    .in_parity         (resampled_parity),
    .line_shift_x      (line_shift_x),
    .line_map_row      (line_map_row),
    .line_row_negative (line_row_negative),
    .map_write         (cfg_map_we_q),
    .map_address       (cfg_map_addr_q),
    .map_data          (cfg_map_data_q),
    .mask_request      (mask_request),
    .mask_row          (mask_row),
    .mask_word         (mask_word),
    .mask_shift        (mask_shift),
    .mask_grant        (mask_grant),
    .mask_return       (mask_return),
    .mask_bits         (mask_bits),
    .beat_valid        (acc_beat_valid),
    .beat_ready        (acc_beat_ready),
    .beat_keep         (acc_beat_keep),
    .beat_gray         (acc_beat_gray),
    .beat_contact      (acc_beat_contact),
    .beat_column       (acc_beat_column),
    .beat_map_line     (acc_beat_map_line),
    .beat_line_start   (acc_beat_line_start),
    .fifo_pop          (fifo_pop),
    .fetch_empty       (fetch_empty)
  );

  // shift correlator
  vca_correlator u_correlator (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .restart         (restart),
    .beat_valid      (beat_valid),
    .beat_pending    (beat_pending),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .beat_line       (beat_line),
    .beat_line_start (beat_line_start),
    .beat_first_line (beat_first_line),
    .offset_x        (offset_x),
    .offset_y        (offset_y),
    .take            (correlator_take),
    .ready_next      (correlator_ready_next),
    .idle            (correlator_idle),
    .mask_request    (mask_request),
    .mask_row        (mask_row),
    .mask_word       (mask_word),
    .mask_shift      (mask_shift),
    .mask_grant      (mask_grant),
    .mask_return     (mask_return),
    .mask_bits       (mask_bits),
    .corr_valid      (corr_valid),
    .corr_tile       (corr_tile),
    .corr_cx         (corr_cx),
    .corr_cy         (corr_cy),
    .corr_sum        (corr_sum)
  );

  // contact accumulator
  logic               acc_idle;
  logic               acc_row_skip;
  logic               acc_drain_valid;
  logic               acc_drain_ready;
  logic [DRAIN_W-1:0] acc_drain_data;

  vca_accumulator u_accumulator (
    .clk             (clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .beat_valid      (acc_beat_valid),
    .beat_ready      (acc_beat_ready),
    .beat_keep       (acc_beat_keep),
    .beat_gray       (acc_beat_gray),
    .beat_contact    (acc_beat_contact),
    .beat_column     (acc_beat_column),
    .beat_map_line   (acc_beat_map_line),
    .beat_line_start (acc_beat_line_start),
    .flush           (restart),
    .idle            (acc_idle),
    .clear_done      (clear_done),
    .row_skip        (acc_row_skip),
    .drn_valid       (acc_drain_valid),
    .drn_ready       (acc_drain_ready),
    .drn_data        (acc_drain_data)
  );

  vca_drain_port u_drain_port (
    .clk       (clk),
    .reset     (reset),
    .in_valid  (acc_drain_valid),
    .in_ready  (acc_drain_ready),
    .in_data   (acc_drain_data),
    .out_valid (drn_valid),
    .out_ready (drn_ready),
    .out_data  (drn_data)
  );

  // status registers
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_idle <= 1'b0;
      sts_ready <= 1'b0;
      sts_row_skip <= 1'b0;
    end else begin
      sts_idle <= acc_idle & ~front_end_busy & ~drn_valid;
      sts_ready <= clear_done;
      sts_row_skip <= acc_row_skip;
    end
  end

endmodule
