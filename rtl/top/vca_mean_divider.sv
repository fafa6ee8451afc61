// Mean of a contact, min(4095, (16 * sum) / count), in 8.4 fixed point.
// An input stage forms 3, 5 and 7 times the count; the divider then takes
// three quotient bits a cycle for four cycles, and takes the next record in
// the cycle its result moves to the output register.
module vca_mean_divider #(
  parameter int TAG_W = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [17:0]      in_sum,
  input  logic [9:0]       in_count,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [11:0]      out_mean,
  output logic [TAG_W-1:0] out_tag,
  output logic             empty
);

  // input stage
  logic             staged;
  logic [9:0]       staged_count;
  logic [11:0]      staged_triple;
  logic [12:0]      staged_five;
  logic [12:0]      staged_seven;
  logic             staged_saturated;
  logic [9:0]       staged_high;
  logic [11:0]      staged_low;
  logic [TAG_W-1:0] staged_tag;
  logic             load;

  // The input stage takes a record only when empty, which keeps the divider's
  // state off the arbiter's grant path; a record every two cycles is still
  // twice what the divider takes.
  assign in_ready = !staged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else if (!staged) begin
      staged <= in_valid;
    end else if (load) begin
      staged <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!staged && in_valid) begin
      staged_count <= in_count;
      staged_triple <= 12'(in_count) + 12'({in_count, 1'b0});
      staged_five <= 13'(in_count) + 13'({in_count, 2'b00});
      staged_seven <= 13'({in_count, 3'b000}) - 13'(in_count);
      staged_saturated <= in_sum[17:8] >= in_count;
      staged_high <= in_sum[17:8];
      staged_low <= {in_sum[7:0], 4'b0000};
      staged_tag <= in_tag;
    end
  end

  // radix-8 division
  logic             busy;
  logic [1:0]       step;
  logic [9:0]       divisor;
  logic [11:0]      triple;
  logic [12:0]      five;
  logic [12:0]      seven;
  logic             saturated;
  logic [9:0]       remainder;
  logic [11:0]      low;
  logic [8:0]       quotient;
  logic [TAG_W-1:0] tag;
  logic [12:0]      wide;
  logic [7:1][12:0] multiple;
  logic [2:0]       digit;
  logic [12:0]      rest;
  logic             finish;
  logic             deliver;

  assign wide = {remainder, low[11:9]};

  assign multiple[1] = 13'(divisor);
  assign multiple[2] = 13'({divisor, 1'b0});
  assign multiple[3] = 13'(triple);
  assign multiple[4] = 13'({divisor, 2'b00});
  assign multiple[5] = five;
  assign multiple[6] = 13'({triple, 1'b0});
  assign multiple[7] = seven;

  always_comb begin
    digit = 3'd0;
    rest = wide;
    for (int j = 1; j <= 7; j++) begin
      if (wide >= multiple[j]) begin
        digit = 3'(j);
        rest = wide - multiple[j];
      end
    end
  end

  // A result moves only into an empty output register, so that the consumer's
  // ready stays off the divider's load enables. The consumer takes a result
  // within three cycles, so this costs no throughput.
  assign finish = busy && step == 2'd3;
  assign deliver = finish && !out_valid;
  assign load = staged && (!busy || deliver);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (load) begin
      busy <= 1'b1;
      step <= '0;
    end else if (deliver) begin
      busy <= 1'b0;
    end else if (busy && !finish) begin
      step <= step + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      divisor <= staged_count;
      triple <= staged_triple;
      five <= staged_five;
      seven <= staged_seven;
      saturated <= staged_saturated;
      remainder <= staged_high;
      low <= staged_low;
      tag <= staged_tag;
    end else if (busy && !finish) begin
      remainder <= rest[9:0];
      low <= {low[8:0], 3'b000};
      quotient <= {quotient[5:0], digit};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (deliver) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (deliver) begin
      out_mean <= saturated ? 12'hFFF : {quotient, digit};
      out_tag <= tag;
    end
  end

  assign empty = !staged && !busy && !out_valid;

endmodule
