// Output register of the drain stream, with a skid register behind it. A record moves in a
// cycle where drn_valid and drn_ready are both 1. drn_ready therefore goes straight into
// this register's next-state logic instead of through an input register: with both ready
// and valid registered, a record could not move in the cycle that both are 1. The skid
// register keeps the accumulator's ready a register of its own.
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

  logic        skid_valid;
  logic [37:0] skid_data;
  logic        in_take;
  logic        out_free;

  assign in_ready = ~skid_valid;
  assign in_take = in_valid & ~skid_valid;
  assign out_free = ~out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | in_take;
      skid_valid <= 1'b0;
    end else if (in_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (in_take && !out_free) begin
      skid_data <= in_data;
    end
  end

endmodule
