// Status copy from the core to the ring registers, repeated without end.
// The core holds a snapshot stable from req until the ring's ack has fallen.
module vca_status_cdc #(
  parameter int DATA_W = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [DATA_W-1:0] core_status,

  input  logic              ring_clk,
  input  logic              ring_rst_n,
  output logic [DATA_W-1:0] ring_status
);

  logic              req;
  logic              ack;
  logic              req_sync;
  logic              ack_sync;
  logic              start;
  logic              take;
  logic [DATA_W-1:0] snap;
  logic [4:0]        guard;

  // core side
  vca_sync #(.WIDTH(1)) u_core_sync (
    .clk      (clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // After a core reset we wait 31 cycles before the next snapshot, because
  // the ring may still take the old one for up to three ring_clk cycles after
  // req has fallen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      guard <= '1;
    end else if (guard != '0) begin
      guard <= guard - 5'd1;
    end
  end

  assign start = rst_n && guard == '0 && !req && !ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  // no reset, so that a core reset cannot change it under the ring's sample
  always_ff @(posedge clk) begin
    if (start) begin
      snap <= core_status;
    end
  end

  // ring side
  vca_sync #(.WIDTH(1)) u_ring_sync (
    .clk      (ring_clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  assign take = req_sync && !ack;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_status <= '0;
    end else if (take) begin
      ring_status <= snap;
    end
  end

endmodule
