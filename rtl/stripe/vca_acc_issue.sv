// Issue stage of the accumulator: holds one merged beat and hands each bank
// its first pending update every cycle. A beat with several updates on one
// bank stays here for that many cycles, which holds the stages before it.
module vca_acc_issue (
  input  logic            clk,
  input  logic            rst_n,

  // merged beat
  input  logic            merge_valid,
  input  logic            merge_parity,
  input  logic [3:0]      slot_valid,
  input  logic [3:0][3:0] slot_bank,
  input  logic [3:0][6:0] slot_word,
  input  logic [3:0][9:0] slot_sum,
  input  logic [3:0][2:0] slot_count,
  input  logic [1:0]      slot_extra,
  output logic            issue_ready,

  // state for the row logic
  output logic            issue_busy,
  output logic            issue_parity,

  // one update per bank
  output logic [3:0]      update_valid,
  output logic [3:0][6:0] update_word,
  output logic [3:0][9:0] update_sum,
  output logic [3:0][2:0] update_count
);

  logic            issue_valid;
  logic [3:0]      pending;
  logic [15:0]     bank;
  logic [3:0][6:0] word;
  logic [3:0][9:0] sum;
  logic [3:0][2:0] count;
  logic [1:0]      extra;
  logic            load;

  assign issue_ready = !issue_valid || extra == 2'd0;
  assign load = merge_valid && issue_ready;
  assign issue_busy = issue_valid && pending != 4'd0;

  // First pending update of each bank. The slot banks and the picks are kept
  // flat (slot j on bank b in bank[4*j + b], bank b takes slot j in
  // pick[4*b + j]) because Icarus takes a run-time index only in the last
  // dimension of a packed vector.
  logic [15:0] pick;
  logic [3:0]  issued;

  always_comb begin
    pick = '0;
    for (int b = 0; b < 4; b++) begin
      for (int j = 3; j >= 0; j--) begin
        if (pending[j] && bank[4*j + b]) begin
          pick[4*b +: 4] = 4'b0001 << j;
        end
      end
    end
  end

  always_comb begin
    issued = 4'd0;
    for (int b = 0; b < 4; b++) begin
      issued = issued | pick[4*b +: 4];
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      update_valid[b] = pick[4*b +: 4] != 4'd0;
      update_word[b] = '0;
      update_sum[b] = '0;
      update_count[b] = '0;
      for (int j = 0; j < 4; j++) begin
        update_word[b] = update_word[b] | (word[j] & {7{pick[4*b + j]}});
        update_sum[b] = update_sum[b] | (sum[j] & {10{pick[4*b + j]}});
        update_count[b] = update_count[b] | (count[j] & {3{pick[4*b + j]}});
      end
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      pending <= 4'd0;
      extra <= 2'd0;
    end else if (issue_ready) begin
      issue_valid <= load;
      pending <= load ? slot_valid : 4'd0;
      extra <= load ? slot_extra : 2'd0;
    end else begin
      pending <= pending & ~issued;
      extra <= extra - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      bank <= slot_bank;
      word <= slot_word;
      sum <= slot_sum;
      count <= slot_count;
      issue_parity <= merge_parity;
    end
  end

endmodule
