// Four-state check of natron_vca: no control output is unknown after reset
`timescale 1ns / 1ps

module xcheck_tb;

  localparam realtime     CLK_PERIOD = 0.943;
  localparam realtime     RING_PERIOD = 8.0;
  localparam int          RESET_CYCLES = 4;
  localparam int          IDLE_RING_CYCLES = 300;
  localparam int          REPORT_LIMIT = 20;
  localparam logic [3:0]  NODE = 4'h3;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [31:0] CTRL_VALUE = 32'h0000_000F;

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  // inputs, all known from time 0
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [31:0] pix_data = '0;
  logic        pix_valid = 1'b0;
  logic        pix_line = 1'b0;
  logic        pix_tile = 1'b0;
  logic        cand_ready = 1'b1;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  // outputs
  logic        pix0_ready;
  logic        pix1_ready;
  logic        pix2_ready;
  logic        pix3_ready;
  logic [63:0] cand_data;
  logic        cand_valid;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [19:0] scan_out;

  natron_vca dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .pix0_data      (pix_data),
    .pix0_valid     (pix_valid),
    .pix0_ready     (pix0_ready),
    .pix0_line      (pix_line),
    .pix0_tile      (pix_tile),
    .pix1_data      (pix_data),
    .pix1_valid     (pix_valid),
    .pix1_ready     (pix1_ready),
    .pix1_line      (pix_line),
    .pix1_tile      (pix_tile),
    .pix2_data      (pix_data),
    .pix2_valid     (pix_valid),
    .pix2_ready     (pix2_ready),
    .pix2_line      (pix_line),
    .pix2_tile      (pix_tile),
    .pix3_data      (pix_data),
    .pix3_valid     (pix_valid),
    .pix3_ready     (pix3_ready),
    .pix3_line      (pix_line),
    .pix3_tile      (pix_tile),
    .cand_data      (cand_data),
    .cand_valid     (cand_valid),
    .cand_ready     (cand_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_id        (NODE),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // results
  int    passed = 0;
  int    failed = 0;
  string phase = "reset";

  function automatic void expect_true(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("xcheck: FAIL %s at %0.3f ns (%s)", what, $realtime, phase);
      end
    end
  endfunction

  function automatic void expect_known(input logic [19:0] value, input string name);
    expect_true(!$isunknown(value), $sformatf("%s is %0b", name, value));
  endfunction

  // Outputs are sampled at the falling edge of their own clock. Checking
  // starts once the reset has had RESET_CYCLES edges, the longest path from
  // the reset pin through the synchronizer and the register stages to a port.
  bit core_check = 1'b0;
  bit ring_check = 1'b0;

  always @(negedge clk) begin
    if (core_check) begin
      expect_known(pix0_ready, "pix0_ready");
      expect_known(pix1_ready, "pix1_ready");
      expect_known(pix2_ready, "pix2_ready");
      expect_known(pix3_ready, "pix3_ready");
      expect_known(cand_valid, "cand_valid");
      expect_known(scan_out, "scan_out");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_check) begin
      expect_known(ring_out_valid, "ring_out_valid");
      expect_known(ring_out_ack, "ring_out_ack");
      expect_known(ring_out_write, "ring_out_write");
    end
  end

  // One request to this node. The reply leaves two ring_clk cycles after the
  // request was presented.
  task automatic ring_access(input logic write, input logic [11:0] register, input logic [31:0] data,
                             output logic [31:0] reply);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_addr = {NODE, register};
    ring_in_data = data;

    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;

    @(negedge ring_clk);
    expect_true(ring_out_valid === 1'b1, "reply valid");
    expect_true(ring_out_ack === 1'b1, "reply acknowledged");
    expect_true(ring_out_write === write, "reply keeps write");
    expect_true(ring_out_addr === {NODE, register}, "reply keeps address");
    reply = ring_out_data;
  endtask

  // stimulus
  logic [31:0] reply;

  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        core_check = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge ring_clk);
        ring_check = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    phase = "idle after reset";
    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);

    phase = "ring write and read";
    ring_access(1'b1, ADDR_CTRL, CTRL_VALUE, reply);
    ring_access(1'b0, ADDR_CTRL, '0, reply);
    expect_true(reply === CTRL_VALUE, $sformatf("CTRL reads back %h, is %h", CTRL_VALUE, reply));

    phase = "idle after ring access";
    repeat (IDLE_RING_CYCLES) @(posedge ring_clk);

    // the stripes were enabled, so the core must have come out of reset
    @(negedge clk);
    expect_true({pix3_ready, pix2_ready, pix1_ready, pix0_ready} === 4'hF, "every enabled stripe ready");

    $display("xcheck: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "xcheck failed");
    end
    $finish;
  end

endmodule
