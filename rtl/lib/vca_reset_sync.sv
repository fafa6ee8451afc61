// Asynchronous active-low reset in, synchronous active-low reset out.
// Assertion is synchronous too, since no ASAP7 scan flop has a reset pin.
module vca_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  vca_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (sync_rst_n)
  );

endmodule
