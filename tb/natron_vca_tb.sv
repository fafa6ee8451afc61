// Top-level testbench of natron_vca
`timescale 1ns / 1ps

module natron_vca_tb;
  import vca_tb_pkg::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam real RING_PERIOD_NS = 8.0;
  localparam int LATE_STRIPE_BEATS = 5;
  localparam int REJOIN_COUNT = 8;
  localparam int REJOIN_HELD_CYCLES = 64;
  localparam int REJOIN_LIMIT_CYCLES = 8000;
  localparam int MAX_SCAN_WRITES = 16;
  localparam int SCAN_START_LOW = 24;
  localparam int SCAN_START_LOW_MAX = 40;
  localparam int FLUSH_LOW_MIN = 6;
  localparam int SPLIT_LIMIT_CYCLES = 300;
  localparam int STEP_DELAY = SCAN_START_LOW + 8;
  localparam int FREE_RUN_SHORT = 8;
  // The streaming flushes show at most 3 short stalls of a stripe that was not ahead over
  // 240 seeds, and a keeper that holds such a stripe shows hundreds.
  localparam int FREE_RUN_LIMIT = 20;

  // clocks
  real clk_period_ns = 0.943;
  real ring_phase_ns = 3.317;
  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    forever begin
      clk = 1;
      #(high_ns);
      clk = 0;
      #(clk_period_ns - high_ns);
    end
  end

  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns);
    forever begin
      ring_clk = 1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // design under test
  logic        rst_n = 0;
  logic        ring_rst_n = 0;
  logic [3:0][31:0] pix_data;
  logic [3:0]  pix_valid;
  logic [3:0]  pix_ready;
  logic [3:0]  pix_line;
  logic [3:0]  pix_tile;
  logic [63:0] cand_data;
  logic        cand_valid;
  logic        cand_ready;
  logic        ring_in_valid;
  logic        ring_in_write;
  logic        ring_in_ack;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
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
    .pix0_data      (pix_data[0]),
    .pix0_valid     (pix_valid[0]),
    .pix0_ready     (pix_ready[0]),
    .pix0_line      (pix_line[0]),
    .pix0_tile      (pix_tile[0]),
    .pix1_data      (pix_data[1]),
    .pix1_valid     (pix_valid[1]),
    .pix1_ready     (pix_ready[1]),
    .pix1_line      (pix_line[1]),
    .pix1_tile      (pix_tile[1]),
    .pix2_data      (pix_data[2]),
    .pix2_valid     (pix_valid[2]),
    .pix2_ready     (pix_ready[2]),
    .pix2_line      (pix_line[2]),
    .pix2_tile      (pix_tile[2]),
    .pix3_data      (pix_data[3]),
    .pix3_valid     (pix_valid[3]),
    .pix3_ready     (pix_ready[3]),
    .pix3_line      (pix_line[3]),
    .pix3_tile      (pix_tile[3]),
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
    .scan_en        (1'b0),
    .scan_in        (20'b0),
    .scan_out       (scan_out)
  );

  // stimulus and monitors
  vca_tb_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_write   (ring_in_write),
    .in_ack     (ring_in_ack),
    .in_addr    (ring_in_addr),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_write  (ring_out_write),
    .out_ack    (ring_out_ack),
    .out_addr   (ring_out_addr),
    .out_data   (ring_out_data)
  );

  vca_tb_pixel #(.STRIPE(0)) u_pixel0 (
    .clk (clk), .data (pix_data[0]), .valid (pix_valid[0]), .line (pix_line[0]), .tile (pix_tile[0]), .ready (pix_ready[0])
  );
  vca_tb_pixel #(.STRIPE(1)) u_pixel1 (
    .clk (clk), .data (pix_data[1]), .valid (pix_valid[1]), .line (pix_line[1]), .tile (pix_tile[1]), .ready (pix_ready[1])
  );
  vca_tb_pixel #(.STRIPE(2)) u_pixel2 (
    .clk (clk), .data (pix_data[2]), .valid (pix_valid[2]), .line (pix_line[2]), .tile (pix_tile[2]), .ready (pix_ready[2])
  );
  vca_tb_pixel #(.STRIPE(3)) u_pixel3 (
    .clk (clk), .data (pix_data[3]), .valid (pix_valid[3]), .line (pix_line[3]), .tile (pix_tile[3]), .ready (pix_ready[3])
  );

  vca_tb_candidate u_candidate (
    .clk   (clk),
    .data  (cand_data),
    .valid (cand_valid),
    .ready (cand_ready)
  );

  // per-stripe driver access
  function automatic void pixel_start(int s);
    case (s)
      0: u_pixel0.start();
      1: u_pixel1.start();
      2: u_pixel2.start();
      default: u_pixel3.start();
    endcase
  endfunction

  function automatic void pixel_abort(int s);
    case (s)
      0: u_pixel0.abort();
      1: u_pixel1.abort();
      2: u_pixel2.abort();
      default: u_pixel3.abort();
    endcase
  endfunction

  function automatic bit pixel_finished(int s);
    case (s)
      0: return u_pixel0.finished();
      1: return u_pixel1.finished();
      2: return u_pixel2.finished();
      default: return u_pixel3.finished();
    endcase
  endfunction

  function automatic int pixel_next(int s);
    case (s)
      0: return u_pixel0.next_index;
      1: return u_pixel1.next_index;
      2: return u_pixel2.next_index;
      default: return u_pixel3.next_index;
    endcase
  endfunction

  function automatic void pixel_gaps(int s, int percent, int permille);
    case (s)
      0: begin u_pixel0.gap_percent = percent; u_pixel0.burst_permille = permille; end
      1: begin u_pixel1.gap_percent = percent; u_pixel1.burst_permille = permille; end
      2: begin u_pixel2.gap_percent = percent; u_pixel2.burst_permille = permille; end
      default: begin u_pixel3.gap_percent = percent; u_pixel3.burst_permille = permille; end
    endcase
  endfunction

  function automatic void pixel_gap_limit(int s, int limit);
    case (s)
      0: u_pixel0.gap_limit = limit;
      1: u_pixel1.gap_limit = limit;
      2: u_pixel2.gap_limit = limit;
      default: u_pixel3.gap_limit = limit;
    endcase
  endfunction

  function automatic void pixel_stop(int s, int index, bit active);
    case (s)
      0: begin u_pixel0.stop_index = index; u_pixel0.stop_active = active; end
      1: begin u_pixel1.stop_index = index; u_pixel1.stop_active = active; end
      2: begin u_pixel2.stop_index = index; u_pixel2.stop_active = active; end
      default: begin u_pixel3.stop_index = index; u_pixel3.stop_active = active; end
    endcase
  endfunction

  function automatic void pixel_corrupt(int s, int beat, int mode);
    case (s)
      0: u_pixel0.corrupt[beat] = mode;
      1: u_pixel1.corrupt[beat] = mode;
      2: u_pixel2.corrupt[beat] = mode;
      default: u_pixel3.corrupt[beat] = mode;
    endcase
  endfunction

  // case data
  string       test_name = "workload";
  string       case_name = "";
  string       case_dir = "";
  logic [31:0] info [0:15];
  logic [43:0] writes [0:MAX_WRITES-1];
  logic [31:0] expect_ofs [0:1023];
  logic [63:0] map_words [0:511];
  logic [59:0] scan_writes [0:MAX_SCAN_WRITES-1];
  int case_beats = 0;
  int case_writes = 0;
  int case_records = 0;
  int case_tile_rows = 0;
  int case_offsets = 0;
  int case_flags = 0;
  int case_scan_writes = 0;

  // settings as software wrote them
  logic [31:0] ctrl_value = '0;
  logic [31:0] ofs_value = '0;
  logic [5:0]  class_address = '0;
  logic [31:0] map_address = '0;
  logic [31:0] map_low = '0;
  logic [27:0] class_words [0:63];
  bit          class_written [0:63];

  // bench state
  longint cycle = 0;
  logic [3:0] step_mask = '0;
  logic [3:0] ready_forbidden = '0;
  int         scan_count [0:3];
  longint     last_accept_cycle = 0;
  longint     stall_limit = 40000;
  bit         scan_active = 0;
  longint     contacts_expected = 0;
  bit         flushed = 0;
  logic [3:0] expected_marker_err = '0;
  logic [3:0] expected_row_skip = '0;
  bit         check_offsets_midway = 1;
  int         settings_generation = 0;

  // step keeping, judged STEP_DELAY cycles late
  typedef struct packed {
    logic       restart;
    logic       active;
    logic [3:0] mask;
    logic [3:0] took;
    logic [3:0] stalled;
    logic       watch;
  } step_entry_t;
  step_entry_t step_history [0:STEP_DELAY-1];
  bit          step_restart = 0;
  bit          step_failed = 0;
  int          step_count [0:3];
  int          step_index [0:3];

  // holds of stripes that are not ahead, judged with the step check
  bit          hold_watch = 0;
  logic [3:0]  ahead_late = '0;
  int          free_run [0:3];
  int          free_short [0:3];
  int          free_long [0:3];

  // counted leads at the ports, and stripe 0 enabled again in mid-scan
  int          port_lead [0:3][0:3];
  bit          rejoin_watch = 0;
  bit          rejoin_failed = 0;
  bit          rejoin_down [0:3][0:3];
  int          rejoin_beats [0:3];
  int          rejoin_lowest [0:3];
  int          rejoin_highest [0:3];

  // scans split by a flush during streaming
  bit         split_watch = 0;
  longint     split_write_cycle = 0;
  logic [3:0] split_pending = '0;
  longint     split_beat_cycle [0:3];
  longint     last_beat_cycle [0:3];
  int         low_run [0:3];
  int         last_low_run [0:3];
  logic [3:0] in_scan_start = '0;
  int         longest_hold = 0;
  int         shortest_start_low = 1 << 30;
  int         longest_start_low = 0;
  int         shortest_flush_low = 1 << 30;
  int         longest_flush_low = 0;
  longint     earliest_split = NEVER;
  longint     latest_split = 0;

  // core reset windows, in clk cycles
  longint reset_fall_cycle = -1;
  longint reset_rise_cycle = NEVER;
  bit     reset_monitor_pending = 0;
  bit     accepted_after_reset = 1;
  longint backpressure_run = 0;
  longint backpressure_longest = 0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      scan_count[s] = 0;
      step_count[s] = 0;
      step_index[s] = 0;
      free_run[s] = 0;
      free_short[s] = 0;
      free_long[s] = 0;
      split_beat_cycle[s] = -1;
      last_beat_cycle[s] = -1;
      low_run[s] = 0;
      last_low_run[s] = 0;
    end
    for (int i = 0; i < STEP_DELAY; i++) begin
      step_history[i] = '0;
    end
    for (int c = 0; c < 64; c++) begin
      class_words[c] = '0;
      class_written[c] = 0;
    end
  end

  // checks on every clk edge
  always @(posedge clk) begin
    int lowest;
    int slot;
    logic [3:0] took;
    step_entry_t past;
    cycle++;

    took = '0;
    for (int s = 0; s < 4; s++) begin
      if (pix_valid[s] && pix_ready[s]) begin
        took[s] = 1;
        scan_count[s]++;
        last_accept_cycle = cycle;
        last_beat_cycle[s] = cycle;
        if (cycle > reset_rise_cycle) begin
          accepted_after_reset = 1;
        end
      end
    end

    // After a flush sent during streaming, beat 0 of a stripe's new scan is the beat before
    // its first run of SCAN_START_LOW cycles with pix_ready low that begins after the third
    // cycle from the CMD write, because pix_ready falls for the mask rows after the first beat
    // of a scan. The flush cannot reach the core before the write, and the old scan's beats
    // end two cycles after it does, so an earlier run is a hold.
    for (int s = 0; s < 4; s++) begin
      if (pix_ready[s]) begin
        if (in_scan_start[s]) begin
          shortest_start_low = low_run[s] < shortest_start_low ? low_run[s] : shortest_start_low;
          longest_start_low = low_run[s] > longest_start_low ? low_run[s] : longest_start_low;
        end else if (split_watch && scan_active && step_mask[s] && low_run[s] > longest_hold) begin
          longest_hold = low_run[s];
        end
        if (low_run[s] > 0) begin
          last_low_run[s] = low_run[s];
        end
        low_run[s] = 0;
        in_scan_start[s] = 0;
      end else begin
        low_run[s]++;
      end
      if (split_pending[s] && low_run[s] == SCAN_START_LOW
          && cycle - SCAN_START_LOW + 1 > split_write_cycle + 3) begin
        split_pending[s] = 0;
        in_scan_start[s] = 1;
        if (last_beat_cycle[s] <= split_write_cycle + 3) begin
          fail($sformatf("streaming flushes: stripe %0d took no beat between the CMD write and its run of %0d cycles with pix_ready low",
                         s, SCAN_START_LOW));
        end
        if (cycle - last_beat_cycle[s] >= STEP_DELAY) begin
          fail($sformatf("streaming flushes: stripe %0d took beat 0 of its new scan %0d cycles before the split was found, too early for the step check",
                         s, cycle - last_beat_cycle[s]));
        end
        split_beat_cycle[s] = last_beat_cycle[s];
        if (last_beat_cycle[s] - split_write_cycle < earliest_split) begin
          earliest_split = last_beat_cycle[s] - split_write_cycle;
        end
        if (last_beat_cycle[s] - split_write_cycle > latest_split) begin
          latest_split = last_beat_cycle[s] - split_write_cycle;
        end
        shortest_flush_low = last_low_run[s] < shortest_flush_low ? last_low_run[s] : shortest_flush_low;
        longest_flush_low = last_low_run[s] > longest_flush_low ? last_low_run[s] : longest_flush_low;
      end
    end

    // counted leads, each step clamped to -3..+3
    if (step_restart) begin
      port_lead = '{default: '{default: 0}};
    end
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        if (t != s) begin
          port_lead[s][t] = port_lead[s][t] + int'(took[s]) - int'(took[t]);
          port_lead[s][t] = port_lead[s][t] > 3 ? 3 : port_lead[s][t] < -3 ? -3 : port_lead[s][t];
        end
      end
    end

    // Stripe 0 enabled again far behind. A stripe that went on must wait for its first beat,
    // and a counted lead in a pair with stripe 0 that has come down to 2 must not reach 3 again.
    if (rejoin_watch && !rejoin_failed) begin
      for (int t = 1; t < 4; t++) begin
        if (took[t] && rejoin_beats[0] == 0) begin
          rejoin_failed = 1;
          fail($sformatf("rejoin: stripe %0d took a beat before the rejoined stripe 0 took any, accepted beats %0d %0d %0d %0d",
                         t, scan_count[0], scan_count[1], scan_count[2], scan_count[3]));
        end
        for (int side = 0; side < 2; side++) begin
          int leader;
          int follower;
          leader = side == 0 ? t : 0;
          follower = side == 0 ? 0 : t;
          if (port_lead[leader][follower] <= 2) begin
            rejoin_down[leader][follower] = 1;
          end else if (rejoin_down[leader][follower] && !rejoin_failed) begin
            rejoin_failed = 1;
            fail($sformatf("rejoin: stripe %0d is 3 beats ahead of stripe %0d again by the keeper's count (stripe 0 has taken %0d since the rejoin, accepted beats %0d %0d %0d %0d)",
                           leader, follower, rejoin_beats[0] + int'(took[0]),
                           scan_count[0], scan_count[1], scan_count[2], scan_count[3]));
          end
        end
        rejoin_lowest[t] = port_lead[t][0] < rejoin_lowest[t] ? port_lead[t][0] : rejoin_lowest[t];
        if (rejoin_down[t][0] && port_lead[t][0] > rejoin_highest[t]) begin
          rejoin_highest[t] = port_lead[t][0];
        end
      end
      for (int s = 0; s < 4; s++) begin
        rejoin_beats[s] += int'(took[s]);
      end
    end

    // Step keeping: no enabled stripe takes a beat that puts it more than two ahead of the
    // slowest of its scan, which also covers a stripe enabled again far behind the others.
    // A stripe that has not reached that scan yet counts as at beat 0 of it. The beats are
    // judged late, once a flush's split is known.
    slot = int'(cycle % longint'(STEP_DELAY));
    past = step_history[slot];
    step_history[slot] = '{restart: step_restart, active: scan_active, mask: step_mask, took: took,
                           stalled: pix_valid & ~pix_ready,
                           watch: hold_watch && (split_pending | in_scan_start) == 0};
    step_restart = 0;

    // The keeper holds a stripe only if it is ahead of another after the accepts two cycles
    // before pix_ready falls (hold register, then the pix_ready register). A stall of a stripe
    // that was level or behind then comes from inside its partition. Those stalls almost always
    // run for tens of cycles (mask rows, row drains), so short runs are counted as holds of a
    // stripe that was not ahead. Scan starts and the cycles around a split are left out.
    begin
      logic [3:0] ahead_now;
      bit one_scan;
      ahead_now = '0;
      one_scan = 1;
      for (int s = 0; s < 4; s++) begin
        for (int t = 0; t < 4; t++) begin
          if (past.mask[s] && past.mask[t] && t != s) begin
            one_scan &= step_index[t] == step_index[s];
            if (step_index[t] < step_index[s] || (step_index[t] == step_index[s] && step_count[s] > step_count[t])) begin
              ahead_now[s] = 1;
            end
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (past.watch && past.active && one_scan && past.mask[s] && past.stalled[s]
            && !ahead_late[s] && step_count[s] >= 2) begin
          free_run[s]++;
        end else if (free_run[s] > 0) begin
          if (free_run[s] <= FREE_RUN_SHORT) begin
            free_short[s]++;
          end else begin
            free_long[s]++;
          end
          free_run[s] = 0;
        end
      end
      ahead_late = ahead_now;
    end
    if (past.restart) begin
      step_failed = 0;
      for (int s = 0; s < 4; s++) begin
        step_count[s] = 0;
        step_index[s] = 0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (past.took[s]) begin
        if (cycle - STEP_DELAY == split_beat_cycle[s]) begin
          step_index[s]++;
          step_count[s] = 0;
        end
        step_count[s]++;
      end
    end
    if (past.active && past.mask != 0) begin
      for (int s = 0; s < 4; s++) begin
        if (!past.mask[s] || !past.took[s] || step_failed) begin
          continue;
        end
        lowest = MAX_BEATS;
        for (int t = 0; t < 4; t++) begin
          if (past.mask[t] && step_index[t] == step_index[s]) begin
            lowest = step_count[t] < lowest ? step_count[t] : lowest;
          end else if (past.mask[t] && step_index[t] < step_index[s]) begin
            lowest = 0;
          end
        end
        if (step_count[s] - lowest > 2) begin
          step_failed = 1;
          fail($sformatf("step keeping: stripe %0d took a beat with accepted beats %0d %0d %0d %0d in scans %0d %0d %0d %0d, enabled mask %b",
                         s, step_count[0], step_count[1], step_count[2], step_count[3],
                         step_index[0], step_index[1], step_index[2], step_index[3], past.mask));
        end
      end
    end

    // disabled stripes
    if ((pix_ready & ready_forbidden) != 0) begin
      fail($sformatf("pix_ready %b set on a disabled stripe (disabled %b)", pix_ready, ready_forbidden));
    end

    // core reset: no transfer from the reset until the accumulators are clear
    if (reset_fall_cycle >= 0 && cycle >= reset_fall_cycle + 8
        && (reset_rise_cycle == NEVER || cycle <= reset_rise_cycle + 128)) begin
      if (pix_ready != 0) begin
        fail($sformatf("pix_ready %b during a core reset or less than 128 cycles after it", pix_ready));
      end
    end
    if (reset_monitor_pending && cycle >= reset_fall_cycle + 8) begin
      reset_monitor_pending = 0;
      u_candidate.core_reset();
      u_candidate.enabled = 1;
      u_candidate.relaxed = 0;
      u_candidate.quiet = 1;
    end
    if (u_candidate.quiet && accepted_after_reset) begin
      u_candidate.quiet = 0;
    end

    // backpressure seen at the pixel ports
    if (scan_active && (pix_valid & step_mask) == step_mask && (pix_ready & step_mask) == 0 && step_mask != 0) begin
      backpressure_run++;
      if (backpressure_run > backpressure_longest) begin
        backpressure_longest = backpressure_run;
      end
    end else begin
      backpressure_run = 0;
    end

    if (scan_active && !streams_finished(step_mask) && cycle - last_accept_cycle > stall_limit) begin
      fail($sformatf("no pixel beat accepted for %0d cycles (accepted %0d %0d %0d %0d of %0d)", stall_limit,
                     scan_count[0], scan_count[1], scan_count[2], scan_count[3], case_beats));
      last_accept_cycle = cycle;
    end
  end

  // Software commands run one at a time in one process. Verilator inlines every task call,
  // so the long bodies are called from here only and the tests go through small wrappers.
  typedef enum int {
    OP_WRITE,
    OP_WAIT_VALUE,
    OP_WAIT_NOT_BUSY,
    OP_APPLY,
    OP_FINISH,
    OP_CHECK
  } operation_t;

  typedef struct {
    operation_t  operation;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    int          limit;
    string       what;
    int          id;
  } command_t;

  command_t    command_queue [$];
  logic [31:0] command_result [int];
  int          command_next = 0;

  task automatic command(input operation_t operation, input logic [11:0] address, input logic [31:0] data,
                         input logic [31:0] mask, input int limit, input string what, output logic [31:0] result);
    command_t entry;
    entry.operation = operation;
    entry.address = address;
    entry.data = data;
    entry.mask = mask;
    entry.limit = limit;
    entry.what = what;
    entry.id = command_next;
    command_next++;
    command_queue.push_back(entry);
    while (!command_result.exists(entry.id)) begin
      @(posedge ring_clk);
      #0.02;
    end
    result = command_result[entry.id];
    command_result.delete(entry.id);
  endtask

  initial begin : software
    command_t entry;
    logic [31:0] result;
    forever begin
      while (command_queue.size() == 0) begin
        @(posedge ring_clk);
        #0.015;
      end
      entry = command_queue.pop_front();
      result = '0;
      case (entry.operation)
        OP_WRITE: do_write_setting(entry.address, entry.data);
        OP_WAIT_VALUE: u_ring.wait_value(entry.address, entry.mask, entry.data, entry.limit, entry.what, result);
        OP_WAIT_NOT_BUSY: u_ring.wait_not_busy(entry.limit, entry.what);
        OP_APPLY: do_apply_registers(entry.address[0], entry.address[1], entry.data, entry.mask);
        OP_FINISH: do_finish_scan();
        default: do_check_scan(int'(entry.data), entry.what);
      endcase
      command_result[entry.id] = result;
    end
  end

  task automatic write_setting(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] result;
    command(OP_WRITE, address, data, '0, 0, "", result);
  endtask

  task automatic wait_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] want,
                               input int limit, input string what, output logic [31:0] value);
    command(OP_WAIT_VALUE, address, want, mask, limit, what, value);
  endtask

  task automatic wait_not_busy(input int limit, input string what);
    logic [31:0] result;
    command(OP_WAIT_NOT_BUSY, '0, '0, '0, limit, what, result);
  endtask

  task automatic apply_registers(input bit with_map, input bit with_classes,
                                 input logic [31:0] ctrl_set, input logic [31:0] ctrl_clear);
    logic [31:0] result;
    command(OP_APPLY, {10'b0, with_classes, with_map}, ctrl_set, ctrl_clear, 0, "", result);
  endtask

  task automatic finish_scan();
    logic [31:0] result;
    command(OP_FINISH, '0, '0, '0, 0, "", result);
  endtask

  task automatic check_scan(input int exact_stripes, input string what);
    logic [31:0] result;
    command(OP_CHECK, '0, 32'(exact_stripes), '0, 0, what, result);
  endtask

  // waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_count(input int s, input int beats);
    while (scan_count[s] < beats && scan_active) begin
      @(posedge clk);
    end
  endtask

  // resets
  task automatic core_reset(input int cycles, input bit abort_streams);
    u_candidate.enabled = 0;
    u_candidate.relaxed = 1;
    if (abort_streams) begin
      for (int s = 0; s < 4; s++) begin
        pixel_abort(s);
      end
      scan_active = 0;
    end
    rst_n = 0;
    reset_fall_cycle = cycle;
    reset_rise_cycle = NEVER;
    reset_monitor_pending = 1;
    accepted_after_reset = 0;
    #(cycles * clk_period_ns);
    release_core();
  endtask

  function automatic void release_core();
    rst_n = 1;
    reset_rise_cycle = cycle;
    contacts_expected = 0;
    flushed = 0;
    expected_marker_err = '0;
    expected_row_skip = '0;
  endfunction

  // ring reset of the given length; a write of MAP_ADDR is placed in the first cycle after it
  task automatic ring_reset(input int cycles, input bit first_access);
    real offset_ns;
    int tag;
    @(posedge ring_clk);
    offset_ns = 0.2 + ($urandom_range(3000) / 1000.0);
    #(offset_ns);
    ring_rst_n = 0;
    repeat (cycles) @(posedge ring_clk);
    offset_ns = 0.2 + ($urandom_range(3000) / 1000.0);
    #(offset_ns);
    if (first_access) begin
      u_ring.send(1, REG_MAP_ADDR, 32'($urandom_range(511)), 1, tag);
    end
    ring_rst_n = 1;
    forget_settings();
  endtask

  // the ring's registers are back at their reset values
  task automatic forget_settings();
    ctrl_value = '0;
    ofs_value = '0;
    class_address = '0;
    map_address = '0;
    map_low = '0;
    u_candidate.class_k = 0;
    u_candidate.cand_all = 0;
    settle_ready_mask(4'hF);
  endtask

  // a stripe counts as disabled once its CTRL copy has surely landed
  task automatic settle_ready_mask(input logic [3:0] disabled);
    int generation;
    settings_generation++;
    generation = settings_generation;
    ready_forbidden = ready_forbidden & disabled;
    fork
      begin
        wait_ring_cycles(16);
        if (generation == settings_generation) begin
          ready_forbidden = disabled;
        end
      end
    join_none
  endtask

  // register writes with the bench's own bookkeeping
  task automatic do_write_setting(input logic [11:0] address, input logic [31:0] data);
    if (address == REG_CTRL) begin
      ready_forbidden = ready_forbidden & ~data[3:0];
      u_ring.write_reg(address, data);
    end else begin
      u_ring.post(address, data);
    end
    case (address)
      REG_CTRL: begin
        ctrl_value = data;
        u_candidate.class_k = int'(data[10:8]);
        u_candidate.cand_all = data[11];
        settle_ready_mask(~data[3:0]);
      end
      REG_OFS: ofs_value = data & 32'h03FF_03FF;
      REG_CLASS_ADDR: class_address = data[5:0];
      REG_MAP_ADDR: map_address = data & 32'h1FF;
      REG_MAP_LO: map_low = data;
      REG_MAP_HI: begin
        u_ring.wait_not_busy(400, "map word");
      end
      REG_CLASS_DATA: begin
        class_words[class_address] = data[27:0];
        class_written[class_address] = 1;
        u_candidate.set_class(int'(class_address), data[27:0]);
        u_ring.wait_not_busy(400, "class word");
      end
      default: ;
    endcase
  endtask

  task automatic load_case(input string name);
    case_name = name;
    case_dir = {"tests/cases/", name};
    for (int i = 0; i < 16; i++) begin
      info[i] = '0;
    end
    $readmemh({case_dir, "/info.hex"}, info);
    case_beats = int'(info[0]);
    case_writes = int'(info[1]);
    case_records = int'(info[2]);
    case_tile_rows = int'(info[3]);
    case_offsets = int'(info[4]);
    case_flags = int'(info[5]);
    case_scan_writes = int'(info[7]);
    if (case_beats <= 0 || case_beats > MAX_BEATS || case_writes <= 0 || case_writes > MAX_WRITES
        || case_records > MAX_RECORDS || case_offsets > 1024 || case_scan_writes > MAX_SCAN_WRITES) begin
      fail($sformatf("case %s: info.hex unreadable or out of range (beats %0d, writes %0d, records %0d)",
                     name, case_beats, case_writes, case_records));
      return;
    end
    $readmemh({case_dir, "/regs.hex"}, writes);
    for (int i = 0; i < 1024; i++) begin
      expect_ofs[i] = '0;
    end
    if (case_offsets > 0) begin
      $readmemh({case_dir, "/expect_ofs.hex"}, expect_ofs);
    end
    $readmemh({case_dir, "/map.hex"}, map_words);
    if (case_scan_writes > 0) begin
      $readmemh({case_dir, "/scan_regs.hex"}, scan_writes);
    end
    u_pixel0.load(case_dir, case_beats);
    u_pixel1.load(case_dir, case_beats);
    u_pixel2.load(case_dir, case_beats);
    u_pixel3.load(case_dir, case_beats);
    u_candidate.load(case_dir, case_records);
    note($sformatf("case %s: %0d beats per stripe, %0d register writes, %0d during the scan, %0d records, %0d tile rows, flags %0h",
                   name, case_beats, case_writes, case_scan_writes, case_records, case_tile_rows, case_flags));
  endtask

  function automatic bit is_map_register(logic [11:0] address);
    return address == REG_MAP_ADDR || address == REG_MAP_LO || address == REG_MAP_HI;
  endfunction

  function automatic bit is_class_register(logic [11:0] address);
    return address == REG_CLASS_ADDR || address == REG_CLASS_DATA;
  endfunction

  // the case's register writes in order; CTRL bits can be forced
  task automatic do_apply_registers(input bit with_map, input bit with_classes,
                                    input logic [31:0] ctrl_set, input logic [31:0] ctrl_clear);
    logic [11:0] address;
    logic [31:0] data;
    for (int i = 0; i < case_writes; i++) begin
      address = writes[i][43:32];
      data = writes[i][31:0];
      if (!with_map && is_map_register(address)) begin
        continue;
      end
      if (!with_classes && is_class_register(address)) begin
        continue;
      end
      if (address == REG_CTRL) begin
        data = (data | ctrl_set) & ~ctrl_clear;
      end
      do_write_setting(address, data);
    end
    u_ring.drain();
    settle_offset();
    note($sformatf("case %s: register writes done", case_name));
  endtask

  // the core has taken the written settings once OFS_NOW shows OFS
  task automatic settle_offset();
    logic [31:0] value;
    u_ring.wait_value(REG_OFS_NOW, 32'h03FF_03FF, ofs_value, 200, "settings copy", value);
    wait_ring_cycles(8);
  endtask

  task automatic wait_core_ready(input string what);
    logic [31:0] value;
    wait_register(REG_STATUS, 32'h3, 32'h1, 400, what, value);
  endtask

  // after a core reset the counters restart, the sticky flags are clear and the offset is OFS
  task automatic check_after_core_reset(input string what);
    logic [31:0] value;
    wait_core_ready(what);
    u_ring.read_reg(REG_CONTACTS, value);
    if (value != 0) begin
      fail($sformatf("%s: CONTACTS reads %0d after a core reset", what, value));
    end
    u_ring.read_reg(REG_CANDIDATES, value);
    if (value != 0) begin
      fail($sformatf("%s: CANDIDATES reads %0d after a core reset", what, value));
    end
    u_ring.read_reg(REG_STATUS, value);
    if (value[11:0] != 12'h001) begin
      fail($sformatf("%s: STATUS reads %03h after a core reset, expected 001", what, value[11:0]));
    end
    check_offset_now(ofs_value, what);
  endtask

  // checks after a scan
  task automatic check_offset_now(input logic [31:0] expected, input string what);
    logic [31:0] value;
    u_ring.read_reg(REG_OFS_NOW, value);
    if ((value & 32'h03FF_03FF) != (expected & 32'h03FF_03FF)) begin
      fail($sformatf("%s: OFS_NOW reads %s, expected %s", what, ofs_text(value), ofs_text(expected)));
    end
  endtask

  task automatic check_status(input string what);
    logic [31:0] value;
    logic [31:0] expected;
    expected = {20'b0, expected_row_skip, expected_marker_err, flushed, 1'b0, 1'b0, 1'b1};
    u_ring.read_reg(REG_STATUS, value);
    if (value[11:0] != expected[11:0]) begin
      fail($sformatf("%s: STATUS reads %03h (row_skip %b marker_err %b flush_done %0d flushing %0d busy %0d core_ready %0d), expected %03h",
                     what, value[11:0], value[11:8], value[7:4], value[3], value[2], value[1], value[0], expected[11:0]));
    end
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    u_ring.read_reg(REG_CONTACTS, value);
    if (value != 32'(contacts_expected)) begin
      fail($sformatf("%s: CONTACTS reads %0d, expected %0d", what, value, contacts_expected));
    end
    u_ring.read_reg(REG_CANDIDATES, value);
    if (value != 32'(u_candidate.records_since_reset)) begin
      fail($sformatf("%s: CANDIDATES reads %0d, %0d records came out", what, value, u_candidate.records_since_reset));
    end
  endtask

  function automatic bit scan_write_in_row(int t);
    for (int i = 0; i < case_scan_writes; i++) begin
      if (int'(scan_writes[i][59:44]) / LINES_PER_TILE_ROW == t) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // offset after each tile row, read in the middle of the next one, unless a write
  // during the scan falls in that row
  task automatic check_offsets_during_scan(input int lead);
    logic [31:0] value;
    if (case_offsets != case_tile_rows) begin
      return;
    end
    for (int t = 1; t < case_tile_rows; t++) begin
      wait_count(lead, (LINES_PER_TILE_ROW * t + 32) * BEATS_PER_LINE);
      if (!scan_active || !check_offsets_midway) begin
        return;
      end
      if (scan_write_in_row(t)) begin
        continue;
      end
      u_ring.read_reg(REG_OFS_NOW, value);
      if (check_offsets_midway && (value & 32'h03FF_03FF) != (expect_ofs[t - 1] & 32'h03FF_03FF)) begin
        fail($sformatf("OFS_NOW in tile row %0d reads %s, the model has %s after tile row %0d",
                       t, ofs_text(value), ofs_text(expect_ofs[t - 1]), t - 1));
      end
    end
  endtask

  // accepted pixels per clk cycle over lines 16 to 47 of a tile row
  task automatic measure_throughput(input int lead, input string figure);
    int row;
    int first_beat;
    int last_beat;
    longint start_cycle;
    longint total_start;
    longint total_end;
    real start_ns;
    real rate;
    row = case_tile_rows >= 2 ? 1 : 0;
    first_beat = (LINES_PER_TILE_ROW * row + 16) * BEATS_PER_LINE;
    last_beat = (LINES_PER_TILE_ROW * row + 48) * BEATS_PER_LINE;
    wait_count(lead, first_beat);
    start_cycle = cycle;
    start_ns = $realtime;
    total_start = scan_count[0] + scan_count[1] + scan_count[2] + scan_count[3];
    wait_count(lead, last_beat);
    total_end = scan_count[0] + scan_count[1] + scan_count[2] + scan_count[3];
    rate = 4.0 * real'(total_end - total_start) / real'(cycle - start_cycle);
    $display("FIGURE %s %0.3f", figure, rate);
    if (figure == "pixels_per_cycle") begin
      $display("FIGURE window_start_ns %0.1f", start_ns);
      $display("FIGURE window_end_ns %0.1f", $realtime);
    end
    if (rate < 16.0) begin
      fail($sformatf("%s is %0.3f over %0d cycles of steady streaming, below 16", figure, rate, cycle - start_cycle));
    end
  endtask

  function automatic int first_enabled(logic [3:0] mask);
    for (int s = 0; s < 4; s++) begin
      if (mask[s]) begin
        return s;
      end
    end
    return 0;
  endfunction

  function automatic bit streams_finished(logic [3:0] mask);
    for (int s = 0; s < 4; s++) begin
      if (mask[s] && !pixel_finished(s)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // start the enabled stripes on the loaded case
  task automatic start_scan();
    step_mask = ctrl_value[3:0];
    u_candidate.begin_scan();
    contacts_expected += case_records;
    for (int s = 0; s < 4; s++) begin
      scan_count[s] = 0;
      split_beat_cycle[s] = -1;
    end
    split_pending = '0;
    last_accept_cycle = cycle;
    step_restart = 1;
    scan_active = 1;
    for (int s = 0; s < 4; s++) begin
      if (step_mask[s]) begin
        pixel_start(s);
      end
    end
  endtask

  task automatic wait_streams();
    while (!streams_finished(step_mask)) begin
      @(posedge clk);
    end
    scan_active = 0;
    for (int s = 0; s < 4; s++) begin
      pixel_abort(s);
    end
  endtask

  // flush if the case asks for it, then wait for every record
  task automatic do_finish_scan();
    logic [31:0] value;
    longint quiet_cycles;
    if (case_flags[1]) begin
      u_ring.write_reg(REG_CMD, 32'h1);
      u_ring.wait_value(REG_STATUS, 32'h8, 32'h8, 4000, "flush_done", value);
      flushed = 1;
    end
    wait_contacts();
    u_candidate.hold_low = 0;
    u_candidate.ready_percent = 100;
    quiet_cycles = 0;
    while (quiet_cycles < 300) begin
      @(posedge clk);
      quiet_cycles = cand_valid ? 0 : quiet_cycles + 1;
    end
  endtask

  // CONTACTS must reach the model's count and may pause at most 1,000 ring cycles on the way
  task automatic wait_contacts();
    logic [31:0] value;
    logic [31:0] previous;
    longint since;
    previous = '1;
    since = u_ring.edge_index;
    forever begin
      u_ring.read_reg(REG_CONTACTS, value);
      if (value == 32'(contacts_expected)) begin
        break;
      end
      if (value != previous) begin
        previous = value;
        since = u_ring.edge_index;
      end
      if (u_ring.edge_index - since > 1000) begin
        fail($sformatf("CONTACTS stands at %0d, the model classifies %0d", value, contacts_expected));
        break;
      end
      wait_ring_cycles(4);
    end
  endtask

  task automatic do_check_scan(input int exact_stripes, input string what);
    u_candidate.check_scan(exact_stripes, what);
    check_counters(what);
    if (case_offsets > 0) begin
      check_offset_now(expect_ofs[case_offsets - 1], what);
    end
    check_status(what);
    note($sformatf("%s: %0d records came out, %0d contacts classified", what, u_candidate.scan_records,
                   contacts_expected));
  endtask

  function automatic bit streams_at(logic [3:0] mask, int index);
    for (int s = 0; s < 4; s++) begin
      if (mask[s] && scan_count[s] != index) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // The case's writes during the scan, each with every enabled stream held before beat 0
  // of its line until OFS_NOW shows the written offset, so that every stripe takes it at
  // that line.
  task automatic scan_register_writes();
    int line;
    int index;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] value;
    for (int i = 0; i < case_scan_writes; i++) begin
      line = int'(scan_writes[i][59:44]);
      address = scan_writes[i][43:32];
      data = scan_writes[i][31:0];
      index = line * BEATS_PER_LINE;
      for (int s = 0; s < 4; s++) begin
        if (step_mask[s]) begin
          if (scan_count[s] > index) begin
            fail($sformatf("write at line %0d: stripe %0d is already at beat %0d", line, s, scan_count[s]));
          end
          pixel_stop(s, index, 1);
        end
      end
      while (scan_active && !streams_at(step_mask, index)) begin
        @(posedge clk);
      end
      if (!scan_active) begin
        for (int s = 0; s < 4; s++) begin
          pixel_stop(s, -1, 0);
        end
        return;
      end
      write_setting(address, data);
      if (address == REG_OFS) begin
        wait_register(REG_OFS_NOW, 32'h03FF_03FF, data & 32'h03FF_03FF, 200, "OFS written during a scan", value);
      end
      wait_cycles(8);
      note($sformatf("register %03h written with %08h at line %0d", address, data, line));
      for (int s = 0; s < 4; s++) begin
        pixel_stop(s, -1, 0);
      end
    end
  endtask

  // one whole scan of the loaded case with the current settings
  task automatic run_scan(input string what, input bit measure, input string figure);
    int lead;
    start_scan();
    lead = first_enabled(step_mask);
    fork
      check_offsets_during_scan(lead);
      if (measure) begin
        measure_throughput(lead, figure);
      end
      scan_register_writes();
    join_none
    wait_streams();
    finish_scan();
    check_scan(4'hF, what);
  endtask

  // both resets together at power-on
  task automatic power_on(input bit minimum_length);
    int core_cycles;
    int ring_cycles;
    core_cycles = minimum_length ? 4 : 16;
    ring_cycles = minimum_length ? 4 : 6;
    // Gate-level runs start from random register states, in which the
    // design's own assertions mean nothing until the reset has acted.
    $assertoff;
    rst_n = 0;
    ring_rst_n = 0;
    reset_fall_cycle = 0;
    reset_rise_cycle = NEVER;
    reset_monitor_pending = 1;
    accepted_after_reset = 0;
    fork
      begin
        #(core_cycles * clk_period_ns + 0.2);
        release_core();
      end
      ring_reset_release(ring_cycles);
    join
    forget_settings();
    wait_core_ready("power-on");
    $asserton;
  endtask

  task automatic ring_reset_release(input int cycles);
    int tag;
    repeat (cycles) @(posedge ring_clk);
    #(0.5 + ($urandom_range(2500) / 1000.0));
    u_ring.send(0, REG_ID, '0, 1, tag);
    ring_rst_n = 1;
  endtask

  // tests
  task automatic test_plain(input int gap_percent, input int burst_permille, input int ready_percent);
    power_on(0);
    load_case(case_name);
    apply_registers(1, 1, '0, '0);
    for (int s = 0; s < 4; s++) begin
      pixel_gaps(s, gap_percent, burst_permille);
    end
    u_candidate.ready_percent = ready_percent;
    run_scan(test_name, test_name == "workload", "pixels_per_cycle");
  endtask

  // a scan that ends in a flush, a fresh scan of another case without a reset, then
  // flushes while the streams go on
  task automatic test_flush();
    test_plain(5, 0, 90);
    load_case("workload");
    apply_registers(1, 1, '0, '0);
    for (int s = 0; s < 4; s++) begin
      pixel_gaps(s, 0, 0);
    end
    run_scan("workload after a flush", 0, "");

    // tracking on faint contacts
    core_reset(40, 1);
    wait_core_ready("flush before the faint scan");
    load_case("faint");
    apply_registers(1, 1, '0, '0);
    run_scan("faint contacts", 0, "");

    flush_while_streaming();
  endtask

  // Flushes sent while all four streams go on with gaps of 0 to 3 cycles, so that each
  // flush splits the streams into two scans. The streams run into the next scan mid-line,
  // so its marker errors and records are not judged, only step keeping and the final state.
  task automatic flush_while_streaming();
    logic [31:0] value;
    int flushes;
    int scan_first [0:3];
    core_reset(40, 1);
    wait_core_ready("before the streaming flushes");
    load_case("workload");
    apply_registers(1, 1, 32'hF, '0);
    u_candidate.enabled = 0;
    u_candidate.ready_percent = 100;
    for (int s = 0; s < 4; s++) begin
      pixel_gaps(s, 0, 0);
      pixel_gap_limit(s, 3);
    end
    start_scan();
    hold_watch = 1;
    for (int s = 0; s < 4; s++) begin
      scan_first[s] = 0;
    end

    flushes = $urandom_range(8, 4);
    for (int f = 0; f < flushes; f++) begin
      // The first row of a scan after a flush waits until the old rows are drained, which
      // can hold the streams for hundreds of cycles a few beats into the scan. The next
      // flush is sent only after every stream is a line into its scan, so that it meets
      // flowing streams and no such hold falls between its write and its split.
      for (int s = 0; s < 4; s++) begin
        while (scan_active && scan_count[s] < scan_first[s] + BEATS_PER_LINE) begin
          @(posedge clk);
        end
      end
      split_watch = 1;
      wait_cycles($urandom_range(2500, 200));
      if (!scan_active || streams_finished(step_mask)) begin
        fail($sformatf("streaming flushes: streams ended before flush %0d", f + 1));
        break;
      end
      split_write_cycle = cycle;
      split_pending = step_mask;
      write_setting(REG_CMD, 32'h1);
      while (split_pending != 0 && cycle - split_write_cycle < SPLIT_LIMIT_CYCLES) begin
        @(posedge clk);
      end
      split_watch = 0;
      if (split_pending != 0) begin
        fail($sformatf("streaming flushes: pix_ready of stripes %b was not low for %0d cycles within %0d cycles of CMD write %0d",
                       split_pending, SCAN_START_LOW, SPLIT_LIMIT_CYCLES, f + 1));
        break;
      end
      for (int s = 0; s < 4; s++) begin
        scan_first[s] = scan_count[s] - 1;
      end
      note($sformatf("flush %0d of %0d: the new scan starts at stream beats %0d %0d %0d %0d",
                     f + 1, flushes, scan_first[0], scan_first[1], scan_first[2], scan_first[3]));
    end
    wait_cycles($urandom_range(2500, 500));
    scan_active = 0;
    for (int s = 0; s < 4; s++) begin
      pixel_abort(s);
      pixel_gap_limit(s, 0);
    end

    // the low runs that place the splits
    note($sformatf("pix_ready low for up to %0d cycles before a split, %0d to %0d before beat 0 and %0d to %0d after it, beat 0 %0d to %0d cycles after the write",
                   longest_hold, shortest_flush_low, longest_flush_low, shortest_start_low, longest_start_low,
                   earliest_split, latest_split));
    if (longest_hold >= SCAN_START_LOW || shortest_flush_low < FLUSH_LOW_MIN
        || shortest_start_low <= SCAN_START_LOW || longest_start_low > SCAN_START_LOW_MAX) begin
      fail($sformatf("streaming flushes: pix_ready low for up to %0d cycles before a split, %0d to %0d before beat 0 and %0d to %0d after it, so the scans are not told apart",
                     longest_hold, shortest_flush_low, longest_flush_low, shortest_start_low, longest_start_low));
    end

    // holds of stripes that were not ahead, once the step check has judged the last beats
    wait_cycles(50);
    hold_watch = 0;
    note($sformatf("stalls of stripes that were not ahead: %0d %0d %0d %0d of up to %0d cycles, %0d %0d %0d %0d longer",
                   free_short[0], free_short[1], free_short[2], free_short[3], FREE_RUN_SHORT,
                   free_long[0], free_long[1], free_long[2], free_long[3]));
    for (int s = 0; s < 4; s++) begin
      if (free_short[s] > FREE_RUN_LIMIT) begin
        fail($sformatf("streaming flushes: pix_ready of stripe %0d fell %0d times for up to %0d cycles while it was not ahead of the others, more than %0d",
                       s, free_short[s], FREE_RUN_SHORT, FREE_RUN_LIMIT));
      end
    end

    // quiet flush after the streams end
    write_setting(REG_CMD, 32'h2);
    wait_register(REG_STATUS, 32'hFF8, 32'h0, 200, "sticky flags cleared", value);
    write_setting(REG_CMD, 32'h1);
    wait_register(REG_STATUS, 32'h8, 32'h8, 4000, "flush_done", value);
    flushed = 1;
    expected_marker_err = '0;
    expected_row_skip = '0;
    check_status("after the streaming flushes");
  endtask

  // A further case after a core reset, which clears the rows that the last scan left open.
  // The map SRAM keeps its words through the reset, so an unchanged map is not written again.
  task automatic next_case(input string name, input string what);
    logic [63:0] previous_map [0:511];
    bit same_map;
    core_reset(40, 1);
    wait_core_ready({"before the scan of ", name});
    for (int a = 0; a < 512; a++) begin
      previous_map[a] = map_words[a];
    end
    load_case(name);
    same_map = 1;
    for (int a = 0; a < 512; a++) begin
      if (map_words[a] !== previous_map[a]) begin
        same_map = 0;
      end
    end
    if (same_map) begin
      note($sformatf("case %s: map kept from the last case", name));
    end
    apply_registers(!same_map, 1, '0, '0);
    for (int s = 0; s < 4; s++) begin
      pixel_gaps(s, 0, 0);
    end
    u_candidate.ready_percent = 100;
    run_scan(what, 0, "");
  endtask

  // flush what a scan left, and take the count of classified contacts from the core
  task automatic flush_leftovers();
    logic [31:0] value;
    u_candidate.begin_scan();
    write_setting(REG_CMD, 32'h1);
    wait_register(REG_STATUS, 32'h8, 32'h8, 4000, "flush_done", value);
    flushed = 1;
    wait_cycles(1000);
    while (cand_valid) begin
      wait_cycles(100);
    end
    u_ring.read_reg(REG_CONTACTS, value);
    contacts_expected = value;
    note($sformatf("flush drained %0d more records", u_candidate.scan_records));
  endtask

  task automatic test_workload();
    longint start_cycle;
    power_on(0);
    load_case(case_name);
    apply_registers(1, 1, '0, '0);
    start_cycle = cycle;
    run_scan("workload", 1, "pixels_per_cycle");
    $display("FIGURE cycles %0d", cycle - start_cycle);
  endtask

  // dense map, then a stripe that stops in the last line of a tile row (DR-1)
  task automatic test_dense();
    int lead;
    int stop_beat;
    int held_counts [0:3];
    power_on(0);
    load_case(case_name);
    apply_registers(1, 1, '0, '0);
    if (ctrl_value[3:0] != 4'hF) begin
      fail("dense: the case must enable all four stripes");
    end
    start_scan();
    lead = first_enabled(step_mask);
    fork
      check_offsets_during_scan(lead);
      measure_throughput(lead, "dense_pixels_per_cycle");
    join_none

    // stripe 3 stops in line 63 of tile row 0 and comes back
    if (case_tile_rows >= 2) begin
      stop_beat = 63 * BEATS_PER_LINE + 100;
      pixel_stop(3, stop_beat, 1);
      while (pixel_next(3) < stop_beat) begin
        @(posedge clk);
      end
      wait_cycles(500);
      for (int s = 0; s < 4; s++) begin
        held_counts[s] = scan_count[s];
      end
      wait_cycles(1000);
      for (int s = 0; s < 3; s++) begin
        if (scan_count[s] != held_counts[s] || scan_count[s] > scan_count[3] + 2) begin
          fail($sformatf("stopped stripe: stripe %0d went on from %0d to %0d beats while stripe 3 stood at %0d",
                         s, held_counts[s], scan_count[s], scan_count[3]));
        end
      end
      note($sformatf("stripe 3 stopped at beat %0d; the others held at %0d %0d %0d", scan_count[3],
                     scan_count[0], scan_count[1], scan_count[2]));
      pixel_stop(3, stop_beat, 1'b0);
    end

    // stripe 3 stops in the last line and software disables it
    stop_beat = (LINES_PER_TILE_ROW * case_tile_rows - 1) * BEATS_PER_LINE + 100;
    pixel_stop(3, stop_beat, 1);
    while (pixel_next(3) < stop_beat) begin
      @(posedge clk);
    end
    wait_cycles(1000);
    if (scan_count[0] > scan_count[3] + 2) begin
      fail("stopped stripe: stripe 0 did not hold for the stopped stripe 3");
    end
    step_mask = 4'h7;
    write_setting(REG_CTRL, ctrl_value & ~32'h8);
    wait_streams();
    note($sformatf("stripe 3 disabled at beat %0d; the others finished", scan_count[3]));
    finish_scan();
    check_scan(case_flags[1] ? 4'h7 : 4'hF, "dense");

    // stripe 3 back on, a flush, which clears the step-keeping leads, and the same scan
    // again on all four stripes
    write_setting(REG_CTRL, ctrl_value | 32'h8);
    pixel_stop(3, -1, 0);
    flush_leftovers();
    run_scan("dense after a flush", 0, "");
    stripe_rejoin();

    // stripe 3 alone with tracking on
    core_reset(40, 1);
    wait_core_ready("dense before the lone stripe");
    load_case("lone_stripe");
    apply_registers(1, 1, '0, '0);
    run_scan("stripe 3 alone", 0, "");
    late_stripe(0);

    // stripe 3 alone on contacts in map lines 0 and 1 only
    core_reset(40, 1);
    wait_core_ready("dense before the band scan");
    load_case("band");
    apply_registers(1, 1, '0, '0);
    run_scan("stripe 3 alone on a band", 0, "");
  endtask

  // A stripe enabled after a scan in which it stayed off has its leads over the stripes
  // that ran saturated at -3. They have no beats left, so it takes beats until its lead
  // reaches the hold limit of 2 and then waits. A flush clears the leads and its started row.
  task automatic late_stripe(input int s);
    int first_beats;
    write_setting(REG_CTRL, ctrl_value | (32'h1 << s));
    wait_ring_cycles(16);
    first_beats = scan_count[s];
    pixel_start(s);
    wait_cycles(2000);
    note($sformatf("stripe %0d enabled after the scan took %0d beats", s, scan_count[s] - first_beats));
    if (scan_count[s] - first_beats != LATE_STRIPE_BEATS) begin
      fail($sformatf("stripe %0d enabled after the scan took %0d beats, expected %0d from a lead of -3",
                     s, scan_count[s] - first_beats, LATE_STRIPE_BEATS));
    end
    pixel_abort(s);
    flush_leftovers();
  endtask

  // Stripe 0 stops in tile row 0 and is disabled while the others go on, then it is enabled
  // again and comes back with gaps, several times in one scan. Each time the keeper counts it
  // three beats behind each of the others, which must then follow it within the step rule on
  // the counted leads. We repeat the rejoin because the first beats after it are where a
  // leading stripe is released, and only some gap patterns of stripe 0 show an early release.
  task automatic stripe_rejoin();
    int stop_beat;
    int ahead;
    int target;
    int gap_percent;
    int quiet;
    int held_counts [0:3];
    longint start;

    // fresh scan from a flush, so that the counted leads start at 0
    flush_leftovers();
    for (int s = 0; s < 4; s++) begin
      pixel_gaps(s, 0, 0);
      pixel_stop(s, -1, 0);
    end
    pixel_gaps(1, $urandom_range(3), 0);
    pixel_gaps(2, $urandom_range(3), 0);
    stop_beat = $urandom_range(12, 2) * BEATS_PER_LINE + $urandom_range(BEATS_PER_LINE - 1);
    pixel_stop(0, stop_beat, 1);
    start_scan();

    for (int rejoin = 0; rejoin < REJOIN_COUNT; rejoin++) begin
      wait_count(0, stop_beat);
      wait_cycles(50);

      // stripe 0 off; the others go on
      step_mask = 4'hE;
      write_setting(REG_CTRL, ctrl_value & ~32'h1);
      ahead = $urandom_range(100, 24);
      for (int t = 1; t < 4; t++) begin
        wait_count(t, stop_beat + ahead);
      end

      // stripe 0 on again, and the others held
      write_setting(REG_CTRL, ctrl_value | 32'h1);
      wait_ring_cycles(16);
      quiet = 0;
      start = cycle;
      while (quiet < REJOIN_HELD_CYCLES && cycle - start < REJOIN_LIMIT_CYCLES && scan_active) begin
        for (int t = 1; t < 4; t++) begin
          held_counts[t] = scan_count[t];
        end
        @(posedge clk);
        quiet++;
        for (int t = 1; t < 4; t++) begin
          if (scan_count[t] != held_counts[t]) begin
            quiet = 0;
          end
        end
      end
      if (quiet < REJOIN_HELD_CYCLES) begin
        fail($sformatf("rejoin: stripes 1 to 3 still took beats %0d cycles after stripe 0 was enabled again, accepted beats %0d %0d %0d %0d",
                       cycle - start, scan_count[0], scan_count[1], scan_count[2], scan_count[3]));
      end
      for (int t = 1; t < 4; t++) begin
        if (port_lead[t][0] != 3) begin
          fail($sformatf("rejoin: stripe %0d is %0d beats ahead of stripe 0 by the keeper's count, so the rejoin is not tested",
                         t, port_lead[t][0]));
        end
      end

      // stripe 0 back with gaps under the rejoin check, up to its next stop
      for (int s = 0; s < 4; s++) begin
        rejoin_beats[s] = 0;
        rejoin_lowest[s] = 3;
        rejoin_highest[s] = -4;
        for (int t = 0; t < 4; t++) begin
          rejoin_down[s][t] = 0;
        end
      end
      rejoin_failed = 0;
      rejoin_watch = 1;
      gap_percent = $urandom_range(70, 20);
      target = $urandom_range(80, 40);
      stop_beat += target;
      pixel_gaps(0, gap_percent, 0);
      pixel_stop(0, stop_beat, 1);
      start = cycle;
      while (rejoin_beats[0] < target && cycle - start < REJOIN_LIMIT_CYCLES && scan_active) begin
        @(posedge clk);
      end
      wait_cycles(20);
      rejoin_watch = 0;
      note($sformatf("rejoin %0d: stripe 0 at beat %0d, stripes 1 to 3 held at %0d %0d %0d; stripe 0 took %0d beats with %0d%% gaps and they took %0d %0d %0d, counted leads over stripe 0 of %0d to %0d, %0d to %0d and %0d to %0d after the first step down",
                     rejoin + 1, stop_beat - target, held_counts[1], held_counts[2], held_counts[3], rejoin_beats[0],
                     gap_percent, rejoin_beats[1], rejoin_beats[2], rejoin_beats[3],
                     rejoin_lowest[1], rejoin_highest[1], rejoin_lowest[2], rejoin_highest[2],
                     rejoin_lowest[3], rejoin_highest[3]));
      if (rejoin_beats[0] != target) begin
        fail($sformatf("rejoin: stripe 0 took %0d of %0d beats in %0d cycles", rejoin_beats[0], target, cycle - start));
      end
      for (int t = 1; t < 4; t++) begin
        if (rejoin_beats[t] < target / 2) begin
          fail($sformatf("rejoin: stripe %0d took %0d beats while stripe 0 took %0d, so it was not tested going on",
                         t, rejoin_beats[t], rejoin_beats[0]));
        end
      end
    end

    // end of the partial scan
    scan_active = 0;
    for (int s = 0; s < 4; s++) begin
      pixel_abort(s);
      pixel_gaps(s, 0, 0);
      pixel_stop(s, -1, 0);
    end
    flush_leftovers();
  endtask

  // classes with cand_all as the case sets it, then again with cand_all 1 from the class words
  // the model leaves, then the workload under a long cand_ready low
  task automatic test_classes();
    longint first_record;
    int lead;
    logic [27:0] class_after [0:63];
    power_on(0);
    load_case(case_name);
    apply_registers(1, 1, '0, '0);
    u_candidate.ready_percent = 60;
    run_scan("classes", 0, "");

    // the class SRAM keeps its words through a core reset, so the model's words after the
    // scan are where the replay starts
    core_reset(40, 1);
    check_after_core_reset("classes after core reset");
    if (int'(info[6]) == 64) begin
      $readmemh({case_dir, "/expect_class.hex"}, class_after);
      for (int c = 0; c < 64; c++) begin
        u_candidate.set_class(c, class_after[c]);
      end
      apply_registers(0, 0, 32'h800, '0);
    end else begin
      apply_registers(0, 1, 32'h800, '0);
    end
    u_candidate.ready_percent = 50;
    run_scan("classes with cand_all 1", 0, "");

    // a cell row can only start once the row two before has drained, so a scan of three
    // tile rows is needed for the candidate buffer to hold pix_ready low
    core_reset(40, 1);
    wait_core_ready("classes before the backpressure scan");
    load_case("workload");
    apply_registers(1, 1, '0, '0);
    u_candidate.ready_percent = 100;
    start_scan();
    fork
      check_offsets_during_scan(first_enabled(step_mask));
    join_none
    while (u_candidate.scan_records == 0 && scan_active) begin
      @(posedge clk);
    end
    first_record = cycle;
    u_candidate.hold_low = 1;
    backpressure_longest = 0;
    while (backpressure_longest < 300 && cycle - first_record < 60000) begin
      @(posedge clk);
    end
    note($sformatf("cand_ready held low for %0d cycles; pixel ports held for %0d cycles", cycle - first_record,
                   backpressure_longest));
    if (backpressure_longest < 300) begin
      fail("classes: the candidate buffer never filled far enough to hold pix_ready low");
    end
    u_candidate.hold_low = 0;
    u_candidate.ready_percent = 70;
    wait_streams();
    finish_scan();
    check_scan(4'hF, "workload under backpressure");

    // Tracking with stripe 1 off over four tile rows. cand_ready is held low from the first
    // record until tile row 2 waits, and again from the first beat taken after that, so that
    // tile row 3 also waits on the drain of the row two before.
    core_reset(40, 1);
    wait_core_ready("classes before the tracking scan");
    load_case("tracking");
    apply_registers(1, 1, '0, '0);
    u_candidate.ready_percent = 100;
    start_scan();
    lead = first_enabled(step_mask);
    fork
      check_offsets_during_scan(lead);
    join_none
    while (u_candidate.scan_records == 0 && scan_active) begin
      @(posedge clk);
    end
    hold_candidates("tracking, from the first record");
    wait_count(lead, scan_count[lead] + 1);
    hold_candidates("tracking, from the next beat");
    u_candidate.ready_percent = 70;
    wait_streams();
    finish_scan();
    check_scan(4'hF, "tracking under backpressure");
    late_stripe(1);
  endtask

  // cand_ready low until the pixel ports have been held for 300 cycles
  task automatic hold_candidates(input string what);
    longint start;
    start = cycle;
    u_candidate.hold_low = 1;
    backpressure_longest = 0;
    while (backpressure_longest < 300 && cycle - start < 60000) begin
      @(posedge clk);
    end
    note($sformatf("%s: cand_ready held low for %0d cycles; pixel ports held for %0d cycles at beats %0d %0d %0d %0d",
                   what, cycle - start, backpressure_longest, scan_count[0], scan_count[1], scan_count[2],
                   scan_count[3]));
    if (backpressure_longest < 300) begin
      fail($sformatf("%s: the candidate buffer never filled far enough to hold pix_ready low", what));
    end
    u_candidate.hold_low = 0;
  endtask

  // markers out of place on three stripes; results must not change
  task automatic test_markers();
    logic [31:0] value;
    power_on(0);
    load_case(case_name);
    apply_registers(1, 1, '0, '0);
    pixel_corrupt(0, 5 * BEATS_PER_LINE, 1);
    pixel_corrupt(1, 9 * BEATS_PER_LINE + 7, 1);
    pixel_corrupt(2, 3 * BEATS_PER_LINE, 2);
    if (case_tile_rows >= 2) begin
      pixel_corrupt(2, 64 * BEATS_PER_LINE, 2);
    end
    expected_marker_err = 4'b0111 & ctrl_value[3:0];
    for (int s = 0; s < 4; s++) begin
      pixel_gaps(s, 10, 2);
    end
    run_scan("markers", 0, "");

    // clearing the sticky flags
    write_setting(REG_CMD, 32'h2);
    expected_marker_err = '0;
    flushed = 0;
    wait_register(REG_STATUS, 32'hFF8, 32'h0, 200, "sticky flags cleared", value);
    check_status("markers after clear");
  endtask

  // core reset in tile row 1, fresh scan from the first cycle, class margin writes under update
  task automatic test_restart();
    logic [31:0] value;
    int target;
    int counts [0:63];
    int best;
    int write_index;
    logic [27:0] word;
    int lead;

    power_on(0);
    load_case(case_name);
    apply_registers(1, 1, '0, '0);
    u_candidate.ready_percent = 100;
    start_scan();
    lead = first_enabled(step_mask);
    wait_count(lead, (LINES_PER_TILE_ROW + 30) * BEATS_PER_LINE + 77);

    // long core reset in mid traffic; the ring keeps serving
    fork
      core_reset(400, 1);
      begin
        wait_ring_cycles(6);
        u_ring.read_reg(REG_STATUS, value);
        if (value[ST_CORE_READY] || !value[ST_BUSY]) begin
          fail($sformatf("STATUS during a core reset reads %03h, expected core_ready 0 and busy 1", value[11:0]));
        end
        // the fresh scan offers its first beat while the core is still in reset
        while (cycle < reset_fall_cycle + 396) begin
          @(posedge clk);
        end
        start_scan();
      end
    join
    contacts_expected = case_records;
    check_after_core_reset("restart");
    note("core reset in tile row 1 done; fresh scan offered from the first cycle");

    // class words again, since the aborted scan moved the means
    for (int c = 0; c < 64; c++) begin
      if (class_written[c]) begin
        write_setting(REG_CLASS_ADDR, 32'(c));
        write_setting(REG_CLASS_DATA, 32'(class_words[c]));
      end
    end

    fork
      check_offsets_during_scan(lead);
    join_none

    // margin writes to the busiest class while its records stream (DR-8)
    for (int c = 0; c < 64; c++) begin
      counts[c] = 0;
    end
    foreach (u_candidate.expected[key]) begin
      best = rec_class(key);
      counts[best] = counts[best] + u_candidate.expected[key];
    end
    best = 0;
    for (int c = 0; c < 64; c++) begin
      if (counts[c] > counts[best]) begin
        best = c;
      end
    end
    target = best;
    while (u_candidate.class_records[target] < 8 && scan_active) begin
      @(posedge clk);
    end
    for (int n = 0; n < 6; n++) begin
      word = {class_words[target][27:16] ^ 12'(n * 37), n % 2 == 0 ? 8'd0 : 8'd40, n % 2 == 0 ? 8'd40 : 8'd0};
      write_setting(REG_CLASS_ADDR, 32'(target));
      write_index = u_candidate.add_pending(target, word);
      u_ring.write_reg(REG_CLASS_DATA, 32'(word));
      wait_not_busy(400, "class margin write");
      u_candidate.set_landed(target, write_index, $realtime);
    end
    note($sformatf("six class writes to class %0d landed after %0d of its records", target,
                   u_candidate.class_records[target]));
    wait_streams();
    finish_scan();
    if (u_candidate.class_records[target] < counts[target]) begin
      fail("restart: records of the class under update missing");
    end
    check_scan(4'hF, "restart");
  endtask

  // pick map words that hold contacts
  function automatic bit map_word_has_contact(logic [63:0] word);
    for (int i = 0; i < 8; i++) begin
      if (word[8 * i +: 8] < 8'd32) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic write_map_word(input int address, input logic [63:0] word);
    write_setting(REG_MAP_ADDR, 32'(address));
    write_setting(REG_MAP_LO, word[31:0]);
    write_setting(REG_MAP_HI, word[63:32]);
  endtask

  task automatic write_class_word(input int class_index, input logic [27:0] word);
    write_setting(REG_CLASS_ADDR, 32'(class_index));
    write_setting(REG_CLASS_DATA, 32'(word));
  endtask

  // settings of the case without the mailbox writes
  task automatic apply_settings();
    apply_registers(0, 0, '0, '0);
  endtask

  // clk cycles from a request's sampling edge until the transfer is over, the longer of
  // a settings round trip and a mailbox write, plus a ring cycle
  task automatic transfer_cycles_measure(output int cycles);
    int tag;
    longint start;
    logic [31:0] value;
    bit served;
    logic [31:0] offset;
    int settings;
    int mailbox;

    offset = ofs_value ^ 32'h0001_0001;
    u_ring.send(1, REG_OFS, offset, 0, tag);
    u_ring.wait_sampled(tag);
    start = cycle;
    u_ring.wait_done(tag, value, served);
    ofs_value = offset;
    wait_register(REG_OFS_NOW, 32'h03FF_03FF, offset, 100, "settings round trip", value);
    settings = int'(cycle - start);

    write_setting(REG_CLASS_ADDR, 32'(class_address));
    u_ring.drain();
    u_ring.send(1, REG_CLASS_DATA, 32'(class_words[class_address]), 0, tag);
    u_ring.wait_sampled(tag);
    start = cycle;
    u_ring.wait_done(tag, value, served);
    wait_not_busy(400, "timed mailbox write");
    mailbox = int'(cycle - start);

    cycles = (settings > mailbox ? settings : mailbox) + 9;
    note($sformatf("settings round trip %0d clk cycles, mailbox write %0d clk cycles; the sweeps cover %0d",
                   settings, mailbox, cycles));
  endtask

  // resets at their minimum length, alone and together, across settings and mailbox transfers
  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] offset;
    int tag;
    bit served;
    int map_list [$];
    logic [27:0] case_class [0:63];
    int class_list [$];
    int target;
    logic [63:0] poison_map;
    logic [27:0] poison_class;
    int lead;
    int sweep;
    int ring_sweep;

    sweep = 0;
    void'($value$plusargs("sweep=%d", sweep));

    power_on(1);
    load_case(case_name);
    apply_registers(1, 1, '0, '0);
    if (ctrl_value[4]) begin
      fail("resets: the case must run with tracking off");
    end
    for (int a = 0; a < 512; a++) begin
      if (map_word_has_contact(map_words[a])) begin
        map_list.push_back(a);
      end
    end
    for (int c = 0; c < 64; c++) begin
      if (class_written[c]) begin
        class_list.push_back(c);
      end
    end
    if (map_list.size() == 0 || class_list.size() == 0) begin
      fail("resets: the case has no contact in its map or writes no class");
    end
    for (int c = 0; c < 64; c++) begin
      case_class[c] = class_words[c];
    end

    // the sweeps cover a whole transfer: a settings round trip, or a mailbox write until busy falls
    if (sweep == 0) begin
      transfer_cycles_measure(sweep);
    end

    // core reset in each clk cycle of a settings transfer, after odd and even numbers of writes
    for (int p = 0; p < sweep; p++) begin
      for (int n = 0; n <= p % 3; n++) begin
        offset = {6'b0, 10'($urandom), 6'b0, 10'($urandom)};
        if (n < p % 3) begin
          write_setting(REG_OFS, offset);
        end
      end
      u_ring.send(1, REG_OFS, offset, 0, tag);
      u_ring.wait_sampled(tag);
      #(p * clk_period_ns + $urandom_range(900) / 1000.0 * clk_period_ns);
      core_reset(4, 0);
      u_ring.wait_done(tag, value, served);
      ofs_value = offset;
      wait_core_ready("settings transfer cut by a core reset");
      wait_register(REG_OFS_NOW, 32'h03FF_03FF, offset, 40, "OFS after a core reset in a settings transfer", value);
    end
    note($sformatf("core reset swept over %0d cycles of a settings transfer", sweep));

    // core reset in each clk cycle of a mailbox transfer; the write must still land
    for (int p = 0; p < sweep; p++) begin
      if (p % 2 == 0) begin
        target = class_list[(p / 2) % class_list.size()];
        poison_class = case_class[target] ^ 28'h800_55AA;
        write_class_word(target, poison_class);
        write_setting(REG_CLASS_ADDR, 32'(target));
        u_ring.send(1, REG_CLASS_DATA, 32'(case_class[target]), 0, tag);
      end else begin
        target = map_list[((p / 2) * 7) % map_list.size()];
        poison_map = 64'hFFFF_FFFF_FFFF_FFFF;
        write_map_word(target, poison_map);
        write_setting(REG_MAP_ADDR, 32'(target));
        write_setting(REG_MAP_LO, map_words[target][31:0]);
        u_ring.send(1, REG_MAP_HI, map_words[target][63:32], 0, tag);
      end
      u_ring.wait_sampled(tag);
      #(p * clk_period_ns + $urandom_range(900) / 1000.0 * clk_period_ns);
      core_reset(4, 0);
      u_ring.wait_done(tag, value, served);
      if (p % 2 == 0) begin
        class_words[target] = case_class[target];
        u_candidate.set_class(target, case_class[target]);
      end
      wait_not_busy(400, "mailbox write cut by a core reset");
      wait_core_ready("mailbox transfer cut by a core reset");
    end
    note($sformatf("core reset swept over %0d cycles of mailbox transfers", sweep));

    // ring reset in each ring cycle of a settings transfer
    ring_sweep = int'($ceil(sweep * clk_period_ns / RING_PERIOD_NS)) + 1;
    for (int q = 0; q < ring_sweep; q++) begin
      offset = {6'b0, 10'($urandom), 6'b0, 10'($urandom)};
      u_ring.send(1, REG_OFS, offset, 0, tag);
      u_ring.wait_sampled(tag);
      wait_ring_cycles(q);
      ring_reset(4, 1);
      u_ring.wait_done(tag, value, served);
      wait_register(REG_OFS_NOW, 32'h03FF_03FF, 32'h0, 40, "OFS_NOW after a ring reset", value);
      u_ring.read_reg(REG_STATUS, value);
      if (!value[ST_CORE_READY]) begin
        fail("a ring reset alone took core_ready down");
      end
    end
    note($sformatf("ring reset swept over %0d ring cycles of a settings transfer", ring_sweep));

    // ring reset in each ring cycle of a mailbox transfer; the write may be lost
    for (int q = 0; q < ring_sweep; q++) begin
      target = map_list[(q * 5) % map_list.size()];
      write_setting(REG_MAP_ADDR, 32'(target));
      write_setting(REG_MAP_LO, map_words[target][31:0]);
      u_ring.send(1, REG_MAP_HI, map_words[target][63:32], 0, tag);
      u_ring.wait_sampled(tag);
      wait_ring_cycles(q);
      ring_reset(4, 1);
      u_ring.wait_done(tag, value, served);
      wait_not_busy(400, "mailbox write cut by a ring reset");
      write_map_word(target, map_words[target]);
    end
    note($sformatf("ring reset swept over %0d ring cycles of a mailbox transfer", ring_sweep));

    // both resets together at their minimum length
    for (int k = 0; k < 3; k++) begin
      offset = {6'b0, 10'($urandom), 6'b0, 10'($urandom)};
      u_ring.send(1, REG_OFS, offset, 0, tag);
      u_ring.wait_sampled(tag);
      wait_ring_cycles(k);
      fork
        ring_reset(4, 1);
        begin
          while (ring_rst_n) begin
            #0.01;
          end
          #(k * 9 * clk_period_ns);
          core_reset(4, 0);
        end
      join
      u_ring.wait_done(tag, value, served);
      wait_core_ready("both resets together");
      wait_register(REG_OFS_NOW, 32'h03FF_03FF, 32'h0, 40, "OFS_NOW after both resets", value);
    end
    note("both resets together at their minimum length");

    // scan with a ring reset in mid traffic; the core keeps running
    apply_settings();
    for (int s = 0; s < 4; s++) begin
      pixel_gaps(s, 5, 0);
    end
    check_offsets_midway = 0;
    start_scan();
    lead = first_enabled(step_mask);
    // line 20 comes before any cell row is finished, so no record is in the class unit while
    // the ring's reset values (cand_all 0) reach the core
    wait_count(lead, 20 * BEATS_PER_LINE + 33);
    ring_reset(8, 1);
    wait_ring_cycles(20);
    u_ring.read_reg(REG_STATUS, value);
    if (!value[ST_CORE_READY] || value[ST_BUSY]) begin
      fail($sformatf("STATUS after a ring reset alone reads %03h, expected core_ready 1 and busy 0", value[11:0]));
    end
    apply_settings();
    wait_streams();
    finish_scan();
    check_scan(4'hF, "resets");
  endtask

  // run selection
  initial begin
    int seed;
    real watchdog_us;

    if ($test$plusargs("keep_going")) begin
      keep_going = 1;
    end
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    case (test_name)
      "markers": case_name = "edges";
      "resets": case_name = "edges";
      "restart": case_name = "workload";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));

    // about twice each run's length
    case (test_name)
      "classes": watchdog_us = 650.0;
      "dense": watchdog_us = 600.0;
      "resets": watchdog_us = 400.0;
      "drift", "hazards": watchdog_us = 450.0;
      "flush": watchdog_us = 550.0;
      "edges": watchdog_us = 360.0;
      "rowstep": watchdog_us = 400.0;
      "markers", "restart": watchdog_us = 320.0;
      "workload": watchdog_us = 250.0;
      default: watchdog_us = 200.0;
    endcase
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
      end
    join_none

    note($sformatf("test %s, case %s, clk period %0.3f ns", test_name, case_name, clk_period_ns));
    case (test_name)
      "workload": test_workload();
      "dense": test_dense();
      "drift": begin
        test_plain(15, 2, 80);
        next_case("exact_fit", "fit on an exact quotient");
      end
      "edges": begin
        test_plain(0, 0, 100);
        if (case_name == "edges") begin
          next_case("two_banks", "contacts on two banks");
        end
      end
      "hazards": begin
        test_plain(10, 1, 85);
        next_case("scatter", "contacts at random");
      end
      "flush": test_flush();
      "rowstep": begin
        test_plain(10, 1, 90);
        next_case("offset_write", "offset writes during the scan");
      end
      "classes": test_classes();
      "markers": test_markers();
      "restart": test_restart();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    note($sformatf("ring: %0d requests served, %0d passed on, %0d dropped in resets",
                   u_ring.served_count, u_ring.passed_count, u_ring.dropped_count));
    finish_run();
  end

endmodule
