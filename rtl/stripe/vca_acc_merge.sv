// Merge stage of the accumulator. Pixels of one beat with the same column and
// contact become one update, led by the first of them. The key compares and
// bank selects are made on the decide stage and registered here. The merged
// sums and counts and the number of extra bank cycles of the beat go on to
// the issue stage.
module vca_acc_merge (
  input  logic            clk,
  input  logic            rst_n,

  // beat from the decide stage
  input  logic            load,
  input  logic [3:0]      keep,
  input  logic [3:0][7:0] gray,
  input  logic [3:0][4:0] contact,
  input  logic [3:0][3:0] column,
  input  logic            parity,

  // toward the issue stage
  input  logic            issue_ready,
  output logic            merge_valid,
  output logic            merge_parity,
  output logic [3:0]      slot_valid,
  output logic [3:0][3:0] slot_bank,
  output logic [3:0][6:0] slot_word,
  output logic [3:0][9:0] slot_sum,
  output logic [3:0][2:0] slot_count,
  output logic [1:0]      slot_extra
);

  // Key compares and bank select. Pair flags are kept flat (pixels i and j
  // in bit 4*i + j) because Icarus takes a run-time index only in the last
  // dimension of a packed vector.
  logic [15:0]     same_key;
  logic [3:0][1:0] bank;
  logic [3:0][6:0] word;

  always_comb begin
    same_key = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        same_key[4*i + j] = ({column[i], contact[i]} == {column[j], contact[j]});
      end
    end
  end

  for (genvar j = 0; j < 4; j++) begin : g_bank
    vca_acc_bank_select u_bank_select (
      .contact (contact[j]),
      .column  (column[j]),
      .bank    (bank[j])
    );

    assign word[j] = {column[j], contact[j][4:2]};
  end

  // merge register
  logic [3:0]      merge_keep;
  logic [3:0][7:0] merge_gray;
  logic [3:0][6:0] merge_word;
  logic [15:0]     merge_bank;
  logic [15:0]     merge_same;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else if (load) begin
      merge_valid <= 1'b1;
    end else if (issue_ready) begin
      merge_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      merge_keep <= keep;
      merge_gray <= gray;
      merge_parity <= parity;
      merge_same <= same_key;
      merge_word <= word;
      for (int j = 0; j < 4; j++) begin
        merge_bank[4*j +: 4] <= 4'b0001 << bank[j];
      end
    end
  end

  // leaders
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_valid[j] = merge_keep[j];
      for (int i = 0; i < j; i++) begin
        if (merge_keep[i] && merge_same[4*i + j]) begin
          slot_valid[j] = 1'b0;
        end
      end
    end
  end

  // merged sums and counts
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      slot_sum[j] = {2'b00, merge_gray[j]};
      slot_count[j] = 3'd1;
      for (int i = j + 1; i < 4; i++) begin
        if (merge_keep[i] && merge_same[4*j + i]) begin
          slot_sum[j] = slot_sum[j] + {2'b00, merge_gray[i]};
          slot_count[j] = slot_count[j] + 3'd1;
        end
      end
    end
  end

  assign slot_bank = merge_bank;
  assign slot_word = merge_word;

  // extra bank cycles: the largest number of updates on one bank, less one
  logic [3:0][2:0] bank_load;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_load[b] = 3'd0;
      for (int j = 0; j < 4; j++) begin
        bank_load[b] = bank_load[b] + {2'b00, slot_valid[j] & merge_bank[4*j + b]};
      end
    end
  end

  always_comb begin
    slot_extra = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (bank_load[b] > 3'd1 && bank_load[b] - 3'd1 > {1'b0, slot_extra}) begin
        slot_extra = 2'(bank_load[b] - 3'd1);
      end
    end
  end

endmodule
