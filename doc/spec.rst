Natron-VCA specification
========================

Natron-VCA is the voltage-contrast contact analyzer of the e-beam inspection
image computer. It finds memory-array contacts that image darker (open) or
brighter (short) than the other contacts of their class. Four stripe
partitions (``vca_stripe``) each take one detector stripe at 4 pixels per
cycle, align the image to the layout cell map and add up gray value and pixel
count for every contact. The top (``natron_vca``) fits the alignment offset
from all four stripes, classifies each finished contact and streams
candidates to defect review.

The kit is ASAP7. Synthesis runs in OpenROAD-flow-scripts and every later
stage is our own OpenROAD Tcl. Ports and registers are listed in the
interface document (``doc/interface.rst``); this document says what the
design does with them.

Levels, clocks and modes
------------------------

============  =====================================================  ==========================================
level         contents                                               instances
============  =====================================================  ==========================================
vca_stripe    ingress, row buffers, shift correlator, resampler,     ``u_stripe0`` (north) to ``u_stripe3``
              cell-map fetch, contact accumulator, drain FIFO        (south), hardened once
natron_vca    reset synchronizers, step keeping, drift tracker,      top
              drain arbiter, class unit, candidate buffer,
              register ring
============  =====================================================  ==========================================

==========  ===========  ==========================================  ============
clock       port         mode ``func``                               mode ``shift``
==========  ===========  ==========================================  ============
clk         clk          0.943 ns (1.06 GHz)                         10 ns
ring_clk    ring_clk     8.0 ns (125 MHz), asynchronous to ``clk``   10 ns
==========  ===========  ==========================================  ============

The partitions have ``clk`` alone. In mode ``shift`` the tester holds
``scan_en`` at 1 and drives both clocks at 100 MHz. Setup uncertainty is
28 ps and hold uncertainty 8 ps in both modes. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF, with 5% on-chip variation. The SRAM
views are typical only, so they carry a 10% derate, and every figure that
rests on them is an estimate.

The sizing parameter ``N_SHIFT`` (number of correlator shifts) lives in
``vca_pkg``. It is 3 x ``N_SHIFT_X`` with ``N_SHIFT_X`` odd, so 9, 15 or 21. The first
synthesis set it to 9 (``runs/sizing.rst``), so the grid is 3 x 3 shifts.
It changes area and the width of ``corr_sum``, not throughput.

Image and map geometry
----------------------

A stripe image is 1,024 pixels wide. A beat carries 4 pixels, so a line is
256 beats. Pixel ``j`` of a beat (gray value in ``data[8j+7:8j]``) is image
column ``x = 4 * beat + j``. Lines are numbered ``y = 0, 1, ...`` from the
start of the scan.

Tiles and cells are both 64 x 64 pixels, so 16 of each lie side by side
across a stripe. A tile row is 64 lines. Tile ``k`` covers beats
``16k`` to ``16k + 15`` of each line of its tile row.

The cell map holds one cell, 64 x 64 contact IDs of 8 bits, and repeats
across the image in both directions. ID 0 to 31 is a contact, and any other
value is background. Map word ``a`` (9 bits) holds row ``a[8:3]``, columns
``8 * a[2:0]`` to ``8 * a[2:0] + 7``, with column ``8 * a[2:0] + i`` in bits
``8i + 7`` to ``8i``. The map is written through the register ring and every
stripe gets the same copy.

Offset
------

The offset ``(ofs_x, ofs_y)`` is a pair of signed 10-bit numbers in 1/16
pixel (-32 to +31 15/16 pixels). Map position ``u = x + ofs_x / 16`` lies at
image column ``x``, and likewise in ``y``. We split each coordinate into an
integer part ``ix = ofs_x >>> 4`` (floor) and a fraction ``fx = ofs_x & 15``.

Each stripe holds an offset in use, which it takes from its ``ofs_`` port at
the first beat of every line, except line 0 of a tile row that is not the
first line of the scan. Such a line keeps the offset of the line before.
The tracker's updates from tile row ``t`` land during the last line of ``t``
and the first line of ``t + 1``, so this rule makes every line use the same
offset in every stripe whatever the stalls, and makes results repeatable.
Lines 1 to 63 of tile row ``t + 1`` and line 0 of row ``t + 2`` use the
offset after all updates of row ``t``.

Software can also write ``OFS`` during a scan. The settings copy loads the
filter state with it (see the drift tracker below), the tracker drives it on
``ofs_`` in the next cycle, and each partition's input register holds it one
cycle later. From there every stripe takes it under the rule above, at the
first beat of its next line, or of the line after that when the next line is
line 0 of a tile row. Stripes can be up to two beats apart, so a write that
arrives within two beats of a line start can be taken one line apart in
different stripes. To have every stripe take it at one line, software holds
all streams before beat 0 of that line until ``OFS_NOW`` reads the written
value, and then lets them go on, as the testbench does. A write taken by
line 63 of tile row ``t`` also moves the grid center of row ``t + 1``,
because that center comes from the offset in use at line 63.

The step in map line that such a write makes goes through the cell-row rules
of the accumulator (item 7 below) like any other step. For example, with
``ofs_y`` at -32 pixels, line 161 lies on map line 129 (cell row 2, line 1),
so row 1 is still open. A write of +31 pixels taken at line 162 puts that line
on map line 193 in row 3. Row 1 is finished at once, and line 162 waits until
every entry of row 1 has drained before its pixels go into row 3, which shares
row 1's entries. A write that steps back into the older open row adds to that
row, and one that steps back into a finished row loses its pixels and sets
``row_skip``.

Stripe data flow
----------------

1. **Ingress** registers each beat behind a skid buffer. A beat is accepted
   when ``pix_valid`` and ``pix_ready`` are both 1. Counters, not the
   markers, give the position: the first beat accepted after reset or after
   a flush is beat 0 of line 0, and each accepted beat advances the beat
   count (0 to 255) and, after beat 255, the line. The markers are only
   checked. ``pix_line`` must be 1 exactly on beat 0 of every line and
   ``pix_tile`` exactly on beat 0 of lines ``64n``. Any other value sets the
   stripe's sticky ``marker_err`` flag and changes nothing else. Software
   then flushes and restarts the scan.

2. **Row buffers.** Line ``y`` is written into row buffer ``y mod 2``
   (``fakeram7_256x32``, address = beat) while the other holds line
   ``y - 1``.

3. **Shift correlator** works on the raw beats. For tile row ``t`` it latches
   a grid center ``(cx, cy)``, the offset in use rounded to whole pixels:
   ``cx = min(31, (ofs_x + 8) >>> 4)`` and likewise ``cy``. Tile row 0 latches
   it at the first beat of the scan, and tile row ``t > 0`` at the first beat
   of the last line (line 63) of tile row ``t - 1``, when no tracker update is
   in flight. Shift ``s`` is numbered ``s = N_SHIFT_X * iy + ix``
   with ``iy`` 0 to 2 and ``ix`` 0 to ``N_SHIFT_X - 1``; it stands for
   ``dx = cx + ix - (N_SHIFT_X - 1) / 2`` and ``dy = cy + iy - 1``. Its sum
   for tile ``k`` is

   ``S[s] = sum over the tile's pixels of I(x, y) * mask(x + dx, y + dy)``

   where ``mask(u, v)`` is 1 when the map ID at ``(u mod 64, v mod 64)`` is
   below 32. Sums are 24 bits and never overflow (4,096 x 255 < 2^24).
   After the tile's last beat (line 63, beat ``16k + 15``) the sums, the tile
   number and the center go out on ``corr_`` for one cycle, and the tile's
   register group clears.

4. **Resampler** applies the fraction bilinearly from the stored line
   ``y - 1`` and the incoming line ``y``, with ``x - 1`` taken from the same
   beat or the beat before:

   ``h(r, x) = (16 - fx) * I(x, r) + fx * I(x - 1, r)``

   ``R(x, y) = ((16 - fy) * h(y, x) + fy * h(y - 1, x) + 128) >> 8``

   ``x - 1`` is clamped to 0 and ``y - 1`` to 0 in the first line of a scan.
   ``R`` is 8 bits and belongs to map position ``u = x + ix``, ``v = y + iy``.

5. **Cell-map fetch** gives the contact ID at ``(u mod 64, v mod 64)`` for
   each resampled pixel, from two ``fakeram_256x64`` (even map words in one,
   odd in the other), and loads the correlator's mask rows ahead of each
   line. The unwrapped cell column is ``c = floor(u / 64)`` and the cell row
   ``r = floor(v / 64)``. A pixel is accumulated only when its ID is below 32,
   ``0 <= c <= 15`` and ``v >= 0``. So with ``ix > 0`` the partial cell at the
   east edge is left out and the west one is kept as column 0, and with
   ``ix < 0`` the partial cell at the west edge is left out.

6. **Contact accumulator.** An entry is an instance and a contact. The
   instance is ``{r[0], c[3:0]}``, so the 32 instances are the 16 columns of
   two cell rows of opposite parity. Each entry keeps an 18-bit gray sum and a
   10-bit count, both saturating at their maximum. Entries live in four
   ``fakeregfile_128x64`` banks: bank ``contact[1:0]``, word
   ``{c[3:0], contact[4:2]}``, entry ``r[0]`` (bits 31:0 for parity 0, 63:32
   for parity 1, each ``{4'b0, sum[17:0], count[9:0]}``). An entry is empty
   when its count is 0.

   Pixels of one beat with the same instance and contact are merged into one
   update (values added, count = number of pixels). The updates of a beat go
   to their banks in one cycle. When two or more updates of a beat need one
   bank, the beat takes as many cycles as that bank has updates, and ingress
   stalls meanwhile.

   The read-modify-write closes in one cycle. The bank is read at the word
   address, and its output, or the whole 64-bit word written in the cycle
   before when the word addresses match, goes through the adder into the
   bank's write port (under mask) and into the forwarding register.

7. **Cell rows and drain.** A stripe keeps at most two cell rows open, the
   newest row ``R`` it has seen and ``R - 1``. Row ``R - 1`` is finished at
   the first line of row ``R`` whose ``v mod 64`` is 8 or more
   (``FINISH_LINES`` = 8), which is more than any backward step of the
   tracked offset between lines. A line whose row is new finishes every row
   older than its own row minus one at once, and waits until the row of its
   own parity is fully drained. Pixels of a finished row, or of a row older
   than ``R - 1``, are not accumulated and set the sticky ``row_skip`` flag.
   Only pixels that would otherwise be accumulated (ID below 32,
   ``0 <= c <= 15``, ``v >= 0``) set ``row_skip``. A line whose map line is
   negative opens and finishes no row.

   Every read-modify-write reads the whole word. When the word's other entry
   belongs to a finished row, is not empty and the drain FIFO has room, that
   entry goes to the FIFO and is cleared in the same write. Entries that no
   pixel touches are read and cleared in bank cycles that pixels leave free.
   The drain record is ``{instance[4:0], contact[4:0], sum[17:0],
   count[9:0]}`` on ``drn_``. The order of records is free, but every bank
   that holds entries of a finished row is offered to the drain in turn, so
   no bank waits for ever behind the others.

8. **Flush.** A flush finishes every open row, lets all accepted beats pass
   through, drains every entry and then reports the stripe idle. The next
   accepted beat starts a new scan at line 0 with the offset in use kept.

9. **Clear after reset.** After a core reset the accumulator writes zero to
   all 128 words of its four banks before the stripe accepts a pixel, so that
   no old or random sum reaches a result.

A stripe accepts 4 pixels per cycle on a map where no beat puts two updates
on one bank, so 16 pixels per cycle over four stripes.

Top data flow
-------------

**Step keeping.** The four stripes come from one scan, so the top keeps the
enabled stripes in step: no enabled stripe is ever more than two accepted
beats ahead of the slowest enabled stripe of the same scan. The top holds a
leading stripe's ``pix_ready`` low to keep this. A stripe that stops sending
holds the others until software clears its enable bit. A disabled stripe
keeps ``pixN_ready`` low.

**Drift tracker.** The tracker keeps the latest ``corr_`` set of each stripe.
When every enabled stripe has delivered tile ``k`` with the same grid center,
it adds the sets shift by shift into ``T[iy][ix]``. It then searches for the
peak only among shifts that have measured neighbours on both sides, which are
the center row ``iy = 1`` with ``ix`` from 1 to ``N_SHIFT_X - 2`` (the first
largest wins). Around the peak ``p`` it fits a parabola in x through
``T[1][p-1], T[1][p], T[1][p+1]`` and in y through ``T[0][p], T[1][p], T[2][p]``.
With ``a`` the lower neighbour, ``b`` the peak and ``c`` the upper neighbour:

``N = c - a`` and ``D = 2 * (2b - a - c)``

If ``D > 0`` the fraction is ``d = sign(N) * min(16, (16 * |N| + D / 2) / D)``
in 1/16 pixel (integer division, ``D / 2`` truncated). Otherwise the fit has
no maximum and ``d`` is +16 toward the larger neighbour, -16 when ``a`` is
larger, or 0 when they are equal. The measured offset is

``mx = 16 * (cx + p - (N_SHIFT_X - 1) / 2) + dx`` and ``my = 16 * cy + dy``.

Sets whose centers differ give no update.

The measured offset can reach -544 or 528, so it is first clamped to -512
and 511, the range of ``ofs_``. The filter state ``F`` has 8 bits of fraction
beyond 1/16 pixel (units of 1/4,096 pixel, 18 bits signed), and the clamp keeps
it within that range. An update does
``F = F + (((m << 8) - F) >>> k)`` with ``k`` = ``drift_k`` (0 to 7), and the
offset driven on ``ofs_`` is ``(F + 128) >>> 8`` clamped to -512 and 511. So a
steady measurement is followed to within 1/16 pixel. With tracking off, ``F``
changes only on a write of ``OFS``, so turning tracking off keeps the tracked
offset. A write of ``OFS`` loads ``F = OFS << 8`` in
either case. The load wins over an update in the same cycle, a fit still in
the tracker's pipeline is dropped, and a set completed in the load cycle is
used up without an update, so every later update starts from the written
value. Fits are in flight only from the first tiles of line 63 until about
20 cycles after the last beat of that line, so a write held at the start of
lines 1 to 63 of a tile row meets none of them. For a write that lands in
that window, which tiles of the row still update ``F`` depends on timing.

**Drift loop.** From the first stripe's last beat of a tile at a partition
input to the new offset in the offset register of all four partitions, the
loop takes 19 cycles, against a limit of 20:

================================================================  ======
step                                                              cycles
================================================================  ======
last beat accepted at ``pix_`` to sums registered on ``corr_``       4
top input register, sum over stripes, peak search                    4
parabola fit and division                                            5
filter and output register                                           2
partition input register to offset register                          2
stripes in step within two beats                                     2
total                                                               19
================================================================  ======

**Drain arbiter** serves the four ``drn_`` streams round robin, one record
per cycle at most.

**Class unit.** For each record it computes the mean in 8.4 fixed point,
``mean = min(4095, (16 * sum) / count)``, takes the class from the 32-entry
contact-to-class table and reads the class word ``{class_mean[11:0],
open_margin[7:0], short_margin[7:0]}`` from the 64x28 SRAM. The contact is
open when ``mean + 16 * open_margin < class_mean`` and short when
``mean > class_mean + 16 * short_margin``. The class mean then moves by
``(mean - class_mean + 2^(k-1)) >>> k`` with ``k = class_k`` (the plain
difference for ``k = 0``), so a steady mean is followed to within
``2^(k-1)`` sixteenths of a gray level. The unit takes one record every four
cycles. A record with a flag, or every record when ``cand_all`` is set, goes
to the candidate buffer. A mailbox write to the class SRAM waits while an
update of the same class is in flight.

**Candidate buffer.** A 512 x 64-bit FIFO on two ``fakeram_256x64``,
interleaved by entry address bit 0, with a two-entry output register. It
drives ``cand_``. A read that meets a write on one SRAM waits a cycle, so
``cand_`` gives at least three records in every four cycles while the class
unit writes.

**Backpressure** runs all the way back. A low ``cand_ready`` fills the
candidate buffer, which stalls the class unit, fills the drain FIFOs and
finally holds ``pix_ready`` low. No contact is dropped.

Register ring and clock crossings
---------------------------------

The register ring node and the register file run on ``ring_clk``. The ring
carries one request per cycle and never stalls. Every request leaves on
``ring_out_`` exactly two cycles after it arrived on ``ring_in_``. When
``addr[15:12]`` equals ``ring_id`` the node serves it: a write updates the
register at ``addr[11:0]``, a read replaces ``data`` with the register's
value, and either sets ``ack``. Other requests pass unchanged.

Core-side settings are copied into core shadow registers by a four-phase
handshake: the ring side holds the settings stable and raises a request, the
core copies them and raises an acknowledge, and both fall back. Core status
comes back the same way, over and over. Map and class SRAM writes are posted
through a mailbox with its own four-phase handshake, and ``busy`` in
``STATUS`` tells software when the next may follow.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous, active-low
inputs. Each goes through a two-stage synchronizer of its own domain, and
from there on every reset is synchronous, because no ASAP7 scan flop has an
asynchronous reset. The core reset reaches each partition through one
register stage. The minimum length of either reset is 4 cycles of its own
clock, with that clock running.

A core reset alone empties every core pipeline, FIFO and the candidate
buffer, clears the accumulators (which then takes 128 cycles), resets the
offset to the ring's ``OFS`` value and drops a flush that has not started.
Records not yet on ``cand_`` are lost. The ring keeps its registers and keeps
serving requests, with ``core_ready`` reading 0 and ``busy`` held at 1. When
the core leaves reset, one full copy of the settings is made, a pending
mailbox write is then made, and ``pixN_ready`` stays 0 until the copy has
landed and the accumulators are clear.

A ring reset alone sets every register to its reset value, drops the
requests that arrive during it (``ring_out_valid`` is 0), and leaves the core
running. When the ring leaves reset, one full copy of the reset values is
made to the core, whatever phase the handshake was in. A mailbox write that
the core has not acknowledged is lost.

No port accepts a transfer while the logic behind it is in reset:
``pixN_ready`` and ``cand_valid`` are 0 during a core reset and
``ring_out_ack`` is 0 during a ring reset. The logic is in reset from the
cycle after the reset has passed its synchronizer, so these fall at most
4 cycles of their clock after the reset input falls.

After the first beat of a scan, ``pix_ready`` falls for about 30 cycles while
the correlator loads the mask rows for the center that this beat latched.
Later lines are loaded one line ahead and cost nothing.

Details settled during implementation
-------------------------------------

These rules were settled while the units were written and are what the RTL,
the model and the bench follow.

* A finished parity is free for a new row once a count of its occupied
  entries is back at zero. On a dense map the sweep gets no free bank cycle,
  so waiting for a full sweep would stall the new row.
* Drain records of one row can come out after records of the next row of the
  same parity, because each bank has a short queue. Per entry the order is
  kept.
* A beat transferred in the same cycle as ``cfg_flush`` or in the cycle after
  belongs to the old scan, because the partition registers ``cfg_flush``.
  ``pix_ready`` stays 0 from the cycle after that until every accepted beat has
  reached the accumulator. A first beat without ``pix_line`` after reset or a
  flush is taken as a line start (and reported as a marker error).
* A negative map line is judged only in the first 64 lines of a scan, so the
  16-bit map line counter may wrap in a long scan.
* A map write always wins the map SRAM port. The fetch and the mask loads wait
  for it.
* Tile sums are below 2^20 (64 x 64 x 255), so the tracker uses the low 20 bits
  of each ``corr_sum`` entry.
* Step keeping counts transfers at the top's ``pixN`` ports, because
  ``sts_beat`` arrives a cycle late and the loop through ``cfg_hold`` would
  then let a stripe lead by three beats. Leads saturate at 3. A reset clears
  them, and a flush clears them two cycles after it reaches the core, once
  the stripes have taken the last beats of the old scan.
* A stripe may be enabled only between scans. Disabling one in mid-scan lets
  the others go on. Enabled again before a flush, it is far behind but counted
  3 beats behind, so the others are held until it has taken beats, and then
  keep within 2 counted beats of it. A stripe enabled between scans starts level.
* A core reset keeps the words of the map and class SRAMs. Software writes
  them after power-up.
* ``cfg_en`` is ``stripe_en`` and ``core_ready``. ``core_ready`` needs the
  settings copy and ``sts_ready`` from all four stripes.
* A reset ends two cycles of its own clock after its pin rises, when it has
  passed the synchronizer. A ring request in those two cycles is dropped.
* After a ring reset the reset values reach the core 2 to 4 ring cycles after
  ``ring_rst_n`` rises, and the core keeps its old settings until then. A ring reset sets ``OFS`` to
  0 and reloads the filter from it, and drops a flush or clear that has not
  been copied. A mailbox write that the core has already taken still lands.
* The first settings copy after a core reset carries no flush or clear event.
  A mailbox post made while the core is in reset is written once the core is
  up, even though ``busy`` reads 1 meanwhile.
* A mailbox class write takes the next free class SRAM cycle ahead of the next
  record's read, so a steady stream of one class cannot starve it.
* ``flush_done`` needs every stripe idle, every ``drn_valid`` low and the
  arbiter and class unit empty.

Scan, clock gating and Vt
-------------------------

Every flop is a scan flop (ASAP7 ``SDFH``, QN only, so each flop inverts). A
partition has four chains. The top has its own chains kept apart by clock
domain, three on ``clk`` and one on ``ring_clk``, and brings every chain out
on ``scan_in`` and ``scan_out`` at the south edge. Clock gates are ``ICGx1``
behind ``vca_clock_gate``, with SE on ``scan_en``, and the wrapper ORs the
synchronous reset into every enable so that a reset reaches gated registers.
No chain ends on a synchronizer's first stage. Flops and clock buffers are
LVT, and SLVT is used only where timing needs it, at most 28% of the cells.

A partition's four chains are of equal length and are stitched in clock-leaf
order after the clock tree. Each of the top's chains takes its flops behind
clock gates first, so that it ends on a flop of the ungated tree, clocked
near the mean arrival that the ``scan_out`` budget counts from. The
chains' numbers, owners, lengths and outputs are given once, in the chip
integration notes, section Scan.

Shift runs at 10 ns on both clocks, in phase, with ``scan_en`` high.

Late changes
------------

Revision B changes bank select to ``contact[1:0] ^ c[1:0]`` and the drain
rebuilds the contact ID to match. Revision C adds the ``CTRL`` bit
``freeze_flagged``, which stops contacts flagged open or short from updating
their class mean. The base design reserves that bit, keeps at least 100 ps of
setup slack on every path into bank select, registers the instance column to
arrive with the contact ID, and leaves free area around the bank steering
and the class unit's update logic.

RTL freeze and outline
----------------------

The RTL is frozen at commit ``aec2f53``, the last change under ``rtl/``, which
is the RTL that the first full pass to GDS was built from. From here on an
RTL change needs a reason from a report, the review table or a failing test,
and the two late changes above go in as ECOs on the routed database.

The outline is fixed with it:

===========================  ======================================
item                         size
===========================  ======================================
die (``natron_vca``)         271.30 x 407.16 um, 110,463 um2 (3:2)
partition (``vca_stripe``)   206.28 x 91.26 um, four instances
partition core               204.12 x 89.10 um, sized for 46% at placement
PLL keep-out                 35 x 35 um at the northeast corner
channels between partitions  at most 12 um
===========================  ======================================
