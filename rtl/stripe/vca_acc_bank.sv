// One accumulator bank, a 128 x 64 register file with a one-cycle
// read-modify-write. Each word holds one contact of one column for both
// cell-row parities. A pixel update adds into its own entry and drains the
// other one when that row is finished, and cycles with no update sweep the
// finished parity word by word. Drained entries wait in a short queue, and a
// drain is issued only against a queue credit, so the queue never overflows.
module vca_acc_bank
  import vca_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // clear after reset
  input  logic        clearing,
  input  logic [6:0]  clear_word,

  // pixel update from the issue stage
  input  logic        update_valid,
  input  logic [6:0]  update_word,
  input  logic        update_parity,
  input  logic [9:0]  update_sum,
  input  logic [2:0]  update_count,

  // drain control from the row state
  input  logic [1:0]  drain_enable,
  input  logic        sweep_active,
  input  logic        sweep_parity,

  // state for the row logic
  output logic        busy,
  output logic [1:0]  busy_update,
  output logic [1:0]  filled,
  output logic [1:0]  emptied,

  // drain records
  output logic        record_valid,
  output logic [37:0] record_data,
  input  logic        record_pop
);

  localparam int ENTRY_W = 32;
  localparam int QUEUE_DEPTH = 2;

  // issue
  logic [1:0] credits;
  logic       credit_available;
  logic [6:0] sweep_word;
  logic       sweep_issue;
  logic       op_valid;
  logic [6:0] op_word;
  logic       op_drain;
  logic       op_drain_parity;

  assign credit_available = credits != 2'd0;
  assign sweep_issue = !update_valid && sweep_active && credit_available && !clearing;
  assign op_valid = update_valid || sweep_issue;
  assign op_word = update_valid ? update_word : sweep_word;
  assign op_drain_parity = update_valid ? !update_parity : sweep_parity;
  assign op_drain = update_valid ? drain_enable[!update_parity] && credit_available : sweep_issue;

  // read-modify-write stage
  logic        rmw_valid;
  logic [6:0]  rmw_word;
  logic        rmw_update;
  logic        rmw_update_parity;
  logic [9:0]  rmw_sum;
  logic [2:0]  rmw_count;
  logic        rmw_drain;
  logic        rmw_drain_parity;
  logic        rmw_forward;
  logic [1:0]  rmw_add;
  logic [1:0]  rmw_clear;
  logic [63:0] forward_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_valid <= 1'b0;
      rmw_update <= 1'b0;
      rmw_drain <= 1'b0;
      rmw_forward <= 1'b0;
      rmw_add <= 2'b00;
      rmw_clear <= 2'b00;
    end else begin
      rmw_valid <= op_valid;
      rmw_update <= update_valid;
      rmw_drain <= op_drain;
      rmw_forward <= rmw_valid && op_word == rmw_word;
      rmw_add[0] <= update_valid && !update_parity;
      rmw_add[1] <= update_valid && update_parity;
      rmw_clear[0] <= op_drain && !op_drain_parity;
      rmw_clear[1] <= op_drain && op_drain_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      rmw_word <= op_word;
      rmw_update_parity <= update_parity;
      rmw_drain_parity <= op_drain_parity;
      rmw_sum <= update_sum;
      rmw_count <= update_count;
    end
  end

  // register file
  logic [63:0] read_word;
  logic [63:0] write_word;
  logic [63:0] write_mask;
  logic [6:0]  write_address;

  assign write_address = clearing ? clear_word : rmw_word;
  assign write_mask = clearing ? '1 : {{32{rmw_add[1] | rmw_clear[1]}}, {32{rmw_add[0] | rmw_clear[0]}}};

  vca_regfile_128x64 u_regfile (
    .clk   (clk),
    .ren   (op_valid),
    .raddr (op_word),
    .rdata (read_word),
    .wen   (clearing | rmw_valid),
    .waddr (write_address),
    .wdata (write_word),
    .wmask (write_mask)
  );

  // forwarding and add
  logic [63:0]          current_word;
  logic [ENTRY_W-1:0]   target;
  logic [ENTRY_W-1:0]   other;
  logic [ACC_SUM_W:0]   sum_raw;
  logic [ACC_CNT_W:0]   count_raw;
  logic [ACC_SUM_W-1:0] sum_new;
  logic [ACC_CNT_W-1:0] count_new;
  logic [ENTRY_W-1:0]   entry_new;

  assign current_word = rmw_forward ? forward_word : read_word;
  assign target = rmw_update_parity ? current_word[63:32] : current_word[31:0];
  assign other = rmw_drain_parity ? current_word[63:32] : current_word[31:0];

  assign sum_raw = {1'b0, target[27:10]} + (ACC_SUM_W + 1)'(rmw_sum);
  assign count_raw = {1'b0, target[9:0]} + (ACC_CNT_W + 1)'(rmw_count);
  assign sum_new = sum_raw[ACC_SUM_W] ? '1 : sum_raw[ACC_SUM_W-1:0];
  assign count_new = count_raw[ACC_CNT_W] ? '1 : count_raw[ACC_CNT_W-1:0];
  assign entry_new = {4'b0000, sum_new, count_new};

  assign write_word[63:32] = entry_new & {ENTRY_W{rmw_add[1]}};
  assign write_word[31:0] = entry_new & {ENTRY_W{rmw_add[0]}};

  // The forwarding register keeps the whole word as written, both entries,
  // because the next update of the same word may target either of them.
  always_ff @(posedge clk) begin
    if (rmw_valid) begin
      forward_word[63:32] <= rmw_add[1] ? entry_new : current_word[63:32] & {ENTRY_W{!rmw_clear[1]}};
      forward_word[31:0] <= rmw_add[0] ? entry_new : current_word[31:0] & {ENTRY_W{!rmw_clear[0]}};
    end
  end

  // drain of the other entry
  logic       other_full;
  logic       push;
  logic [4:0] contact;
  logic       queue_full;

  assign other_full = other[9:0] != '0;
  assign push = rmw_valid && rmw_drain && other_full;

  vca_acc_contact_rebuild u_contact_rebuild (
    .bank    (BANK),
    .word    (rmw_word),
    .contact (contact)
  );

  vca_acc_drain_fifo #(
    .WIDTH (DRAIN_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  ({rmw_drain_parity, rmw_word[6:3], contact, other[27:0]}),
    .pop        (record_pop),
    .head_valid (record_valid),
    .head_data  (record_data),
    .full       (queue_full)
  );

  always_ff @(posedge clk) begin
    if (rst_n && push && !record_pop) begin
      assert (!queue_full);
    end
    if (rst_n && update_valid) begin
      assert (!drain_enable[update_parity]);
    end
  end

  // Every drain issued holds a credit until its entry is found empty or has
  // left the queue.
  logic credit_return;

  assign credit_return = rmw_valid && rmw_drain && !other_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(QUEUE_DEPTH);
    end else begin
      credits <= credits - 2'(op_drain) + 2'(credit_return) + 2'(record_pop);
    end
  end

  // sweep pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_word <= 7'd0;
    end else if (sweep_issue) begin
      sweep_word <= sweep_word + 7'd1;
    end
  end

  // occupancy events, one cycle after the write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= 2'b00;
      emptied <= 2'b00;
    end else begin
      filled[0] <= rmw_valid && rmw_update && !rmw_update_parity && target[9:0] == '0;
      filled[1] <= rmw_valid && rmw_update && rmw_update_parity && target[9:0] == '0;
      emptied[0] <= push && !rmw_drain_parity;
      emptied[1] <= push && rmw_drain_parity;
    end
  end

  assign busy_update = rmw_add;
  assign busy = rmw_valid || record_valid || filled != 2'b00 || emptied != 2'b00;

endmodule
