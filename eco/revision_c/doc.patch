--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -113,7 +113,7 @@
 =======  ============  ====  ========  =======================================================================
 0x000    ID            RO    4E564341  design identifier
 0x001    CTRL          RW    0         3:0 stripe_en, 4 track_en, 7:5 drift_k, 10:8 class_k, 11 cand_all,
-                                       12 freeze_flagged (reserved for revision C, reads 0)
+                                       12 freeze_flagged
 0x002    OFS           RW    0         9:0 ofs_x, 25:16 ofs_y; a write loads the offset and the filter state
 0x003    OFS_NOW       RO    0         9:0 ofs_x, 25:16 ofs_y driven to the stripes, copied from the core
 0x004    CMD           WO    0         0 flush: start a flush of all four stripes; 1 clear the sticky flags; reads 0
@@ -129,6 +129,10 @@
 0x021    CANDIDATES    RO    0         31:0 candidate records written since the core reset, wrapping
 =======  ============  ====  ========  =======================================================================
 
+With ``freeze_flagged`` set, a contact flagged open or short does not update
+its class mean. Its candidate record still shows the class mean it was
+judged against.
+
 A write of ``CTRL``, ``OFS``, ``CMD`` or ``CLASS_OF`` is copied to the core
 by the settings handshake, within 7 ``ring_clk`` cycles after the register
 is written. Writes that come faster are merged into the next copy. A flush or
@@ -194,4 +198,6 @@
                                                    from the written value. No fit is in flight while the streams
                                                    are held at the start of lines 1 to 63 of a tile row.
 status copy in flight when a core reset arrives    lands or is dropped, which is free (see above)
+``freeze_flagged`` change while records flow       takes effect from some record on, which one is free, so
+                                                   software changes it between scans
 =================================================  ===================================================================
--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -305,6 +305,18 @@
 to the candidate buffer. A mailbox write to the class SRAM waits while an
 update of the same class is in flight.
 
+When ``freeze_flagged`` is set, a contact flagged open or short leaves its
+class mean as it was, and the unit skips that record's write-back. Only
+unflagged contacts then move the mean. This keeps a run of defects from
+dragging the class mean toward them. For example, with ``class_k = 1`` and
+margins of 20 gray levels, one open contact at 60 in a class at 150 would
+move the mean to 105, and the next good contact at 150 would be flagged
+short. The record's ``cmean`` is the class mean it was judged against, in
+either setting. The bit comes to the core with the other ``CTRL`` bits in the
+settings copy, so software changes it between scans. A change that lands
+while records are in flight takes effect from some record on, and which one
+is free.
+
 **Candidate buffer.** A 512 x 64-bit FIFO on two ``fakeram_256x64``,
 interleaved by entry address bit 0, with a two-entry output register. It
 drives ``cand_``. A read that meets a write on one SRAM waits a cycle, so
@@ -446,21 +458,24 @@
 Late changes
 ------------
 
-This text includes revision B, which changes bank select to ``contact[1:0] ^
-c[1:0]`` (item 6) and has the drain rebuild the contact ID to match. Records
-on ``drn_`` and ``cand_`` are the same as in the base design for the same
-image, and only the stall cycles of a beat can differ. The change adds two
-XOR gates to each of the four bank selects and no pipeline stage. Each bank's
-contact rebuild XORs with the bank's own constant number, which costs at
-most two inverters.
+This text includes revisions B and C. Revision B changes bank select to
+``contact[1:0] ^ c[1:0]`` (item 6) and has the drain rebuild the contact ID
+to match. Records on ``drn_`` and ``cand_`` are the same as in the base
+design for the same image, and only the stall cycles of a beat can differ.
+The change adds two XOR gates to each of the four bank selects and no
+pipeline stage. Each bank's contact rebuild XORs with the bank's own
+constant number, which costs at most two inverters.
 
 Revision C adds the ``CTRL`` bit ``freeze_flagged``, which stops contacts
-flagged open or short from updating their class mean.
-
-For both changes the base design reserves that bit, keeps at least 100 ps of
-setup slack on every path into bank select, registers the instance column to
-arrive with the contact ID, and leaves free area around the bank steering
-and the class unit's update logic.
+flagged open or short from updating their class mean (see the class unit).
+It adds one flop to the ring's ``CTRL`` register, one to the settings
+snapshot and one to the core's copy, and gates the class unit's write-back
+with the flags. With the bit clear the design behaves as the base design.
+
+For both changes the base design reserves the ``CTRL`` bit, keeps at least
+100 ps of setup slack on every path into bank select, registers the instance
+column to arrive with the contact ID, and leaves free area around the bank
+steering and the class unit's update logic.
 
 RTL freeze and outline
 ----------------------
