--- a/tb/natron_vca_tb.sv
+++ b/tb/natron_vca_tb.sv
@@ -511,6 +511,7 @@
     map_low = '0;
     u_candidate.class_k = 0;
     u_candidate.cand_all = 0;
+    u_candidate.freeze_flagged = 0;
     settle_ready_mask(4'hF);
   endtask
 
@@ -543,6 +544,7 @@
         ctrl_value = data;
         u_candidate.class_k = int'(data[10:8]);
         u_candidate.cand_all = data[11];
+        u_candidate.freeze_flagged = data[12];
         settle_ready_mask(~data[3:0]);
       end
       REG_OFS: ofs_value = data & 32'h03FF_03FF;
@@ -1164,7 +1166,7 @@
   endtask
 
   // classes with cand_all as the case sets it, then again with cand_all 1 from the class words
-  // the model leaves, then the workload under a long cand_ready low
+  // the model leaves, the freeze case, then the workload under a long cand_ready low
   task automatic test_classes();
     longint first_record;
     int lead;
@@ -1191,6 +1193,10 @@
     u_candidate.ready_percent = 50;
     run_scan("classes with cand_all 1", 0, "");
 
+    // Defects that would pull their class means off, with freeze_flagged set. The next
+    // scan's CTRL write clears the bit again, and its replay would see a mean still held.
+    next_case("freeze", "flagged contacts hold their class means");
+
     // a cell row can only start once the row two before has drained, so a scan of three
     // tile rows is needed for the candidate buffer to hold pix_ready low
     core_reset(40, 1);
@@ -1632,7 +1638,7 @@
 
     // about twice each run's length
     case (test_name)
-      "classes": watchdog_us = 650.0;
+      "classes": watchdog_us = 700.0;
       "dense": watchdog_us = 600.0;
       "resets": watchdog_us = 400.0;
       "drift": watchdog_us = 450.0;
--- a/tb/vca_tb_candidate.sv
+++ b/tb/vca_tb_candidate.sv
@@ -27,6 +27,7 @@
   // settings of the core as written
   int class_k = 0;
   bit cand_all = 1;
+  bit freeze_flagged = 0;
   real landed_guard_ns = 300.0;
 
   // results of the current scan
@@ -139,6 +140,11 @@
     end
   endfunction
 
+  // with freeze_flagged set, a flagged record leaves its class mean as it was
+  function automatic bit holds_mean(logic [63:0] r);
+    return freeze_flagged && (rec_open(r) || rec_short(r));
+  endfunction
+
   function automatic bit word_flags(logic [27:0] word, int mean);
     return flags_open(mean, word_mean(word), word_open(word)) || flags_short(mean, word_mean(word), word_short(word));
   endfunction
@@ -151,7 +157,10 @@
     word = hypotheses[c][0].word;
     for (int i = class_position[c]; i < class_total[c]; i++) begin
       if (record_fits(word, r)) begin
-        hypotheses[c][0].word = {12'(class_step(word_mean(word), rec_mean(r), class_k)), word[15:0]};
+        if (!holds_mean(r)) begin
+          word = {12'(class_step(word_mean(word), rec_mean(r), class_k)), word[15:0]};
+        end
+        hypotheses[c][0].word = word;
         class_position[c] = i + 1;
         return;
       end
@@ -202,7 +211,9 @@
         fail($sformatf("candidate: class %0d mean %0d, replay gives %0d: %s", c, rec_cmean(r),
                        word_mean(hypotheses[c][0].word), rec_text(r)));
       end
-      hypotheses[c][0].word[27:16] = 12'(class_step(rec_cmean(r), rec_mean(r), class_k));
+      if (!holds_mean(r)) begin
+        hypotheses[c][0].word[27:16] = 12'(class_step(rec_cmean(r), rec_mean(r), class_k));
+      end
       return;
     end
 
@@ -221,7 +232,7 @@
         end
         word = j > hypotheses[c][i].applied ? pending_word[c][j - 1] : hypotheses[c][i].word;
         if (record_fits(word, r)) begin
-          h.word = {12'(class_step(word_mean(word), rec_mean(r), class_k)), word[15:0]};
+          h.word = holds_mean(r) ? word : {12'(class_step(word_mean(word), rec_mean(r), class_k)), word[15:0]};
           h.applied = j;
           duplicate = 0;
           foreach (next[n]) begin
--- a/tb/vca_tb_pkg.sv
+++ b/tb/vca_tb_pkg.sv
@@ -72,7 +72,7 @@
   // register read masks; a register missing here reads 0
   function automatic logic [31:0] read_mask(logic [11:0] address);
     case (address)
-      REG_CTRL:       return 32'h0000_0FFF;
+      REG_CTRL:       return 32'h0000_1FFF;
       REG_OFS:        return 32'h03FF_03FF;
       REG_MAP_ADDR:   return 32'h0000_01FF;
       REG_MAP_LO:     return 32'hFFFF_FFFF;
--- a/tests/unit/top/class_tb.sv
+++ b/tests/unit/top/class_tb.sv
@@ -1,6 +1,7 @@
 // Unit testbench of vca_class_unit: mean division, flags, rounded class mean
-// update, candidate records, throughput, a small candidate buffer that must
-// never overflow, and mailbox class writes against updates of the same class.
+// update, flagged records that hold their class mean, candidate records,
+// throughput, a small candidate buffer that must never overflow, and mailbox
+// class writes against updates of the same class.
 module class_tb;
 
   logic             clk = 1'b0;
@@ -11,6 +12,7 @@
   logic [31:0][5:0] class_of;
   logic [2:0]       class_k = 3'd0;
   logic             cand_all = 1'b1;
+  logic             freeze_flagged = 1'b0;
   logic             mbox_req = 1'b0;
   logic [5:0]       mbox_class = '0;
   logic [27:0]      mbox_word = '0;
@@ -33,6 +35,7 @@
     .class_of    (class_of),
     .class_k     (class_k),
     .cand_all    (cand_all),
+    .freeze_flagged (freeze_flagged),
     .mbox_req    (mbox_req),
     .mbox_class  (mbox_class),
     .mbox_word   (mbox_word),
@@ -114,8 +117,11 @@
     end else begin
       new_mean = class_mean + ((difference + (longint'(1) << (class_k - 1))) >>> class_k);
     end
-    word_out = {new_mean[11:0], memory[class_number][15:0]};
     flagged = open || short;
+    if (freeze_flagged && flagged) begin
+      new_mean = class_mean;
+    end
+    word_out = {new_mean[11:0], memory[class_number][15:0]};
     return {10'(sequence_number), short, open, stripe, instance_number, contact, class_number,
             class_mean[11:0], mean[11:0], count};
   endfunction
@@ -252,6 +258,18 @@
       drain_all();
     end
 
+    // flagged records hold their class mean, with and without cand_all
+    freeze_flagged = 1'b1;
+    for (int k = 0; k < 8; k++) begin
+      class_k = 3'(k);
+      cand_all = 1'(k % 2);
+      for (int n = 0; n < 40; n++) begin
+        send(random_record(1), 10);
+      end
+      drain_all();
+    end
+    freeze_flagged = 1'b0;
+
     // throughput: one record every four cycles
     cand_all = 1'b1;
     class_k = 3'd2;
--- a/tests/unit/top/ring_tb.sv
+++ b/tests/unit/top/ring_tb.sv
@@ -6,7 +6,7 @@
   timeunit 1ps;
   timeprecision 1ps;
 
-  localparam int SETTINGS_W = 32 * 6 + 20 + 12;
+  localparam int SETTINGS_W = 32 * 6 + 20 + 13;
   localparam int STATUS_W = 94;
   localparam logic [3:0] NODE = 4'd5;
 
@@ -159,7 +159,7 @@
   endtask
 
   // reference registers of the ring side
-  logic [11:0]      ref_ctrl;
+  logic [12:0]      ref_ctrl;
   logic [19:0]      ref_ofs;
   logic [8:0]       ref_map_addr;
   logic [31:0]      ref_map_lo;
@@ -180,7 +180,7 @@
   endtask
 
   function automatic logic [SETTINGS_W-1:0] reference_settings();
-    return {ref_class_of, ref_ofs[19:10], ref_ofs[9:0], ref_ctrl};
+    return {ref_ctrl[12], ref_class_of, ref_ofs[19:10], ref_ofs[9:0], ref_ctrl[11:0]};
   endfunction
 
   // status words are fixed while the checker judges their reads
@@ -189,7 +189,7 @@
     value = '0;
     case (addr)
       12'h000: value = 32'h4E564341;
-      12'h001: value = {20'd0, ref_ctrl};
+      12'h001: value = {19'd0, ref_ctrl};
       12'h002: value = {6'd0, ref_ofs[19:10], 6'd0, ref_ofs[9:0]};
       12'h003: value = {6'd0, core_status[19:10], 6'd0, core_status[9:0]};
       12'h005: value = {20'd0, core_status[29:20], busy, 1'b1};
@@ -213,7 +213,7 @@
 
   task automatic reference_write(input logic [11:0] addr, input logic [31:0] data, input logic busy);
     case (addr)
-      12'h001: ref_ctrl = data[11:0];
+      12'h001: ref_ctrl = data[12:0];
       12'h002: ref_ofs = {data[25:16], data[9:0]};
       12'h006: ref_map_addr = data[8:0];
       12'h007: ref_map_lo = data;
