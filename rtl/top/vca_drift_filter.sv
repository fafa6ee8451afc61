// Offset filter along one axis and the offset output register.
// F (units of 1/4,096 pixel) moves by ((m << 8) - F) >>> k toward the measured
// offset m = 16 * base + d. Because d << 8 is a multiple of 2^k, we split the
// step into ((base << 12) - F) >>> k, formed while the fit runs, and
// d << (8 - k), added in the one cycle after the fit.
module vca_drift_filter #(
  parameter int BW = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic signed [BW-1:0] base,
  input  logic [2:0]           drift_k,
  input  logic [4:0]           fraction,
  input  logic                 negative,
  input  logic                 update,
  input  logic                 load,
  input  logic [9:0]           load_value,
  output logic [9:0]           ofs
);

  // 19 bits hold every value between a loaded offset and 16 * 35 pixels << 8
  localparam int FW = 19;
  localparam int PW = FW + 2;

  logic signed [FW-1:0] state;
  logic signed [PW-1:0] gap;
  logic signed [PW-1:0] target;
  logic [2:0]           k_held;
  logic signed [PW-1:0] step;
  logic signed [PW-1:0] next_state;
  logic signed [FW-8:0] rounded;

  // distance to the grid position, then the part of the step without d
  always_ff @(posedge clk) begin
    gap <= signed'(PW'(base) <<< 12) - PW'(state);
    target <= PW'(state) + (gap >>> drift_k);
    k_held <= drift_k;
  end

  always_comb begin
    step = signed'(PW'({fraction, 8'd0} >> k_held));
    if (negative) begin
      next_state = target - step;
    end else begin
      next_state = target + step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (load) begin
      state <= FW'(signed'({load_value, 8'd0}));
    end else if (update) begin
      state <= FW'(next_state);
    end
  end

  // output register
  assign rounded = (FW-7)'((state + 19'sd128) >>> 8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ofs <= '0;
    end else if (rounded > 12'sd511) begin
      ofs <= 10'd511;
    end else if (rounded < -12'sd512) begin
      ofs <= 10'h200;
    end else begin
      ofs <= 10'(rounded);
    end
  end

endmodule
