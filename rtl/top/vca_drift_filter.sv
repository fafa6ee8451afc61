// Offset filter along one axis and the offset output register.
// F (1/4,096 pixel) moves by ((m << 8) - F) >>> k toward m = 16 * base + d,
// clamped to -512 and 511. Because d << 8 is a multiple of 2^k, the step is
// split into ((base << 12) - F) >>> k, formed while the fit runs, and
// d << (8 - k), added in the cycle after it. The step toward the clamp value
// is formed alongside and taken when d overruns the room left by 16 * base.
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

  localparam int FW = 18;
  localparam int PW = FW + 2;
  localparam int MW = BW + 5;

  logic signed [FW-1:0] state;

  // distances to the grid position and to the clamp value
  logic                 upper;
  logic signed [MW-1:0] grid;
  logic signed [MW-1:0] clamp_value;
  logic signed [PW-1:0] gap;
  logic signed [PW-1:0] clamp_gap;
  logic signed [MW-1:0] room;
  logic                 upper_held;

  assign grid = MW'(base) <<< 4;

  always_comb begin
    if (base >= 0) begin
      clamp_value = MW'(511);
    end else begin
      clamp_value = -MW'(512);
    end
  end

  always_ff @(posedge clk) begin
    gap <= (PW'(base) <<< 12) - PW'(state);
    clamp_gap <= (PW'(clamp_value) <<< 8) - PW'(state);
    room <= clamp_value - grid;
    upper <= base >= 0;
  end

  // the steps without d
  logic signed [PW-1:0] target;
  logic signed [PW-1:0] clamp_target;
  logic signed [MW-1:0] limit;
  logic [2:0]           k_held;

  always_ff @(posedge clk) begin
    target <= PW'(state) + (gap >>> drift_k);
    clamp_target <= PW'(state) + (clamp_gap >>> drift_k);
    limit <= room;
    upper_held <= upper;
    k_held <= drift_k;
  end

  // update
  logic signed [PW-1:0] step;
  logic signed [MW-1:0] measured;
  logic                 clamped;
  logic signed [PW-1:0] next_state;

  always_comb begin
    step = signed'(PW'({fraction, 8'd0} >> k_held));
    if (negative) begin
      measured = -MW'(fraction);
      next_state = target - step;
    end else begin
      measured = MW'(fraction);
      next_state = target + step;
    end
    if (upper_held) begin
      clamped = measured > limit;
    end else begin
      clamped = measured < limit;
    end
    if (clamped) begin
      next_state = clamp_target;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (load) begin
      state <= signed'({load_value, 8'd0});
    end else if (update) begin
      state <= FW'(next_state);
    end
  end

  // F stays within -512 << 8 and 511 << 8, so the rounded offset needs no clamp
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ofs <= '0;
    end else begin
      ofs <= 10'((state + 18'sd128) >>> 8);
    end
  end

endmodule
