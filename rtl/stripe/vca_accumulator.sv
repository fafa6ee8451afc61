// Contact accumulator of a stripe. Each beat passes a skid register, the row
// decision, the merge of equal contacts and the issue stage, which hands every
// bank one update per cycle. The four banks add in a one-cycle
// read-modify-write with forwarding. Finished cell rows drain on the back of
// pixel updates and by a sweep of free bank cycles, through a queue per bank
// into the drain FIFO.
module vca_accumulator
  import vca_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,   // unused, the accumulator has no clock gate

  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic [3:0]  beat_keep,
  input  logic [31:0] beat_gray,
  input  logic [19:0] beat_contact,
  input  logic [15:0] beat_column,
  input  logic [15:0] beat_map_line,
  input  logic        beat_line_start,

  input  logic        flush,
  output logic        idle,
  output logic        clear_done,
  output logic        row_skip,

  output logic        drn_valid,
  input  logic        drn_ready,
  output logic [37:0] drn_data
);

  localparam int DRAIN_DEPTH = 4;

  typedef struct packed {
    logic [3:0]      keep;
    logic [3:0][7:0] gray;
    logic [3:0][4:0] contact;
    logic [3:0][3:0] column;
    logic [15:0]     map_line;
    logic            line_start;
  } beat_t;

  // clear after reset
  logic [6:0] clear_word;
  logic       clearing;
  logic       clear_last;

  assign clearing = !clear_done;
  assign clear_last = clearing && clear_word == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_word <= 7'd0;
      clear_done <= 1'b0;
    end else if (clearing) begin
      clear_word <= clear_word + 7'd1;
      clear_done <= clear_last;
    end
  end

  // skid and decide registers
  beat_t incoming;
  beat_t skid_beat;
  beat_t decide_beat;
  logic  skid_valid;
  logic  decide_valid;
  logic  decide_wait;
  logic  decide_fire;
  logic  decide_free;
  logic  transfer;
  logic  skid_valid_next;
  logic  flush_hold;
  logic  merge_ready;

  assign incoming = {beat_keep, beat_gray, beat_contact, beat_column, beat_map_line, beat_line_start};
  assign transfer = beat_valid && beat_ready;
  assign decide_fire = decide_valid && !decide_wait && merge_ready;
  assign decide_free = !decide_valid || decide_fire;
  assign skid_valid_next = !decide_free && (skid_valid || transfer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      decide_valid <= 1'b0;
      beat_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      if (decide_free) begin
        decide_valid <= skid_valid || transfer;
      end
      beat_ready <= (clear_done || clear_last) && !skid_valid_next && !flush_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_free) begin
      decide_beat <= skid_valid ? skid_beat : incoming;
    end
    if (!decide_free && transfer) begin
      skid_beat <= incoming;
    end
  end

  // row decision
  logic            decide_accept;
  logic            decide_parity;
  logic            rows_empty;
  logic [1:0]      drain_enable;
  logic            sweep_active;
  logic            sweep_parity;
  logic            merge_valid;
  logic            merge_parity;
  logic [3:0]      slot_valid;
  logic            issue_busy;
  logic            issue_parity;
  logic [3:0][1:0] update_busy;
  logic [3:0][1:0] filled;
  logic [3:0][1:0] emptied;

  vca_acc_rows u_rows (
    .clk             (clk),
    .rst_n           (rst_n),
    .beat_valid      (decide_valid),
    .beat_line_start (decide_beat.line_start),
    .beat_map_line   (decide_beat.map_line),
    .beat_kept       (decide_beat.keep != 4'd0),
    .beat_fire       (decide_fire),
    .beat_wait       (decide_wait),
    .beat_accept     (decide_accept),
    .beat_parity     (decide_parity),
    .row_skip        (row_skip),
    .flush           (flush),
    .front_empty     (!skid_valid && !decide_valid),
    .flush_hold      (flush_hold),
    .merge_busy      (merge_valid && slot_valid != 4'd0),
    .merge_parity    (merge_parity),
    .issue_busy      (issue_busy),
    .issue_parity    (issue_parity),
    .update_busy     (update_busy),
    .filled          (filled),
    .emptied         (emptied),
    .drain_enable    (drain_enable),
    .sweep_active    (sweep_active),
    .sweep_parity    (sweep_parity),
    .rows_empty      (rows_empty)
  );

  // merge
  logic [3:0][3:0] slot_bank;
  logic [3:0][6:0] slot_word;
  logic [3:0][9:0] slot_sum;
  logic [3:0][2:0] slot_count;
  logic [1:0]      slot_extra;
  logic            issue_ready;

  assign merge_ready = !merge_valid || issue_ready;

  vca_acc_merge u_merge (
    .clk          (clk),
    .rst_n        (rst_n),
    .load         (decide_fire),
    .keep         (decide_beat.keep & {4{decide_accept}}),
    .gray         (decide_beat.gray),
    .contact      (decide_beat.contact),
    .column       (decide_beat.column),
    .parity       (decide_parity),
    .issue_ready  (issue_ready),
    .merge_valid  (merge_valid),
    .merge_parity (merge_parity),
    .slot_valid   (slot_valid),
    .slot_bank    (slot_bank),
    .slot_word    (slot_word),
    .slot_sum     (slot_sum),
    .slot_count   (slot_count),
    .slot_extra   (slot_extra)
  );

  // issue
  logic [3:0]      update_valid;
  logic [3:0][6:0] update_word;
  logic [3:0][9:0] update_sum;
  logic [3:0][2:0] update_count;

  vca_acc_issue u_issue (
    .clk          (clk),
    .rst_n        (rst_n),
    .merge_valid  (merge_valid),
    .merge_parity (merge_parity),
    .slot_valid   (slot_valid),
    .slot_bank    (slot_bank),
    .slot_word    (slot_word),
    .slot_sum     (slot_sum),
    .slot_count   (slot_count),
    .slot_extra   (slot_extra),
    .issue_ready  (issue_ready),
    .issue_busy   (issue_busy),
    .issue_parity (issue_parity),
    .update_valid (update_valid),
    .update_word  (update_word),
    .update_sum   (update_sum),
    .update_count (update_count)
  );

  // banks
  logic [3:0]       bank_busy;
  logic [3:0]       record_valid;
  logic [3:0][37:0] record_data;
  logic [3:0]       record_pop;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    vca_acc_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk           (clk),
      .rst_n         (rst_n),
      .clearing      (clearing),
      .clear_word    (clear_word),
      .update_valid  (update_valid[b]),
      .update_word   (update_word[b]),
      .update_parity (issue_parity),
      .update_sum    (update_sum[b]),
      .update_count  (update_count[b]),
      .drain_enable  (drain_enable),
      .sweep_active  (sweep_active),
      .sweep_parity  (sweep_parity),
      .busy          (bank_busy[b]),
      .busy_update   (update_busy[b]),
      .filled        (filled[b]),
      .emptied       (emptied[b]),
      .record_valid  (record_valid[b]),
      .record_data   (record_data[b]),
      .record_pop    (record_pop[b])
    );
  end

  // drain FIFO
  logic        drain_full;
  logic        drain_push;
  logic [37:0] drain_data;

  vca_acc_drain_arbiter u_drain_arbiter (
    .clk          (clk),
    .rst_n        (rst_n),
    .request      (record_valid),
    .request_data (record_data),
    .room         (!drain_full),
    .grant        (record_pop),
    .out_valid    (drain_push),
    .out_data     (drain_data)
  );

  vca_acc_drain_fifo #(
    .WIDTH (DRAIN_W),
    .DEPTH (DRAIN_DEPTH)
  ) u_drain_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (drain_push),
    .push_data  (drain_data),
    .pop        (drn_valid && drn_ready),
    .head_valid (drn_valid),
    .head_data  (drn_data),
    .full       (drain_full)
  );

  assign idle = clear_done && rows_empty && !skid_valid && !decide_valid && !merge_valid
                && !issue_busy && bank_busy == 4'd0 && !drn_valid;

endmodule
