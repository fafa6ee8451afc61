// Cell-row state of the accumulator. Each parity is free, open or finished.
// At every line start we compare the beat's row with the newest row by
// modular difference, finish the rows that leave the window and hold a new
// row until its parity is free. The line's target is kept for its other
// beats. A finished parity becomes free once its occupancy counter, the
// number of its entries with a count, is back at zero.
module vca_acc_rows
  import vca_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  // beat in the decide stage
  input  logic            beat_valid,
  input  logic            beat_line_start,
  input  logic [15:0]     beat_map_line,
  input  logic            beat_kept,
  input  logic            beat_fire,
  output logic            beat_wait,
  output logic            beat_accept,
  output logic            beat_parity,
  output logic            row_skip,

  // flush
  input  logic            flush,
  input  logic            front_empty,
  output logic            flush_hold,

  // updates in flight
  input  logic            merge_busy,
  input  logic            merge_parity,
  input  logic            issue_busy,
  input  logic            issue_parity,
  input  logic [3:0][1:0] update_busy,
  input  logic [3:0][1:0] filled,
  input  logic [3:0][1:0] emptied,

  // drain control
  output logic [1:0]      drain_enable,
  output logic            sweep_active,
  output logic            sweep_parity,
  output logic            rows_empty
);

  localparam int OCCUPANCY_W = 10;

  logic       flush_pending;
  logic [1:0] row_open;
  logic [1:0] row_finished;
  logic [9:0] newest_row;
  logic       has_rows;
  logic       line_known;
  logic       line_accept;
  logic       line_parity;

  // line start classification
  logic       line_start;
  logic [9:0] row;
  logic       parity;
  logic [9:0] distance;
  logic       same_row;
  logic       next_row;
  logic       previous_row;
  logic       ahead_row;
  logic       late_line;
  logic       fresh_row;
  logic       start_accept;

  assign line_start = beat_line_start || !line_known;
  assign row = beat_map_line[15:6];
  assign parity = row[0];
  assign distance = row - newest_row;
  assign same_row = distance == 10'd0;
  assign next_row = distance == 10'd1;
  assign previous_row = distance == 10'h3FF;
  assign ahead_row = !distance[9] && distance[8:1] != 8'd0;
  assign late_line = beat_map_line[5:0] >= 6'(FINISH_LINES);

  assign fresh_row = !has_rows || next_row || ahead_row;
  assign start_accept = fresh_row || same_row || (previous_row && row_open[parity]);

  assign beat_wait = beat_valid && line_start && fresh_row && (row_open[parity] || row_finished[parity]);
  assign beat_accept = line_start ? start_accept : line_accept;
  assign beat_parity = line_start ? parity : line_parity;

  // Rows to finish. The older row goes when the window moves on or when the
  // newest row is FINISH_LINES deep; the newest row goes as well when the new
  // row is already that deep or lies further ahead.
  logic       finish_older;
  logic       finish_newest;
  logic       flush_apply;
  logic [1:0] finish;
  logic [1:0] close;
  logic [1:0] open;
  logic [1:0] release_row;

  assign finish_older = beat_valid && line_start && has_rows && (next_row || ahead_row || (same_row && late_line));
  assign finish_newest = beat_valid && line_start && has_rows && (ahead_row || (next_row && late_line));
  assign flush_apply = flush_pending && front_empty;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      finish[p] = flush_apply
                  || (finish_older && p != int'(newest_row[0]))
                  || (finish_newest && p == int'(newest_row[0]));
      close[p] = finish[p] && row_open[p];
      open[p] = beat_fire && line_start && fresh_row && p == int'(parity);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= 2'b00;
      row_finished <= 2'b00;
      has_rows <= 1'b0;
      line_known <= 1'b0;
    end else begin
      row_open <= (row_open & ~close) | open;
      row_finished <= (row_finished & ~release_row) | close;
      if (flush_apply) begin
        has_rows <= 1'b0;
        line_known <= 1'b0;
      end else if (beat_fire && line_start) begin
        has_rows <= has_rows || fresh_row;
        line_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_fire && line_start) begin
      line_accept <= start_accept;
      line_parity <= parity;
      if (fresh_row) begin
        newest_row <= row;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_skip <= 1'b0;
    end else begin
      row_skip <= beat_fire && beat_kept && !beat_accept;
    end
  end

  // flush
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= (flush_pending || flush) && !flush_apply;
    end
  end

  assign flush_hold = flush || (flush_pending && !flush_apply);

  // Occupancy of each parity. The per-bank flags are read through flat
  // copies (bank b, parity p in bit 2*b + p) because Icarus takes a run-time
  // index only in the last dimension of a packed vector.
  logic [1:0][OCCUPANCY_W-1:0] occupancy;
  logic [1:0][2:0]             fill_count;
  logic [1:0][2:0]             empty_count;
  logic [7:0]                  filled_bits;
  logic [7:0]                  emptied_bits;
  logic [7:0]                  update_busy_bits;

  assign filled_bits = filled;
  assign emptied_bits = emptied;
  assign update_busy_bits = update_busy;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      fill_count[p] = 3'd0;
      empty_count[p] = 3'd0;
      for (int b = 0; b < 4; b++) begin
        fill_count[p] = fill_count[p] + {2'b00, filled_bits[2*b + p]};
        empty_count[p] = empty_count[p] + {2'b00, emptied_bits[2*b + p]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        occupancy[p] <= occupancy[p] + OCCUPANCY_W'(fill_count[p]) - OCCUPANCY_W'(empty_count[p]);
      end
    end
  end

  // A finished parity is drained only once no update of it is left in the
  // merge and issue stages, so that a drained entry is never filled again.
  logic [1:0] updates_ahead;
  logic [1:0] update_behind;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      updates_ahead[p] = (merge_busy && int'(merge_parity) == p) || (issue_busy && int'(issue_parity) == p);
      update_behind[p] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        update_behind[p] = update_behind[p] || update_busy_bits[2*b + p] || filled_bits[2*b + p];
      end
      release_row[p] = drain_enable[p] && occupancy[p] == '0 && !update_behind[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_enable <= 2'b00;
    end else begin
      drain_enable <= row_finished & ~release_row & (drain_enable | ~updates_ahead);
    end
  end

  // sweep
  logic [1:0] sweep_needed;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sweep_needed[p] = drain_enable[p] && occupancy[p] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_parity <= 1'b0;
    end else if (!sweep_needed[sweep_parity] && sweep_needed[!sweep_parity]) begin
      sweep_parity <= !sweep_parity;
    end
  end

  assign sweep_active = sweep_needed[sweep_parity];
  assign rows_empty = !has_rows && row_open == 2'b00 && row_finished == 2'b00 && !flush_pending;

endmodule
