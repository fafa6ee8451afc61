--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -165,11 +165,21 @@
    instance is ``{r[0], c[3:0]}``, so the 32 instances are the 16 columns of
    two cell rows of opposite parity. Each entry keeps an 18-bit gray sum and a
    10-bit count, both saturating at their maximum. Entries live in four
-   ``fakeregfile_128x64`` banks: bank ``contact[1:0]``, word
+   ``fakeregfile_128x64`` banks: bank ``contact[1:0] ^ c[1:0]``, word
    ``{c[3:0], contact[4:2]}``, entry ``r[0]`` (bits 31:0 for parity 0, 63:32
    for parity 1, each ``{4'b0, sum[17:0], count[9:0]}``). An entry is empty
    when its count is 0.
 
+   The column term spreads a cell whose contact IDs share their low bits
+   over all four banks, one cell column to the next. Within one beat it only
+   separates updates that lie in two cell columns, which happens in the beat
+   across each cell edge when ``ix`` is not a multiple of 4. Updates of one
+   beat in one cell column keep the banks of their IDs' low bits relative to
+   each other, so two contacts of a cell with equal ``contact[1:0]`` in one
+   beat still share a bank. For example, at ``ix = 2`` a beat holding
+   contact 28 of cell 5 and contact 0 of cell 6 puts them on banks 1 and 2,
+   where ``contact[1:0]`` alone would put both on bank 0.
+
    Pixels of one beat with the same instance and contact are merged into one
    update (values added, count = number of pixels). The updates of a beat go
    to their banks in one cycle. When two or more updates of a beat need one
@@ -197,10 +207,12 @@
    belongs to a finished row, is not empty and the drain FIFO has room, that
    entry goes to the FIFO and is cleared in the same write. Entries that no
    pixel touches are read and cleared in bank cycles that pixels leave free.
-   The drain record is ``{instance[4:0], contact[4:0], sum[17:0],
-   count[9:0]}`` on ``drn_``. The order of records is free, but every bank
-   that holds entries of a finished row is offered to the drain in turn, so
-   no bank waits for ever behind the others.
+   The drain rebuilds the contact ID of an entry as ``{word[2:0], bank ^
+   word[4:3]}``, since ``word[4:3]`` is ``c[1:0]``. The drain record is
+   ``{instance[4:0], contact[4:0], sum[17:0], count[9:0]}`` on ``drn_``. The
+   order of records is free, but every bank that holds entries of a finished
+   row is offered to the drain in turn, so no bank waits for ever behind the
+   others.
 
 8. **Flush.** A flush finishes every open row, lets all accepted beats pass
    through, drains every entry and then reports the stripe idle. The next
@@ -211,7 +223,8 @@
    no old or random sum reaches a result.
 
 A stripe accepts 4 pixels per cycle on a map where no beat puts two updates
-on one bank, so 16 pixels per cycle over four stripes.
+on one bank, so 16 pixels per cycle over four stripes. Otherwise every beat
+takes one more cycle for each update beyond the first on its busiest bank.
 
 Top data flow
 -------------
@@ -433,10 +446,18 @@
 Late changes
 ------------
 
-Revision B changes bank select to ``contact[1:0] ^ c[1:0]`` and the drain
-rebuilds the contact ID to match. Revision C adds the ``CTRL`` bit
-``freeze_flagged``, which stops contacts flagged open or short from updating
-their class mean. The base design reserves that bit, keeps at least 100 ps of
+This text includes revision B, which changes bank select to ``contact[1:0] ^
+c[1:0]`` (item 6) and has the drain rebuild the contact ID to match. Records
+on ``drn_`` and ``cand_`` are the same as in the base design for the same
+image, and only the stall cycles of a beat can differ. The change adds two
+XOR gates to each of the four bank selects and no pipeline stage. Each bank's
+contact rebuild XORs with the bank's own constant number, which costs at
+most two inverters.
+
+Revision C adds the ``CTRL`` bit ``freeze_flagged``, which stops contacts
+flagged open or short from updating their class mean.
+
+For both changes the base design reserves that bit, keeps at least 100 ps of
 setup slack on every path into bank select, registers the instance column to
 arrive with the contact ID, and leaves free area around the bank steering
 and the class unit's update logic.
