// Parabola fit along one axis, five register stages.
// With a, b, c the lower neighbour, the peak and the upper neighbour we form
// N = c - a and E = 2b - a - c (so D = 2E), then q = min(16, (16|N| + E) / 2E)
// by a restoring division with two quotient bits a stage. A fit with no
// maximum (E <= 0) gives q = 16, or 0 when N = 0. The result is q with the
// sign of N, in 1/16 pixel.
module vca_drift_fit #(
  parameter int TW = 26
) (
  input  logic          clk,
  input  logic [TW-1:0] lower,
  input  logic [TW-1:0] peak,
  input  logic [TW-1:0] upper,
  output logic [4:0]    fraction,
  output logic          negative
);

  localparam int NW = TW + 1;
  localparam int EW = TW + 2;
  localparam int XW = TW + 6;

  // stage 1: difference and outer sum
  logic signed [NW-1:0] diff1;
  logic        [NW-1:0] outer1;
  logic        [TW-1:0] peak1;

  always_ff @(posedge clk) begin
    diff1 <= signed'(NW'(upper)) - signed'(NW'(lower));
    outer1 <= NW'(upper) + NW'(lower);
    peak1 <= peak;
  end

  // stage 2: curvature and magnitude
  logic signed [EW-1:0] curve2;
  logic        [TW-1:0] magnitude2;
  logic                 negative2;
  logic                 zero2;

  always_ff @(posedge clk) begin
    curve2 <= signed'(EW'({peak1, 1'b0})) - signed'(EW'(outer1));
    negative2 <= diff1 < 0;
    zero2 <= diff1 == '0;
    if (diff1 < 0) begin
      magnitude2 <= TW'(-diff1);
    end else begin
      magnitude2 <= TW'(diff1);
    end
  end

  // stage 3: dividend 16|N| + E, divisor V = 2E and 3V
  logic [XW-1:0] dividend3;
  logic [EW-2:0] curve3;
  logic [EW+1:0] triple3;
  logic          maximum3;
  logic          negative3;
  logic          zero3;

  always_ff @(posedge clk) begin
    dividend3 <= XW'({magnitude2, 4'b0000}) + XW'(curve2);
    curve3 <= curve2[EW-2:0];
    triple3 <= EW'(curve2[EW-2:0]) * 3'd6;
    maximum3 <= curve2 > 0;
    negative3 <= negative2;
    zero3 <= zero2;
  end

  // stage 4: saturation and quotient bits 3:2 against 4V, 8V, 12V and 16V
  logic [XW-1:0] step4v;
  logic [XW-1:0] step8v;
  logic [XW-1:0] step12v;
  logic [XW-1:0] step16v;
  logic [1:0]    high_bits;
  logic [XW-1:0] partial;
  logic [XW-1:0] remainder4;
  logic [1:0]    high4;
  logic          saturated4;
  logic          maximum4;
  logic          negative4;
  logic          zero4;

  assign step4v = XW'({curve3, 3'b000});
  assign step8v = XW'({curve3, 4'b0000});
  assign step12v = XW'({triple3, 2'b00});
  assign step16v = XW'({curve3, 5'b00000});

  always_comb begin
    if (dividend3 >= step12v) begin
      high_bits = 2'd3;
      partial = dividend3 - step12v;
    end else if (dividend3 >= step8v) begin
      high_bits = 2'd2;
      partial = dividend3 - step8v;
    end else if (dividend3 >= step4v) begin
      high_bits = 2'd1;
      partial = dividend3 - step4v;
    end else begin
      high_bits = 2'd0;
      partial = dividend3;
    end
  end

  always_ff @(posedge clk) begin
    remainder4 <= partial;
    high4 <= high_bits;
    saturated4 <= dividend3 >= step16v;
    maximum4 <= maximum3;
    negative4 <= negative3;
    zero4 <= zero3;
  end

  // stage 5: quotient bits 1:0 against V, 2V and 3V, then the result
  logic [XW-1:0] step1v;
  logic [XW-1:0] step2v;
  logic [XW-1:0] step3v;
  logic [1:0]    low_bits;

  assign step1v = XW'({curve3, 1'b0});
  assign step2v = XW'({curve3, 2'b00});
  assign step3v = XW'(triple3);

  always_comb begin
    if (remainder4 >= step3v) begin
      low_bits = 2'd3;
    end else if (remainder4 >= step2v) begin
      low_bits = 2'd2;
    end else if (remainder4 >= step1v) begin
      low_bits = 2'd1;
    end else begin
      low_bits = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    negative <= negative4;
    if (!maximum4) begin
      fraction <= zero4 ? 5'd0 : 5'd16;
    end else if (saturated4) begin
      fraction <= 5'd16;
    end else begin
      fraction <= {1'b0, high4, low_bits};
    end
  end

endmodule
