// Unit testbench of vca_accumulator with its own line-level reference model
`timescale 1ns / 1ps

module vca_accumulator_tb;

  localparam int SUM_MAX = (1 << 18) - 1;
  localparam int COUNT_MAX = (1 << 10) - 1;
  localparam int CLEAR_CYCLES = 128;
  localparam int PROGRESS_LIMIT = 20000;

  // clock and DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        beat_valid = 1'b0;
  logic        beat_ready;
  logic [3:0]  beat_keep = '0;
  logic [31:0] beat_gray = '0;
  logic [19:0] beat_contact = '0;
  logic [15:0] beat_column = '0;
  logic [15:0] beat_map_line = '0;
  logic        beat_line_start = 1'b0;
  logic        flush = 1'b0;
  logic        idle;
  logic        clear_done;
  logic        row_skip;
  logic        drn_valid;
  logic        drn_ready = 1'b0;
  logic [37:0] drn_data;

  always #0.5 clk = !clk;

  vca_accumulator dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_keep       (beat_keep),
    .beat_gray       (beat_gray),
    .beat_contact    (beat_contact),
    .beat_column     (beat_column),
    .beat_map_line   (beat_map_line),
    .beat_line_start (beat_line_start),
    .flush           (flush),
    .idle            (idle),
    .clear_done      (clear_done),
    .row_skip        (row_skip),
    .drn_valid       (drn_valid),
    .drn_ready       (drn_ready),
    .drn_data        (drn_data)
  );

  // stimulus items
  typedef enum logic [2:0] {
    ITEM_BEAT,
    ITEM_FLUSH,
    ITEM_IDLE,
    ITEM_RESET,
    ITEM_DRAIN_RATE,
    ITEM_GAP_RATE,
    ITEM_MEASURE
  } item_kind_t;

  typedef struct packed {
    item_kind_t  kind;
    logic [3:0]  keep;
    logic [31:0] gray;
    logic [19:0] contact;
    logic [15:0] column;
    logic [15:0] map_line;
    logic        line_start;
    logic [7:0]  argument;
  } item_t;

  // Reference model: one set of entries per open row and a queue of
  // finished rows per parity, matched against the drain records.

  class row_set;
    int     row;
    longint sum[int];
    int     count[int];
  endclass

  class reference_model;
    row_set open_set[2];
    row_set finished[2][$];
    bit     row_open[2];
    bit     has_rows;
    int     newest_row;
    bit     line_known;
    bit     line_accept;
    bit     line_parity;
    int     expected_skips;
    int     observed_skips;
    int     records;
    int     errors;
    int     accepted_pixels;

    function void fail(string message);
      errors++;
      $display("ERROR %0t: %s", $time, message);
    endfunction

    function void finish_row(int parity);
      if (row_open[parity]) begin
        finished[parity].push_back(open_set[parity]);
        open_set[parity] = new;
        row_open[parity] = 0;
      end
    endfunction

    function void clear();
      for (int p = 0; p < 2; p++) begin
        open_set[p] = new;
        finished[p].delete();
        row_open[p] = 0;
      end
      has_rows = 0;
      line_known = 0;
      expected_skips = 0;
      observed_skips = 0;
    endfunction

    function void flush();
      finish_row(0);
      finish_row(1);
      has_rows = 0;
      line_known = 0;
    endfunction

    function void beat(item_t beat);
      bit start;
      int row;
      int parity;
      int distance;
      bit same;
      bit next;
      bit previous;
      bit ahead;
      bit late;
      start = beat.line_start || !line_known;
      if (start) begin
        row = int'(beat.map_line[15:6]);
        parity = row & 1;
        distance = (row - newest_row) & 1023;
        same = has_rows && distance == 0;
        next = has_rows && distance == 1;
        previous = has_rows && distance == 1023;
        ahead = has_rows && distance >= 2 && distance < 512;
        late = beat.map_line[5:0] >= 6'd8;
        if (next || ahead || (same && late)) finish_row(1 - (newest_row & 1));
        if (ahead || (next && late)) finish_row(newest_row & 1);
        if (!has_rows || next || ahead) begin
          if (row_open[parity]) fail("model: new row on an open parity");
          row_open[parity] = 1;
          open_set[parity].row = row;
          newest_row = row;
          has_rows = 1;
          line_accept = 1;
        end else begin
          line_accept = same || (previous && row_open[parity]);
        end
        line_known = 1;
        line_parity = parity[0];
      end
      if (line_accept) begin
        for (int j = 0; j < 4; j++) begin
          if (beat.keep[j]) begin
            int key;
            key = {beat.column[4*j+:4], beat.contact[5*j+:5]};
            if (!open_set[line_parity].sum.exists(key)) begin
              open_set[line_parity].sum[key] = 0;
              open_set[line_parity].count[key] = 0;
            end
            open_set[line_parity].sum[key] += beat.gray[8*j+:8];
            open_set[line_parity].count[key] += 1;
            accepted_pixels++;
          end
        end
      end else if (beat.keep != 0) begin
        expected_skips++;
      end
    endfunction

    // Records of one parity may mix two finished rows, because a row's last
    // records can still wait in a bank queue when the next row of that
    // parity is drained from other banks. One entry always passes one queue,
    // so a record belongs to the oldest finished row that holds its entry.
    function void record(logic [37:0] record);
      int parity;
      int key;
      int row;
      longint sum;
      int count;
      records++;
      parity = record[37];
      key = {record[36:33], record[32:28]};
      row = -1;
      foreach (finished[parity][i]) begin
        if (row < 0 && finished[parity][i].sum.exists(key)) row = i;
      end
      if (record[9:0] == 0) begin
        fail($sformatf("empty record %h", record));
      end else if (row < 0) begin
        fail($sformatf("record %h for an entry that is not expected%s", record,
                       open_set[parity].sum.exists(key) ? " (its row is still open)" : ""));
      end else begin
        sum = finished[parity][row].sum[key];
        count = finished[parity][row].count[key];
        if (sum > SUM_MAX) sum = SUM_MAX;
        if (count > COUNT_MAX) count = COUNT_MAX;
        if (record[27:10] != 18'(sum) || record[9:0] != 10'(count)) begin
          fail($sformatf("record %h: expected sum %0d count %0d", record, sum, count));
        end
        finished[parity][row].sum.delete(key);
        finished[parity][row].count.delete(key);
      end
      while (finished[parity].size() > 0 && finished[parity][0].sum.num() == 0) begin
        void'(finished[parity].pop_front());
      end
    endfunction

    function bit empty();
      for (int p = 0; p < 2; p++) begin
        if (row_open[p] && open_set[p].sum.num() != 0) return 0;
        foreach (finished[p][i]) begin
          if (finished[p][i].sum.num() != 0) return 0;
        end
      end
      return 1;
    endfunction

    // bank cycles of a beat on the base bank mapping
    function int beat_cycles(item_t beat);
      int load[4];
      int cycles;
      for (int b = 0; b < 4; b++) load[b] = 0;
      for (int j = 0; j < 4; j++) begin
        bit first;
        first = beat.keep[j];
        for (int i = 0; i < j; i++) begin
          if (beat.keep[i] && beat.column[4*i+:4] == beat.column[4*j+:4]
              && beat.contact[5*i+:5] == beat.contact[5*j+:5]) first = 0;
        end
        if (first) load[beat.contact[5*j+:2]]++;
      end
      cycles = 1;
      for (int b = 0; b < 4; b++) if (load[b] > cycles) cycles = load[b];
      return cycles;
    endfunction
  endclass

  // Stimulus generator: beats and control steps in order
  localparam int PATTERN_DENSE = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_CONFLICT = 2;
  localparam int PATTERN_SATURATE = 3;
  localparam int PATTERN_PAIR = 4;
  localparam int PATTERN_EMPTY = 5;
  localparam int PATTERN_SINGLE = 6;

  class stimulus;
    item_t items[$];

    function int chance(int percent);
      return ($urandom_range(99) < percent) ? 1 : 0;
    endfunction

    function void push_control(item_kind_t kind, int argument);
      item_t item;
      item = '0;
      item.kind = kind;
      item.argument = 8'(argument);
      items.push_back(item);
    endfunction

    function item_t make_beat(int pattern, int map_line, int beat, int beats, bit line_start);
      item_t item;
      int base_column;
      int pool[3];
      item = '0;
      item.kind = ITEM_BEAT;
      item.map_line = 16'(map_line);
      item.line_start = line_start;
      base_column = (beat * 16) / beats;
      pool[0] = $urandom_range(31);
      pool[1] = $urandom_range(31);
      pool[2] = $urandom_range(31);
      for (int j = 0; j < 4; j++) begin
        int column;
        int contact;
        int keep;
        int gray;
        gray = chance(20) ? 255 : $urandom_range(255);
        case (pattern)
          PATTERN_DENSE: begin
            column = ((4 * beat + j) / 64) % 16;
            contact = 4 * (map_line & 7) + j;
            keep = 1;
          end
          PATTERN_CONFLICT: begin
            column = chance(70) ? base_column : $urandom_range(15);
            contact = chance(60) ? pool[$urandom_range(2)] : $urandom_range(31);
            keep = chance(90);
          end
          PATTERN_SATURATE: begin
            column = ((beat / 4) % 2) * 9;
            contact = 17;
            keep = 1;
            gray = chance(90) ? 255 : $urandom_range(255);
          end
          PATTERN_PAIR: begin
            column = (j == 0) ? 3 : $urandom_range(15);
            contact = (j == 0) ? 5 : (chance(50) ? 9 : $urandom_range(31));
            keep = (j == 0) ? 1 : chance(50);
          end
          PATTERN_EMPTY: begin
            column = $urandom_range(15);
            contact = $urandom_range(31);
            keep = 0;
          end
          PATTERN_SINGLE: begin
            column = 3;
            contact = 5;
            keep = (j == 0) ? 1 : 0;
          end
          default: begin
            column = chance(75) ? base_column : $urandom_range(15);
            contact = chance(50) ? pool[$urandom_range(2)] : $urandom_range(31);
            keep = chance(80);
          end
        endcase
        if (map_line < 0 || map_line > 32767) keep = 0;
        item.keep[j] = keep[0];
        item.gray[8*j+:8] = 8'(gray);
        item.column[4*j+:4] = 4'(column);
        item.contact[5*j+:5] = 5'(contact);
      end
      return item;
    endfunction

    // The map line is kept as a plain integer and wrapped to 16 bits signed.
    function int wrap_line(int map_line);
      int wrapped;
      wrapped = map_line & 16'hFFFF;
      return (wrapped >= 32768) ? wrapped - 65536 : wrapped;
    endfunction

    function int next_line(int map_line, bit jitter);
      int step;
      int roll;
      step = 1;
      if (jitter) begin
        roll = $urandom_range(999);
        if (roll < 60) step = 0;
        else if (roll < 120) step = -1;
        else if (roll < 150) step = -($urandom_range(3) + 2);
        else if (roll < 160) step = -($urandom_range(3) + 9);
        else if (roll < 200) step = 2;
        else if (roll < 210) step = $urandom_range(5) + 3;
        else if (roll < 216) step = $urandom_range(200) + 64;
      end
      return wrap_line(map_line + step);
    endfunction

    function void push_scan(int pattern, int lines, int beats_low, int beats_high,
                                      int start_line, bit jitter, int flush_permille, int reset_permille);
      int map_line;
      int beats;
      map_line = start_line;
      for (int line = 0; line < lines; line++) begin
        beats = $urandom_range(beats_high, beats_low);
        for (int beat = 0; beat < beats; beat++) begin
          items.push_back(make_beat(pattern, map_line, beat, beats, beat == 0));
          if (flush_permille > 0 && $urandom_range(999) < flush_permille) begin
            push_control(ITEM_FLUSH, 0);
            if (chance(30)) push_control(ITEM_IDLE, 0);
            map_line = wrap_line(map_line + $urandom_range(40) - 20);
            break;
          end
          if (reset_permille > 0 && $urandom_range(999) < reset_permille) begin
            push_control(ITEM_RESET, $urandom_range(8, 4));
            map_line = wrap_line(map_line + $urandom_range(40) - 20);
            break;
          end
        end
        // An occasional line of a much older row, after which the scan goes on
        // where it was.
        if (jitter && $urandom_range(999) < 5) begin
          int older;
          older = wrap_line(map_line - 70 - $urandom_range(300));
          for (int beat = 0; beat < beats; beat++) begin
            items.push_back(make_beat(pattern, older, beat, beats, beat == 0));
          end
        end
        map_line = next_line(map_line, jitter);
      end
    endfunction

    function void push_line(int pattern, int map_line, int beats);
      for (int beat = 0; beat < beats; beat++) begin
        items.push_back(make_beat(pattern, map_line, beat, beats, beat == 0));
      end
    endfunction

    // hazards: both entries of one word and one contact in consecutive beats
    function void push_pairs();
      int sequence_lines[$];
      for (int k = 0; k < 24; k++) sequence_lines.push_back((k % 2 == 0) ? 64 : 63);
      for (int k = 0; k < 16; k++) sequence_lines.push_back((k % 2 == 0) ? 65 + k / 2 : 64 + k / 2);
      for (int k = 0; k < 24; k++) sequence_lines.push_back(72 + k);
      for (int k = 0; k < 70; k++) sequence_lines.push_back(96 + k);
      foreach (sequence_lines[i]) begin
        push_line(PATTERN_PAIR, sequence_lines[i], $urandom_range(3, 1));
      end
    endfunction

    // Row R-1 still takes lines up to line 7 of row R and is finished by the
    // first line start at line 8.
    function void push_finish_edge();
      for (int line = 60; line < 72; line++) push_line(PATTERN_PAIR, line, $urandom_range(3, 1));
      push_line(PATTERN_PAIR, 63, 2);
      push_line(PATTERN_PAIR, 71, 1);
      push_line(PATTERN_PAIR, 62, 2);
      push_line(PATTERN_PAIR, 72, 2);
      push_line(PATTERN_PAIR, 63, 2);
      push_line(PATTERN_PAIR, 73, 2);
    endfunction

    // The first beat after a flush carries no line start, and is taken as
    // one.
    function void push_headless_line(int map_line);
      for (int beat = 0; beat < 3; beat++) begin
        items.push_back(make_beat(PATTERN_PAIR, map_line, beat, 3, 1'b0));
      end
    endfunction

    // The only entry of row R-1 comes in the last beat before the line start
    // that finishes it, so the finish overtakes the update in the pipeline.
    function void push_last_update();
      push_line(PATTERN_EMPTY, 63, 2);
      push_line(PATTERN_EMPTY, 64, 2);
      push_line(PATTERN_SINGLE, 63, 1);
      push_line(PATTERN_PAIR, 72, 2);
      for (int line = 73; line < 80; line++) push_line(PATTERN_PAIR, line, 2);
    endfunction


    function void push_finish();
      push_control(ITEM_MEASURE, 0);
      push_control(ITEM_DRAIN_RATE, 100);
      push_control(ITEM_FLUSH, 0);
      push_control(ITEM_IDLE, 0);
    endfunction
  endclass

  // driver and monitor
  reference_model model;
  stimulus        generator;
  int             errors;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

  int     cycle;
  int     last_progress;
  bit     presenting;
  item_t  presented;
  int     drain_rate;
  int     gap_rate;
  bit     measuring;
  int     stall_cycles;
  bit     streaming;
  int     first_transfer;
  int     last_transfer;
  longint expected_cycles;
  int     beats_sent;

  task automatic wait_cycle();
    @(negedge clk);
    cycle++;
    if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail("no progress");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // handshakes and checks of the current cycle, after the inputs are set
  function automatic void observe();
    if (idle && !model.empty()) fail("idle with entries still expected");
    if (idle && (model.row_open[0] || model.row_open[1])) fail("idle with an open row");
    if (drn_valid && drn_ready) begin
      model.record(drn_data);
      last_progress = cycle;
    end
    if (row_skip) model.observed_skips++;
    if (beat_valid && beat_ready) begin
      model.beat(presented);
      presenting = 0;
      last_progress = cycle;
      if (measuring) begin
        beats_sent++;
        if (!streaming) first_transfer = cycle;
        streaming = 1;
        last_transfer = cycle;
        expected_cycles += model.beat_cycles(presented);
      end
    end else if (beat_valid && streaming && measuring) begin
      stall_cycles++;
    end
    if (flush) model.flush();
  endfunction

  function automatic void set_drain();
    drn_ready = generator.chance(drain_rate);
  endfunction

  task automatic do_reset(int length);
    beat_valid = 1'b0;
    flush = 1'b0;
    rst_n = 1'b0;
    for (int k = 0; k < length; k++) begin
      set_drain();
      if (k == 1 && generator.items.size() > 0 && generator.items[0].kind == ITEM_BEAT) begin
        presented = generator.items.pop_front();
        presenting = 1;
      end
      {beat_valid, beat_keep, beat_gray, beat_contact, beat_column, beat_map_line, beat_line_start}
        = {presenting, presented.keep, presented.gray, presented.contact, presented.column,
           presented.map_line, presented.line_start};
      if (k > 0 && beat_ready) fail("beat_ready during reset");
      if (k > 0 && drn_valid) fail("drn_valid during reset");
      if (k > 0 && clear_done) fail("clear_done during reset");
      if (k == 0) begin
        if (drn_valid && drn_ready) model.record(drn_data);
      end
      wait_cycle();
    end
    model.clear();
    rst_n = 1'b1;
    last_progress = cycle;
    for (int k = 0; k < CLEAR_CYCLES; k++) begin
      set_drain();
      if (beat_ready) fail("beat_ready before the clear is done");
      if (clear_done) fail("clear_done early");
      if (drn_valid) fail("drn_valid during the clear");
      wait_cycle();
    end
  endtask

  task automatic run_items();
    item_t item;
    while (generator.items.size() > 0 || presenting) begin
      flush = 1'b0;
      if (!presenting && generator.items.size() > 0 && generator.items[0].kind != ITEM_BEAT) begin
        item = generator.items.pop_front();
        case (item.kind)
          ITEM_FLUSH: begin
            flush = 1'b1;
            streaming = 0;
          end
          ITEM_IDLE: begin
            beat_valid = 1'b0;
            while (!idle) begin
              set_drain();
              observe();
              wait_cycle();
            end
            if (model.expected_skips != model.observed_skips) begin
              fail($sformatf("row_skip pulses %0d, expected %0d", model.observed_skips, model.expected_skips));
            end
            streaming = 0;
            continue;
          end
          ITEM_RESET: begin
            do_reset(int'(item.argument));
            streaming = 0;
            continue;
          end
          ITEM_DRAIN_RATE: begin
            drain_rate = int'(item.argument);
            continue;
          end
          ITEM_GAP_RATE: begin
            gap_rate = int'(item.argument);
            continue;
          end
          ITEM_MEASURE: begin
            measuring = item.argument[0];
            continue;
          end
          default: ;
        endcase
      end
      if (!presenting && !flush && generator.items.size() > 0 && generator.items[0].kind == ITEM_BEAT && !generator.chance(gap_rate)) begin
        presented = generator.items.pop_front();
        presenting = 1;
      end
      beat_valid = presenting;
      {beat_keep, beat_gray, beat_contact, beat_column, beat_map_line, beat_line_start}
        = {presented.keep, presented.gray, presented.contact, presented.column,
           presented.map_line, presented.line_start};
      set_drain();
      observe();
      wait_cycle();
    end
    flush = 1'b0;
    beat_valid = 1'b0;
  endtask


  // tests
  string test;
  int    seed;

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new;
    generator = new;
    model.clear();
    drain_rate = 100;
    gap_rate = 0;
    cycle = 0;
    last_progress = 0;

    // reset and clear, with a beat waiting from the first cycle
    rst_n = 1'b0;
    repeat (4) wait_cycle();
    do_reset(4);

    case (test)
      "dense": begin
        // every bank busy in every cycle across row changes, first with the
        // drain stream always ready and then ready half of the time
        generator.push_control(ITEM_MEASURE, 1);
        generator.push_scan(PATTERN_DENSE, 64 * 3 + 20, 256, 256, 0, 0, 0, 0);
        generator.push_control(ITEM_DRAIN_RATE, 50);
        generator.push_scan(PATTERN_DENSE, 64 * 2 + 20, 256, 256, 256, 0, 0, 0);
      end
      "conflict": begin
        // one cell row, so the only stalls are bank conflicts
        generator.push_control(ITEM_MEASURE, 1);
        generator.push_scan(PATTERN_CONFLICT, 60, 64, 64, 2, 0, 0, 0);
      end
      "hazards": begin
        generator.push_control(ITEM_DRAIN_RATE, 70);
        generator.push_pairs();
        generator.push_control(ITEM_FLUSH, 0);
        generator.push_control(ITEM_IDLE, 0);
        generator.push_control(ITEM_DRAIN_RATE, 100);
        generator.push_pairs();
        for (int k = 0; k < 4; k++) begin
          generator.push_control(ITEM_FLUSH, 0);
          if (k % 2 == 0) generator.push_control(ITEM_IDLE, 0);
          generator.push_finish_edge();
          generator.push_control(ITEM_FLUSH, 0);
          if (k % 2 == 1) generator.push_control(ITEM_IDLE, 0);
          generator.push_last_update();
          generator.push_control(ITEM_FLUSH, 0);
          generator.push_headless_line(130 + k);
          generator.push_line(PATTERN_PAIR, 131 + k, 2);
        end
      end
      "saturate": begin
        generator.push_scan(PATTERN_SATURATE, 70, 16, 16, 0, 0, 0, 0);
      end
      "flush": begin
        generator.push_control(ITEM_GAP_RATE, 10);
        for (int k = 0; k < 12; k++) begin
          generator.push_control(ITEM_DRAIN_RATE, $urandom_range(100, 20));
          generator.push_scan(PATTERN_RANDOM, $urandom_range(300, 40), 1, 8, $urandom_range(200) - 40, 1, 4, 0);
          generator.push_control(ITEM_FLUSH, 0);
          if (generator.chance(50)) generator.push_control(ITEM_IDLE, 0);
        end
      end
      "reset": begin
        generator.push_control(ITEM_GAP_RATE, 10);
        for (int k = 0; k < 10; k++) begin
          generator.push_control(ITEM_DRAIN_RATE, $urandom_range(100, 20));
          generator.push_scan(PATTERN_RANDOM, $urandom_range(300, 80), 1, 8, $urandom_range(200) - 40, 1, 0, 2);
          generator.push_control(ITEM_RESET, $urandom_range(8, 4));
        end
      end
      default: begin
        // random traffic, row jumps and backward steps, drain backpressure,
        // and a scan that crosses the 16-bit wrap of the map line
        for (int k = 0; k < 8; k++) begin
          generator.push_control(ITEM_GAP_RATE, $urandom_range(30));
          generator.push_control(ITEM_DRAIN_RATE, generator.chance(30) ? $urandom_range(10, 1) : $urandom_range(100, 30));
          generator.push_scan(PATTERN_RANDOM, $urandom_range(400, 100), 1, 12,
                    (k == 3) ? 32767 - 150 : $urandom_range(400) - 60, 1, 0, 0);
          if (generator.chance(50)) generator.push_control(ITEM_FLUSH, 0);
        end
      end
    endcase

    generator.push_finish();
    run_items();

    // end state
    if (!model.empty()) fail("model.records missing at the end");
    for (int k = 0; k < 20; k++) begin
      if (!idle) fail("idle dropped with no traffic");
      wait_cycle();
    end

    // throughput
    if (test == "dense") begin
      $display("dense: %0d beats in %0d cycles, %0d stall cycles", beats_sent,
               last_transfer - first_transfer + 1, stall_cycles);
      if (stall_cycles != 0) fail("the dense conflict-free map did not run at one beat per cycle");
    end
    if (test == "conflict") begin
      $display("conflict: %0d beats, %0d cycles from first to last transfer, %0d bank cycles",
               beats_sent, last_transfer - first_transfer + 1, expected_cycles);
      // Up to four beats sit in the skid, decide, merge and issue registers
      // when the last one is taken, so at most four beats of bank cycles are
      // still to come.
      if (last_transfer - first_transfer + 1 > expected_cycles
          || last_transfer - first_transfer + 1 < expected_cycles - 16) begin
        fail("accept rate does not follow the bank conflicts");
      end
    end

    $display("%s: %0d cycles, %0d records, %0d pixels accumulated, %0d row skips",
             test, cycle, model.records, model.accepted_pixels, model.observed_skips);
    if (errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
