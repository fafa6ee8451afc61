// Unit testbench of vca_stripe with its own reference of the front end and the correlator.
// It checks every beat handed to the accumulator, every corr_ set, the status pulses and
// the drain totals. Runs: +test=main, flush, markers, reset, rate.
`timescale 1ns / 1ps

module vca_stripe_tb;
  import vca_pkg::*;

  localparam int MAX_LINES = 256;

  // clock and ports
  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                     rst_n;
  logic [31:0]              pix_data;
  logic                     pix_valid;
  logic                     pix_line;
  logic                     pix_tile;
  logic                     pix_ready;
  logic [9:0]               ofs_x;
  logic [9:0]               ofs_y;
  logic                     corr_valid;
  logic [3:0]               corr_tile;
  logic [5:0]               corr_cx;
  logic [5:0]               corr_cy;
  logic [N_SHIFT*SUM_W-1:0] corr_sum;
  logic                     drn_valid;
  logic                     drn_ready;
  logic [DRAIN_W-1:0]       drn_data;
  logic                     cfg_en;
  logic                     cfg_hold;
  logic                     cfg_flush;
  logic                     cfg_map_we;
  logic [8:0]               cfg_map_addr;
  logic [63:0]              cfg_map_data;
  logic                     sts_beat;
  logic                     sts_idle;
  logic                     sts_ready;
  logic                     sts_marker_err;
  logic                     sts_row_skip;
  logic                     scan_en;
  logic [3:0]               scan_in;
  logic [3:0]               scan_out;

  vca_stripe dut (.*);

  // settings
  string test_name;
  int    gap_pct;
  int    drain_stall_pct;
  int    hold_pct;
  int    seed;
  int    errors;
  longint cycle;

  // cell map and image
  logic [7:0] map_id [64][64];
  int         image_seed;

  function automatic int pixel(int x, int y);
    int unsigned h;
    h = x * 32'd73856093 ^ y * 32'd19349663 ^ image_seed * 32'd83492791;
    h = h ^ (h >> 13);
    h = h * 32'h5bd1e995;
    h = h ^ (h >> 15);
    return int'(h[7:0]);
  endfunction

  function automatic bit mask(int u, int v);
    return map_id[((v % 64) + 64) % 64][((u % 64) + 64) % 64] < 8'd32;
  endfunction

  task automatic fill_map(int kind);
    for (int r = 0; r < 64; r++) begin
      for (int c = 0; c < 64; c++) begin
        if (kind == 1) begin
          map_id[r][c] = 8'(4 * (r % 8) + (c % 4));
        end else if ($urandom_range(1) == 1) begin
          map_id[r][c] = 8'($urandom_range(31));
        end else begin
          map_id[r][c] = 8'($urandom_range(255, 32));
        end
      end
    end
  endtask

  task automatic write_word(int address);
    for (int i = 0; i < 8; i++) begin
      cfg_map_data[8*i +: 8] = map_id[address >> 3][8 * (address % 8) + i];
    end
    cfg_map_addr = 9'(address);
    cfg_map_we = 1'b1;
    @(negedge clk);
    cfg_map_we = 1'b0;
  endtask

  task automatic load_map();
    for (int a = 0; a < 512; a++) begin
      write_word(a);
    end
  endtask

  // offset schedule, set in the middle of the line before
  int fractions [4] = '{0, 1, 8, 15};
  int shifts_x [8] = '{0, 3, -5, 10, -10, 31, -32, 7};
  // never decreasing, so that the map line never steps back into a finished cell row
  int shifts_y [6] = '{-32, -3, -1, 0, 2, 31};
  int schedule_kind;

  function automatic int scheduled_x(int line);
    if (schedule_kind == 1) return 0;
    if (line % 64 == 63 && (line / 64) % 2 == 0) return 511;
    if (line % 64 == 63) return -512;
    return 16 * shifts_x[(line / 3) % 8] + fractions[line % 4];
  endfunction

  function automatic int scheduled_y(int line);
    if (schedule_kind == 1) return 0;
    if (line % 64 == 0 && line > 0) return 16 * 20 + 5;
    return 16 * shifts_y[(line < 8) ? 0 : 1 + ((line / 40 < 4) ? line / 40 : 4)] + fractions[(line / 4) % 4];
  endfunction

  // scan state seen at the pixel port
  int     line_offset_x [MAX_LINES];
  int     line_offset_y [MAX_LINES];
  int     port_index;
  int     port_line;
  longint tile_last_time [16];
  bit     marker_expected;
  bit     beat_expected;
  bit     accepted;
  logic [9:0] ofs_x_mirror;
  logic [9:0] ofs_y_mirror;
  bit     hold_last;
  bit     enable_last;
  bit     enable_last2;
  bit     reset_last;
  bit     checking;
  longint accepted_beats;
  longint scan_first_cycle;

  // accumulator side
  int     acc_index;
  int     acc_line;
  longint kept_pixels;
  longint kept_gray;
  longint drained_count;
  longint drained_sum;
  int     row_skips;

  // correlator side
  int     corr_row;
  int     corr_next_tile;
  int     corr_sets;

  task automatic new_scan();
    port_index = 0;
    port_line = 0;
    acc_index = 0;
    acc_line = 0;
    corr_row = 0;
    corr_next_tile = 0;
    image_seed = image_seed + 1;
  endtask

  function automatic int center(int offset);
    int c;
    c = (offset + 8) >>> 4;
    return (c > 31) ? 31 : c;
  endfunction

  // port monitor
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) begin
      if (hold_last && pix_ready) begin
        $display("ERROR %0d: pix_ready 1 in the cycle after cfg_hold", cycle);
        errors++;
      end
      if (!enable_last2 && pix_ready) begin
        $display("ERROR %0d: pix_ready 1 two cycles after cfg_en 0", cycle);
        errors++;
      end
      if (sts_marker_err !== marker_expected) begin
        $display("ERROR %0d: sts_marker_err %b, expected %b", cycle, sts_marker_err, marker_expected);
        errors++;
      end
      if (sts_beat !== beat_expected) begin
        $display("ERROR %0d: sts_beat %b, expected %b", cycle, sts_beat, beat_expected);
        errors++;
      end
    end
    if (cycle > 0 && !reset_last && pix_ready) begin
      $display("ERROR %0d: pix_ready 1 in the cycle after rst_n 0", cycle);
      errors++;
    end
    hold_last <= cfg_hold;
    enable_last <= cfg_en;
    enable_last2 <= enable_last;
    reset_last <= rst_n;
    ofs_x_mirror <= ofs_x;
    ofs_y_mirror <= ofs_y;
    accepted <= pix_valid & pix_ready;
    beat_expected <= pix_valid & pix_ready;
    marker_expected <= 1'b0;
    if (pix_valid && pix_ready) begin
      accepted_beats <= accepted_beats + 1;
      if (port_index == 0) begin
        if (port_line == 0 || port_line % 64 != 0) begin
          line_offset_x[port_line] = int'($signed(ofs_x_mirror));
          line_offset_y[port_line] = int'($signed(ofs_y_mirror));
        end else begin
          line_offset_x[port_line] = line_offset_x[port_line - 1];
          line_offset_y[port_line] = line_offset_y[port_line - 1];
        end
      end
      marker_expected <= (pix_line != (port_index == 0))
                      || (pix_tile != (port_index == 0 && port_line % 64 == 0));
      if (port_line == 0 && port_index == 0) begin
        scan_first_cycle = cycle;
      end
      if (port_line == 0 && port_index == 1 && test_name == "rate") begin
        $display("FIGURE scan_start_cycles %0d", cycle - scan_first_cycle);
      end
      if (port_line % 64 == 63 && port_index % 16 == 15) begin
        tile_last_time[port_index / 16] = cycle;
      end
      port_index = port_index + 1;
      if (port_index == 256) begin
        port_index = 0;
        port_line = port_line + 1;
      end
    end
  end

  // beats handed to the accumulator
  function automatic int resampled(int x, int y, int offset_x, int offset_y);
    int fx;
    int fy;
    int left;
    int above;
    int h0;
    int h1;
    fx = offset_x & 15;
    fy = offset_y & 15;
    left = (x > 0) ? x - 1 : 0;
    above = (y > 0) ? y - 1 : 0;
    h0 = (16 - fx) * pixel(x, y) + fx * pixel(left, y);
    h1 = (16 - fx) * pixel(x, above) + fx * pixel(left, above);
    return ((16 - fy) * h0 + fy * h1 + 128) >> 8;
  endfunction

  always @(posedge clk) begin
    if (checking && dut.acc_beat_valid && dut.acc_beat_ready) begin
      automatic int ox = line_offset_x[acc_line];
      automatic int oy = line_offset_y[acc_line];
      automatic int v = acc_line + (oy >>> 4);
      for (int j = 0; j < 4; j++) begin
        automatic int x = 4 * acc_index + j;
        automatic int u = x + (ox >>> 4);
        automatic int c = (u >= 0) ? u / 64 : -1;
        automatic int id = map_id[((v % 64) + 64) % 64][((u % 64) + 64) % 64];
        automatic bit keep = (id < 32) && (c >= 0) && (c <= 15) && (v >= 0);
        automatic int gray = resampled(x, acc_line, ox, oy);
        if (dut.acc_beat_gray[8*j +: 8] != 8'(gray)) begin
          $display("ERROR %0d: line %0d beat %0d pixel %0d gray %0d, expected %0d (ofs %0d,%0d)",
                   cycle, acc_line, acc_index, j, dut.acc_beat_gray[8*j +: 8], gray, ox, oy);
          errors++;
        end
        if (dut.acc_beat_keep[j] != keep) begin
          $display("ERROR %0d: line %0d beat %0d pixel %0d keep %b, expected %b (u %0d v %0d id %0d)",
                   cycle, acc_line, acc_index, j, dut.acc_beat_keep[j], keep, u, v, id);
          errors++;
        end
        if (keep && dut.acc_beat_contact[5*j +: 5] != 5'(id)) begin
          $display("ERROR %0d: line %0d beat %0d pixel %0d contact %0d, expected %0d",
                   cycle, acc_line, acc_index, j, dut.acc_beat_contact[5*j +: 5], id);
          errors++;
        end
        if (keep && dut.acc_beat_column[4*j +: 4] != 4'(c)) begin
          $display("ERROR %0d: line %0d beat %0d pixel %0d column %0d, expected %0d",
                   cycle, acc_line, acc_index, j, dut.acc_beat_column[4*j +: 4], c);
          errors++;
        end
        if (keep) begin
          kept_pixels = kept_pixels + 1;
          kept_gray = kept_gray + gray;
        end
      end
      if (dut.acc_beat_map_line != 16'(v) || dut.acc_beat_line_start != (acc_index == 0)) begin
        $display("ERROR %0d: line %0d beat %0d map line %0d start %b, expected %0d",
                 cycle, acc_line, acc_index, $signed(dut.acc_beat_map_line), dut.acc_beat_line_start, v);
        errors++;
      end
      acc_index = acc_index + 1;
      if (acc_index == 256) begin
        acc_index = 0;
        acc_line = acc_line + 1;
      end
    end
  end

  // correlator sets
  always @(posedge clk) begin
    if (checking && corr_valid) begin
      automatic int row = corr_row;
      automatic int tile = corr_next_tile;
      automatic int latch_line = (row == 0) ? 0 : 64 * row - 1;
      automatic int cx = center(line_offset_x[latch_line]);
      automatic int cy = center(line_offset_y[latch_line]);
      if (cycle - tile_last_time[tile] > 4) begin
        $display("ERROR %0d: corr_ of tile %0d came %0d cycles after its last beat",
                 cycle, tile, cycle - tile_last_time[tile]);
        errors++;
      end
      if (corr_tile != 4'(tile) || corr_cx != 6'(cx) || corr_cy != 6'(cy)) begin
        $display("ERROR %0d: corr_ tile %0d center %0d,%0d, expected tile %0d center %0d,%0d",
                 cycle, corr_tile, $signed(corr_cx), $signed(corr_cy), tile, cx, cy);
        errors++;
      end
      for (int s = 0; s < N_SHIFT; s++) begin
        automatic int dx = cx + s % N_SHIFT_X - (N_SHIFT_X - 1) / 2;
        automatic int dy = cy + s / N_SHIFT_X - 1;
        automatic int expected = 0;
        for (int y = 64 * row; y < 64 * row + 64; y++) begin
          for (int x = 64 * tile; x < 64 * tile + 64; x++) begin
            if (mask(x + dx, y + dy)) begin
              expected = expected + pixel(x, y);
            end
          end
        end
        if (corr_sum[SUM_W*s +: SUM_W] != SUM_W'(expected)) begin
          $display("ERROR %0d: row %0d tile %0d shift %0d sum %0d, expected %0d",
                   cycle, row, tile, s, corr_sum[SUM_W*s +: SUM_W], expected);
          errors++;
        end
      end
      corr_sets++;
      corr_next_tile = (tile + 1) % 16;
      if (tile == 15) begin
        corr_row = row + 1;
      end
    end
  end

  // drain stream; a record waits with valid and data stable until drn_ready
  bit                 drain_waiting;
  logic [DRAIN_W-1:0] drain_waiting_data;

  always @(posedge clk) begin
    if (checking && drain_waiting && (!drn_valid || drn_data != drain_waiting_data)) begin
      $display("ERROR %0d: drain record withdrawn or changed before drn_ready", cycle);
      errors++;
    end
    drain_waiting <= drn_valid & ~drn_ready;
    drain_waiting_data <= drn_data;
    if (checking && sts_row_skip) begin
      row_skips++;
    end
    if (checking && drn_valid && drn_ready) begin
      drained_count = drained_count + drn_data[9:0];
      drained_sum = drained_sum + drn_data[27:10];
    end
  end

  always @(negedge clk) begin
    drn_ready = ($urandom_range(99) >= drain_stall_pct);
    cfg_hold = (hold_pct > 0) && ($urandom_range(999) < 10 * hold_pct);
    if (!cfg_en) begin
      cfg_en = ($urandom_range(9) == 0);
    end else if (hold_pct > 0) begin
      cfg_en = ($urandom_range(999) >= 3);
    end
  end

  // pixel driver
  task automatic send_scan(int lines, int stop_beat, bit bad_markers);
    int total;
    total = (stop_beat >= 0) ? stop_beat : 256 * lines;
    for (int n = 0; n < total; n++) begin
      automatic int y = n / 256;
      automatic int b = n % 256;
      if (b == 128) begin
        ofs_x = 10'(scheduled_x(y + 1));
        ofs_y = 10'(scheduled_y(y + 1));
      end
      while ($urandom_range(99) < gap_pct) begin
        pix_valid = 1'b0;
        @(negedge clk);
      end
      for (int j = 0; j < 4; j++) begin
        pix_data[8*j +: 8] = 8'(pixel(4 * b + j, y));
      end
      pix_line = (b == 0);
      pix_tile = (b == 0) && (y % 64 == 0);
      if (bad_markers && n % 613 == 77) begin
        pix_line = ~pix_line;
      end
      if (bad_markers && n % 1021 == 300) begin
        pix_tile = ~pix_tile;
      end
      pix_valid = 1'b1;
      do begin
        @(negedge clk);
      end while (!accepted);
      pix_valid = 1'b0;
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic flush_and_wait();
    wait_cycles(4);
    cfg_flush = 1'b1;
    @(negedge clk);
    cfg_flush = 1'b0;
    wait_cycles(4);
    while (!sts_idle) @(negedge clk);
    if (acc_line * 256 + acc_index != port_line * 256 + port_index) begin
      $display("ERROR: idle with %0d beats at the accumulator against %0d accepted",
               acc_line * 256 + acc_index, port_line * 256 + port_index);
      errors++;
    end
    if (drained_count != kept_pixels || drained_sum != kept_gray) begin
      $display("ERROR: drained %0d pixels, gray %0d; expected %0d, %0d",
               drained_count, drained_sum, kept_pixels, kept_gray);
      errors++;
    end
    if (row_skips != 0) begin
      $display("ERROR: %0d row_skip pulses on a map line that never steps back", row_skips);
      errors++;
    end
    $display("flush done: %0d kept pixels drained, %0d corr_ sets so far", drained_count, corr_sets);
  endtask

  task automatic do_reset(int length);
    checking = 1'b0;
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    wait_cycles(2);
    checking = 1'b1;
    kept_pixels = 0;
    kept_gray = 0;
    drained_count = 0;
    drained_sum = 0;
    while (!sts_ready) @(negedge clk);
  endtask

  // map words rewritten with their own value while pixels flow
  bit rewriting;

  initial begin
    forever begin
      @(negedge clk);
      if (rewriting && $urandom_range(99) < 3) begin
        write_word($urandom_range(511));
      end
    end
  end

  // watchdog
  initial begin
    #(3_000_000);
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  // runs
  longint window_start;
  longint window_beats;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "main";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    image_seed = seed * 7;
    gap_pct = 0;
    drain_stall_pct = 0;
    hold_pct = 0;
    schedule_kind = 0;
    rewriting = 1'b0;
    checking = 1'b0;
    corr_sets = 0;
    row_skips = 0;
    accepted_beats = 0;
    rst_n = 1'b0;
    pix_valid = 1'b0;
    pix_data = '0;
    pix_line = 1'b0;
    pix_tile = 1'b0;
    ofs_x = '0;
    ofs_y = '0;
    cfg_en = 1'b1;
    cfg_hold = 1'b0;
    cfg_flush = 1'b0;
    cfg_map_we = 1'b0;
    cfg_map_addr = '0;
    cfg_map_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    fill_map(test_name == "rate");
    do_reset(6);
    load_map();
    new_scan();
    ofs_x = 10'(scheduled_x(0));
    ofs_y = 10'(scheduled_y(0));

    case (test_name)
      "main": begin
        gap_pct = 10;
        drain_stall_pct = 30;
        hold_pct = 1;
        rewriting = 1'b1;
        send_scan(192, -1, 1'b0);
        rewriting = 1'b0;
        flush_and_wait();
        if (corr_sets != 48) begin
          $display("ERROR: %0d corr_ sets, expected 48", corr_sets);
          errors++;
        end
      end
      "flush": begin
        gap_pct = 5;
        send_scan(40, 20 * 256 + 77, 1'b0);
        flush_and_wait();
        fill_map(0);
        load_map();
        new_scan();
        ofs_x = 10'(scheduled_x(0));
        ofs_y = 10'(scheduled_y(0));
        send_scan(64, -1, 1'b0);
        flush_and_wait();
        if (corr_sets != 16) begin
          $display("ERROR: %0d corr_ sets, expected 16", corr_sets);
          errors++;
        end
      end
      "markers": begin
        gap_pct = 20;
        send_scan(64, -1, 1'b1);
        flush_and_wait();
      end
      "reset": begin
        gap_pct = 5;
        send_scan(64, 30 * 256 + 100, 1'b0);
        wait_cycles(3);
        do_reset(4);
        new_scan();
        ofs_x = 10'(scheduled_x(0));
        ofs_y = 10'(scheduled_y(0));
        send_scan(64, -1, 1'b0);
        flush_and_wait();
        if (corr_sets != 16) begin
          $display("ERROR: %0d corr_ sets, expected 16", corr_sets);
          errors++;
        end
      end
      "rate": begin
        schedule_kind = 1;
        ofs_x = '0;
        ofs_y = '0;
        fork
          send_scan(64, -1, 1'b0);
          begin
            while (port_line < 2) @(negedge clk);
            window_start = cycle;
            window_beats = accepted_beats;
            while (port_line < 62) @(negedge clk);
            $display("FIGURE beats_per_cycle %0.4f",
                     real'(accepted_beats - window_beats) / real'(cycle - window_start));
            if (accepted_beats - window_beats != cycle - window_start) begin
              $display("ERROR: %0d beats in %0d cycles", accepted_beats - window_beats,
                       cycle - window_start);
              errors++;
            end
          end
        join
        flush_and_wait();
      end
      default: begin
        $display("ERROR: unknown test %s", test_name);
        errors++;
      end
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
