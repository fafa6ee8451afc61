// Drain FIFO with its head in registers
module vca_acc_drain_fifo #(
  parameter int WIDTH = 38,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0]            shifted;
  logic [DEPTH-1:0]            write_here;

  // Entries move toward the head on a pop, and a push lands in the first
  // free place after that move.
  assign shifted = pop ? occupied >> 1 : occupied;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      write_here[i] = push && !shifted[i] && (i == 0 || shifted[i-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= shifted | write_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_here[i]) begin
        entries[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entries[i] <= entries[i+1];
      end
    end
  end

  assign head_valid = occupied[0];
  assign head_data = entries[0];
  assign full = occupied[DEPTH-1];

endmodule
