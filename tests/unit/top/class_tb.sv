// Unit testbench of vca_class_unit: mean division, flags, rounded class mean
// update, candidate records, throughput, a small candidate buffer that must
// never overflow, and mailbox class writes against updates of the same class.
module class_tb;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [39:0]      in_data = '0;
  logic [31:0][5:0] class_of;
  logic [2:0]       class_k = 3'd0;
  logic             cand_all = 1'b1;
  logic             mbox_req = 1'b0;
  logic [5:0]       mbox_class = '0;
  logic [27:0]      mbox_word = '0;
  logic             mbox_done;
  logic             cand_push;
  logic [63:0]      cand_record;
  logic             cand_room;
  logic [31:0]      contacts;
  logic [31:0]      candidates;
  logic             idle;

  always #1 clk = !clk;

  vca_class_unit dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .class_of    (class_of),
    .class_k     (class_k),
    .cand_all    (cand_all),
    .mbox_req    (mbox_req),
    .mbox_class  (mbox_class),
    .mbox_word   (mbox_word),
    .mbox_done   (mbox_done),
    .cand_push   (cand_push),
    .cand_record (cand_record),
    .cand_room   (cand_room),
    .contacts    (contacts),
    .candidates  (candidates),
    .idle        (idle)
  );

  int errors = 0;
  int checks = 0;

  // reference
  logic [27:0] memory [64];
  logic [39:0] accepted [$];
  int          sequence_number = 0;
  int          classified = 0;
  int          opens = 0;
  int          shorts = 0;

  // candidate buffer stand-in
  int buffer_count = 0;
  int buffer_capacity = 1000;
  int pop_percent = 100;

  assign cand_room = buffer_count < buffer_capacity;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cand_push) begin
        if (buffer_count >= buffer_capacity) begin
          $display("ERROR: candidate pushed into a full buffer");
          errors++;
        end
        buffer_count <= buffer_count + 1 - ((buffer_count > 0 && $urandom_range(1, 100) <= pop_percent) ? 1 : 0);
      end else if (buffer_count > 0 && $urandom_range(1, 100) <= pop_percent) begin
        buffer_count <= buffer_count - 1;
      end
    end
  end

  function automatic logic [63:0] reference_record(input logic [39:0] record, output logic [27:0] word_out,
                                                   output logic flagged);
    logic [1:0]  stripe;
    logic [4:0]  instance_number;
    logic [4:0]  contact;
    logic [17:0] sum;
    logic [9:0]  count;
    logic [5:0]  class_number;
    longint      mean;
    longint      class_mean;
    longint      open_margin;
    longint      short_margin;
    longint      difference;
    longint      new_mean;
    logic        open;
    logic        short;
    {stripe, instance_number, contact, sum, count} = record;
    class_number = class_of[contact];
    if (count == 0) begin
      mean = 4095;
    end else begin
      mean = (16 * longint'(sum)) / longint'(count);
    end
    if (mean > 4095) begin
      mean = 4095;
    end
    class_mean = longint'(memory[class_number][27:16]);
    open_margin = longint'(memory[class_number][15:8]);
    short_margin = longint'(memory[class_number][7:0]);
    open = mean + 16 * open_margin < class_mean;
    short = mean > class_mean + 16 * short_margin;
    difference = mean - class_mean;
    if (class_k == 0) begin
      new_mean = class_mean + difference;
    end else begin
      new_mean = class_mean + ((difference + (longint'(1) << (class_k - 1))) >>> class_k);
    end
    word_out = {new_mean[11:0], memory[class_number][15:0]};
    flagged = open || short;
    return {10'(sequence_number), short, open, stripe, instance_number, contact, class_number,
            class_mean[11:0], mean[11:0], count};
  endfunction

  // monitor: a write-back cycle retires the oldest accepted record
  always @(negedge clk) begin
    logic [27:0] word;
    logic        flagged;
    logic [63:0] expected;
    if (rst_n && mbox_done) begin
      memory[mbox_class] = mbox_word;
    end
    if (rst_n && dut.write_valid) begin
      if (accepted.size() == 0) begin
        $display("ERROR: write-back with no record accepted");
        errors++;
      end else begin
        expected = reference_record(accepted.pop_front(), word, flagged);
        memory[expected[39:34]] = word;
        classified++;
        checks++;
        if (cand_push !== (flagged || cand_all)) begin
          $display("ERROR: cand_push %b, expected %b", cand_push, flagged || cand_all);
          errors++;
        end else if (cand_push && cand_record !== expected) begin
          $display("ERROR: record %h, expected %h", cand_record, expected);
          errors++;
        end
        if (flagged || cand_all) begin
          sequence_number++;
        end
        opens += int'(expected[52]);
        shorts += int'(expected[53]);
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && in_valid && in_ready) begin
      accepted.push_back(in_data);
    end
  end

  task automatic send(input logic [39:0] record, input int gap_percent);
    @(negedge clk);
    while ($urandom_range(1, 100) <= gap_percent) begin
      in_valid = 1'b0;
      @(negedge clk);
    end
    in_valid = 1'b1;
    in_data = record;
    @(posedge clk);
    while (!in_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  function automatic logic [39:0] random_record(input int kind);
    logic [17:0] sum;
    logic [9:0]  count;
    count = 10'($urandom_range(1, 1023));
    case (kind)
      0: sum = 18'($urandom_range(0, 262143));
      1: sum = 18'(count * $urandom_range(0, 255));
      default: sum = 18'($urandom_range(0, 4000));
    endcase
    return {2'($urandom), 5'($urandom), 5'($urandom), sum, count};
  endfunction

  task automatic mailbox_write(input logic [5:0] class_number, input logic [27:0] word);
    @(negedge clk);
    mbox_req = 1'b1;
    mbox_class = class_number;
    mbox_word = word;
    @(posedge clk);
    while (!mbox_done) begin
      @(posedge clk);
    end
    @(negedge clk);
    mbox_req = 1'b0;
  endtask

  task automatic drain_all();
    int timeout;
    timeout = 0;
    @(negedge clk);
    while ((!idle || accepted.size() != 0) && timeout < 10000) begin
      @(negedge clk);
      timeout++;
    end
    if (timeout >= 10000) begin
      $display("ERROR: class unit did not drain");
      errors++;
    end
  endtask

  initial begin
    int start_cycle;
    int cycles;
    int collisions;
    for (int i = 0; i < 32; i++) begin
      class_of[i] = 6'($urandom);
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // class words through the mailbox
    for (int c = 0; c < 64; c++) begin
      mailbox_write(6'(c), {12'($urandom_range(0, 4095)), 8'($urandom_range(0, 40)), 8'($urandom_range(0, 40))});
    end

    // every record a candidate, every k, random gaps; k changes only while idle
    cand_all = 1'b1;
    for (int k = 0; k < 8; k++) begin
      class_k = 3'(k);
      for (int n = 0; n < 40; n++) begin
        send(random_record(n % 3), 30);
      end
      drain_all();
    end

    // only flagged records, few classes so that flags and updates interact
    cand_all = 1'b0;
    for (int i = 0; i < 32; i++) begin
      class_of[i] = 6'(i % 3);
    end
    for (int k = 0; k < 8; k++) begin
      class_k = 3'(k);
      for (int n = 0; n < 40; n++) begin
        send(random_record(1), 10);
      end
      drain_all();
    end

    // throughput: one record every four cycles
    cand_all = 1'b1;
    class_k = 3'd2;
    start_cycle = int'($time);
    for (int n = 0; n < 200; n++) begin
      send(random_record(0), 0);
    end
    drain_all();
    cycles = (int'($time) - start_cycle) / 2;
    checks++;
    if (cycles > 4 * 200 + 20) begin
      $display("ERROR: 200 records took %0d cycles", cycles);
      errors++;
    end
    $display("throughput: 200 records in %0d cycles", cycles);

    // backpressure from a buffer of three entries
    buffer_capacity = 3;
    pop_percent = 10;
    for (int n = 0; n < 100; n++) begin
      send(random_record(0), 0);
    end
    drain_all();
    pop_percent = 100;
    buffer_capacity = 1000;

    // mailbox writes aimed at a class under update, at every offset
    collisions = 0;
    for (int offset = 0; offset < 14; offset++) begin
      logic [39:0] record;
      record = random_record(0);
      record[32:28] = 5'd4;
      class_of[4] = 6'd5;
      mailbox_write(6'd5, {12'd2000, 8'd20, 8'd20});
      fork
        send(record, 0);
        begin
          repeat (offset) @(negedge clk);
          if (dut.read_valid || dut.compare_valid || dut.write_valid) begin
            collisions++;
          end
          mailbox_write(6'd5, {12'd1000, 8'd10, 8'd10});
        end
      join
      drain_all();
      checks++;
      if (dut.u_means.u_macro.mem[5][15:0] !== {8'd10, 8'd10}) begin
        $display("ERROR: margins of class 5 are %h after a mailbox write at offset %0d",
                 dut.u_means.u_macro.mem[5][15:0], offset);
        errors++;
      end
    end
    $display("mailbox writes that met an update in flight: %0d", collisions);

    // memory against the reference
    for (int c = 0; c < 64; c++) begin
      checks++;
      if (dut.u_means.u_macro.mem[c] !== memory[c]) begin
        $display("ERROR: class %0d word %h, reference %h", c, dut.u_means.u_macro.mem[c], memory[c]);
        errors++;
      end
    end

    checks++;
    if (contacts !== 32'(classified) || candidates !== 32'(sequence_number)) begin
      $display("ERROR: counters %0d %0d, expected %0d %0d", contacts, candidates, classified, sequence_number);
      errors++;
    end

    checks++;
    if (opens == 0 || shorts == 0) begin
      $display("ERROR: no open (%0d) or no short (%0d) record was seen", opens, shorts);
      errors++;
    end
    $display("records: %0d classified, %0d open, %0d short", classified, opens, shorts);
    $display("class unit: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
