// Sums of one tile column, clocked only when the tile is written back or cleared.
module vca_corr_group
  import vca_pkg::*;
(
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic [N_SHIFT*SUM_W-1:0] data_in,
  output logic [N_SHIFT*SUM_W-1:0] data_out
);

  logic group_clock;

  vca_clock_gate u_gate (
    .clk       (clk),
    .enable    (enable),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (group_clock)
  );

  always_ff @(posedge group_clock) begin
    data_out <= data_in;
  end

endmodule
