--- a/rtl/stripe/vca_acc_bank_select.sv
+++ b/rtl/stripe/vca_acc_bank_select.sv
@@ -5,7 +5,6 @@
   output logic [1:0] bank
 );
 
-  // Revision B turns this into contact[1:0] ^ column[1:0].
-  assign bank = contact[1:0];
+  assign bank = contact[1:0] ^ column[1:0];
 
 endmodule
--- a/rtl/stripe/vca_acc_contact_rebuild.sv
+++ b/rtl/stripe/vca_acc_contact_rebuild.sv
@@ -5,7 +5,7 @@
   output logic [4:0] contact
 );
 
-  // Revision B turns the low bits into bank ^ word[4:3].
-  assign contact = {word[2:0], bank};
+  // word[4:3] holds the low bits of the column, which bank select folded in
+  assign contact = {word[2:0], bank ^ word[4:3]};
 
 endmodule
--- a/rtl/stripe/vca_acc_bank.sv
+++ b/rtl/stripe/vca_acc_bank.sv
@@ -161,13 +161,16 @@
   logic       push;
   logic [4:0] contact;
   logic       queue_full;
+  logic [37:0] queue_head;
 
   assign other_full = other[9:0] != '0;
   assign push = rmw_valid && rmw_drain && other_full;
 
+  // The queue keeps the bank number in bits 29:28, where synthesis folds it
+  // away, and the contact is rebuilt at its head from the word bits it holds.
   vca_acc_contact_rebuild u_contact_rebuild (
-    .bank    (BANK),
-    .word    (rmw_word),
+    .bank    (queue_head[29:28]),
+    .word    ({queue_head[36:33], queue_head[32:30]}),
     .contact (contact)
   );
 
@@ -178,13 +181,15 @@
     .clk        (clk),
     .rst_n      (rst_n),
     .push       (push),
-    .push_data  ({rmw_drain_parity, rmw_word[6:3], contact, other[27:0]}),
+    .push_data  ({rmw_drain_parity, rmw_word[6:3], rmw_word[2:0], BANK, other[27:0]}),
     .pop        (record_pop),
     .head_valid (record_valid),
-    .head_data  (record_data),
+    .head_data  (queue_head),
     .full       (queue_full)
   );
 
+  assign record_data = {queue_head[37:33], contact, queue_head[27:0]};
+
   always_ff @(posedge clk) begin
     if (rst_n && push && !record_pop) begin
       assert (!queue_full);
