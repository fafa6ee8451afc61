Natron-VCA interface
====================

This is what is seen at the ports and registers of ``natron_vca`` and of its
partition ``vca_stripe``. The function behind them is in the specification
(``doc/spec.rst``).

Top ports
---------

Every stream uses valid/ready: a transfer happens in a cycle where both are
1, and once valid is 1 the sender keeps it and the data stable until the
transfer.

======================  ====  =======  ========  =====================================================
port                    dir   width    clock     meaning
======================  ====  =======  ========  =====================================================
clk                     in    1                  core clock, 1.06 GHz
ring_clk                in    1                  ring clock, 125 MHz, asynchronous to ``clk``
rst_n                   in    1        async     core reset, active low, at least 4 ``clk`` cycles
ring_rst_n              in    1        async     ring reset, active low, at least 4 ``ring_clk`` cycles
pixN_data (N = 0..3)    in    32       clk       four 8-bit pixels, pixel j in bits 8j+7:8j
pixN_valid              in    1        clk       beat valid
pixN_ready              out   1        clk       beat accepted when valid and ready
pixN_line               in    1        clk       1 on beat 0 of every line
pixN_tile               in    1        clk       1 on beat 0 of lines 64n
cand_data               out   64       clk       candidate record, below
cand_valid              out   1        clk       record valid
cand_ready              in    1        clk       defect review takes the record
ring_in_valid           in    1        ring_clk  request present
ring_in_write           in    1        ring_clk  1 write, 0 read
ring_in_ack             in    1        ring_clk  request already served
ring_in_addr            in    16       ring_clk  node in 15:12, register in 11:0
ring_in_data            in    32       ring_clk  write data, or read data once served
ring_out_*              out   as in    ring_clk  the request two cycles later, served when addressed
ring_id                 in    4        ring_clk  this node's number, static
scan_en                 in    1        both      scan shift enable
scan_in                 in    20       both      chain inputs
scan_out                out   20       both      chain outputs
======================  ====  =======  ========  =====================================================

Scan chains 4s to 4s + 3 belong to ``u_stripeS``, chains 16 to 18 to the
top's ``clk`` domain and chain 19 to its ``ring_clk`` domain.

Partition ports
---------------

``vca_stripe`` has only ``clk``. Its reset and every input from the top are
registered by the top and again at the partition's input, except three. The
pixel ports come straight from the top's pins. ``drn_ready`` goes straight to
the drain output register, because a registered ready and a registered valid
cannot keep the rule that a transfer happens in a cycle where both are 1.
``cfg_hold`` goes straight to the ``pix_ready`` register, so that it acts in the
next cycle.

======================  =======  ===============  ===========================================================
port                    dir      width            meaning
======================  =======  ===============  ===========================================================
clk                     in       1                core clock
rst_n                   in       1                synchronous reset, active low
pix_data/valid/line/    in       32/1/1/1         as at the top
tile
pix_ready               out      1                from a register
ofs_x, ofs_y            in       10, 10           offset from the tracker, signed, 1/16 pixel
corr_valid              out      1                one-cycle pulse after a tile's last beat
corr_tile               out      4                tile number k
corr_cx, corr_cy        out      6, 6             grid center of the tile row, signed whole pixels
corr_sum                out      N_SHIFT x 24     sum of shift s in bits 24s+23:24s
drn_valid, drn_ready    out, in  1, 1             drain stream
drn_data                out      38               {instance[4:0], contact[4:0], sum[17:0], count[9:0]}
cfg_en                  in       1                stripe enabled; 0 holds pix_ready at 0
cfg_hold                in       1                step keeping: 1 holds pix_ready at 0 from the next cycle
cfg_flush               in       1                one-cycle pulse that starts a flush
cfg_map_we              in       1                one-cycle pulse: write a map word
cfg_map_addr            in       9                map word address
cfg_map_data            in       64               map word
sts_beat                out      1                one-cycle pulse for each accepted beat, one cycle late
sts_idle                out      1                no open row, no beat in flight, drain FIFO empty
sts_ready               out      1                clear after reset done
sts_marker_err          out      1                one-cycle pulse on a marker out of place
sts_row_skip            out      1                one-cycle pulse when pixels of a finished row are dropped
scan_en                 in       1                scan shift enable
scan_in, scan_out       in, out  4, 4             chains
======================  =======  ===============  ===========================================================

Candidate record
----------------

=========  =====  ==========================================================
bits       name   meaning
=========  =====  ==========================================================
9:0        count  pixel count of the contact (saturated at 1,023)
21:10      mean   gray mean in 8.4 fixed point
33:22      cmean  class mean before this contact's update, 8.4
39:34      class  class of the contact
44:40      cid    contact ID
49:45      inst   instance {cell-row parity, cell column[3:0]}
51:50      strp   stripe
52         open   flagged open
53         short  flagged short
63:54      seq    candidate records written before this one since the core reset, wrapping
=========  =====  ==========================================================

Registers
---------

Registers are 32 bits on ``ring_clk``. A read of an unused address returns 0
with ``ack`` set, and a write there is acknowledged and ignored. Bits not
listed read 0.

=======  ============  ====  ========  =======================================================================
address  name          type  reset     fields
=======  ============  ====  ========  =======================================================================
0x000    ID            RO    4E564341  design identifier
0x001    CTRL          RW    0         3:0 stripe_en, 4 track_en, 7:5 drift_k, 10:8 class_k, 11 cand_all,
                                       12 freeze_flagged (reserved for revision C, reads 0)
0x002    OFS           RW    0         9:0 ofs_x, 25:16 ofs_y; a write loads the offset and the filter state
0x003    OFS_NOW       RO    0         9:0 ofs_x, 25:16 ofs_y driven to the stripes, copied from the core
0x004    CMD           WO    0         0 flush: start a flush of all four stripes; 1 clear the sticky flags; reads 0
0x005    STATUS        RO              0 core_ready, 1 busy, 2 flushing, 3 flush_done (sticky),
                                       7:4 marker_err per stripe (sticky), 11:8 row_skip per stripe (sticky)
0x006    MAP_ADDR      RW    0         8:0 map word address
0x007    MAP_LO        RW    0         map word bits 31:0
0x008    MAP_HI        RW    0         map word bits 63:32; a write posts the map word to every stripe
0x009    CLASS_ADDR    RW    0         5:0 class
0x00A    CLASS_DATA    RW    0         27:0 {mean[11:0], open_margin[7:0], short_margin[7:0]}; a write posts it
0x010+i  CLASS_OF      RW    0         i = 0..7: classes of contacts 4i to 4i+3 in 5:0, 13:8, 21:16, 29:24
0x020    CONTACTS      RO    0         31:0 contacts classified since the core reset, wrapping
0x021    CANDIDATES    RO    0         31:0 candidate records written since the core reset, wrapping
=======  ============  ====  ========  =======================================================================

A write of ``CTRL``, ``OFS``, ``CMD`` or ``CLASS_OF`` is copied to the core
by the settings handshake, within 7 ``ring_clk`` cycles after the register
is written. Writes that come faster are merged into the next copy. A flush or
a clear is carried as an event, so it is never lost to merging, but a core
reset drops one that has not started. A flush or clear written while
``core_ready`` reads 0 may be carried out once the core is up or dropped, so
software writes ``CMD`` only while ``core_ready`` reads 1. A write of
``MAP_HI`` or ``CLASS_DATA`` sets ``busy`` at once (a read in the next ring
cycle shows it), and a further mailbox write while ``busy`` is 1 is ignored.
A post takes ``MAP_ADDR``, ``MAP_LO`` and ``CLASS_ADDR`` as they are at the
write, so they may be written again while ``busy`` is 1. ``OFS_NOW``,
``STATUS`` and the counters are copied back from the core continuously, so a
read sees a value at most 9 ``ring_clk`` cycles old.

A write of ``OFS`` during a scan reaches the stripes as described under
Offset in the specification. Each stripe takes it at its next line start, and
line 0 of a tile row keeps the offset of the line before. It also reloads the
drift filter, and a tracker update still in flight is dropped. To place the
new offset on one line in every stripe, software holds all four streams
before beat 0 of that line until ``OFS_NOW`` reads the written value.

From a core reset until ``core_ready`` reads 1 again, ``OFS_NOW``,
``STATUS`` bits 11:2 and the counters show a status copy from before the
reset or one taken after it. While the reset lasts they hold the last copy
that the ring took, and a copy that was in flight when the reset arrived may
still land or may be dropped. Which of the two a read returns is free,
because it depends on whether the copy's request had passed the ring's
synchronizer, and so on the phase of two asynchronous clocks. Software reads
these registers before a core reset, or once ``core_ready`` reads 1 again,
when they show the core after its reset (counters and sticky flags 0,
``OFS_NOW`` equal to ``OFS``).

``flushing`` is 1 while a flush is under way, from the flush reaching the
core until ``flush_done`` is set. ``flush_done`` is set when every stripe is
idle after a flush and every record has left the class unit for the candidate
buffer. A ``CMD`` write with both bits set clears the flags first, so
``flush_done`` then reports that flush.

Where requests meet
-------------------

=================================================  ===================================================================
case                                               outcome
=================================================  ===================================================================
two pixels of one beat, same instance and contact  merged into one update, one bank cycle
two updates of one beat on one bank                served one after another, one stall cycle each
update of a word written in the cycle before       the whole written word is forwarded, so both updates count
drain of an entry against a pixel of the same      the pixel's read-modify-write drains the other entry in the same
word                                               write; an entry is never drained and updated at once
drain FIFO full                                    entries stay in the bank; a new row waits for its parity to drain
mailbox class write against an update of the       the write waits until the update is written back, then lands
same class
two ring requests to this node in a row            each is served in its own cycle
ring request during a ring reset                   dropped, nothing leaves
ring request during a core reset                   served by the ring side; STATUS shows core_ready 0 and busy 1
map write while pixels flow                        lands at some line; order against the pixels is free, so
                                                   software writes the map only between scans
OFS write while pixels flow                        each stripe takes it at its next line start (line 0 of a tile row
                                                   keeps the old offset), and stripes may take it one line apart.
                                                   With the streams held at a line start until OFS_NOW shows the
                                                   value, every stripe takes it at that line.
OFS write against a tracker update                 the write wins, a fit in flight is dropped and later fits start
                                                   from the written value. No fit is in flight while the streams
                                                   are held at the start of lines 1 to 63 of a tile row.
status copy in flight when a core reset arrives    lands or is dropped, which is free (see above)
=================================================  ===================================================================
