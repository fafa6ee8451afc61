// Settings copy from the ring registers to the core shadow registers.
// The ring side snapshots every setting with its pending events and raises
// req, and the core copies the snapshot and raises ack. A ring reset, and the
// core's request after its own reset, each start one full copy. The first copy
// after a core reset drops its events and always loads the offset.
module vca_settings_cdc #(
  parameter int DATA_W = 8
) (
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  input  logic [DATA_W-1:0] ring_settings,
  input  logic              ring_changed,
  input  logic              ring_ofs_written,
  input  logic              ring_flush,
  input  logic              ring_clear,

  input  logic              clk,
  input  logic              rst_n,
  output logic [DATA_W-1:0] core_settings,
  output logic              core_landed,
  output logic              core_ofs_load,
  output logic              core_flush,
  output logic              core_clear
);

  logic              req;
  logic              ack;
  logic              ack_sync;
  logic              req_sync;
  logic              wants;
  logic              wants_sync;
  logic              changed_pending;
  logic              ofs_pending;
  logic              flush_pending;
  logic              clear_pending;
  logic              start;
  logic              take;
  logic [DATA_W-1:0] snap_settings;
  logic              snap_ofs;
  logic              snap_flush;
  logic              snap_clear;

  // ring side
  vca_sync #(.WIDTH(2)) u_ring_sync (
    .clk      (ring_clk),
    .async_in ({ack, wants}),
    .sync_out ({ack_sync, wants_sync})
  );

  assign start = !req && !ack_sync
              && (changed_pending || ofs_pending || flush_pending || clear_pending || wants_sync);

  // A ring reset marks everything changed, so that the reset values are copied
  // and the filter reloads from the reset OFS.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req <= 1'b0;
      changed_pending <= 1'b1;
      ofs_pending <= 1'b1;
      flush_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else if (start) begin
      req <= 1'b1;
      changed_pending <= ring_changed;
      ofs_pending <= ring_ofs_written;
      flush_pending <= ring_flush;
      clear_pending <= ring_clear;
    end else begin
      if (req && ack_sync) begin
        req <= 1'b0;
      end
      changed_pending <= changed_pending || ring_changed;
      ofs_pending <= ofs_pending || ring_ofs_written;
      flush_pending <= flush_pending || ring_flush;
      clear_pending <= clear_pending || ring_clear;
    end
  end

  // The snapshot has no reset, so that it stays stable while the core may be
  // sampling it across a ring reset.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      snap_settings <= ring_settings;
      snap_ofs <= ofs_pending;
      snap_flush <= flush_pending;
      snap_clear <= clear_pending;
    end
  end

  // core side
  vca_sync #(.WIDTH(1)) u_core_sync (
    .clk      (clk),
    .async_in (req),
    .sync_out (req_sync)
  );

  assign take = req_sync && !ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (take) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // wants stays set from a core reset until the first copy has landed
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wants <= 1'b1;
      core_ofs_load <= 1'b0;
      core_flush <= 1'b0;
      core_clear <= 1'b0;
    end else begin
      wants <= wants && !take;
      core_ofs_load <= take && (snap_ofs || wants);
      core_flush <= take && snap_flush && !wants;
      core_clear <= take && snap_clear && !wants;
    end
  end

  assign core_landed = !wants;

  always_ff @(posedge clk) begin
    if (take) begin
      core_settings <= snap_settings;
    end
  end

endmodule
