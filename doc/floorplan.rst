Floorplan and clocking
======================

The floorplan follows the data flow. Pixels enter on the west edge of each
stripe, flow east through the row buffers, the map SRAMs and the accumulator
banks, and the partition's results leave on its east edge towards the top's
logic column. The top's results leave on the east edge of the die.

Die and partitions
------------------

Utilization is standard-cell area plus macro area over core area. A
partition holds two ``fakeram7_256x32`` (8.36 x 42 um), two ``fakeram_256x64``
(16.72 x 42 um) and four ``fakeregfile_128x64`` (8.36 x 33.6 um), which is
3,230 um2 of macros. With the first cut of 5,000 um2 of cells the core is
(5,000 + 3,230) / 0.46 = 17,890 um2, or 200 x 89.5 um. The outline is
recomputed with the same formula from the first synthesis and fixed at RTL
freeze. The run that fixed it is named in ``runs/``.

Outline
~~~~~~~

The frozen core of the partition is 204.12 x 89.10 um (die 206.28 x 91.26 um
with its 1.08 um margin), and these numbers stand in the flow's floorplan
stage. They came from this derivation on the scan netlist of the frozen RTL:
the core's area A is the cell area, with each flop counted at its scan twin,
times 1.06 (taps, end caps, port buffers and placement repair, from the
first placement) plus the macro area, over 0.46; its width w is chosen so
that the stacked top is 3:2,

  4 (A/w + 2m) + 3c + 2e = 1.5 (west + w + 2m + column),

with the core margin m = 1.08 um, channels c = 10 um, end margins e = 6 um,
the west margin of 8 um and the 57 um column; w is rounded up to ten sites
and A/w up to two rows. A later netlist does not move the outline: the
floorplan stage prints, and the floorplan check reports, the utilization that
it gives in the frozen core, against the 46% target.

The die is about 265 x 400 um, upright, so about 3:2. The four partitions
are stacked in R0 with 10 um channels, 8 um in from the west edge,
``u_stripe0`` at the north. The top's own logic fills a 50 um column along the
east side:

* the 35 x 35 um PLL keep-out at the northeast corner, with placement and
  routing blockages on M1 to M7,
* the ring node and register file just south of it, next to the ring pins,
* the drift tracker at the middle of the column, level with the channel
  between ``u_stripe1`` and ``u_stripe2``, so that the farthest ``corr_`` pins
  (``u_stripe0`` and ``u_stripe3``) are about 240 um of wire away, which one
  registered cycle covers,
* the class unit and the candidate buffer south of it, next to ``cand_``.

Inside a partition the macros stand flush with the south edge in data-flow
order from west to east: row buffers, map SRAMs, banks. Each macro's pins
face the logic that uses them. The four banks form two facing pairs with at
least 15 um between them, and placement density is capped in the accumulator
region between the map SRAMs and the banks, which is the most congested part
of the partition. The correlator's register groups fill the north half.

Pins
----

============================  ===========================================
pins                          edge
============================  ===========================================
``pixN_*``                    west, each group level with its partition
``cand_*``                    east, south half
``ring_*``, ``ring_id``       east, north half
``clk``                       east, just south of the keep-out
``ring_clk``, resets          east
``scan_*``                    south
============================  ===========================================

A partition has its pixel pins on the west edge, centered, its scan pins on
the south edge and every other pin on the east edge.

Power
-----

The partition grid uses M1 and M2 rails, M5 vertical straps and M6 horizontal
straps, which are its supply pins. The top adds M7 straps over the whole die
except the keep-out, and M6 in its own column. Its supply pins are on M7. The
3% static IR-drop limit is shared out as 1.0% in a partition and 2.0% in the
top, because the drops of the two levels add.

Clocking
--------

``clk`` enters on the east edge just south of the PLL keep-out, where the PLL
drives it, and reaches each partition's ``clk`` pin on its east edge. Inside
a partition the tree is built by the flow from the east pin. The SRAM clock
pins are taken off the tree before clock-tree synthesis and hung on the
register tree afterwards, so that the macros are not clocked early on a tree
of their own. The correlator's sixteen gated groups each sit behind one
``ICGx1``, which the tree treats as a gated branch.

``ring_clk`` clocks only the ring node and register file in the top's column.
Every signal between the two clocks crosses through a two-stage synchronizer
under a four-phase handshake, and those paths are bounded by
``set_max_delay -ignore_clock_latency`` with no hold check.

Timing budgets at the partition boundary
----------------------------------------

Every partition port is registered on both sides, so each boundary path is
one register-to-register hop across the wire between a partition's east pin
and the top's column. The partition's own budgets (input and output delay as
a share of the 943 ps period) are derived from the top's floorplan in
``signoff/vca_stripe.toml``.

Spare cells
-----------

This section is the plan for spare cells in the base of both levels. It is
not built yet. The releases up to 1.0.1 have no spares, and the figures below
come from the release 1.0 build (``make signoff`` of ``e4bf0e3``), read from
its routed databases.

A change that comes after the base masks are made (revision C waits for the
customer's recipe approval) must then need only metal and via masks. Spare
gates and flops placed in the base make that possible, because the change
only reconnects them and no cell is added, removed, moved or resized.

What a late change needs
~~~~~~~~~~~~~~~~~~~~~~~~

Two changes of this project show the size:

* revision B adds eight ``XOR2x2`` gates in the partition's accumulator merge
  logic, all within 5 um of each other around x = 111 um, y = 50 um, on a
  one-cycle path;
* revision C adds 23 cells at the top of the present layout. Three are
  flops (``ctrl[12]`` and its snapshot on ``ring_clk``, the core copy on
  ``clk``) and 20 are gates (``OR4``, ``OR3``, ``OA211``, ``AO211``,
  ``AO21``, ``OA21``, ``AND2``, ``NAND2``, ``NOR2``, inverters, two buffers,
  a hold cell). Sixteen gates are placed within 35 um of x = 245 um,
  y = 260 um beside the ring node and register file, and four beside the
  class SRAM at x = 255 um, y = 80 um. The number of copied buffers depends
  on the layout (release 1.0 had one, and 21 cells with no hold cell).

Mapped onto the two-input gates below, revision C's 20 gates come to 29
(five ``NAND2``, five ``NOR2``, twelve inverters, two ``AO21``, two
``OA21``, two buffers, a hold cell). So a change of this kind needs two or three clusters of
about 20 gates within reach, and flops of the right clock where its
registers are.

The mix of one cluster
~~~~~~~~~~~~~~~~~~~~~~

A cluster is 23 cells in three adjacent rows, LVT like the rest of the
logic. Widths are from the kit's LEF, and a row is 0.27 um high.

======================  =====  ===========  ======================================
cell                    count  width (um)   serves as
======================  =====  ===========  ======================================
``NAND2x1``             3      0.324        NAND, AND with an inverter, OR of
                                            inverted inputs
``NOR2x1``              3      0.324        NOR, OR with an inverter
``XOR2x2``              2      0.594        XOR, parity, compare
``XNOR2xp5``            1      0.486        XNOR, equality
``INVx1``               3      0.162        inverter, select of a mux
``BUFx2``               2      0.270        buffer, repeater on a longer wire
``AO21x1``              1      0.324        AND-OR
``AO22x1``              2      0.486        AND-OR, and with an inverter on
                                            the select the 2:1 mux (the kit's
                                            library has no mux cell)
``OA21x2``              1      0.378        OR-AND, a register's enable and
                                            reset
``TIEHIx1``             1      0.162        constant 1 for a changed input
``TIELOx1``             2      0.162        each ties at most 21 of the
                                            cluster's spare inputs and flop D
                                            pins, and gives a changed input 0
``SDFHx1``              2      1.350        scan flop of the cluster's clock
======================  =====  ===========  ======================================

That is 9.5 um of row and 2.57 um2 per cluster, about 3.5 um wide in three
rows. The four clusters beside the top's ring node and register file hold
two more ``SDFHx1`` on ``ring_clk`` (25 cells, 3.30 um2). No other cluster
holds a ``ring_clk`` flop, since ``ring_clk`` has leaves only there.

The gates are fast enough for a one-cycle path (``XOR2x2`` takes 68 ps at
SS where ``XOR2xp5`` takes 134 ps). A change of revision B's kind would
still want gates next to the merge logic, and revision B stays an all-layer
change in any case, because it belongs to the next stepping.

Number and place
~~~~~~~~~~~~~~~~

The logic area of a level is its core less the macros with their 2 um halo
and the top's keep-out with its 2 um row cut. At the top it is also less
everything west of the partitions' east edge plus halo, that is the
partitions, the channels and the west pin margin. The clusters stand on a
rectangular grid over the core, one at the center of each grid cell. We aim
at about 1.5% of the level's cells (taps and fill left out).

Reach is measured as route distance: the shortest path along the routing
grid that goes around macros, halos and the keep-out, since a change held to
M1 to M4 cannot cross a macro. A cluster must sit with its whole footprint
in the logic area. A grid point where it cannot moves to the nearest site
where it can, and where any point of the logic area is still out of reach,
a cluster is added at the site nearest to the farthest point.

==============  ========  ===========  ==========  ============  ==========  ==========  ===========
level           cells     logic area   grid        pitch (um)    clusters    spare       worst
                          (um2)                    x by y                    cells       route (um)
==============  ========  ===========  ==========  ============  ==========  ==========  ===========
``vca_stripe``  35,899    13,583       8 x 3       25.5 x 29.7   25          575, 1.60%  28.5
``natron_vca``  23,287    18,605       2 x 9       27.0 x 45.0   18          422, 1.81%  39.0
==============  ========  ===========  ==========  ============  ==========  ==========  ===========

In the partition the grid points that fall in the row buffers, map SRAMs and
banks move north or sideways by up to 7 um, and one cluster is added in the
8 um channel between banks 1 and 2 (x = 128.3 um), which no grid point
reaches around the banks. At the top the two southern grid points move into
the strip west of the candidate SRAMs and the gap between them, and the
northeast one moves south of the keep-out. The top's grid has two columns
because its logic area is one column 54 um wide. Four of its clusters
(x = 229.8 and 256.7 um, y = 248.6 and 293.6 um) lie where the 847
``ring_clk`` flops lie (x = 224 to 269 um, y = 242 to 306 um) and hold the
two ``ring_clk`` flops more.

In a straight line no point of the logic area is then farther than 21.4 um
from a cluster's center in the partition and 26.7 um at the top. Revision C's
cells, at their placed positions of 1.0, lie 12 to 21 um from the nearest of
the four ring clusters (72 gates, 8 ``ring_clk`` and 8 ``clk`` flops between
them) and 11 to 13 um from the cluster at x = 256.7 um, y = 68.6 um beside
the class SRAM. Revision B's XOR gates have three clusters within 30 um.

The floorplan check counts the spares by kind against this table and holds
three things. Every point of the logic area lies within the level's worst
route distance plus 1 um (29.5 and 40.0 um) of a cluster's center. Every
cell of a cluster lies within 5 um of the cluster's planned center. Every
``ring_clk`` spare flop lies inside the ring region. It is seen to fail on a
placement without spares and on one with a single cluster taken out.

Area and utilization: 25 clusters add 64 um2 to the partition's 18,187 um2
core, which takes its utilization at placement from 46.0% to about 46.4%,
inside the floorplan check's 46% plus or minus 2 points. The top's clusters
add 49 um2 to a column whose cells fill about 19% of its logic area.
Outline, pins, macros and the power grid do not change, and the RTL stays
frozen.

Insertion
~~~~~~~~~

The placement stage (``flow/scripts/place.tcl``) inserts the clusters right
after global placement and before the scan chains are stitched, on both
levels. It finds the logic area by query from the floorplan (core, macros
and their halos, placement blockages, the partitions' instances at the top),
and detailed placement then legalizes every cell. CI's floorplan check on the
placed partition therefore sees the spares.

* Every input of a spare gate and the D pin of every spare flop go to one of
  the cluster's two ``TIELOx1``. Outputs stay open. The gates and the tie
  cells are ``dont_touch``, so repair and buffer removal leave them.
* Spare flops are not ``dont_touch``, because a ``dont_touch`` flop stops the
  tree builder. Their clock pins join the net of their clock (``clk``, or
  ``ring_clk`` in the four ring clusters) before the tree is built, so the
  tree hangs them on leaves of their domain, and their scan enable joins
  ``scan_en``.
* The chains are stitched with the spare flops in them, in the chain of their
  clock and later in clock-leaf order, so manufacturing test covers them and
  a spare flop that becomes a register is already in a chain. The
  partition's four chains grow by 12 or 13 flops each, the top's
  ``ring_clk`` chain by 8 and its three ``clk`` chains by 12 each. Scan
  shift goes through every chain, spare flops included.

The spare flops add 50 clock sinks to the partition's 7,220 flops and 44 to
the top's 3,879.

Revision C on the spares
~~~~~~~~~~~~~~~~~~~~~~~~

On revision B's top of the new base, revision C maps its changed logic onto
the spare kinds of the table, picks for each mapped gate a free spare of its
kind near the logic it serves, and reconnects. It names each spare used and
its distance from the cell it stands for at 1.0, and
``make -C flow eco-count-c`` reports 0 cells added or moved.

The new registers are spare flops of their domain, already on their clock
leaves and in their chains. They are made as at 1.0. ``ctrl[12]`` has a
synchronous reset and a write enable, and the snapshot and the core copy
have an enable and no reset. Each enable recirculates ``QN`` through spare
gates, since the flops have only ``QN`` and sit on ungated leaves. None has
a clock gate or an asynchronous reset, because no scan flop of the design
has one.

``ctrl[12]`` and its snapshot use the ``ring_clk`` flops of the ring
clusters. The core copy drives the class SRAM's ``ce_in`` and ``we_in``, so
it is the ``clk`` flop of the cluster at x = 256.7 um, y = 68.6 um beside the
SRAM, and the path into the SRAM stays about 15 um long. Its minimum delay at
FF is then about 57 ps against the SRAM's 50 ps hold and 8 ps of
uncertainty, so a spare ``BUFx2`` of that cluster goes into the path if
sign-off needs it. The long wire, about 180 um from the snapshot to the core
copy, is the crossing from ``ring_clk``, which is bounded at 943 ps without
clock latency and has no hold check. It is driven through the spare
``BUFx2`` of the clusters on its way (x = 256.7 um, y = 203.6, 158.6 and
113.6 um), 45 um apart, which keeps each stage inside the 320 ps slew limit.

The change is routed on M1 to M4 with V1 to V3, since standard-cell pins are
on M1 and the SRAM's pins on M4. Its sign-off configuration keeps
``base_layers`` under ``[frozen]`` with ``ports``, ``pins``, ``pin_order``,
``outline``, ``placement`` and ``clock_tree`` and no ``except`` entry. It
holds every layer from V4 up (V4, M5, V5, M6, V6, M7, V7, M8, V8, M9, V9 and
Pad) under ``layers``, and its start is revision B's final top of the new
base, fill included.

The router must not touch anything else. An ECO that destroys and reroutes
every touched net would take their M5 and M6 segments with it, and the
router also moves neighbouring nets. So the change is routed in a scratch
session from the DEF, with every net but the changed ones made special and
kept as its shapes, only the changed nets routed with M4 as their top layer,
and their wiring spliced into the revision's DEF. No fill is removed and no
detailed placement runs. Before routing, a script lists each touched net as
a tap (a new load on an existing net) or a cut (a pin taken off it), with the
layers of its old wiring there. A tap or cut that needs V4 or above stops the
script with the net's name. The record gives the masks that change (M1 to M4
and V1 to V3, as far as the routing uses them) and why each one is needed.

If a part of revision C cannot be made from spares within reach at the clock
period, the cause is recorded and the all-layer script stays the revision.
