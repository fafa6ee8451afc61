// Correlator masks. For the next line we load three mask rows (map rows y + cy - 1 to
// y + cy + 1, one bit per column: ID below 32) into a shadow copy, already rotated so that
// bit 0 is the column of pixel 0 at shift ix = 0. At the line start the shadow moves into
// the active rows, which then rotate by four columns for every beat. Grid centers are kept
// per tile-row parity, because a row's center is latched one line before the row begins.
module vca_corr_masks
  import vca_pkg::*;
#(
  parameter int WINDOW = N_SHIFT_X + 3
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   restart,

  input  logic                   beat_valid,
  input  logic                   beat_line_start,
  input  logic                   beat_first_line,
  input  logic [15:0]            beat_line,
  input  logic [9:0]             offset_x,
  input  logic [9:0]             offset_y,

  input  logic                   take,
  input  logic                   take_last,

  output logic                   mask_request,
  output logic [5:0]             mask_row,
  output logic [2:0]             mask_word,
  output logic [2:0]             mask_shift,
  input  logic                   mask_grant,
  input  logic                   mask_return,
  input  logic [7:0]             mask_bits,

  output logic [2:0][WINDOW-1:0] window,
  output logic                   active_valid,
  output logic                   active_valid_next,
  output logic [1:0][5:0]        center_x,
  output logic [1:0][5:0]        center_y
);

  localparam int HALF = (N_SHIFT_X - 1) / 2;

  // grid center: the offset rounded to whole pixels, at most 31
  logic [10:0] rounded_x;
  logic [10:0] rounded_y;
  logic [5:0]  new_center_x;
  logic [5:0]  new_center_y;
  logic        center_event;
  logic        center_slot;

  assign rounded_x = {offset_x[9], offset_x} + 11'd8;
  assign rounded_y = {offset_y[9], offset_y} + 11'd8;
  assign new_center_x = (rounded_x[10:4] == 7'd32) ? 6'd31 : rounded_x[9:4];
  assign new_center_y = (rounded_y[10:4] == 7'd32) ? 6'd31 : rounded_y[9:4];

  // row 0 at the first line of the scan, row t + 1 at line 63 of row t
  assign center_event = beat_valid & beat_line_start & (beat_first_line | (beat_line[5:0] == 6'd63));
  assign center_slot = beat_line[6] ^ (beat_line[5:0] == 6'd63);

  always_ff @(posedge clk) begin
    if (reset) begin
      center_x <= '0;
      center_y <= '0;
    end else if (center_event && center_slot) begin
      center_x[1] <= new_center_x;
      center_y[1] <= new_center_y;
    end else if (center_event) begin
      center_x[0] <= new_center_x;
      center_y[0] <= new_center_y;
    end
  end

  // lines started at ingress
  logic        scan_started;
  logic [15:0] started_line;

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      scan_started <= 1'b0;
      started_line <= '0;
    end else if (beat_valid && beat_line_start) begin
      scan_started <= 1'b1;
      started_line <= beat_line;
    end
  end

  // loader
  logic        loading;
  logic        issue_done;
  logic [15:0] load_line;
  logic [1:0]  issue_row;
  logic [2:0]  issue_group;
  logic [5:0]  base_row;
  logic [2:0]  base_word;
  logic [2:0]  base_shift;
  logic        return_pending;
  logic [1:0]  return_row;
  logic [2:0]  return_group;
  logic        load_done;
  logic        load_start;
  logic        shadow_valid;
  logic [5:0]  start_shift;
  logic [5:0]  start_row;

  // The loader may run one line ahead of ingress, not more: the center of the next tile
  // row is only known once line 63 of the current one has started.
  assign load_start = ~loading
                    & ~shadow_valid
                    & scan_started
                    & ((load_line == started_line) | (load_line == started_line + 16'd1));

  assign start_shift = (load_line[6] ? center_x[1] : center_x[0]) - 6'(HALF);
  assign start_row = load_line[5:0] + (load_line[6] ? center_y[1] : center_y[0]) - 6'd1;
  assign load_done = mask_return & return_pending & (return_row == 2'd2) & (return_group == 3'd7);

  always_ff @(posedge clk) begin
    if (reset || restart) begin
      loading <= 1'b0;
      issue_done <= 1'b0;
      load_line <= '0;
      return_pending <= 1'b0;
    end else begin
      return_pending <= mask_grant;
      if (load_start) begin
        loading <= 1'b1;
        issue_done <= 1'b0;
      end else if (load_done) begin
        loading <= 1'b0;
        load_line <= load_line + 16'd1;
      end
      if (mask_grant && issue_row == 2'd2 && issue_group == 3'd7) begin
        issue_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_start) begin
      base_row <= start_row;
      base_word <= start_shift[5:3];
      base_shift <= start_shift[2:0];
      issue_row <= '0;
      issue_group <= '0;
    end else if (mask_grant) begin
      issue_group <= issue_group + 3'd1;
      if (issue_group == 3'd7) begin
        issue_row <= issue_row + 2'd1;
      end
    end
    if (mask_grant) begin
      return_row <= issue_row;
      return_group <= issue_group;
    end
  end

  assign mask_request = loading & ~issue_done;
  assign mask_row = base_row + {4'd0, issue_row};
  assign mask_word = base_word + issue_group;
  assign mask_shift = base_shift;

  // shadow rows
  logic [2:0][63:0] shadow;

  for (genvar i = 0; i < 3; i++) begin : g_shadow_row
    for (genvar g = 0; g < 8; g++) begin : g_shadow_group
      always_ff @(posedge clk) begin
        if (mask_return && return_pending && return_row == 2'(i) && return_group == 3'(g)) begin
          shadow[i][8*g +: 8] <= mask_bits;
        end
      end
    end
  end

  // active rows
  logic             copy;
  logic             active_clock;
  logic [2:0][63:0] active;

  assign copy = shadow_valid & (~active_valid | take_last);
  assign active_valid_next = ~restart & (copy | (active_valid & ~take_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      active_valid <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      active_valid <= active_valid_next;
      shadow_valid <= ~restart & (load_done | (shadow_valid & ~copy));
    end
  end

  vca_clock_gate u_active_gate (
    .clk       (clk),
    .enable    (copy | take),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (active_clock)
  );

  for (genvar i = 0; i < 3; i++) begin : g_active
    always_ff @(posedge active_clock) begin
      active[i] <= copy ? shadow[i] : {active[i][3:0], active[i][63:4]};
    end

    assign window[i] = active[i][WINDOW-1:0];
  end

endmodule
