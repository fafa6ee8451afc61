// Candidate stream monitor with a replay of the class means
`timescale 1ns / 1ps

module vca_tb_candidate
  import vca_tb_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] data,
  input  logic        valid,
  output logic        ready
);

  typedef struct {
    logic [27:0] word;
    int          applied;
  } hypothesis_t;

  // cand_ready pattern
  int ready_percent = 100;
  bit hold_low = 0;

  // set by the bench: judge transfers, relax the handshake rule, or forbid valid
  bit enabled = 0;
  bit relaxed = 0;
  bit quiet = 0;

  // settings of the core as written
  int class_k = 0;
  bit cand_all = 1;
  real landed_guard_ns = 300.0;

  // results of the current scan
  int     observed [logic [63:0]];
  int     expected [logic [63:0]];
  int     expected_total = 0;
  int     scan_records = 0;
  longint records_since_reset = 0;
  longint cycle = 0;
  longint last_record_cycle = 0;

  // class replay: every state that the observed order allows, and mailbox writes in flight
  hypothesis_t hypotheses [64][$];
  logic [27:0] pending_word [64][$];
  real         pending_landed [64][$];
  bit          class_known [64];
  bit          class_learned [64];
  logic [27:0] scan_start_word [64];
  int          class_records [64];

  // with cand_all 0, classes whose records all share one mean follow one fixed sequence of
  // class means, so a record left out is placed by the cmean of the next one that comes out
  bit          class_uniform [64];
  int          class_mean_value [64];
  int          class_total [64];
  int          class_position [64];

  bit          previous_waiting = 0;
  logic [63:0] previous_data = '0;

  logic [63:0] expected_list [0:MAX_RECORDS-1];

  initial begin
    ready = 0;
    for (int c = 0; c < 64; c++) begin
      class_known[c] = 0;
      class_learned[c] = 0;
      scan_start_word[c] = '0;
      class_records[c] = 0;
    end
  end

  task automatic load(input string directory, input int total);
    for (int i = 0; i < MAX_RECORDS; i++) begin
      expected_list[i] = '0;
    end
    $readmemh($sformatf("%s/expect_records.hex", directory), expected_list);
    expected.delete();
    for (int i = 0; i < total; i++) begin
      logic [63:0] key;
      key = expected_list[i] & KEY_MASK;
      if (key != expected_list[i]) begin
        fail($sformatf("case file: expected record %0d has cmean, flags or seq set: %016h", i, expected_list[i]));
      end
      if (expected.exists(key)) begin
        expected[key]++;
      end else begin
        expected[key] = 1;
      end
    end
    expected_total = total;
  endtask

  // class word written while no record was in flight
  function automatic void set_class(int class_index, logic [27:0] word);
    hypothesis_t h;
    h.word = word;
    h.applied = 0;
    hypotheses[class_index].delete();
    hypotheses[class_index].push_back(h);
    pending_word[class_index].delete();
    pending_landed[class_index].delete();
    class_known[class_index] = 1;
    class_learned[class_index] = 0;
  endfunction

  // class word written while records may be in flight; it lands at an unknown record
  function automatic int add_pending(int class_index, logic [27:0] word);
    pending_word[class_index].push_back(word);
    pending_landed[class_index].push_back(1.0e30);
    return pending_word[class_index].size() - 1;
  endfunction

  function automatic void set_landed(int class_index, int write_index, real when_ns);
    pending_landed[class_index][write_index] = when_ns;
  endfunction

  function automatic void core_reset();
    records_since_reset = 0;
    previous_waiting = 0;
  endfunction

  function automatic void begin_scan();
    observed.delete();
    scan_records = 0;
    for (int c = 0; c < 64; c++) begin
      class_records[c] = 0;
      scan_start_word[c] = hypotheses[c].size() > 0 ? hypotheses[c][0].word : '0;
      class_uniform[c] = 1;
      class_mean_value[c] = -1;
      class_total[c] = 0;
      class_position[c] = 0;
    end
    foreach (expected[key]) begin
      if (class_mean_value[rec_class(key)] >= 0 && class_mean_value[rec_class(key)] != rec_mean(key)) begin
        class_uniform[rec_class(key)] = 0;
      end
      class_mean_value[rec_class(key)] = rec_mean(key);
      class_total[rec_class(key)] += expected[key];
    end
  endfunction

  function automatic bit word_flags(logic [27:0] word, int mean);
    return flags_open(mean, word_mean(word), word_open(word)) || flags_short(mean, word_mean(word), word_short(word));
  endfunction

  // place a flagged record in its class's sequence; every record skipped must be unflagged
  function automatic void place_uniform(logic [63:0] r);
    int c;
    logic [27:0] word;
    c = rec_class(r);
    word = hypotheses[c][0].word;
    for (int i = class_position[c]; i < class_total[c]; i++) begin
      if (record_fits(word, r)) begin
        hypotheses[c][0].word = {12'(class_step(word_mean(word), rec_mean(r), class_k)), word[15:0]};
        class_position[c] = i + 1;
        return;
      end
      if (word_flags(word, class_mean_value[c])) begin
        fail($sformatf("candidate: class %0d record %0d (class mean %0d) should have been flagged before: %s",
                       c, i, word_mean(word), rec_text(r)));
        return;
      end
      word = {12'(class_step(word_mean(word), class_mean_value[c], class_k)), word[15:0]};
    end
    fail($sformatf("candidate: no place in the class %0d sequence from record %0d gives cmean %0d and these flags: %s",
                   c, class_position[c], rec_cmean(r), rec_text(r)));
  endfunction

  function automatic bit record_fits(logic [27:0] word, logic [63:0] r);
    int class_mean;
    class_mean = word_mean(word);
    return rec_cmean(r) == class_mean
        && rec_open(r) == flags_open(rec_mean(r), class_mean, word_open(word))
        && rec_short(r) == flags_short(rec_mean(r), class_mean, word_short(word));
  endfunction

  function automatic void replay(logic [63:0] r);
    int c;
    int writes;
    int must_apply;
    real now;
    hypothesis_t next [$];
    hypothesis_t h;
    logic [27:0] word;
    bit duplicate;

    c = rec_class(r);
    now = $realtime;
    class_records[c]++;

    if (!class_known[c]) begin
      // no write set this class, so take its mean from the first record
      if (!class_learned[c]) begin
        note($sformatf("class %0d was never written; its mean is taken from the record stream and its flags are not checked", c));
        class_learned[c] = 1;
        hypotheses[c].delete();
        h.word = {12'(rec_cmean(r)), 16'h0};
        h.applied = 0;
        hypotheses[c].push_back(h);
      end
      if (rec_cmean(r) != word_mean(hypotheses[c][0].word)) begin
        fail($sformatf("candidate: class %0d mean %0d, replay gives %0d: %s", c, rec_cmean(r),
                       word_mean(hypotheses[c][0].word), rec_text(r)));
      end
      hypotheses[c][0].word[27:16] = 12'(class_step(rec_cmean(r), rec_mean(r), class_k));
      return;
    end

    writes = pending_word[c].size();
    must_apply = 0;
    for (int j = 0; j < writes; j++) begin
      if (pending_landed[c][j] + landed_guard_ns < now) begin
        must_apply = j + 1;
      end
    end

    foreach (hypotheses[c][i]) begin
      for (int j = hypotheses[c][i].applied; j <= writes; j++) begin
        if (j < must_apply) begin
          continue;
        end
        word = j > hypotheses[c][i].applied ? pending_word[c][j - 1] : hypotheses[c][i].word;
        if (record_fits(word, r)) begin
          h.word = {12'(class_step(word_mean(word), rec_mean(r), class_k)), word[15:0]};
          h.applied = j;
          duplicate = 0;
          foreach (next[n]) begin
            if (next[n].word == h.word && next[n].applied == h.applied) begin
              duplicate = 1;
            end
          end
          if (!duplicate) begin
            next.push_back(h);
          end
        end
      end
    end

    if (next.size() == 0) begin
      word = hypotheses[c].size() > 0 ? hypotheses[c][0].word : '0;
      if (must_apply > 0) begin
        word = pending_word[c][must_apply - 1];
      end
      fail($sformatf("candidate: class replay mismatch, expected cmean %0d open %0d short %0d (margins %0d/%0d): %s",
                     word_mean(word), flags_open(rec_mean(r), word_mean(word), word_open(word)),
                     flags_short(rec_mean(r), word_mean(word), word_short(word)),
                     word_open(word), word_short(word), rec_text(r)));
      return;
    end
    if (next.size() > 64) begin
      fail($sformatf("candidate: class %0d replay has %0d open hypotheses", c, next.size()));
    end
    hypotheses[c] = next;
  endfunction

  function automatic void take(logic [63:0] r);
    logic [63:0] key;
    key = r & KEY_MASK;

    // seq numbers the candidate records since the core reset
    if (rec_seq(r) != int'(records_since_reset % 1024)) begin
      fail($sformatf("candidate: seq %0d, expected %0d: %s", rec_seq(r), records_since_reset % 1024, rec_text(r)));
    end
    if (!cand_all && !rec_open(r) && !rec_short(r)) begin
      fail($sformatf("candidate: unflagged record with cand_all 0: %s", rec_text(r)));
    end

    // records left out with cand_all 0 move the class means unseen, so only the flags are checked
    if (cand_all) begin
      replay(r);
    end else if (class_known[rec_class(r)] && class_uniform[rec_class(r)]) begin
      place_uniform(r);
    end else if (class_known[rec_class(r)]) begin
      if (rec_open(r) != flags_open(rec_mean(r), rec_cmean(r), word_open(scan_start_word[rec_class(r)]))
          || rec_short(r) != flags_short(rec_mean(r), rec_cmean(r), word_short(scan_start_word[rec_class(r)]))) begin
        fail($sformatf("candidate: flags do not follow from mean, cmean and the class margins: %s", rec_text(r)));
      end
    end

    if (observed.exists(key)) begin
      observed[key]++;
    end else begin
      observed[key] = 1;
    end
    scan_records++;
    records_since_reset++;
    last_record_cycle = cycle;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (enabled) begin
      if (quiet && valid) begin
        fail("candidate: cand_valid set during or after a core reset before any pixel was accepted");
      end
      if (previous_waiting && !relaxed) begin
        if (!valid) begin
          fail($sformatf("candidate: cand_valid fell before the transfer of %016h", previous_data));
        end else if (data !== previous_data) begin
          fail($sformatf("candidate: cand_data changed while waiting, %016h to %016h", previous_data, data));
        end
      end
      if (valid && ready) begin
        take(data);
      end
      previous_waiting = valid && !ready;
      previous_data = data;
    end
  end

  always @(negedge clk) begin
    if (hold_low) begin
      ready <= 0;
    end else if (ready_percent >= 100) begin
      ready <= 1;
    end else begin
      ready <= $urandom_range(99) < ready_percent;
    end
  end

  // lowest and highest class mean that any order of the scan's records can give
  function automatic void mean_bounds(int c, output int low, output int high);
    int means [$];
    int value;
    foreach (expected[key]) begin
      if (rec_class(key) == c) begin
        for (int n = 0; n < expected[key]; n++) begin
          means.push_back(rec_mean(key));
        end
      end
    end
    means.sort();
    value = word_mean(scan_start_word[c]);
    low = value;
    for (int i = means.size() - 1; i >= 0; i--) begin
      if (means[i] < value) begin
        value = class_step(value, means[i], class_k);
      end
      if (value < low) begin
        low = value;
      end
    end
    value = word_mean(scan_start_word[c]);
    high = value;
    foreach (means[i]) begin
      if (means[i] > value) begin
        value = class_step(value, means[i], class_k);
      end
      if (value > high) begin
        high = value;
      end
    end
    // rounding of each step
    low = low - means.size() - 1;
    high = high + means.size() + 1;
  endfunction

  // compare the scan's records with the model's
  function automatic void check_scan(int exact_stripes, string what);
    int seen;
    int missing;
    int low [64];
    int high [64];
    logic [27:0] word;

    foreach (observed[key]) begin
      if (!expected.exists(key)) begin
        fail($sformatf("%s: record not in the model's results: %s", what, rec_text(key)));
        return;
      end
      if (observed[key] > expected[key]) begin
        fail($sformatf("%s: record came out %0d times, the model has it %0d times: %s",
                       what, observed[key], expected[key], rec_text(key)));
        return;
      end
    end

    if (cand_all) begin
      missing = 0;
      foreach (expected[key]) begin
        seen = observed.exists(key) ? observed[key] : 0;
        if (seen < expected[key] && exact_stripes[rec_stripe(key)]) begin
          if (missing < 5) begin
            $display("  missing %0d of: %s", expected[key] - seen, rec_text(key));
          end
          missing += expected[key] - seen;
        end
      end
      if (missing > 0) begin
        fail($sformatf("%s: %0d of the model's records did not come out (%0d came out, model %0d)",
                       what, missing, scan_records, expected_total));
      end
      return;
    end

    // cand_all 0: the rest of each uniform class must be unflagged
    for (int c = 0; c < 64; c++) begin
      if (class_known[c] && class_uniform[c] && class_total[c] > 0) begin
        word = hypotheses[c][0].word;
        for (int i = class_position[c]; i < class_total[c]; i++) begin
          if (word_flags(word, class_mean_value[c])) begin
            fail($sformatf("%s: class %0d record %0d of %0d (mean %0d, class mean %0d) is flagged but did not come out",
                           what, c, i, class_total[c], class_mean_value[c], word_mean(word)));
            return;
          end
          word = {12'(class_step(word_mean(word), class_mean_value[c], class_k)), word[15:0]};
        end
        hypotheses[c][0].word = word;
      end
    end

    // other classes: a record left out must be unflagged under every order of the class updates
    for (int c = 0; c < 64; c++) begin
      mean_bounds(c, low[c], high[c]);
    end
    foreach (expected[key]) begin
      seen = observed.exists(key) ? observed[key] : 0;
      if (seen < expected[key] && exact_stripes[rec_stripe(key)] && class_known[rec_class(key)]
          && !class_uniform[rec_class(key)]) begin
        word = scan_start_word[rec_class(key)];
        if (flags_open(rec_mean(key), low[rec_class(key)], word_open(word))) begin
          fail($sformatf("%s: contact is open against any class mean from %0d to %0d but did not come out: %s",
                         what, low[rec_class(key)], high[rec_class(key)], rec_text(key)));
          return;
        end
        if (flags_short(rec_mean(key), high[rec_class(key)], word_short(word))) begin
          fail($sformatf("%s: contact is short against any class mean from %0d to %0d but did not come out: %s",
                         what, low[rec_class(key)], high[rec_class(key)], rec_text(key)));
          return;
        end
      end
    end
  endfunction

endmodule
