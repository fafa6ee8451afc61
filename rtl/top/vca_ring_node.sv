// Register ring node: every request leaves exactly two ring_clk cycles after
// it arrived, and one addressed to this node is served in between.
module vca_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  ring_id,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,

  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  logic        arrived_valid;
  logic        arrived_write;
  logic        arrived_ack;
  logic [15:0] arrived_addr;
  logic [31:0] arrived_data;
  logic        hit;

  // arrival stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      arrived_valid <= 1'b0;
      arrived_write <= 1'b0;
      arrived_ack <= 1'b0;
    end else begin
      arrived_valid <= ring_in_valid;
      arrived_write <= ring_in_write;
      arrived_ack <= ring_in_ack;
    end
  end

  always_ff @(posedge ring_clk) begin
    arrived_addr <= ring_in_addr;
    arrived_data <= ring_in_data;
  end

  // service
  assign hit = ring_rst_n && arrived_valid && arrived_addr[15:12] == ring_id;

  assign access_valid = hit;
  assign access_write = arrived_write;
  assign access_addr = arrived_addr[11:0];
  assign access_wdata = arrived_data;

  // departure stage
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_write <= 1'b0;
      ring_out_ack <= 1'b0;
    end else begin
      ring_out_valid <= arrived_valid;
      ring_out_write <= arrived_write;
      ring_out_ack <= arrived_ack || hit;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_addr <= arrived_addr;
    if (hit && !arrived_write) begin
      ring_out_data <= access_rdata;
    end else begin
      ring_out_data <= arrived_data;
    end
  end

endmodule
