// Unit testbench of vca_step_keeper with four stand-in stripes whose
// pix_ready is a register that falls one cycle after cfg_hold and two cycles
// after cfg_en, as in the partition.
module keeper_tb;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] enable = 4'hF;
  logic       restart = 1'b0;
  logic [3:0] valid = '0;
  logic [3:0] ready = '0;
  logic [3:0] hold;
  logic [3:0] accept;

  always #1 clk = !clk;

  vca_step_keeper dut (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (enable),
    .restart (restart),
    .ready   (ready),
    .accept  (accept),
    .hold    (hold)
  );

  assign accept = valid & ready;

  int errors = 0;
  int checks = 0;
  int valid_percent = 100;
  int stall_percent = 0;
  logic [3:0] stopped = '0;
  longint beats [4];
  longint total = 0;

  logic [3:0] enable_held = '0;

  always @(posedge clk) begin
    enable_held <= enable;
    for (int s = 0; s < 4; s++) begin
      ready[s] <= rst_n && enable_held[s] && !hold[s] && $urandom_range(1, 100) > stall_percent;
      if (accept[s]) begin
        beats[s] <= beats[s] + 1;
      end
    end
    total <= total + longint'($countones(accept));
  end

  always @(negedge clk) begin
    longint low;
    for (int s = 0; s < 4; s++) begin
      valid[s] = !stopped[s] && $urandom_range(1, 100) <= valid_percent;
    end
    low = -1;
    for (int s = 0; s < 4; s++) begin
      if (enable[s] && (low < 0 || beats[s] < low)) begin
        low = beats[s];
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (enable[s]) begin
        checks++;
        if (beats[s] > low + 2) begin
          $display("ERROR at %0t: stripe %0d is %0d beats ahead", $time, s, beats[s] - low);
          errors++;
        end
      end
    end
  end

  // a new scan starts after a flush, while no pixels flow
  task automatic new_scan();
    logic [3:0] kept;
    kept = stopped;
    stopped = 4'hF;
    repeat (4) @(negedge clk);
    restart = 1'b1;
    for (int s = 0; s < 4; s++) begin
      beats[s] = 0;
    end
    @(negedge clk);
    restart = 1'b0;
    stopped = kept;
  endtask

  initial begin
    longint total_before;
    for (int s = 0; s < 4; s++) begin
      beats[s] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // all streaming: one beat per stripe per cycle
    total_before = total;
    repeat (1000) @(negedge clk);
    checks++;
    if (total - total_before < 4 * 1000 - 8) begin
      $display("ERROR: %0d beats in 1000 cycles of full streaming", total - total_before);
      errors++;
    end
    $display("full streaming: %0d beats in 1000 cycles", total - total_before);

    // random gaps and stalls
    valid_percent = 70;
    stall_percent = 10;
    repeat (5000) @(negedge clk);

    // a stopped stripe holds the others until its enable is cleared
    valid_percent = 100;
    stall_percent = 0;
    new_scan();
    repeat (50) @(negedge clk);
    stopped = 4'b1000;
    repeat (20) @(negedge clk);
    total_before = total;
    repeat (100) @(negedge clk);
    checks++;
    if (total != total_before) begin
      $display("ERROR: %0d beats while stripe 3 was stopped", total - total_before);
      errors++;
    end
    enable = 4'b0111;
    repeat (5) @(negedge clk);
    total_before = total;
    repeat (100) @(negedge clk);
    checks++;
    if (total - total_before < 3 * 100) begin
      $display("ERROR: %0d beats after stripe 3 was disabled", total - total_before);
      errors++;
    end

    // every stripe disabled in mid-scan and enabled again, as a ring reset does
    stopped = '0;
    new_scan();
    enable = 4'hF;
    valid_percent = 70;
    stall_percent = 10;
    for (int n = 0; n < 20; n++) begin
      repeat ($urandom_range(20, 200)) @(negedge clk);
      enable = 4'h0;
      repeat ($urandom_range(1, 30)) @(negedge clk);
      enable = 4'hF;
    end
    repeat (100) @(negedge clk);

    // two stripes only, with gaps
    enable = 4'b0101;
    stopped = '0;
    new_scan();
    valid_percent = 60;
    stall_percent = 20;
    repeat (3000) @(negedge clk);

    $display("step keeper: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
