// Unit testbench of the register ring: ring node, register file, settings,
// status and mailbox handshakes, with resets of each domain at their minimum
// length in every phase of a transfer. The core side is a stand-in that
// reports fixed status words and answers class writes after a random delay.
module ring_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int SETTINGS_W = 32 * 6 + 20 + 12;
  localparam int STATUS_W = 94;
  localparam logic [3:0] NODE = 4'd5;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #471 clk = !clk;
  initial begin
    #1234;
    forever #4000 ring_clk = !ring_clk;
  end

  // design under test, wired as in the top
  logic        core_rst_n;
  logic        ring_core_rst_n;
  logic        in_valid = 1'b0;
  logic        in_write = 1'b0;
  logic        in_ack = 1'b0;
  logic [15:0] in_addr = '0;
  logic [31:0] in_data = '0;
  logic        out_valid;
  logic        out_write;
  logic        out_ack;
  logic [15:0] out_addr;
  logic [31:0] out_data;
  logic        access_valid;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [SETTINGS_W-1:0] ring_settings;
  logic        settings_changed;
  logic        ofs_written;
  logic        flush_cmd;
  logic        clear_cmd;
  logic        mbox_post;
  logic        mbox_kind;
  logic [8:0]  mbox_ring_addr;
  logic [63:0] mbox_ring_data;
  logic        mbox_busy;
  logic [STATUS_W-1:0] ring_status;
  logic        core_ready;
  logic [SETTINGS_W-1:0] settings;
  logic        landed;
  logic        ofs_load;
  logic        flush;
  logic        clear;
  logic [STATUS_W-1:0] core_status = '0;
  logic        map_we;
  logic [8:0]  mbox_addr;
  logic [63:0] mbox_data;
  logic        class_req;
  logic        class_done;

  vca_reset_sync u_core_reset (.clk(clk), .async_rst_n(rst_n), .sync_rst_n(core_rst_n));
  vca_reset_sync u_ring_reset (.clk(ring_clk), .async_rst_n(ring_rst_n), .sync_rst_n(ring_core_rst_n));

  vca_ring_node u_node (
    .ring_clk (ring_clk), .ring_rst_n (ring_core_rst_n), .ring_id (NODE),
    .ring_in_valid (in_valid), .ring_in_write (in_write), .ring_in_ack (in_ack),
    .ring_in_addr (in_addr), .ring_in_data (in_data),
    .ring_out_valid (out_valid), .ring_out_write (out_write), .ring_out_ack (out_ack),
    .ring_out_addr (out_addr), .ring_out_data (out_data),
    .access_valid (access_valid), .access_write (access_write), .access_addr (access_addr),
    .access_wdata (access_wdata), .access_rdata (access_rdata)
  );

  vca_registers #(.SETTINGS_W(SETTINGS_W), .STATUS_W(STATUS_W)) u_regs (
    .ring_clk (ring_clk), .ring_rst_n (ring_core_rst_n),
    .access_valid (access_valid), .access_write (access_write), .access_addr (access_addr),
    .access_wdata (access_wdata), .access_rdata (access_rdata),
    .settings (ring_settings), .settings_changed (settings_changed), .ofs_written (ofs_written),
    .flush_cmd (flush_cmd), .clear_cmd (clear_cmd),
    .mbox_post (mbox_post), .mbox_kind (mbox_kind), .mbox_addr (mbox_ring_addr),
    .mbox_data (mbox_ring_data), .mbox_busy (mbox_busy),
    .status (ring_status), .core_ready (core_ready)
  );

  vca_settings_cdc #(.DATA_W(SETTINGS_W)) u_settings (
    .ring_clk (ring_clk), .ring_rst_n (ring_core_rst_n), .ring_settings (ring_settings),
    .ring_changed (settings_changed), .ring_ofs_written (ofs_written),
    .ring_flush (flush_cmd), .ring_clear (clear_cmd),
    .clk (clk), .rst_n (core_rst_n), .core_settings (settings), .core_landed (landed),
    .core_ofs_load (ofs_load), .core_flush (flush), .core_clear (clear)
  );

  vca_status_cdc #(.DATA_W(STATUS_W)) u_status (
    .clk (clk), .rst_n (core_rst_n), .core_status (core_status),
    .ring_clk (ring_clk), .ring_rst_n (ring_core_rst_n), .ring_status (ring_status)
  );

  vca_mailbox_cdc u_mailbox (
    .ring_clk (ring_clk), .ring_rst_n (ring_core_rst_n), .ring_post (mbox_post),
    .ring_kind (mbox_kind), .ring_addr (mbox_ring_addr), .ring_data (mbox_ring_data),
    .ring_busy (mbox_busy),
    .clk (clk), .rst_n (core_rst_n), .core_enable (landed), .map_we (map_we),
    .mbox_addr (mbox_addr), .mbox_data (mbox_data), .class_req (class_req), .class_done (class_done)
  );

  // core stand-in
  int class_delay = 0;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= landed;
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n || !class_req) begin
      class_delay <= $urandom_range(0, 6);
    end else if (class_delay > 0) begin
      class_delay <= class_delay - 1;
    end
  end

  assign class_done = class_req && class_delay == 0;

  // event log of the core side
  int          ofs_loads = 0;
  int          flushes = 0;
  int          clears = 0;
  logic [72:0] map_writes [$];
  logic [33:0] class_writes [$];

  always @(posedge clk) begin
    if (core_rst_n) begin
      ofs_loads <= ofs_loads + int'(ofs_load);
      flushes <= flushes + int'(flush);
      clears <= clears + int'(clear);
      if (map_we) begin
        map_writes.push_back({mbox_addr, mbox_data});
      end
      if (class_done) begin
        class_writes.push_back({mbox_addr[5:0], mbox_data[27:0]});
      end
    end
  end

  int errors = 0;
  int checks = 0;

  task automatic fail(input string text);
    $display("ERROR at %0t: %s", $time, text);
    errors++;
  endtask

  // reference registers of the ring side
  logic [11:0]      ref_ctrl;
  logic [19:0]      ref_ofs;
  logic [8:0]       ref_map_addr;
  logic [31:0]      ref_map_lo;
  logic [31:0]      ref_map_hi;
  logic [5:0]       ref_class_addr;
  logic [27:0]      ref_class_data;
  logic [31:0][5:0] ref_class_of;

  task automatic reference_reset();
    ref_ctrl = '0;
    ref_ofs = '0;
    ref_map_addr = '0;
    ref_map_lo = '0;
    ref_map_hi = '0;
    ref_class_addr = '0;
    ref_class_data = '0;
    ref_class_of = '0;
  endtask

  function automatic logic [SETTINGS_W-1:0] reference_settings();
    return {ref_class_of, ref_ofs[19:10], ref_ofs[9:0], ref_ctrl};
  endfunction

  // status words are fixed while the checker judges their reads
  function automatic logic [31:0] reference_read(input logic [11:0] addr, input logic busy);
    logic [31:0] value;
    value = '0;
    case (addr)
      12'h000: value = 32'h4E564341;
      12'h001: value = {20'd0, ref_ctrl};
      12'h002: value = {6'd0, ref_ofs[19:10], 6'd0, ref_ofs[9:0]};
      12'h003: value = {6'd0, core_status[19:10], 6'd0, core_status[9:0]};
      12'h005: value = {20'd0, core_status[29:20], busy, 1'b1};
      12'h006: value = {23'd0, ref_map_addr};
      12'h007: value = ref_map_lo;
      12'h008: value = ref_map_hi;
      12'h009: value = {26'd0, ref_class_addr};
      12'h00A: value = {4'd0, ref_class_data};
      12'h020: value = core_status[61:30];
      12'h021: value = core_status[93:62];
      default: begin
        if (addr[11:3] == 9'h002) begin
          for (int j = 0; j < 4; j++) begin
            value[8 * j +: 6] = ref_class_of[4 * addr[2:0] + j];
          end
        end
      end
    endcase
    return value;
  endfunction

  task automatic reference_write(input logic [11:0] addr, input logic [31:0] data, input logic busy);
    case (addr)
      12'h001: ref_ctrl = data[11:0];
      12'h002: ref_ofs = {data[25:16], data[9:0]};
      12'h006: ref_map_addr = data[8:0];
      12'h007: ref_map_lo = data;
      12'h008: if (!busy) ref_map_hi = data;
      12'h009: ref_class_addr = data[5:0];
      12'h00A: if (!busy) ref_class_data = data[27:0];
      default: begin
        if (addr[11:3] == 9'h002) begin
          for (int j = 0; j < 4; j++) begin
            ref_class_of[4 * addr[2:0] + j] = data[8 * j +: 6];
          end
        end
      end
    endcase
  endtask

  // ring driver and checker: request n is driven at ring negedge n and must
  // come out at negedge n + 2; sent[0] holds it for that check
  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [15:0] addr;
    logic [31:0] data;
  } request_t;

  request_t    queue_in [$];
  request_t    sent [2];
  logic        busy_seen [2];
  logic        judged [2];
  logic        judge_reads = 1'b1;
  logic        checking = 1'b0;
  logic [31:0] last_read;
  int          random_percent = 0;
  int          served = 0;

  function automatic request_t random_request();
    request_t request;
    logic [11:0] addr;
    addr = 12'($urandom_range(0, 40));
    // mailbox posts and commands are left to the directed tests
    if (addr == 12'h004 || addr == 12'h008 || addr == 12'h00A) begin
      addr = 12'h007;
    end
    request.valid = $urandom_range(0, 3) != 0;
    request.write = $urandom_range(0, 1);
    request.ack = $urandom_range(0, 4) == 0;
    request.addr = {($urandom_range(0, 2) == 0) ? 4'($urandom) : NODE, addr};
    request.data = $urandom;
    return request;
  endfunction

  always @(negedge ring_clk) begin
    request_t done;
    request_t expected;
    done = sent[0];
    if (checking && judged[0]) begin
      expected = done;
      if (done.valid && done.addr[15:12] == NODE) begin
        expected.ack = 1'b1;
        if (!done.write) begin
          expected.data = reference_read(done.addr[11:0], busy_seen[0]);
        end else begin
          reference_write(done.addr[11:0], done.data, busy_seen[0]);
        end
        served++;
      end
      checks++;
      if (out_valid !== done.valid) begin
        fail($sformatf("ring_out_valid %b, sent %b", out_valid, done.valid));
      end else if (done.valid) begin
        if (out_write !== expected.write || out_ack !== expected.ack || out_addr !== expected.addr) begin
          fail($sformatf("request %h came out as w%b a%b %h", done, out_write, out_ack, out_addr));
        end else if (out_data !== expected.data
                     && (judge_reads || expected.write || done.addr[15:12] != NODE)) begin
          fail($sformatf("data %h for %h, expected %h", out_data, done.addr, expected.data));
        end
      end
    end
    if (done.valid && !done.write && done.addr[15:12] == NODE) begin
      last_read = out_data;
    end

    // request n - 1 sits in the arrival stage now
    sent[0] = sent[1];
    judged[0] = judged[1];
    busy_seen[0] = u_regs.mbox_busy;
    if (queue_in.size() != 0) begin
      sent[1] = queue_in.pop_front();
    end else if ($urandom_range(1, 100) <= random_percent) begin
      sent[1] = random_request();
    end else begin
      sent[1] = '0;
    end
    judged[1] = ring_core_rst_n;
    {in_valid, in_write, in_ack, in_addr, in_data} = sent[1];
  end

  task automatic ring_write(input logic [11:0] addr, input logic [31:0] data);
    request_t request;
    request = '{valid: 1'b1, write: 1'b1, ack: 1'b0, addr: {NODE, addr}, data: data};
    queue_in.push_back(request);
    while (queue_in.size() != 0) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_read(input logic [11:0] addr, output logic [31:0] data);
    request_t request;
    request = '{valid: 1'b1, write: 1'b0, ack: 1'b0, addr: {NODE, addr}, data: 32'hDEADBEEF};
    queue_in.push_back(request);
    while (queue_in.size() != 0) begin
      @(posedge ring_clk);
    end
    repeat (3) @(negedge ring_clk);
    data = last_read;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    int tries;
    tries = 0;
    status = '1;
    while (status[1] && tries < 100) begin
      ring_read(12'h005, status);
      tries++;
    end
    if (tries >= 100) begin
      fail("STATUS.busy never fell");
    end
  endtask

  task automatic check_settings_landed(input string text);
    checks++;
    if (settings !== reference_settings() || !landed) begin
      fail($sformatf("%s: core settings %h, ring %h, landed %b", text, settings, reference_settings(), landed));
    end
  endtask

  task automatic core_reset_pulse(input int core_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (core_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input int ring_cycles);
    checking = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (ring_cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    // the synchronizer holds the logic in reset two more cycles
    repeat (3) @(negedge ring_clk);
    reference_reset();
    checking = 1'b1;
  endtask

  // ring_out_valid must be 0 in every cycle after one that the ring logic
  // spent in reset
  logic reset_before = 1'b0;

  always @(negedge ring_clk) begin
    if (reset_before && out_valid !== 1'b0) begin
      fail("ring_out_valid during a ring reset");
    end
    reset_before = !ring_core_rst_n;
  end

  initial begin
    logic [31:0] value;
    int          count_before;
    logic [72:0] word;

    reference_reset();
    core_status = {32'd7, 32'd11, 4'h0, 4'h0, 1'b0, 1'b0, 10'h155, 10'h0AA};
    repeat (6) @(negedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    checking = 1'b1;
    ring_idle(20);
    // events logged before the reset synchronizers were flushed are power-up noise
    map_writes.delete();
    class_writes.delete();

    // identifier and an access in the first cycle after the ring reset
    ring_read(12'h000, value);
    checks++;
    if (value !== 32'h4E564341) begin
      fail($sformatf("ID reads %h", value));
    end

    // random traffic, this node and others, every register
    random_percent = 90;
    ring_idle(3000);
    random_percent = 0;
    ring_idle(40);
    check_settings_landed("after random traffic");

    // offset writes reach the core as loads
    count_before = ofs_loads;
    ring_write(12'h002, 32'h0123_0321);
    ring_idle(20);
    checks++;
    if (ofs_loads != count_before + 1) begin
      fail($sformatf("%0d loads after one OFS write", ofs_loads - count_before));
    end
    check_settings_landed("after OFS");

    // flushes and clears are never lost to merging
    for (int n = 0; n < 20; n++) begin
      count_before = flushes;
      ring_write(12'h004, 32'h1);
      ring_write(12'h001, 32'($urandom));
      ring_idle($urandom_range(8, 16));
      checks++;
      if (flushes <= count_before) begin
        fail("flush lost");
      end
    end
    count_before = clears;
    ring_write(12'h004, 32'h2);
    ring_idle(10);
    checks++;
    if (clears != count_before + 1) begin
      fail("clear lost");
    end

    // status read back
    core_status = {32'd123456, 32'd654321, 4'h5, 4'hA, 1'b1, 1'b0, 10'h200, 10'h1FF};
    ring_idle(12);
    for (int a = 3; a <= 5; a += 2) begin
      ring_read(12'(a), value);
      checks++;
      if (value !== reference_read(12'(a), 1'b0)) begin
        fail($sformatf("status register %0d reads %h", a, value));
      end
    end
    ring_read(12'h020, value);
    checks++;
    if (value !== 32'd654321) begin
      fail($sformatf("CONTACTS reads %0d", value));
    end

    // mailbox: map word, class word, a second post while busy is ignored
    ring_write(12'h006, 32'h0000_01A5);
    ring_write(12'h007, 32'hCAFE_F00D);
    ring_write(12'h008, 32'h1234_5678);
    ring_write(12'h008, 32'h8765_4321);
    wait_not_busy();
    checks++;
    if (map_writes.size() != 1 || map_writes[0] !== {9'h1A5, 32'h1234_5678, 32'hCAFE_F00D}) begin
      fail($sformatf("%0d map writes, first %h", map_writes.size(), map_writes[0]));
    end
    ring_read(12'h008, value);
    checks++;
    if (value !== 32'h1234_5678) begin
      fail($sformatf("MAP_HI written while busy: %h", value));
    end
    map_writes.delete();
    ring_write(12'h009, 32'h0000_0027);
    ring_write(12'h00A, 32'h0ABC_DEF1);
    wait_not_busy();
    checks++;
    if (class_writes.size() != 1 || class_writes[0] !== {6'h27, 28'hABC_DEF1}) begin
      fail($sformatf("%0d class writes, first %h", class_writes.size(), class_writes[0]));
    end
    class_writes.delete();

    // core reset of minimum length in every phase of a settings copy, after
    // odd and even numbers of writes
    judge_reads = 1'b0;
    for (int offset = 0; offset < 80; offset++) begin
      for (int n = 0; n <= offset % 2; n++) begin
        ring_write(12'h001, 32'($urandom));
        ring_write(12'h010 + 12'(offset % 8), 32'($urandom));
      end
      repeat (offset) @(negedge clk);
      core_reset_pulse(4);
      count_before = ofs_loads;
      ring_idle(12);
      check_settings_landed($sformatf("core reset at offset %0d", offset));
    end

    // ring reset of minimum length in every phase of a settings copy
    for (int offset = 0; offset < 12; offset++) begin
      ring_write(12'h001, 32'($urandom) | 32'h1);
      ring_write(12'h002, 32'($urandom));
      fork
        ring_idle(offset);
        begin
          repeat (offset) @(negedge clk);
        end
      join
      ring_reset_pulse(4);
      ring_idle(12);
      check_settings_landed($sformatf("ring reset at offset %0d", offset));
    end

    // core reset of minimum length in every phase of a mailbox map write:
    // the word must land, once or again after the reset
    for (int offset = 0; offset < 90; offset += 3) begin
      wait_not_busy();
      map_writes.delete();
      word = {9'(offset), 32'($urandom), 32'($urandom)};
      ring_write(12'h006, 32'(word[72:64]));
      ring_write(12'h007, word[31:0]);
      ring_write(12'h008, word[63:32]);
      repeat (offset) @(negedge clk);
      core_reset_pulse(4);
      ring_idle(12);
      wait_not_busy();
      checks++;
      if (map_writes.size() == 0 || map_writes[map_writes.size() - 1] !== word) begin
        fail($sformatf("map write cut by a core reset at offset %0d did not land", offset));
      end
    end

    // core reset in every phase of a mailbox class write
    for (int offset = 0; offset < 90; offset += 3) begin
      wait_not_busy();
      class_writes.delete();
      ring_write(12'h009, 32'(offset % 64));
      ring_write(12'h00A, 32'(offset * 1234567));
      repeat (offset) @(negedge clk);
      core_reset_pulse(4);
      ring_idle(12);
      wait_not_busy();
      checks++;
      if (class_writes.size() == 0
          || class_writes[class_writes.size() - 1] !== {6'(offset % 64), 28'(offset * 1234567)}) begin
        fail($sformatf("class write cut by a core reset at offset %0d did not land", offset));
      end
    end

    // a post made while the core is in reset is written once the core is up
    wait_not_busy();
    class_writes.delete();
    fork
      core_reset_pulse(200);
      begin
        ring_idle(6);
        ring_write(12'h009, 32'd21);
        ring_write(12'h00A, 32'h0123_4567);
      end
    join
    ring_idle(4);
    wait_not_busy();
    checks++;
    if (class_writes.size() != 1 || class_writes[0] !== {6'd21, 28'h123_4567}) begin
      fail($sformatf("class word posted during a core reset: %0d writes", class_writes.size()));
    end

    // ring reset during a mailbox write: busy falls, and the next post works
    for (int offset = 0; offset < 6; offset++) begin
      wait_not_busy();
      ring_write(12'h009, 32'd3);
      ring_write(12'h00A, 32'd99);
      ring_idle(offset);
      ring_reset_pulse(4);
      ring_idle(10);
      wait_not_busy();
      class_writes.delete();
      ring_write(12'h009, 32'd4);
      ring_write(12'h00A, 32'd77);
      wait_not_busy();
      checks++;
      if (class_writes.size() != 1 || class_writes[0] !== {6'd4, 28'd77}) begin
        fail($sformatf("mailbox after a ring reset at offset %0d: %0d writes", offset, class_writes.size()));
      end
    end

    // both resets together, then traffic again
    fork
      core_reset_pulse(4);
      ring_reset_pulse(4);
    join
    ring_idle(15);
    check_settings_landed("after both resets");
    judge_reads = 1'b1;
    random_percent = 90;
    ring_idle(500);
    random_percent = 0;
    ring_idle(20);
    check_settings_landed("at the end");

    $display("ring: %0d checks, %0d requests served, %0d errors", checks, served, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
