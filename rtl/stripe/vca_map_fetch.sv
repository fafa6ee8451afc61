// Cell-map fetch. Resampled beats wait in the beat FIFO; the fetch stage reads two adjacent
// map words (one from each map SRAM) for every even beat, which covers that beat and the
// next, and turns them into contact IDs, cell columns and keep flags for the accumulator.
// The map port serves a map write first, then the beat fetch, then the correlator's mask
// loads. Beats leave through a short FIFO, and the fetch stage only issues while that FIFO
// is sure to have room, so that the accumulator's ready never reaches the SRAM pins.
module vca_map_fetch
  import vca_pkg::*;
#(
  parameter int BEAT_DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,

  input  logic             in_valid,
  input  logic [31:0]      in_gray,
  input  logic [7:0]       in_index,
  input  logic             in_line_start,
  input  logic             in_parity,

  input  logic [1:0][5:0]  line_shift_x,
  input  logic [1:0][15:0] line_map_row,
  input  logic [1:0]       line_row_negative,

  input  logic             map_write,
  input  logic [8:0]       map_address,
  input  logic [63:0]      map_data,

  input  logic             mask_request,
  input  logic [5:0]       mask_row,
  input  logic [2:0]       mask_word,
  input  logic [2:0]       mask_shift,
  output logic             mask_grant,
  output logic             mask_return,
  output logic [7:0]       mask_bits,

  output logic             beat_valid,
  input  logic             beat_ready,
  output logic [3:0]       beat_keep,
  output logic [31:0]      beat_gray,
  output logic [19:0]      beat_contact,
  output logic [15:0]      beat_column,
  output logic [15:0]      beat_map_line,
  output logic             beat_line_start,

  output logic             fifo_pop,
  output logic             fetch_empty
);

  localparam int OUT_DEPTH = 3;
  localparam int ENTRY_W = 47;
  localparam int OUT_W = 89;

  // beat FIFO
  logic [11:0]        in_position;
  logic [ENTRY_W-1:0] push_entry;
  logic               head_valid;
  logic [ENTRY_W-1:0] head_entry;
  logic [31:0]        head_gray;
  logic [11:0]        head_position;
  logic               head_pair_start;
  logic               head_line_start;
  logic               head_parity;

  logic [5:0]         in_shift_x;

  assign in_shift_x = in_parity ? line_shift_x[1] : line_shift_x[0];
  assign in_position = {2'b00, in_index, 2'b00} + {{6{in_shift_x[5]}}, in_shift_x};
  assign push_entry = {in_gray, in_position, ~in_index[0], in_line_start, in_parity};

  vca_beat_fifo #(
    .WIDTH (ENTRY_W),
    .DEPTH (BEAT_DEPTH)
  ) u_beat_fifo (
    .clk        (clk),
    .reset      (reset),
    .push       (in_valid),
    .push_data  (push_entry),
    .pop        (fifo_pop),
    .head_valid (head_valid),
    .head_data  (head_entry),
    .count      ()
  );

  assign head_gray = head_entry[46:15];
  assign head_position = head_entry[14:3];
  assign head_pair_start = head_entry[2];
  assign head_line_start = head_entry[1];
  assign head_parity = head_entry[0];

  // port arbitration
  logic       fetch_busy;
  logic [1:0] out_count;
  logic       out_room;
  logic       fetch_read;
  logic       port_read;
  logic [5:0] read_row;
  logic [2:0] read_word;
  logic [2:0] read_shift;
  logic       write_even;
  logic       write_odd;

  assign out_room = ({2'b00, fetch_busy} + {1'b0, out_count}) < 3'(OUT_DEPTH);
  assign fifo_pop = head_valid & out_room & ~(head_pair_start & map_write);
  assign fetch_read = fifo_pop & head_pair_start;
  assign mask_grant = mask_request & ~map_write & ~fetch_read;
  assign port_read = fetch_read | mask_grant;

  logic [15:0] head_map_row;
  logic        head_row_negative;

  assign head_map_row = head_parity ? line_map_row[1] : line_map_row[0];
  assign head_row_negative = head_parity ? line_row_negative[1] : line_row_negative[0];
  assign read_row = fetch_read ? head_map_row[5:0] : mask_row;
  assign read_word = fetch_read ? head_position[5:3] : mask_word;
  assign read_shift = fetch_read ? head_position[2:0] : mask_shift;

  assign write_even = map_write & ~map_address[0];
  assign write_odd = map_write & map_address[0];

  // even words in one SRAM, odd words in the other
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;
  logic [1:0]  even_column;

  assign even_column = read_word[2:1] + {1'b0, read_word[0]};

  vca_ram_256x64 u_map_even (
    .clk   (clk),
    .ce    (port_read | write_even),
    .we    (write_even),
    .addr  (write_even ? map_address[8:1] : {read_row, even_column}),
    .wdata (map_data),
    .rdata (even_rdata)
  );

  vca_ram_256x64 u_map_odd (
    .clk   (clk),
    .ce    (port_read | write_odd),
    .we    (write_odd),
    .addr  (write_odd ? map_address[8:1] : {read_row, read_word[2:1]}),
    .wdata (map_data),
    .rdata (odd_rdata)
  );

  // columns and exclusion, ahead of the map data
  logic [3:0]       keep_base;
  logic [3:0][3:0]  column;
  logic [3:0][11:0] position;

  for (genvar j = 0; j < 4; j++) begin : g_column
    assign position[j] = head_position + 12'(j);
    assign keep_base[j] = (position[j][11:10] == 2'b00) & ~head_row_negative;
    assign column[j] = position[j][9:6];
  end

  // fetch stage
  logic        fetch_read_q;
  logic        mask_read_q;
  logic        word_odd_q;
  logic [2:0]  shift_q;
  logic [31:0] fetch_gray;
  logic        fetch_line_start;
  logic [15:0] fetch_map_line;
  logic [3:0]  fetch_keep_base;
  logic [15:0] fetch_column;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_busy <= 1'b0;
      fetch_read_q <= 1'b0;
      mask_read_q <= 1'b0;
    end else begin
      fetch_busy <= fifo_pop;
      fetch_read_q <= fetch_read;
      mask_read_q <= mask_grant;
    end
    word_odd_q <= read_word[0];
    shift_q <= read_shift;
    fetch_gray <= head_gray;
    fetch_line_start <= head_line_start;
    fetch_map_line <= head_map_row;
    fetch_keep_base <= keep_base;
    fetch_column <= column;
  end

  // eight IDs from the column of the first pixel on
  logic [127:0] pair;
  logic [63:0]  window;
  logic [31:0]  saved_high;
  logic [31:0]  identifiers;

  assign pair = word_odd_q ? {even_rdata, odd_rdata} : {odd_rdata, even_rdata};
  assign window = 64'(pair >> {shift_q, 3'b000});
  assign identifiers = fetch_read_q ? window[31:0] : saved_high;

  always_ff @(posedge clk) begin
    if (fetch_read_q) begin
      saved_high <= window[63:32];
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_mask
    assign mask_bits[m] = (window[8*m+5 +: 3] == 3'd0);
  end

  assign mask_return = mask_read_q;

  // beat to the accumulator
  logic [3:0]     keep;
  logic [19:0]    contact;
  logic [OUT_W-1:0] out_entry;
  logic [OUT_W-1:0] out_head;
  logic           out_pop;

  for (genvar j = 0; j < 4; j++) begin : g_keep
    assign keep[j] = fetch_keep_base[j] & (identifiers[8*j+5 +: 3] == 3'd0);
    assign contact[5*j +: 5] = identifiers[8*j +: 5];
  end

  assign out_entry = {keep, fetch_gray, contact, fetch_column, fetch_map_line, fetch_line_start};
  assign out_pop = beat_valid & beat_ready;

  vca_beat_fifo #(
    .WIDTH (OUT_W),
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .clk        (clk),
    .reset      (reset),
    .push       (fetch_busy),
    .push_data  (out_entry),
    .pop        (out_pop),
    .head_valid (beat_valid),
    .head_data  (out_head),
    .count      (out_count)
  );

  assign beat_keep = out_head[88:85];
  assign beat_gray = out_head[84:53];
  assign beat_contact = out_head[52:33];
  assign beat_column = out_head[32:17];
  assign beat_map_line = out_head[16:1];
  assign beat_line_start = out_head[0];

  assign fetch_empty = ~fetch_busy & (out_count == 2'd0);

endmodule
