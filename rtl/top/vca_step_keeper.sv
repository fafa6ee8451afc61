// Step keeping between the four stripes.
// We keep the accepted-beat lead of every enabled stripe over every other one
// and hold the pix_ready of a stripe that could otherwise get more than two
// beats ahead. A stripe drops pix_ready one cycle after cfg_hold, so one more
// beat can still be accepted after the decision, and the rule counts it
// whenever the stripe is not already held.
module vca_step_keeper (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] enable,
  input  logic       restart,
  input  logic [3:0] accept,
  output logic [3:0] hold
);

  // lead[s][j] = beats of s minus beats of j, kept for s < j
  logic signed [2:0] lead [4][4];
  logic signed [3:0] lead_next [4][4];
  logic [3:0] hold_next;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        lead_next[s][j] = '0;
        if (s < j) begin
          lead_next[s][j] = 4'(lead[s][j]) + signed'({3'b000, accept[s]}) - signed'({3'b000, accept[j]});
        end
      end
    end

    // hold s when its lead after this cycle plus one more possible beat reaches 2
    for (int s = 0; s < 4; s++) begin
      hold_next[s] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (s < j) begin
          if (enable[s] && enable[j] && (lead_next[s][j] + signed'({3'b000, !hold[s]}) >= 4'sd2)) begin
            hold_next[s] = 1'b1;
          end
        end
        if (j < s) begin
          if (enable[s] && enable[j] && (signed'({3'b000, !hold[s]}) - lead_next[j][s] >= 4'sd2)) begin
            hold_next[s] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        if (s < j) begin
          if (!rst_n || restart || !enable[s] || !enable[j]) begin
            lead[s][j] <= '0;
          end else begin
            lead[s][j] <= 3'(lead_next[s][j]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      hold <= '0;
    end else begin
      hold <= hold_next;
    end
  end

endmodule
