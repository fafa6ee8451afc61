// Step keeping between the four stripes.
// We keep the lead in accepted beats of every enabled stripe over every other
// one and hold a stripe whose lead, plus the beat it may still take in the
// cycle before cfg_hold acts, would reach two. Beats are counted from
// pixN_valid and pixN_ready at the top's ports, because sts_beat comes a cycle
// later and that loop would let a stripe run three beats ahead at full rate.
module vca_step_keeper (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] enable,
  input  logic       restart,
  input  logic [3:0] ready,
  input  logic [3:0] accept,
  output logic [3:0] hold
);

  // lead[s][j] = beats of s minus beats of j, kept for s < j
  logic signed [2:0] lead [4][4];
  logic [3:0] hold_next;
  logic [3:0] active;
  logic [1:0] restart_q;
  logic       clear;

  // restart is the flush in the cycle in which it reaches the core. The
  // stripes still take beats of the old scan for two more cycles: the flush
  // passes the cfg_flush register and the partition's input register before
  // the pix_ready register falls. The leads and holds are cleared after the
  // last of those beats, so that the new scan starts level.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= '0;
    end else begin
      restart_q <= {restart_q[0], restart};
    end
  end
  assign clear = restart_q[1];

  // A stripe still takes beats for two cycles after cfg_en falls, so it takes
  // part while it shows pix_ready. Leads are kept while stripes are disabled,
  // so that a ring reset in mid-scan, which disables every stripe for a while,
  // loses no difference; they saturate at 3 for a stripe that stays stopped.
  assign active = enable | ready;

  // The accepts come late, from the pixel ports across the partition stack,
  // so every outcome is worked out for the three steps of each lead and the
  // accepts only select among them.
  logic signed [3:0] step_lead [4][4][3];
  logic signed [2:0] kept_lead [4][4][3];
  logic signed [2:0] lead_kept [4][4];
  logic              ahead [4][4][3];
  logic              behind [4][4][3];
  logic              up [4][4];
  logic              down [4][4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        up[s][j] = accept[s] && !accept[j];
        down[s][j] = !accept[s] && accept[j];
        for (int d = 0; d < 3; d++) begin
          step_lead[s][j][d] = 4'(lead[s][j]) + 4'(d) - 4'sd1;
          ahead[s][j][d] = step_lead[s][j][d] + signed'({3'b000, !hold[s]}) >= 4'sd2;
          behind[s][j][d] = signed'({3'b000, !hold[j]}) - step_lead[s][j][d] >= 4'sd2;
          if (step_lead[s][j][d] > 4'sd3) begin
            kept_lead[s][j][d] = 3'sd3;
          end else if (step_lead[s][j][d] < -4'sd3) begin
            kept_lead[s][j][d] = -3'sd3;
          end else begin
            kept_lead[s][j][d] = 3'(step_lead[s][j][d]);
          end
        end
        lead_kept[s][j] = up[s][j] ? kept_lead[s][j][2] : down[s][j] ? kept_lead[s][j][0] : kept_lead[s][j][1];
      end
    end

    // hold s when its lead after this cycle plus one more possible beat reaches 2
    for (int s = 0; s < 4; s++) begin
      hold_next[s] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      for (int j = s + 1; j < 4; j++) begin
        if (active[s] && active[j]) begin
          if (up[s][j] ? ahead[s][j][2] : down[s][j] ? ahead[s][j][0] : ahead[s][j][1]) begin
            hold_next[s] = 1'b1;
          end
          if (up[s][j] ? behind[s][j][2] : down[s][j] ? behind[s][j][0] : behind[s][j][1]) begin
            hold_next[j] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int j = 0; j < 4; j++) begin
        if (s < j) begin
          if (!rst_n || clear) begin
            lead[s][j] <= '0;
          end else begin
            lead[s][j] <= lead_kept[s][j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hold <= '0;
    end else begin
      hold <= hold_next;
    end
  end

endmodule
