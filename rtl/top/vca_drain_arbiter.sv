// Round-robin arbiter over the four drain streams.
// drn_ready is a register, so each stream lands in a two-entry buffer whose
// ready already counts the record that may arrive in the cycle it is driven.
module vca_drain_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       drn_valid,
  input  logic [3:0][37:0] drn_data,
  output logic [3:0]       drn_ready,
  output logic             out_valid,
  output logic [39:0]      out_data,
  input  logic             out_ready,
  output logic             empty
);

  logic [3:0]       present;
  logic [3:0][37:0] head_record;
  logic [3:0]       grant;
  logic [1:0]       last;
  logic [1:0]       chosen;
  logic             advance;
  logic             choose;

  // Each buffer is a ring of two entries, so that the arbiter's choice moves
  // only the head. A record arrives only while at most one entry is full, so
  // its place does not depend on this cycle's grant.
  for (genvar s = 0; s < 4; s++) begin : g_buffer
    logic [1:0]       count;
    logic [1:0]       count_next;
    logic [1:0][37:0] entry;
    logic             head;
    logic             push;
    logic             pop;

    assign push = drn_valid[s] && drn_ready[s];
    assign pop = grant[s];
    assign count_next = count + 2'(push) - 2'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        head <= 1'b0;
        drn_ready[s] <= 1'b0;
      end else begin
        count <= count_next;
        head <= head ^ pop;
        drn_ready[s] <= count_next < 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (push) begin
        entry[head ^ count[0]] <= drn_data[s];
      end
    end

    assign present[s] = count != 2'd0;
    assign head_record[s] = entry[head];
  end

  // next stream after the last one served
  always_comb begin
    chosen = last;
    choose = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (present[2'(last + 2'(step))]) begin
        chosen = 2'(last + 2'(step));
        choose = 1'b1;
      end
    end
  end

  assign advance = !out_valid || out_ready;

  always_comb begin
    grant = '0;
    if (advance && choose) begin
      grant[chosen] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      last <= 2'd3;
    end else if (advance) begin
      out_valid <= choose;
      if (choose) begin
        last <= chosen;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && choose) begin
      out_data <= {chosen, head_record[chosen]};
    end
  end

  assign empty = present == 4'b0000 && !out_valid;

endmodule
