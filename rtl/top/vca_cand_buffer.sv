// Candidate buffer: a 512-entry FIFO on two single-port SRAMs, even entries in
// one and odd entries in the other, with a two-entry output register.
// A write and a read that meet on one SRAM give the write the cycle. The read
// then runs one entry behind on the other SRAM from the next cycle on, and the
// output register covers the gap, so both can proceed every cycle.
module vca_cand_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  output logic        room,
  output logic        cand_valid,
  output logic [63:0] cand_data,
  input  logic        cand_ready
);

  logic [8:0]       write_pointer;
  logic [8:0]       read_pointer;
  logic [9:0]       count;
  logic             in_flight;
  logic             flight_bank;
  logic             read_go;
  logic             pop;
  logic [1:0]       held;
  logic [1:0][63:0] bank_rdata;
  logic [63:0]      arrival;

  logic [1:0][63:0] entry;
  logic             head;
  logic [1:0]       fill;
  logic             filled;

  assign room = !count[9];
  assign pop = filled && cand_ready;
  assign held = fill + 2'(in_flight);

  // The output register must have a place for the word a read returns.
  assign read_go = count != 10'(in_flight)
                && !(push && write_pointer[0] == read_pointer[0])
                && (held < 2'd2 || (held == 2'd2 && pop));

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic       write_here;
    logic       read_here;
    logic [7:0] addr;

    assign write_here = push && write_pointer[0] == 1'(b);
    assign read_here = read_go && read_pointer[0] == 1'(b);
    assign addr = write_here ? write_pointer[8:1] : read_pointer[8:1];

    vca_ram_256x64 u_ram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (addr),
      .wdata (push_data),
      .rdata (bank_rdata[b])
    );
  end

  // cand_ready arrives late, so count takes a read off one cycle later, from
  // in_flight, and the read pointer's increment is formed before read_go
  // selects it. Room is then at worst one cycle late to reappear.
  logic [8:0] read_pointer_next;

  assign read_pointer_next = read_pointer + 9'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_flight <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(push);
      read_pointer <= read_go ? read_pointer_next : read_pointer;
      count <= count + 10'(push) - 10'(in_flight);
      in_flight <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      flight_bank <= read_pointer[0];
    end
  end

  // output register: two entries used as a ring, so that cand_ready moves
  // only the head and never the 64-bit data. A word arrives only when at most
  // one entry is full, so its place does not depend on this cycle's pop.
  assign arrival = bank_rdata[flight_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 1'b0;
      fill <= '0;
      filled <= 1'b0;
    end else begin
      head <= head ^ pop;
      fill <= fill + 2'(in_flight) - 2'(pop);
      filled <= fill + 2'(in_flight) - 2'(pop) != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_flight) begin
      entry[head ^ fill[0]] <= arrival;
    end
  end

  assign cand_valid = filled;
  assign cand_data = entry[head];

endmodule
