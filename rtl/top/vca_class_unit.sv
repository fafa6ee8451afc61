// Class unit: mean, class lookup, open and short flags, class mean update and
// candidate records. A record's class word is read, compared and updated over
// three cycles and written back in the fourth, and a read starts only when no
// record is in flight and the candidate buffer has room. A mailbox class write
// takes a free SRAM cycle and waits while its class is in flight.
module vca_class_unit (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [39:0]      in_data,

  input  logic [31:0][5:0] class_of,
  input  logic [2:0]       class_k,
  input  logic             cand_all,

  input  logic             mbox_req,
  input  logic [5:0]       mbox_class,
  input  logic [27:0]      mbox_word,
  output logic             mbox_done,

  output logic             cand_push,
  output logic [63:0]      cand_record,
  input  logic             cand_room,

  output logic [31:0]      contacts,
  output logic [31:0]      candidates,
  output logic             idle
);

  // tag = {class, stripe, instance, contact, count}
  localparam int TAG_W = 6 + 2 + 5 + 5 + 10;

  logic [1:0]       in_stripe;
  logic [4:0]       in_instance;
  logic [4:0]       in_contact;
  logic [17:0]      in_sum;
  logic [9:0]       in_count;
  logic [TAG_W-1:0] in_tag;

  assign {in_stripe, in_instance, in_contact, in_sum, in_count} = in_data;
  assign in_tag = {class_of[in_contact], in_stripe, in_instance, in_contact, in_count};

  // mean
  logic             mean_valid;
  logic             mean_ready;
  logic [11:0]      mean;
  logic [TAG_W-1:0] mean_tag;
  logic             divider_empty;

  vca_mean_divider #(.TAG_W(TAG_W)) u_divider (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_sum    (in_sum),
    .in_count  (in_count),
    .in_tag    (in_tag),
    .out_valid (mean_valid),
    .out_ready (mean_ready),
    .out_mean  (mean),
    .out_tag   (mean_tag),
    .empty     (divider_empty)
  );

  // SRAM port
  logic             read_go;
  logic             write_go;
  logic             mbox_go;
  logic             mbox_blocked;
  logic             sram_ce;
  logic             sram_we;
  logic [5:0]       sram_addr;
  logic [27:0]      sram_wdata;
  logic [27:0]      sram_rdata;

  logic             read_valid;
  logic [11:0]      read_mean;
  logic [TAG_W-1:0] read_tag;

  logic             compare_valid;
  logic [11:0]      compare_mean;
  logic [TAG_W-1:0] compare_tag;
  logic [11:0]      compare_class_mean;
  logic [7:0]       compare_open_margin;
  logic [7:0]       compare_short_margin;
  logic signed [12:0] compare_diff;
  logic [12:0]      compare_low;
  logic [12:0]      compare_high;

  logic             write_valid;
  logic [11:0]      write_mean;
  logic [TAG_W-1:0] write_tag;
  logic [11:0]      write_class_mean;
  logic [7:0]       write_open_margin;
  logic [7:0]       write_short_margin;
  logic             write_open;
  logic             write_short;
  logic signed [13:0] write_step;
  logic [11:0]      new_class_mean;

  assign mbox_blocked = (read_valid && read_tag[TAG_W-1 -: 6] == mbox_class)
                     || (compare_valid && compare_tag[TAG_W-1 -: 6] == mbox_class)
                     || (write_valid && write_tag[TAG_W-1 -: 6] == mbox_class);

  assign write_go = write_valid;
  assign mbox_go = mbox_req && !write_valid && !mbox_blocked;
  assign read_go = mean_valid && !read_valid && !compare_valid && !write_valid
                && !mbox_go && cand_room;
  assign mean_ready = read_go;
  assign mbox_done = mbox_go;

  always_comb begin
    sram_ce = write_go || mbox_go || read_go;
    sram_we = write_go || mbox_go;
    sram_addr = mean_tag[TAG_W-1 -: 6];
    sram_wdata = mbox_word;
    if (write_go) begin
      sram_addr = write_tag[TAG_W-1 -: 6];
      sram_wdata = {new_class_mean, write_open_margin, write_short_margin};
    end else if (mbox_go) begin
      sram_addr = mbox_class;
    end
  end

  vca_ram_64x28 u_means (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // read; the stage registers load in every cycle and are used only under
  // their valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    read_mean <= mean;
    read_tag <= mean_tag;
  end

  // compare terms
  logic [11:0] class_mean;
  logic [7:0]  open_margin;
  logic [7:0]  short_margin;

  assign {class_mean, open_margin, short_margin} = sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_mean <= read_mean;
    compare_tag <= read_tag;
    compare_class_mean <= class_mean;
    compare_open_margin <= open_margin;
    compare_short_margin <= short_margin;
    compare_diff <= signed'({1'b0, read_mean}) - signed'({1'b0, class_mean});
    compare_low <= 13'(read_mean) + 13'({open_margin, 4'b0000});
    compare_high <= 13'(class_mean) + 13'({short_margin, 4'b0000});
  end

  // flags and rounded step
  logic signed [13:0] rounding;

  always_comb begin
    rounding = '0;
    if (class_k != 3'd0) begin
      rounding[4'(class_k) - 4'd1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_mean <= compare_mean;
    write_tag <= compare_tag;
    write_class_mean <= compare_class_mean;
    write_open_margin <= compare_open_margin;
    write_short_margin <= compare_short_margin;
    write_open <= compare_low < 13'(compare_class_mean);
    write_short <= 13'(compare_mean) > compare_high;
    write_step <= (14'(compare_diff) + rounding) >>> class_k;
  end

  // write-back and candidate
  assign new_class_mean = 12'(14'(write_class_mean) + write_step);

  logic [5:0] write_class;
  logic [1:0] write_stripe;
  logic [4:0] write_instance;
  logic [4:0] write_contact;
  logic [9:0] write_count;

  assign {write_class, write_stripe, write_instance, write_contact, write_count} = write_tag;

  assign cand_push = write_valid && (write_open || write_short || cand_all);

  assign cand_record = {candidates[9:0], write_short, write_open, write_stripe, write_instance, write_contact,
                        write_class, write_class_mean, write_mean, write_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      contacts <= '0;
      candidates <= '0;
    end else begin
      if (write_valid) begin
        contacts <= contacts + 32'd1;
      end
      if (cand_push) begin
        candidates <= candidates + 32'd1;
      end
    end
  end

  assign idle = divider_empty && !read_valid && !compare_valid && !write_valid;

endmodule
