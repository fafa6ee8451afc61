// Pixel ingress of a stripe. It accepts one beat per cycle into the beat register, counts
// beats and lines, checks the markers and loads the offset in use at line starts. pix_ready
// is a register computed one cycle ahead from the credits left in the front end and the
// correlator's mask state, so that a beat once accepted always has a place to go. A flush
// closes the port until every accepted beat has left the front end, then restarts the scan.
module vca_ingress
  import vca_pkg::*;
#(
  parameter int CREDITS = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             reset_request,

  input  logic [31:0]      pix_data,
  input  logic             pix_valid,
  input  logic             pix_line,
  input  logic             pix_tile,
  output logic             pix_ready,

  input  logic             enable,
  input  logic             hold,
  input  logic             flush,
  input  logic [9:0]       offset_x_in,
  input  logic [9:0]       offset_y_in,
  input  logic             clear_done,

  input  logic             fifo_pop,
  input  logic             fetch_empty,
  input  logic             correlator_idle,
  input  logic             correlator_take,
  input  logic             correlator_ready_next,

  output logic             beat_valid,
  output logic             beat_pending,
  output logic [31:0]      beat_data,
  output logic [7:0]       beat_index,
  output logic [15:0]      beat_line,
  output logic             beat_line_start,
  output logic             beat_first_line,
  output logic [9:0]       offset_x,
  output logic [9:0]       offset_y,

  output logic [1:0][3:0]  line_fraction_x,
  output logic [1:0][3:0]  line_fraction_y,
  output logic [1:0][5:0]  line_shift_x,
  output logic [1:0][15:0] line_map_row,
  output logic [1:0]       line_row_negative,
  output logic [1:0]       line_first,

  output logic             marker_error,
  output logic             beat_accepted,
  output logic             restart,
  output logic             busy
);

  localparam int COUNT_W = $clog2(CREDITS + 1);

  logic               accept;
  logic [7:0]         next_index;
  logic [15:0]        next_line;
  logic               scan_first_line;
  logic               scan_early;
  logic               beat_early;
  logic [COUNT_W-1:0] credit_count;
  logic [COUNT_W-1:0] credit_count_next;
  logic               pending_next;
  logic               flush_pending;
  logic               flush_go;
  logic               ready_next;
  logic               expect_line;
  logic               expect_tile;
  logic               take_offset;
  logic [15:0]        map_row;

  assign accept = pix_valid & pix_ready;

  // credits: beats accepted and not yet out of the beat FIFO
  assign credit_count_next = credit_count + COUNT_W'(accept) - COUNT_W'(fifo_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
    end else begin
      credit_count <= credit_count_next;
    end
  end

  // flush sequencing
  assign flush_go = flush_pending & (credit_count == '0) & fetch_empty & correlator_idle
                  & ~beat_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      restart <= 1'b0;
    end else begin
      restart <= flush_go;
      if (flush) begin
        flush_pending <= 1'b1;
      end else if (flush_go) begin
        flush_pending <= 1'b0;
      end
    end
  end

  assign busy = flush_pending | restart | (credit_count != '0) | ~fetch_empty | beat_pending
              | ~correlator_idle;

  // ready for the next cycle
  assign pending_next = accept | (beat_pending & ~correlator_take);

  assign ready_next = enable
                    & ~hold
                    & clear_done
                    & ~flush
                    & ~flush_pending
                    & ~restart
                    & (credit_count_next < COUNT_W'(CREDITS))
                    & (correlator_ready_next | ~pending_next);

  // the port's own reset closes pix_ready a cycle before the registered one arrives
  always_ff @(posedge clk) begin
    if (reset || reset_request) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ready_next;
    end
  end

  // position counters
  always_ff @(posedge clk) begin
    if (reset || flush_go) begin
      next_index <= '0;
      next_line <= '0;
      scan_first_line <= 1'b1;
      scan_early <= 1'b1;
    end else if (accept) begin
      next_index <= next_index + 8'd1;
      if (next_index == 8'd255) begin
        next_line <= next_line + 16'd1;
        scan_first_line <= 1'b0;
        if (next_line[5:0] == 6'd63) begin
          scan_early <= 1'b0;
        end
      end
    end
  end

  // beat register
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= pix_data;
      beat_index <= next_index;
      beat_line <= next_line;
      beat_line_start <= (next_index == 8'd0);
      beat_first_line <= scan_first_line;
      beat_early <= scan_early;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      beat_pending <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_pending <= pending_next;
    end
  end

  // Line 0 of a tile row keeps the offset of the line before, except in the first line
  // of a scan, so that every stripe runs the whole row on the same offset.
  assign take_offset = accept & (next_index == 8'd0) & (scan_first_line | (next_line[5:0] != 6'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_x <= '0;
      offset_y <= '0;
    end else if (take_offset) begin
      offset_x <= offset_x_in;
      offset_y <= offset_y_in;
    end
  end

  // line table, one entry per line parity
  assign map_row = beat_line + {{10{offset_y[9]}}, offset_y[9:4]};

  for (genvar p = 0; p < 2; p++) begin : g_line_table
    always_ff @(posedge clk) begin
      if (beat_valid && beat_line_start && beat_line[0] == 1'(p)) begin
        line_fraction_x[p] <= offset_x[3:0];
        line_fraction_y[p] <= offset_y[3:0];
        line_shift_x[p] <= offset_x[9:4];
        line_map_row[p] <= map_row;
        line_row_negative[p] <= beat_early & map_row[15];
        line_first[p] <= beat_first_line;
      end
    end
  end

  // marker check
  assign expect_line = (next_index == 8'd0);
  assign expect_tile = (next_index == 8'd0) & (next_line[5:0] == 6'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      marker_error <= 1'b0;
      beat_accepted <= 1'b0;
    end else begin
      marker_error <= accept & ((pix_line != expect_line) | (pix_tile != expect_tile));
      beat_accepted <= accept;
    end
  end

endmodule
