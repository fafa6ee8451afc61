// Unit testbench of vca_step_keeper with four stand-in stripes whose
// pix_ready is a register that falls one cycle after cfg_hold and two cycles
// after cfg_en, as in the partition. A restart is the flush reaching the core.
// The stripes take beats of the old scan for two more cycles, then keep
// pix_ready low for a flush of 30 to 40 cycles before the new scan.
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
  logic       flush_port = 1'b0;
  logic       flush_input = 1'b0;
  int         flush_left [4];
  int         scans = 0;
  int         late [4] = '{default: 0};
  int         uneven = 0;

  // beats of one scan, from each stripe's first beat of it
  function automatic void check_level(longint count [4], string scan);
    longint low;
    low = -1;
    for (int s = 0; s < 4; s++) begin
      if (enable[s] && (low < 0 || count[s] < low)) begin
        low = count[s];
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (enable[s]) begin
        checks++;
        if (count[s] > low + 2) begin
          $display("ERROR at %0t: stripe %0d is %0d beats ahead in the %s scan", $time, s,
                   count[s] - low, scan);
          errors++;
        end
      end
    end
  endfunction

  // cfg_flush register, then the partition's input register
  always @(posedge clk) begin
    flush_port <= rst_n && restart;
    flush_input <= rst_n && flush_port;
  end

  always @(posedge clk) begin
    longint ended [4];
    enable_held <= enable;
    for (int s = 0; s < 4; s++) begin
      ended[s] = beats[s] + longint'(accept[s]);
      if (flush_port || flush_input) begin
        late[s] = late[s] + int'(accept[s]);
      end
      if (!rst_n) begin
        flush_left[s] <= 0;
      end else if (flush_input) begin
        flush_left[s] <= $urandom_range(30, 40);
      end else if (flush_left[s] > 0) begin
        flush_left[s] <= flush_left[s] - 1;
      end
      ready[s] <= rst_n && enable_held[s] && !hold[s] && !flush_input && flush_left[s] == 0
                  && $urandom_range(1, 100) > stall_percent;
      beats[s] <= flush_input ? 0 : ended[s];
    end
    total <= total + longint'($countones(accept));

    // the last beats of the old scan are accepted in this cycle
    if (flush_input) begin
      check_level(ended, "old");
      scans++;
      if (late[0] != late[1] || late[0] != late[2] || late[0] != late[3]) begin
        uneven++;
      end
      late = '{default: 0};
    end
  end

  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      valid[s] = !stopped[s] && $urandom_range(1, 100) <= valid_percent;
    end
    check_level(beats, "current");
  end

  // a new scan starts after a flush, while no pixels flow
  task automatic new_scan();
    logic [3:0] kept;
    kept = stopped;
    stopped = 4'hF;
    repeat (4) @(negedge clk);
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
    repeat (2) @(negedge clk);
    stopped = kept;
  endtask

  // a flush while the streams go on into the next scan
  task automatic flush_streaming();
    restart = 1'b1;
    @(negedge clk);
    restart = 1'b0;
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

    // flushes while all four stream with gaps and stalls
    new_scan();
    enable = 4'hF;
    valid_percent = 70;
    stall_percent = 10;
    repeat (100) @(negedge clk);
    for (int n = 0; n < 40; n++) begin
      flush_streaming();
      repeat ($urandom_range(50, 200)) @(negedge clk);
    end
    checks++;
    if (scans != 44) begin
      $display("ERROR: %0d scans ended, 44 expected", scans);
      errors++;
    end

    // the case is only worth something if the stripes took unequal numbers of
    // old-scan beats after some of the flushes
    checks++;
    if (uneven < 10) begin
      $display("ERROR: only %0d flushes with unequal late beats", uneven);
      errors++;
    end
    $display("flushes while streaming: %0d of 40 with unequal late beats", uneven);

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
