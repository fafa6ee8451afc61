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

  logic             first_valid;
  logic             second_valid;
  logic [63:0]      first;
  logic [63:0]      second;
  logic             first_valid_next;
  logic             second_valid_next;
  logic [63:0]      first_next;
  logic [63:0]      second_next;

  assign room = !count[9];
  assign pop = first_valid && cand_ready;
  assign held = 2'(first_valid) + 2'(second_valid) + 2'(in_flight);

  // The output register must have a place for the word a read returns.
  assign read_go = count != '0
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

  // cand_ready arrives late, so both outcomes of a read are formed first and
  // read_go only selects
  logic [8:0] read_pointer_next;
  logic [9:0] count_pushed;
  logic [9:0] count_read;

  assign read_pointer_next = read_pointer + 9'd1;
  assign count_pushed = count + 10'(push);
  assign count_read = count_pushed - 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      in_flight <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 9'(push);
      read_pointer <= read_go ? read_pointer_next : read_pointer;
      count <= read_go ? count_read : count_pushed;
      in_flight <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      flight_bank <= read_pointer[0];
    end
  end

  // output register
  assign arrival = bank_rdata[flight_bank];

  always_comb begin
    if (pop) begin
      first_next = second;
      first_valid_next = second_valid;
    end else begin
      first_next = first;
      first_valid_next = first_valid;
    end
    second_next = second;
    second_valid_next = second_valid && !pop;

    if (in_flight) begin
      if (!first_valid_next) begin
        first_next = arrival;
        first_valid_next = 1'b1;
      end else begin
        second_next = arrival;
        second_valid_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= first_valid_next;
      second_valid <= second_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    first <= first_next;
    second <= second_next;
  end

  assign cand_valid = first_valid;
  assign cand_data = first;

endmodule
