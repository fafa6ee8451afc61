// Drift loop latency: first stripe's last beat of a tile to the new offset in every partition
`timescale 1ns / 1ps

module drift_loop_tb;
  import vca_tb_pkg::*;

  // the partition's offset register, the only hierarchy this bench reads
  `define STRIPE_OFFSET(n) {dut.u_stripe``n.ofs_y_q, dut.u_stripe``n.ofs_x_q}

  localparam real CLK_PERIOD_NS = 0.943;
  localparam int TILE_BEAT = 63 * BEATS_PER_LINE + 15;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  initial begin
    forever begin
      clk = 1;
      #0.471;
      clk = 0;
      #0.472;
    end
  end

  initial begin
    #3.317;
    forever begin
      ring_clk = 1;
      #4.0;
      ring_clk = 0;
      #4.0;
    end
  end

  logic [3:0][31:0] pix_data;
  logic [3:0]  pix_valid;
  logic [3:0]  pix_ready;
  logic [3:0]  pix_line;
  logic [3:0]  pix_tile;
  logic [63:0] cand_data;
  logic        cand_valid;
  logic        ring_in_valid;
  logic        ring_in_write;
  logic        ring_in_ack;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [19:0] scan_out;

  natron_vca dut (
    .clk (clk), .ring_clk (ring_clk), .rst_n (rst_n), .ring_rst_n (ring_rst_n),
    .pix0_data (pix_data[0]), .pix0_valid (pix_valid[0]), .pix0_ready (pix_ready[0]), .pix0_line (pix_line[0]), .pix0_tile (pix_tile[0]),
    .pix1_data (pix_data[1]), .pix1_valid (pix_valid[1]), .pix1_ready (pix_ready[1]), .pix1_line (pix_line[1]), .pix1_tile (pix_tile[1]),
    .pix2_data (pix_data[2]), .pix2_valid (pix_valid[2]), .pix2_ready (pix_ready[2]), .pix2_line (pix_line[2]), .pix2_tile (pix_tile[2]),
    .pix3_data (pix_data[3]), .pix3_valid (pix_valid[3]), .pix3_ready (pix_ready[3]), .pix3_line (pix_line[3]), .pix3_tile (pix_tile[3]),
    .cand_data (cand_data), .cand_valid (cand_valid), .cand_ready (1'b1),
    .ring_in_valid (ring_in_valid), .ring_in_write (ring_in_write), .ring_in_ack (ring_in_ack),
    .ring_in_addr (ring_in_addr), .ring_in_data (ring_in_data),
    .ring_out_valid (ring_out_valid), .ring_out_write (ring_out_write), .ring_out_ack (ring_out_ack),
    .ring_out_addr (ring_out_addr), .ring_out_data (ring_out_data),
    .ring_id (NODE), .scan_en (1'b0), .scan_in (20'b0), .scan_out (scan_out)
  );

  vca_tb_ring u_ring (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n),
    .in_valid (ring_in_valid), .in_write (ring_in_write), .in_ack (ring_in_ack), .in_addr (ring_in_addr), .in_data (ring_in_data),
    .out_valid (ring_out_valid), .out_write (ring_out_write), .out_ack (ring_out_ack), .out_addr (ring_out_addr), .out_data (ring_out_data)
  );

  vca_tb_pixel #(.STRIPE(0)) u_pixel0 (.clk (clk), .data (pix_data[0]), .valid (pix_valid[0]), .line (pix_line[0]), .tile (pix_tile[0]), .ready (pix_ready[0]));
  vca_tb_pixel #(.STRIPE(1)) u_pixel1 (.clk (clk), .data (pix_data[1]), .valid (pix_valid[1]), .line (pix_line[1]), .tile (pix_tile[1]), .ready (pix_ready[1]));
  vca_tb_pixel #(.STRIPE(2)) u_pixel2 (.clk (clk), .data (pix_data[2]), .valid (pix_valid[2]), .line (pix_line[2]), .tile (pix_tile[2]), .ready (pix_ready[2]));
  vca_tb_pixel #(.STRIPE(3)) u_pixel3 (.clk (clk), .data (pix_data[3]), .valid (pix_valid[3]), .line (pix_line[3]), .tile (pix_tile[3]), .ready (pix_ready[3]));

  // offsets in the four partitions
  logic [3:0][19:0] partition_offset;
  assign partition_offset[0] = `STRIPE_OFFSET(0);
  assign partition_offset[1] = `STRIPE_OFFSET(1);
  assign partition_offset[2] = `STRIPE_OFFSET(2);
  assign partition_offset[3] = `STRIPE_OFFSET(3);

  // clk edges, beats and the measurement
  longint cycle = 0;
  int     count [0:3] = '{0, 0, 0, 0};
  longint last_beat_cycle = -1;
  logic [19:0] offset_before = '0;
  longint loop_cycles = -1;
  int     lead_at_last_beat = 0;

  always @(posedge clk) begin
    cycle++;
    for (int s = 0; s < 4; s++) begin
      if (pix_valid[s] && pix_ready[s]) begin
        count[s]++;
        if (count[s] == TILE_BEAT + 1 && last_beat_cycle < 0) begin
          last_beat_cycle = cycle;
          offset_before = partition_offset[0];
        end
      end
    end
    if (last_beat_cycle == cycle) begin
      lead_at_last_beat = count[0] - count[3];
    end
    if (last_beat_cycle >= 0 && loop_cycles < 0
        && partition_offset[0] != offset_before
        && partition_offset[1] == partition_offset[0]
        && partition_offset[2] == partition_offset[0]
        && partition_offset[3] == partition_offset[0]) begin
      // what is seen at this edge was loaded at the edge before
      loop_cycles = cycle - 1 - last_beat_cycle;
    end
  end

  initial begin
    logic [31:0] info [0:15];
    logic [43:0] writes [0:MAX_WRITES-1];
    logic [31:0] value;
    string directory;

    directory = "tests/cases/workload";
    $readmemh({directory, "/info.hex"}, info);
    $readmemh({directory, "/regs.hex"}, writes);
    u_pixel0.load(directory, int'(info[0]));
    u_pixel1.load(directory, int'(info[0]));
    u_pixel2.load(directory, int'(info[0]));
    u_pixel3.load(directory, int'(info[0]));

    #(16 * CLK_PERIOD_NS);
    rst_n = 1;
    #50.0;
    ring_rst_n = 1;
    u_ring.wait_value(REG_STATUS, 32'h3, 32'h1, 400, "core ready", value);

    for (int i = 0; i < int'(info[1]); i++) begin
      u_ring.write_reg(writes[i][43:32], writes[i][31:0]);
      if (writes[i][43:32] == REG_MAP_HI || writes[i][43:32] == REG_CLASS_DATA) begin
        u_ring.wait_not_busy(400, "mailbox");
      end
    end

    // start one pixel and 5/16 off in x, so that tile 0 moves the offset
    u_ring.write_reg(REG_OFS, 32'd21);
    u_ring.wait_value(REG_OFS_NOW, 32'h03FF_03FF, 32'd21, 200, "offset written", value);
    repeat (20) @(posedge ring_clk);

    // stripes 1 to 3 pause before the tile's last two beats until stripe 0 has taken its last
    // one, so that stripe 0 leads by the two beats that step keeping allows
    u_pixel1.stop_index = TILE_BEAT - 1;
    u_pixel2.stop_index = TILE_BEAT - 1;
    u_pixel3.stop_index = TILE_BEAT - 1;
    u_pixel1.stop_active = 1;
    u_pixel2.stop_active = 1;
    u_pixel3.stop_active = 1;
    u_pixel0.start();
    u_pixel1.start();
    u_pixel2.start();
    u_pixel3.start();
    while (count[0] < TILE_BEAT + 1) begin
      @(posedge clk);
    end
    u_pixel1.stop_active = 0;
    u_pixel2.stop_active = 0;
    u_pixel3.stop_active = 0;
    while (last_beat_cycle < 0 || (loop_cycles < 0 && cycle - last_beat_cycle < 200)) begin
      @(posedge clk);
      if (cycle > 200000) begin
        fail("tile 0 never completed");
      end
    end
    if (loop_cycles < 0) begin
      fail($sformatf("the partitions' offset registers did not change within 200 cycles of tile 0's last beat (%05h)",
                     offset_before));
    end
    $display("offset %05h to %05h in all four partitions, stripe 0 leading by %0d beats at its last beat",
             offset_before, partition_offset[0], lead_at_last_beat);
    $display("drift_loop_cycles %0d", loop_cycles);
    finish_run();
  end

endmodule
