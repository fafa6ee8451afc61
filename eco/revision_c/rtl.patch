--- a/rtl/top/natron_vca.sv
+++ b/rtl/top/natron_vca.sv
@@ -52,7 +52,7 @@
   output logic [19:0] scan_out
 );
 
-  localparam int SETTINGS_W = 32 * 6 + 20 + 12;
+  localparam int SETTINGS_W = 32 * 6 + 20 + 13;
   localparam int STATUS_W = 32 + 32 + 4 + 4 + 1 + 1 + 20;
 
   // resets
@@ -324,6 +324,7 @@
   logic [2:0]            drift_k;
   logic [2:0]            class_k;
   logic                  cand_all;
+  logic                  freeze_flagged;
   logic [9:0]            load_x;
   logic [9:0]            load_y;
   logic [31:0][5:0]      class_of;
@@ -345,7 +346,7 @@
     .core_clear       (clear)
   );
 
-  assign {class_of, load_y, load_x, cand_all, class_k, drift_k, track_en, stripe_en} = settings;
+  assign {freeze_flagged, class_of, load_y, load_x, cand_all, class_k, drift_k, track_en, stripe_en} = settings;
 
   // status back to the ring
   logic [STATUS_W-1:0] core_status;
@@ -451,6 +452,7 @@
     .class_of    (class_of),
     .class_k     (class_k),
     .cand_all    (cand_all),
+    .freeze_flagged (freeze_flagged),
     .mbox_req    (class_req),
     .mbox_class  (cfg_map_addr[5:0]),
     .mbox_word   (cfg_map_data[27:0]),
--- a/rtl/top/vca_class_unit.sv
+++ b/rtl/top/vca_class_unit.sv
@@ -1,8 +1,10 @@
 // Class unit: mean, class lookup, open and short flags, class mean update and
 // candidate records. A record's class word is read, compared and updated over
 // three cycles and written back in the fourth, and a read starts only when no
-// record is in flight and the candidate buffer has room. A mailbox class write
-// takes a free SRAM cycle and waits while its class is in flight.
+// record is in flight and the candidate buffer has room. With freeze_flagged
+// set, a flagged record skips the write-back, so its class keeps its mean. A
+// mailbox class write takes a free SRAM cycle and waits while its class is in
+// flight.
 module vca_class_unit (
   input  logic             clk,
   input  logic             rst_n,
@@ -14,6 +16,7 @@
   input  logic [31:0][5:0] class_of,
   input  logic [2:0]       class_k,
   input  logic             cand_all,
+  input  logic             freeze_flagged,
 
   input  logic             mbox_req,
   input  logic [5:0]       mbox_class,
@@ -67,6 +70,7 @@
   // SRAM port
   logic             read_go;
   logic             write_go;
+  logic             write_held;
   logic             mbox_go;
   logic             mbox_blocked;
   logic             sram_ce;
@@ -111,9 +115,13 @@
   assign mean_ready = read_go;
   assign mbox_done = mbox_go;
 
+  // a held record's cycle leaves the SRAM idle: no write-back, and no read
+  // or mailbox write can take it, since both wait for write_valid to fall
+  assign write_held = freeze_flagged && (write_open || write_short);
+
   always_comb begin
-    sram_ce = write_go || mbox_go || read_go;
-    sram_we = write_go || mbox_go;
+    sram_ce = (write_go && !write_held) || mbox_go || read_go;
+    sram_we = (write_go && !write_held) || mbox_go;
     sram_addr = mean_tag[TAG_W-1 -: 6];
     sram_wdata = mbox_word;
     if (write_go) begin
--- a/rtl/top/vca_registers.sv
+++ b/rtl/top/vca_registers.sv
@@ -48,7 +48,7 @@
   localparam logic KIND_MAP = 1'b0;
   localparam logic KIND_CLASS = 1'b1;
 
-  logic [11:0]     ctrl;
+  logic [12:0]     ctrl;
   logic [9:0]      ofs_x;
   logic [9:0]      ofs_y;
   logic [8:0]      map_addr;
@@ -99,7 +99,7 @@
       class_of <= '0;
     end else if (write) begin
       if (access_addr == ADDR_CTRL) begin
-        ctrl <= access_wdata[11:0];
+        ctrl <= access_wdata[12:0];
       end
       if (access_addr == ADDR_OFS) begin
         ofs_x <= access_wdata[9:0];
@@ -143,7 +143,9 @@
   assign flush_cmd = write && access_addr == ADDR_CMD && access_wdata[0];
   assign clear_cmd = write && access_addr == ADDR_CMD && access_wdata[1];
 
-  assign settings = {class_of, ofs_y, ofs_x, ctrl};
+  // CTRL bit 12 goes on top of the settings word, so that every bit of the
+  // base keeps its place in the copy
+  assign settings = {ctrl[12], class_of, ofs_y, ofs_x, ctrl[11:0]};
 
   // mailbox posts take the written word itself
   always_comb begin
@@ -167,7 +169,7 @@
     access_rdata = '0;
     case (access_addr)
       ADDR_ID: access_rdata = DESIGN_ID;
-      ADDR_CTRL: access_rdata = {20'd0, ctrl};
+      ADDR_CTRL: access_rdata = {19'd0, ctrl};
       ADDR_OFS: access_rdata = {6'd0, ofs_y, 6'd0, ofs_x};
       ADDR_OFS_NOW: access_rdata = {6'd0, now_y, 6'd0, now_x};
       ADDR_STATUS: access_rdata = {20'd0, row_skip, marker_err, flush_done, flushing, busy, core_ready_sync};
