// Round-robin choice of one bank queue per cycle into the drain FIFO
module vca_acc_drain_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       request,
  input  logic [3:0][37:0] request_data,
  input  logic             room,
  output logic [3:0]       grant,
  output logic             out_valid,
  output logic [37:0]      out_data
);

  logic [1:0] last;

  always_comb begin
    grant = 4'd0;
    for (int k = 3; k >= 0; k--) begin
      if (room && request[2'(last + 2'(k) + 2'd1)]) begin
        grant = 4'b0001 << 2'(last + 2'(k) + 2'd1);
      end
    end
  end

  always_comb begin
    out_data = '0;
    for (int b = 0; b < 4; b++) begin
      out_data = out_data | (request_data[b] & {38{grant[b]}});
    end
  end

  assign out_valid = grant != 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (grant[b]) begin
          last <= 2'(b);
        end
      end
    end
  end

endmodule
