// Two line buffers: line y is written into buffer y mod 2 while the other returns line y - 1.
module vca_row_buffers (
  input  logic        clk,
  input  logic        beat_valid,
  input  logic [31:0] beat_data,
  input  logic [7:0]  beat_index,
  input  logic        beat_parity,
  input  logic        beat_first_line,
  output logic [31:0] previous_data
);

  logic        read_even;
  logic        read_odd;
  logic        read_from_odd;
  logic [31:0] even_rdata;
  logic [31:0] odd_rdata;

  // the first line of a scan has no line before it
  assign read_even = beat_valid & beat_parity & ~beat_first_line;
  assign read_odd = beat_valid & ~beat_parity & ~beat_first_line;

  vca_ram_256x32 u_even (
    .clk   (clk),
    .ce    (read_even | (beat_valid & ~beat_parity)),
    .we    (~beat_parity),
    .addr  (beat_index),
    .wdata (beat_data),
    .rdata (even_rdata)
  );

  vca_ram_256x32 u_odd (
    .clk   (clk),
    .ce    (read_odd | (beat_valid & beat_parity)),
    .we    (beat_parity),
    .addr  (beat_index),
    .wdata (beat_data),
    .rdata (odd_rdata)
  );

  always_ff @(posedge clk) begin
    read_from_odd <= ~beat_parity;
  end

  assign previous_data = read_from_odd ? odd_rdata : even_rdata;

endmodule
