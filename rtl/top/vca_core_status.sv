// Core readiness, stripe enables, flush progress and sticky status flags.
// A flush pulses cfg_flush to every stripe and waits eight cycles before it
// trusts sts_idle, which is still the pre-flush value for the first few cycles
// through the partition's input and output registers.
module vca_core_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       landed,
  input  logic [3:0] stripe_en,
  input  logic       flush,
  input  logic       clear,
  input  logic [3:0] sts_ready,
  input  logic [3:0] sts_idle,
  input  logic [3:0] sts_marker_err,
  input  logic [3:0] sts_row_skip,
  input  logic [3:0] drn_valid,
  input  logic       drain_empty,
  input  logic       class_idle,
  output logic       core_ready,
  output logic [3:0] cfg_en,
  output logic       cfg_flush,
  output logic       flushing,
  output logic       flush_done,
  output logic [3:0] marker_err,
  output logic [3:0] row_skip
);

  logic [2:0] settle;
  logic       drained;

  // readiness and enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
      cfg_en <= '0;
    end else begin
      core_ready <= landed && sts_ready == 4'b1111;
      cfg_en <= stripe_en & {4{core_ready}};
    end
  end

  // flush
  assign drained = settle == '0 && sts_idle == 4'b1111 && drn_valid == 4'b0000
                && drain_empty && class_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_flush <= 1'b0;
      flushing <= 1'b0;
      settle <= '0;
    end else begin
      cfg_flush <= flush;
      if (flush) begin
        flushing <= 1'b1;
        settle <= '1;
      end else if (settle != '0) begin
        settle <= settle - 3'd1;
      end else if (drained) begin
        flushing <= 1'b0;
      end
    end
  end

  // sticky flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_done <= 1'b0;
      marker_err <= '0;
      row_skip <= '0;
    end else begin
      flush_done <= (flush_done && !clear) || (flushing && drained && !flush);
      marker_err <= (marker_err & {4{!clear}}) | sts_marker_err;
      row_skip <= (row_skip & {4{!clear}}) | sts_row_skip;
    end
  end

endmodule
