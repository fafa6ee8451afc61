// Output register of the drain stream. drn_ready arrives through the partition's input
// register, so a record moves in a cycle where drn_valid is 1 and drn_ready was 1 in the
// cycle before.
module vca_drain_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [37:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [37:0] out_data
);

  assign in_ready = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      out_data <= in_data;
    end
  end

endmodule
