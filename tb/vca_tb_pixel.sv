// Pixel stream driver for one stripe
`timescale 1ns / 1ps

module vca_tb_pixel
  import vca_tb_pkg::*;
#(
  parameter int STRIPE = 0
) (
  input  logic        clk,
  output logic [31:0] data,
  output logic        valid,
  output logic        line,
  output logic        tile,
  input  logic        ready
);

  logic [33:0] beats [0:MAX_BEATS-1];
  int beat_total = 0;

  // stream state
  bit     running = 0;
  bit     start_request = 0;
  bit     abort_request = 0;
  bit     holding = 0;
  int     next_index = 0;
  int     accepted = 0;
  longint cycle = 0;
  longint last_accept_cycle = 0;
  longint first_accept_cycle = -1;

  // random idle cycles between beats
  int gap_percent = 0;
  int burst_permille = 0;
  int burst_left = 0;

  // with gap_limit set, 0 to gap_limit idle cycles before every beat
  int gap_limit = 0;
  int gap_left = 0;

  // hold before this beat while stop_active is set
  int stop_index = -1;
  bit stop_active = 0;

  // marker faults by beat: 1 inverts line, 2 inverts tile
  int corrupt [int];

  initial begin
    data = '0;
    valid = 0;
    line = 0;
    tile = 0;
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = '0;
    end
  end

  task automatic load(input string directory, input int total);
    $readmemh($sformatf("%s/pix%0d.hex", directory, STRIPE), beats);
    beat_total = total;
  endtask

  function automatic void start();
    start_request = 1;
  endfunction

  function automatic void abort();
    abort_request = 1;
  endfunction

  function automatic bit finished();
    return running && next_index >= beat_total;
  endfunction

  always @(posedge clk) begin
    cycle++;
    holding = 0;
    if (valid && ready) begin
      accepted++;
      next_index++;
      gap_left = gap_limit > 0 ? $urandom_range(gap_limit) : 0;
      last_accept_cycle = cycle;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
      end
    end else if (valid) begin
      holding = 1;
    end
  end

  function automatic bit take_gap();
    if (gap_left > 0) begin
      gap_left--;
      return 1;
    end
    if (burst_left > 0) begin
      burst_left--;
      return 1;
    end
    if (burst_permille > 0 && $urandom_range(999) < burst_permille) begin
      burst_left = $urandom_range(200, 20);
      return 1;
    end
    return gap_percent > 0 && $urandom_range(99) < gap_percent;
  endfunction

  always @(negedge clk) begin
    logic [33:0] beat;
    bit offer;
    if (abort_request) begin
      abort_request = 0;
      running = 0;
      holding = 0;
    end
    if (start_request) begin
      start_request = 0;
      running = 1;
      holding = 0;
      next_index = 0;
      accepted = 0;
      first_accept_cycle = -1;
    end

    if (!holding) begin
      offer = running && next_index < beat_total && !(stop_active && next_index == stop_index);
      if (offer && next_index != 0 && take_gap()) begin
        offer = 0;
      end
      if (offer) begin
        beat = beats[next_index];
        if (corrupt.exists(next_index)) begin
          if (corrupt[next_index] == 1) begin
            beat[32] = !beat[32];
          end else begin
            beat[33] = !beat[33];
          end
        end
        valid <= 1;
        data <= beat[31:0];
        line <= beat[32];
        tile <= beat[33];
      end else begin
        valid <= 0;
        data <= $urandom;
        line <= 1'($urandom_range(1));
        tile <= 1'($urandom_range(1));
      end
    end
  end

endmodule
