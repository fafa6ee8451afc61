// Mailbox for map and class SRAM writes, posted from the ring.
// The ring holds the posted word and raises req, and the core takes it once its
// settings have landed, makes the write and then raises ack. A core reset
// before ack leaves req up, so the write is made after the reset, while a ring
// reset drops req and with it a write that the core has not finished.
module vca_mailbox_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_post,
  input  logic        ring_kind,
  input  logic [8:0]  ring_addr,
  input  logic [63:0] ring_data,
  output logic        ring_busy,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_enable,
  output logic        map_we,
  output logic [8:0]  mbox_addr,
  output logic [63:0] mbox_data,
  output logic        class_req,
  input  logic        class_done
);

  localparam logic KIND_MAP = 1'b0;

  logic        req;
  logic        ack;
  logic        req_sync;
  logic        ack_sync;
  logic        snap_kind;
  logic [8:0]  snap_addr;
  logic [63:0] snap_data;
  logic        held;
  logic        take;

  // ring side
  vca_sync #(.WIDTH(1)) u_ring_sync (
    .clk      (ring_clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  assign ring_busy = req || ack_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
    end else if (ring_post && !ring_busy) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_post && !ring_busy) begin
      snap_kind <= ring_kind;
      snap_addr <= ring_addr;
      snap_data <= ring_data;
    end
  end

  // core side
  vca_sync #(.WIDTH(1)) u_core_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  assign take = req_sync && !ack && !held && core_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      ack <= 1'b0;
      map_we <= 1'b0;
    end else begin
      map_we <= take && snap_kind == KIND_MAP;
      if (take) begin
        held <= snap_kind != KIND_MAP;
        ack <= snap_kind == KIND_MAP;
      end else if (held) begin
        held <= req_sync && !class_done;
        ack <= req_sync && class_done;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      mbox_addr <= snap_addr;
      mbox_data <= snap_data;
    end
  end

  assign class_req = held && req_sync;

endmodule
