// Natron-VCA top: four stripe partitions, step keeping, drift tracker, drain
// arbiter, class unit, candidate buffer and the register ring.
// The core reset reaches each partition through a register of its own, and
// every other input of a partition comes from a top register.
module natron_vca
  import vca_pkg::*;
(
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,

  input  logic [31:0] pix0_data,
  input  logic        pix0_valid,
  output logic        pix0_ready,
  input  logic        pix0_line,
  input  logic        pix0_tile,
  input  logic [31:0] pix1_data,
  input  logic        pix1_valid,
  output logic        pix1_ready,
  input  logic        pix1_line,
  input  logic        pix1_tile,
  input  logic [31:0] pix2_data,
  input  logic        pix2_valid,
  output logic        pix2_ready,
  input  logic        pix2_line,
  input  logic        pix2_tile,
  input  logic [31:0] pix3_data,
  input  logic        pix3_valid,
  output logic        pix3_ready,
  input  logic        pix3_line,
  input  logic        pix3_tile,

  output logic [63:0] cand_data,
  output logic        cand_valid,
  input  logic        cand_ready,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic [3:0]  ring_id,

  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int SETTINGS_W = 32 * 6 + 20 + 12;
  localparam int STATUS_W = 32 + 32 + 4 + 4 + 1 + 1 + 20;

  // resets
  logic       core_rst_n;
  logic       ring_core_rst_n;
  logic [3:0] stripe_rst_n;

  vca_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  vca_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_core_rst_n)
  );

  always_ff @(posedge clk) begin
    stripe_rst_n <= {4{core_rst_n}};
  end

  // stripe signals
  logic [3:0]                    pix_accept;
  logic [3:0]                    pix_ready;
  logic [3:0]                    corr_valid;
  logic [3:0][3:0]               corr_tile;
  logic [3:0][5:0]               corr_cx;
  logic [3:0][5:0]               corr_cy;
  logic [3:0][N_SHIFT*SUM_W-1:0] corr_sum;
  logic [3:0]                    drn_valid;
  logic [3:0]                    drn_ready;
  logic [3:0][37:0]              drn_data;
  logic [3:0]                    cfg_en;
  logic [3:0]                    cfg_hold;
  logic                          cfg_flush;
  logic                          cfg_map_we;
  logic [8:0]                    cfg_map_addr;
  logic [63:0]                   cfg_map_data;
  logic [3:0]                    sts_beat;
  logic [3:0]                    sts_idle;
  logic [3:0]                    sts_ready;
  logic [3:0]                    sts_marker_err;
  logic [3:0]                    sts_row_skip;
  logic [9:0]                    ofs_x;
  logic [9:0]                    ofs_y;

  assign pix0_ready = pix_ready[0];
  assign pix1_ready = pix_ready[1];
  assign pix2_ready = pix_ready[2];
  assign pix3_ready = pix_ready[3];

  assign pix_accept = {pix3_valid, pix2_valid, pix1_valid, pix0_valid} & pix_ready;

  // partitions, north to south
  vca_stripe u_stripe0 (
    .clk            (clk),
    .rst_n          (stripe_rst_n[0]),
    .pix_data       (pix0_data),
    .pix_valid      (pix0_valid),
    .pix_line       (pix0_line),
    .pix_tile       (pix0_tile),
    .pix_ready      (pix_ready[0]),
    .ofs_x          (ofs_x),
    .ofs_y          (ofs_y),
    .corr_valid     (corr_valid[0]),
    .corr_tile      (corr_tile[0]),
    .corr_cx        (corr_cx[0]),
    .corr_cy        (corr_cy[0]),
    .corr_sum       (corr_sum[0]),
    .drn_valid      (drn_valid[0]),
    .drn_ready      (drn_ready[0]),
    .drn_data       (drn_data[0]),
    .cfg_en         (cfg_en[0]),
    .cfg_hold       (cfg_hold[0]),
    .cfg_flush      (cfg_flush),
    .cfg_map_we     (cfg_map_we),
    .cfg_map_addr   (cfg_map_addr),
    .cfg_map_data   (cfg_map_data),
    .sts_beat       (sts_beat[0]),
    .sts_idle       (sts_idle[0]),
    .sts_ready      (sts_ready[0]),
    .sts_marker_err (sts_marker_err[0]),
    .sts_row_skip   (sts_row_skip[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  vca_stripe u_stripe1 (
    .clk            (clk),
    .rst_n          (stripe_rst_n[1]),
    .pix_data       (pix1_data),
    .pix_valid      (pix1_valid),
    .pix_line       (pix1_line),
    .pix_tile       (pix1_tile),
    .pix_ready      (pix_ready[1]),
    .ofs_x          (ofs_x),
    .ofs_y          (ofs_y),
    .corr_valid     (corr_valid[1]),
    .corr_tile      (corr_tile[1]),
    .corr_cx        (corr_cx[1]),
    .corr_cy        (corr_cy[1]),
    .corr_sum       (corr_sum[1]),
    .drn_valid      (drn_valid[1]),
    .drn_ready      (drn_ready[1]),
    .drn_data       (drn_data[1]),
    .cfg_en         (cfg_en[1]),
    .cfg_hold       (cfg_hold[1]),
    .cfg_flush      (cfg_flush),
    .cfg_map_we     (cfg_map_we),
    .cfg_map_addr   (cfg_map_addr),
    .cfg_map_data   (cfg_map_data),
    .sts_beat       (sts_beat[1]),
    .sts_idle       (sts_idle[1]),
    .sts_ready      (sts_ready[1]),
    .sts_marker_err (sts_marker_err[1]),
    .sts_row_skip   (sts_row_skip[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  vca_stripe u_stripe2 (
    .clk            (clk),
    .rst_n          (stripe_rst_n[2]),
    .pix_data       (pix2_data),
    .pix_valid      (pix2_valid),
    .pix_line       (pix2_line),
    .pix_tile       (pix2_tile),
    .pix_ready      (pix_ready[2]),
    .ofs_x          (ofs_x),
    .ofs_y          (ofs_y),
    .corr_valid     (corr_valid[2]),
    .corr_tile      (corr_tile[2]),
    .corr_cx        (corr_cx[2]),
    .corr_cy        (corr_cy[2]),
    .corr_sum       (corr_sum[2]),
    .drn_valid      (drn_valid[2]),
    .drn_ready      (drn_ready[2]),
    .drn_data       (drn_data[2]),
    .cfg_en         (cfg_en[2]),
    .cfg_hold       (cfg_hold[2]),
    .cfg_flush      (cfg_flush),
    .cfg_map_we     (cfg_map_we),
    .cfg_map_addr   (cfg_map_addr),
    .cfg_map_data   (cfg_map_data),
    .sts_beat       (sts_beat[2]),
    .sts_idle       (sts_idle[2]),
    .sts_ready      (sts_ready[2]),
    .sts_marker_err (sts_marker_err[2]),
    .sts_row_skip   (sts_row_skip[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  vca_stripe u_stripe3 (
    .clk            (clk),
    .rst_n          (stripe_rst_n[3]),
    .pix_data       (pix3_data),
    .pix_valid      (pix3_valid),
    .pix_line       (pix3_line),
    .pix_tile       (pix3_tile),
    .pix_ready      (pix_ready[3]),
    .ofs_x          (ofs_x),
    .ofs_y          (ofs_y),
    .corr_valid     (corr_valid[3]),
    .corr_tile      (corr_tile[3]),
    .corr_cx        (corr_cx[3]),
    .corr_cy        (corr_cy[3]),
    .corr_sum       (corr_sum[3]),
    .drn_valid      (drn_valid[3]),
    .drn_ready      (drn_ready[3]),
    .drn_data       (drn_data[3]),
    .cfg_en         (cfg_en[3]),
    .cfg_hold       (cfg_hold[3]),
    .cfg_flush      (cfg_flush),
    .cfg_map_we     (cfg_map_we),
    .cfg_map_addr   (cfg_map_addr),
    .cfg_map_data   (cfg_map_data),
    .sts_beat       (sts_beat[3]),
    .sts_idle       (sts_idle[3]),
    .sts_ready      (sts_ready[3]),
    .sts_marker_err (sts_marker_err[3]),
    .sts_row_skip   (sts_row_skip[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow.
  assign scan_out[19:16] = '0;

  // register ring
  logic                  access_valid;
  logic                  access_write;
  logic [11:0]           access_addr;
  logic [31:0]           access_wdata;
  logic [31:0]           access_rdata;
  logic [SETTINGS_W-1:0] ring_settings;
  logic                  settings_changed;
  logic                  ofs_written;
  logic                  flush_cmd;
  logic                  clear_cmd;
  logic                  mbox_post;
  logic                  mbox_kind;
  logic [8:0]            mbox_ring_addr;
  logic [63:0]           mbox_ring_data;
  logic                  mbox_busy;
  logic [STATUS_W-1:0]   ring_status;
  logic                  core_ready;

  vca_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_id        (ring_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  vca_registers #(
    .SETTINGS_W (SETTINGS_W),
    .STATUS_W   (STATUS_W)
  ) u_registers (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata),
    .settings         (ring_settings),
    .settings_changed (settings_changed),
    .ofs_written      (ofs_written),
    .flush_cmd        (flush_cmd),
    .clear_cmd        (clear_cmd),
    .mbox_post        (mbox_post),
    .mbox_kind        (mbox_kind),
    .mbox_addr        (mbox_ring_addr),
    .mbox_data        (mbox_ring_data),
    .mbox_busy        (mbox_busy),
    .status           (ring_status),
    .core_ready       (core_ready)
  );

  // settings in the core
  logic [SETTINGS_W-1:0] settings;
  logic                  landed;
  logic                  ofs_load;
  logic                  flush;
  logic                  clear;
  logic [3:0]            stripe_en;
  logic                  track_en;
  logic [2:0]            drift_k;
  logic [2:0]            class_k;
  logic                  cand_all;
  logic [9:0]            load_x;
  logic [9:0]            load_y;
  logic [31:0][5:0]      class_of;

  vca_settings_cdc #(.DATA_W(SETTINGS_W)) u_settings_cdc (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
    .ring_settings    (ring_settings),
    .ring_changed     (settings_changed),
    .ring_ofs_written (ofs_written),
    .ring_flush       (flush_cmd),
    .ring_clear       (clear_cmd),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .core_settings    (settings),
    .core_landed      (landed),
    .core_ofs_load    (ofs_load),
    .core_flush       (flush),
    .core_clear       (clear)
  );

  assign {class_of, load_y, load_x, cand_all, class_k, drift_k, track_en, stripe_en} = settings;

  // status back to the ring
  logic [STATUS_W-1:0] core_status;
  logic                flushing;
  logic                flush_done;
  logic [3:0]          marker_err;
  logic [3:0]          row_skip;
  logic [31:0]         contacts;
  logic [31:0]         candidates;

  assign core_status = {candidates, contacts, row_skip, marker_err, flush_done, flushing, ofs_y, ofs_x};

  vca_status_cdc #(.DATA_W(STATUS_W)) u_status_cdc (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .core_status (core_status),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_core_rst_n),
    .ring_status (ring_status)
  );

  // mailbox
  logic        class_req;
  logic        class_done;

  vca_mailbox_cdc u_mailbox_cdc (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_core_rst_n),
    .ring_post   (mbox_post),
    .ring_kind   (mbox_kind),
    .ring_addr   (mbox_ring_addr),
    .ring_data   (mbox_ring_data),
    .ring_busy   (mbox_busy),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .core_enable (landed),
    .map_we      (cfg_map_we),
    .mbox_addr   (cfg_map_addr),
    .mbox_data   (cfg_map_data),
    .class_req   (class_req),
    .class_done  (class_done)
  );

  // step keeping
  vca_step_keeper u_step_keeper (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .enable  (cfg_en),
    .restart (flush),
    .ready   (pix_ready),
    .accept  (pix_accept),
    .hold    (cfg_hold)
  );

  // drift tracking
  vca_drift_tracker u_drift_tracker (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .stripe_en  (cfg_en),
    .track_en   (track_en),
    .drift_k    (drift_k),
    .load       (ofs_load),
    .load_x     (load_x),
    .load_y     (load_y),
    .corr_valid (corr_valid),
    .corr_tile  (corr_tile),
    .corr_cx    (corr_cx),
    .corr_cy    (corr_cy),
    .corr_sum   (corr_sum),
    .ofs_x      (ofs_x),
    .ofs_y      (ofs_y)
  );

  // drain, classes and candidates
  logic        record_valid;
  logic        record_ready;
  logic [39:0] record;
  logic        drain_empty;
  logic        cand_push;
  logic [63:0] cand_record;
  logic        cand_room;
  logic        class_idle;

  vca_drain_arbiter u_drain_arbiter (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .drn_valid (drn_valid),
    .drn_data  (drn_data),
    .drn_ready (drn_ready),
    .out_valid (record_valid),
    .out_data  (record),
    .out_ready (record_ready),
    .empty     (drain_empty)
  );

  vca_class_unit u_class_unit (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .in_valid    (record_valid),
    .in_ready    (record_ready),
    .in_data     (record),
    .class_of    (class_of),
    .class_k     (class_k),
    .cand_all    (cand_all),
    .mbox_req    (class_req),
    .mbox_class  (cfg_map_addr[5:0]),
    .mbox_word   (cfg_map_data[27:0]),
    .mbox_done   (class_done),
    .cand_push   (cand_push),
    .cand_record (cand_record),
    .cand_room   (cand_room),
    .contacts    (contacts),
    .candidates  (candidates),
    .idle        (class_idle)
  );

  vca_cand_buffer u_cand_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (cand_push),
    .push_data  (cand_record),
    .room       (cand_room),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready)
  );

  // core readiness, flush and sticky flags
  vca_core_status u_core_status (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .landed         (landed),
    .stripe_en      (stripe_en),
    .flush          (flush),
    .clear          (clear),
    .sts_ready      (sts_ready),
    .sts_idle       (sts_idle),
    .sts_marker_err (sts_marker_err),
    .sts_row_skip   (sts_row_skip),
    .drn_valid      (drn_valid),
    .drain_empty    (drain_empty),
    .class_idle     (class_idle),
    .core_ready     (core_ready),
    .cfg_en         (cfg_en),
    .cfg_flush      (cfg_flush),
    .flushing       (flushing),
    .flush_done     (flush_done),
    .marker_err     (marker_err),
    .row_skip       (row_skip)
  );

endmodule
