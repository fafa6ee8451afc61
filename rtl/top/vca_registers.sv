// Ring-side register file.
module vca_registers #(
  parameter int SETTINGS_W = 224,
  parameter int STATUS_W = 94
) (
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [11:0]           access_addr,
  input  logic [31:0]           access_wdata,
  output logic [31:0]           access_rdata,

  output logic [SETTINGS_W-1:0] settings,
  output logic                  settings_changed,
  output logic                  ofs_written,
  output logic                  flush_cmd,
  output logic                  clear_cmd,

  output logic                  mbox_post,
  output logic                  mbox_kind,
  output logic [8:0]            mbox_addr,
  output logic [63:0]           mbox_data,
  input  logic                  mbox_busy,

  input  logic [STATUS_W-1:0]   status,
  input  logic                  core_ready
);

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h001;
  localparam logic [11:0] ADDR_OFS = 12'h002;
  localparam logic [11:0] ADDR_OFS_NOW = 12'h003;
  localparam logic [11:0] ADDR_CMD = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h005;
  localparam logic [11:0] ADDR_MAP_ADDR = 12'h006;
  localparam logic [11:0] ADDR_MAP_LO = 12'h007;
  localparam logic [11:0] ADDR_MAP_HI = 12'h008;
  localparam logic [11:0] ADDR_CLASS_ADDR = 12'h009;
  localparam logic [11:0] ADDR_CLASS_DATA = 12'h00A;
  localparam logic [11:0] ADDR_CLASS_OF = 12'h010;
  localparam logic [11:0] ADDR_CONTACTS = 12'h020;
  localparam logic [11:0] ADDR_CANDIDATES = 12'h021;

  localparam logic [31:0] DESIGN_ID = 32'h4E564341;

  localparam logic KIND_MAP = 1'b0;
  localparam logic KIND_CLASS = 1'b1;

  logic [11:0]     ctrl;
  logic [9:0]      ofs_x;
  logic [9:0]      ofs_y;
  logic [8:0]      map_addr;
  logic [31:0]     map_lo;
  logic [31:0]     map_hi;
  logic [5:0]      class_addr;
  logic [27:0]     class_data;
  logic [31:0][5:0] class_of;
  logic            write;
  logic            busy;
  logic            core_ready_sync;

  // status fields
  logic [9:0]      now_x;
  logic [9:0]      now_y;
  logic            flushing;
  logic            flush_done;
  logic [3:0]      marker_err;
  logic [3:0]      row_skip;
  logic [31:0]     contacts;
  logic [31:0]     candidates;

  assign {candidates, contacts, row_skip, marker_err, flush_done, flushing, now_y, now_x} = status;

  vca_sync #(.WIDTH(1)) u_ready_sync (
    .clk      (ring_clk),
    .async_in (core_ready),
    .sync_out (core_ready_sync)
  );

  // STATUS.busy also covers a core that is in reset or not yet ready, but a
  // post is refused only while the mailbox holds an earlier one, so that a
  // word posted during a core reset is written once the core is up.
  assign busy = mbox_busy || !core_ready_sync;

  assign write = access_valid && access_write;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ctrl <= '0;
      ofs_x <= '0;
      ofs_y <= '0;
      map_addr <= '0;
      map_lo <= '0;
      map_hi <= '0;
      class_addr <= '0;
      class_data <= '0;
      class_of <= '0;
    end else if (write) begin
      if (access_addr == ADDR_CTRL) begin
        ctrl <= access_wdata[11:0];
      end
      if (access_addr == ADDR_OFS) begin
        ofs_x <= access_wdata[9:0];
        ofs_y <= access_wdata[25:16];
      end
      if (access_addr == ADDR_MAP_ADDR) begin
        map_addr <= access_wdata[8:0];
      end
      if (access_addr == ADDR_MAP_LO) begin
        map_lo <= access_wdata;
      end
      if (access_addr == ADDR_MAP_HI && !mbox_busy) begin
        map_hi <= access_wdata;
      end
      if (access_addr == ADDR_CLASS_ADDR) begin
        class_addr <= access_wdata[5:0];
      end
      if (access_addr == ADDR_CLASS_DATA && !mbox_busy) begin
        class_data <= access_wdata[27:0];
      end
      for (int i = 0; i < 8; i++) begin
        if (access_addr == ADDR_CLASS_OF + 12'(i)) begin
          for (int j = 0; j < 4; j++) begin
            class_of[4 * i + j] <= access_wdata[8 * j +: 6];
          end
        end
      end
    end
  end

  // events and changes for the settings copy
  always_comb begin
    settings_changed = 1'b0;
    if (write && (access_addr == ADDR_CTRL || access_addr == ADDR_OFS
                  || access_addr[11:3] == ADDR_CLASS_OF[11:3])) begin
      settings_changed = 1'b1;
    end
  end

  assign ofs_written = write && access_addr == ADDR_OFS;
  assign flush_cmd = write && access_addr == ADDR_CMD && access_wdata[0];
  assign clear_cmd = write && access_addr == ADDR_CMD && access_wdata[1];

  assign settings = {class_of, ofs_y, ofs_x, ctrl};

  // mailbox posts take the written word itself
  always_comb begin
    mbox_post = 1'b0;
    mbox_kind = KIND_MAP;
    mbox_addr = map_addr;
    mbox_data = {access_wdata, map_lo};
    if (write && !mbox_busy && access_addr == ADDR_MAP_HI) begin
      mbox_post = 1'b1;
    end
    if (write && !mbox_busy && access_addr == ADDR_CLASS_DATA) begin
      mbox_post = 1'b1;
      mbox_kind = KIND_CLASS;
      mbox_addr = {3'b000, class_addr};
      mbox_data = {36'd0, access_wdata[27:0]};
    end
  end

  // read data
  always_comb begin
    access_rdata = '0;
    case (access_addr)
      ADDR_ID: access_rdata = DESIGN_ID;
      ADDR_CTRL: access_rdata = {20'd0, ctrl};
      ADDR_OFS: access_rdata = {6'd0, ofs_y, 6'd0, ofs_x};
      ADDR_OFS_NOW: access_rdata = {6'd0, now_y, 6'd0, now_x};
      ADDR_STATUS: access_rdata = {20'd0, row_skip, marker_err, flush_done, flushing, busy, core_ready_sync};
      ADDR_MAP_ADDR: access_rdata = {23'd0, map_addr};
      ADDR_MAP_LO: access_rdata = map_lo;
      ADDR_MAP_HI: access_rdata = map_hi;
      ADDR_CLASS_ADDR: access_rdata = {26'd0, class_addr};
      ADDR_CLASS_DATA: access_rdata = {4'd0, class_data};
      ADDR_CONTACTS: access_rdata = contacts;
      ADDR_CANDIDATES: access_rdata = candidates;
      default: begin
        if (access_addr[11:3] == ADDR_CLASS_OF[11:3]) begin
          for (int j = 0; j < 4; j++) begin
            access_rdata[8 * j +: 6] = class_of[4 * access_addr[2:0] + j];
          end
        end
      end
    endcase
  end

endmodule
