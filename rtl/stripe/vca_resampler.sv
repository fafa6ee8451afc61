// Bilinear resampler. It interpolates vertically first, between the incoming line and the
// stored line before it, then horizontally between a pixel and its left neighbour. Each step
// takes two stages: four partial sums, one per bit of the 1/16 weights, then their weighted
// sum. The result equals the horizontal-first formula exactly, since no step rounds.
module vca_resampler (
  input  logic            clk,
  input  logic            reset,

  input  logic            beat_valid,
  input  logic [31:0]     beat_data,
  input  logic [7:0]      beat_index,
  input  logic            beat_line_start,
  input  logic            beat_parity,
  input  logic [31:0]     previous_data,

  input  logic [1:0][3:0] line_fraction_x,
  input  logic [1:0][3:0] line_fraction_y,
  input  logic [1:0]      line_first,

  output logic            out_valid,
  output logic [31:0]     out_gray,
  output logic [7:0]      out_index,
  output logic            out_line_start,
  output logic            out_parity
);

  // stage 1: beat aligned with the row buffer data
  logic        s1_valid;
  logic [31:0] s1_data;
  logic [7:0]  s1_index;
  logic        s1_line_start;
  logic        s1_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= beat_valid;
    end
    s1_data <= beat_data;
    s1_index <= beat_index;
    s1_line_start <= beat_line_start;
    s1_parity <= beat_parity;
  end

  // vertical partial sums
  logic [3:0]           fraction_y;
  logic [3:0]           weight_y;
  logic                 whole_y;
  logic                 first_line;
  logic [3:0][3:0][8:0] vertical_part;

  assign fraction_y = s1_parity ? line_fraction_y[1] : line_fraction_y[0];
  assign first_line = s1_parity ? line_first[1] : line_first[0];
  assign weight_y = 4'd0 - fraction_y;
  assign whole_y = (fraction_y == 4'd0);

  for (genvar j = 0; j < 4; j++) begin : g_vertical
    logic [7:0] current;
    logic [7:0] above;

    assign current = s1_data[8*j +: 8];
    assign above = first_line ? s1_data[8*j +: 8] : previous_data[8*j +: 8];

    for (genvar k = 0; k < 3; k++) begin : g_part
      assign vertical_part[j][k] = (weight_y[k] ? {1'b0, current} : 9'd0)
                                 + (fraction_y[k] ? {1'b0, above} : 9'd0);
    end

    // a whole-line fraction weighs the current line by 16, which is bit 3 taken twice
    assign vertical_part[j][3] = whole_y ? {current, 1'b0}
                                         : (weight_y[3] ? {1'b0, current} : 9'd0)
                                         + (fraction_y[3] ? {1'b0, above} : 9'd0);
  end

  // stage 2
  logic                 s2_valid;
  logic [3:0][3:0][8:0] s2_part;
  logic [7:0]           s2_index;
  logic                 s2_line_start;
  logic                 s2_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_part <= vertical_part;
    s2_index <= s1_index;
    s2_line_start <= s1_line_start;
    s2_parity <= s1_parity;
  end

  // vertical sum
  logic [3:0][11:0] vertical;

  for (genvar j = 0; j < 4; j++) begin : g_vertical_sum
    assign vertical[j] = {3'd0, s2_part[j][0]}
                       + {2'd0, s2_part[j][1], 1'b0}
                       + {1'd0, s2_part[j][2], 2'b0}
                       + {s2_part[j][3], 3'b0};
  end

  // stage 3
  logic             s3_valid;
  logic [3:0][11:0] s3_vertical;
  logic [7:0]       s3_index;
  logic             s3_line_start;
  logic             s3_parity;
  logic [11:0]      last_vertical;

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_vertical <= vertical;
    s3_index <= s2_index;
    s3_line_start <= s2_line_start;
    s3_parity <= s2_parity;
  end

  // horizontal partial sums; x - 1 is clamped to 0 at the line start
  logic [3:0]            fraction_x;
  logic [3:0]            weight_x;
  logic                  whole_x;
  logic [3:0][11:0]      left;
  logic [3:0][3:0][12:0] horizontal_part;

  assign fraction_x = s3_parity ? line_fraction_x[1] : line_fraction_x[0];
  assign weight_x = 4'd0 - fraction_x;
  assign whole_x = (fraction_x == 4'd0);
  assign left[0] = s3_line_start ? s3_vertical[0] : last_vertical;

  for (genvar j = 1; j < 4; j++) begin : g_left
    assign left[j] = s3_vertical[j-1];
  end

  for (genvar j = 0; j < 4; j++) begin : g_horizontal
    for (genvar k = 0; k < 3; k++) begin : g_part
      assign horizontal_part[j][k] = (weight_x[k] ? {1'b0, s3_vertical[j]} : 13'd0)
                                   + (fraction_x[k] ? {1'b0, left[j]} : 13'd0);
    end

    assign horizontal_part[j][3] = whole_x ? {s3_vertical[j], 1'b0}
                                           : (weight_x[3] ? {1'b0, s3_vertical[j]} : 13'd0)
                                           + (fraction_x[3] ? {1'b0, left[j]} : 13'd0);
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      last_vertical <= s3_vertical[3];
    end
  end

  // stage 4
  logic                  s4_valid;
  logic [3:0][3:0][12:0] s4_part;
  logic [7:0]            s4_index;
  logic                  s4_line_start;
  logic                  s4_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_part <= horizontal_part;
    s4_index <= s3_index;
    s4_line_start <= s3_line_start;
    s4_parity <= s3_parity;
  end

  // horizontal sum, rounded
  logic [3:0][15:0] total;
  logic [31:0]      gray;

  for (genvar j = 0; j < 4; j++) begin : g_total
    assign total[j] = {3'd0, s4_part[j][0]}
                    + {2'd0, s4_part[j][1], 1'b0}
                    + {1'd0, s4_part[j][2], 2'b0}
                    + {s4_part[j][3], 3'b0}
                    + 16'd128;
    assign gray[8*j +: 8] = total[j][15:8];
  end

  // output stage
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s4_valid;
    end
    out_gray <= gray;
    out_index <= s4_index;
    out_line_start <= s4_line_start;
    out_parity <= s4_parity;
  end

endmodule
