// Unit testbench of vca_cand_buffer: order and data of every record, full and
// empty, a write and a read in every cycle, random cand_ready, and a reset in
// mid-traffic.
module cand_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        push = 1'b0;
  logic [63:0] push_data = '0;
  logic        room;
  logic        cand_valid;
  logic [63:0] cand_data;
  logic        cand_ready = 1'b0;

  always #1 clk = !clk;

  vca_cand_buffer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_data),
    .room       (room),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .cand_ready (cand_ready)
  );

  int errors = 0;
  int checks = 0;
  logic [63:0] expected [$];
  longint written = 0;
  longint read = 0;
  int push_percent = 100;
  int ready_percent = 100;
  logic pushing = 1'b0;

  function automatic logic [63:0] pattern(input longint n);
    return {32'(n * 64'h9E3779B97F4A7C15 >> 17), 32'(n)};
  endfunction

  // source: pushes only while room is 1, as the class unit does
  always @(negedge clk) begin
    push = pushing && room && $urandom_range(1, 100) <= push_percent;
    push_data = pattern(written);
    cand_ready = $urandom_range(1, 100) <= ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n && push) begin
      if (!room) begin
        $display("ERROR: push without room");
        errors++;
      end
      expected.push_back(push_data);
      written <= written + 1;
    end
    if (rst_n && cand_valid && cand_ready) begin
      checks++;
      if (expected.size() == 0) begin
        $display("ERROR: record %h out of an empty buffer", cand_data);
        errors++;
      end else if (cand_data !== expected[0]) begin
        $display("ERROR: record %h, expected %h", cand_data, expected[0]);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
      read <= read + 1;
    end
  end

  task automatic wait_empty();
    int timeout;
    timeout = 0;
    while ((cand_valid || expected.size() != 0) && timeout < 5000) begin
      @(negedge clk);
      timeout++;
    end
    checks++;
    if (timeout >= 5000) begin
      $display("ERROR: buffer did not empty, %0d records left", expected.size());
      errors++;
    end
  endtask

  initial begin
    longint read_before;
    int full_count;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // random traffic
    pushing = 1'b1;
    push_percent = 60;
    ready_percent = 50;
    repeat (3000) @(negedge clk);

    // a write and a read in every cycle
    push_percent = 100;
    ready_percent = 100;
    repeat (20) @(negedge clk);
    read_before = read;
    repeat (1000) @(negedge clk);
    checks++;
    if (read - read_before != 1000) begin
      $display("ERROR: %0d records read in 1000 cycles of full traffic", read - read_before);
      errors++;
    end

    // fill: cand_ready low until room falls
    ready_percent = 0;
    full_count = 0;
    repeat (700) begin
      @(negedge clk);
      if (!room) begin
        full_count++;
      end
    end
    checks++;
    if (expected.size() != 514 || room) begin
      $display("ERROR: full at %0d records (room %b), expected 514", expected.size(), room);
      errors++;
    end
    $display("full after %0d records, room low for %0d cycles", expected.size(), full_count);

    // drain with random ready and no pushes, then empty
    pushing = 1'b0;
    ready_percent = 30;
    wait_empty();
    checks++;
    if (cand_valid || !room) begin
      $display("ERROR: empty buffer shows valid %b room %b", cand_valid, room);
      errors++;
    end

    // full again, then simultaneous traffic out of a full buffer
    pushing = 1'b1;
    push_percent = 100;
    ready_percent = 0;
    repeat (600) @(negedge clk);
    ready_percent = 70;
    repeat (2000) @(negedge clk);

    // reset in mid-traffic: everything is dropped, then the buffer runs again
    @(negedge clk);
    rst_n = 1'b0;
    pushing = 1'b0;
    @(negedge clk);
    @(negedge clk);
    checks++;
    if (cand_valid) begin
      $display("ERROR: cand_valid during reset");
      errors++;
    end
    expected.delete();
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    pushing = 1'b1;
    push_percent = 80;
    ready_percent = 80;
    repeat (1500) @(negedge clk);
    pushing = 1'b0;
    ready_percent = 100;
    wait_empty();

    $display("candidate buffer: %0d checks, %0d errors", checks, errors);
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
