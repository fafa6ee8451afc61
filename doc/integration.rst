Chip integration notes
======================

The image computer carries two Natron-VCA analyzers, one per electron
column. Each is one hard block, ``natron_vca``, 271.30 x 407.16 um, which
holds four hardened ``vca_stripe`` partitions and the top's own logic column.
The column PLL sits in a 35 x 35 um keep-out in the block's northeast corner
and drives ``clk`` at the pin just south of it. These notes are for the
engineer who places the block on the chip and times and checks it there.

Every figure below comes from the build of release 1.0, one ``make
signoff`` of commit ``e4bf0e3`` from an empty build folder in which all six
configurations passed sign-off (``runs/release.rst``), unless it names
another run. Its partition database is byte for byte the one of flow
``6bd2cd9`` (SHA-256 ``8386d87a...``), so the partition's figures of that
flow still hold, and its top and revisions have the DEF and netlist of the
first release run (``d4d822f``), whose figures this build repeated exactly.

Release 1.0.1 (``853b677``, ``runs/release_1_0_1.rst``) is the same design,
built and signed off by a ``make signoff`` that waits for each partition's
verdict before its top's; its run had signed off the base levels and the
revisions' partitions, but not yet the revisions' tops. Its partitions are
byte for byte those of release 1.0. Its
top's layout differs from the clock tree's detailed placement on, so its
top's figures differ a little: setup +21.2 ps at SS and hold +0.2 ps at FF in
sign-off (release 1.0: +16.2 and +0.4 ps), the same IR drop, and power as in
the table below. Its hand-off views and their read-back are in its record.

Hand-off views
--------------

``make handoff`` writes the views of the base design and of revisions B and C
at both levels into ``build/handoff/REVISION/LEVEL``, with ``REVISION`` one
of ``base``, ``revision_b`` and ``revision_c``. ``make handoff-vca_stripe``
and ``make handoff-natron_vca`` make the base at one level. The chip needs
the ``natron_vca`` folder. The ``vca_stripe`` folder of the same revision is
needed only for flat timing or LVS through the partitions, because the top's
netlist instantiates ``vca_stripe`` four times as a block.

=============================  =====================================================================
file                           contents
=============================  =====================================================================
``LEVEL.gds``                  layout streamed from the final DEF with the kit's cell layouts; the
                               top's holds the partition's layout
``LEVEL.lef``                  abstract with signal pins, supply pins and obstructions over the
                               outline on every layer in use, the PLL keep-out left free
``LEVEL_slow.lib``             timing model at SS (0.63 V, 100 C)
``LEVEL_typical.lib``          timing model at TT (0.70 V, 25 C)
``LEVEL_fast.lib``             timing model at FF (0.77 V, 0 C)
``LEVEL.v``                    netlist without fill, tap and end-cap cells, no supply ports
``LEVEL.spef``                 parasitics of the routed level
``LEVEL_func.sdc``             constraints of mode ``func``
``LEVEL_shift.sdc``            constraints of mode ``shift``
``MANIFEST``                   SHA-256 of every file above, the commit of the scripts and the
                               SHA-256 of the database that the views come from
=============================  =====================================================================

The Liberty views are written by OpenROAD's ``write_timing_model``, one
session per corner, with the clock pins undriven, so their arcs start at an
ideal edge on the pin. They carry timing only, no power. Each view's
``min_clock_tree_path`` and ``max_clock_tree_path`` give the insertion delay
for the chip's clock tree to balance against.

The kit has a single extraction rule set, so the flow writes one SPEF, which
serves every corner. The SRAMs (``fakeram7_256x32``, ``fakeram_256x64``,
``fakeregfile_128x64``, ``fakeram7_64x28``) come from the kit as abstracts
without layout, so the GDS holds them as empty cells of those names.

The SDC files are plain SDC written by OpenSTA from ``constraints/LEVEL.sdc``
on the routed level, in ps and fF. The source file holds the reason for
every exception. Each port delay names a register clock pin inside the block
as its ``-reference_pin`` (see Port budgets), so the files are read with the
block's netlist and SPEF. Read back in OpenSTA with the kit's SS libraries,
the partition's ``func`` file gives the worst setup slack of its sign-off
run (+42.4 ps setup at SS, +2.5 ps hold at FF), and the top's gives +17.1 ps
setup at SS and +0.4 ps hold at FF, the flow's own extracted figures for the
top (``scripts/handoff_readback.tcl`` on the release build's hand-off,
``runs/release.rst``).

The manifest's database hash is the one that a sign-off report lists among
its inputs, so a hand-off folder can be matched to the run that signed it
off.

Pins
----

Signal pins are 0.2 x 0.024 um on M4 at the east and west edges and
0.024 x 0.2 um on M5 at the south edge, each centered on a routing track.
Bit 0 of a bus is its southernmost pin on the east and west edges, and its
easternmost on the south edge. Positions are pin centers, from the block's
southwest corner.

``natron_vca``, 361 signal pins, from its hand-off LEF of the release build:

==============================================  =====  ============  =====  ======================
pins                                            count  edge          layer  position (um)
==============================================  =====  ============  =====  ======================
``clk``                                         1      east          M4     y = 370.14
``ring_clk``, ``ring_rst_n``, ``rst_n``         3      east          M4     y = 311.77 to 310.81
``ring_id[3:0]``                                4      east          M4     y = 308.89 to 310.33
``ring_in_*``                                   51     east          M4     y = 284.41 to 308.41
``ring_out_*``                                  51     east          M4     y = 259.93 to 283.93
``cand_valid``, ``cand_ready``                  2      east          M4     y = 117.37, 116.89
``cand_data[63:0]``                             64     east          M4     y = 86.17 to 116.41
``pix0_*`` (valid, line, tile, ready, data)     36     west          M4     y = 346.91 to 363.71
``pix1_*``                                      36     west          M4     y = 245.68 to 262.48
``pix2_*``                                      36     west          M4     y = 144.44 to 161.24
``pix3_*``                                      36     west          M4     y = 43.16 to 59.96
``scan_en``                                     1      south         M5     x = 205.69
``scan_in[19:0]``                               20     south         M5     x = 206.17 to 215.29
``scan_out[19:0]``                              20     south         M5     x = 215.77 to 224.89
==============================================  =====  ============  =====  ======================

Pins on one edge stand 0.48 um apart. Each ``pixN_`` group sits level with
the pixel pins of ``u_stripeN``, so the front end's stream for stripe N
enters straight into its partition.

``vca_stripe``, 422 signal pins, from its LEF of flow ``6bd2cd9``:

==============================================  =====  ============  =====  ======================
pins                                            count  edge          layer  position (um)
==============================================  =====  ============  =====  ======================
``corr_valid``, ``corr_tile``, ``corr_cx``,     17     east          M4     y = 78.64 to 81.71
``corr_cy``
``corr_sum[215:0]``                             216    east          M4     y = 37.16 to 78.44
``ofs_x[9:0]``, ``ofs_y[9:0]``                  20     east          M4     y = 33.32 to 36.97
``clk``                                         1      east          M4     y = 33.13
``rst_n``                                       1      east          M4     y = 32.94
``cfg_*``                                       77     east          M4     y = 18.16 to 32.75
``sts_*``                                       5      east          M4     y = 17.20 to 17.96
``drn_valid``, ``drn_ready``, ``drn_data``      40     east          M4     y = 9.52 to 17.00
``pix_valid``, ``pix_line``, ``pix_tile``,      36     west          M4     y = 37.21 to 54.01
``pix_ready``, ``pix_data[31:0]``
``scan_en``, ``scan_in[3:0]``, ``scan_out``     9      south         M5     x = 193.31 to 197.15
==============================================  =====  ============  =====  ======================

East pins of the partition stand 0.192 um apart, the others 0.48 um. The
partition is 206.28 x 91.26 um. ``corr_sum`` is 216 bits wide because
``N_SHIFT`` is 9.

Power grid
----------

Both levels have one supply, ``VDD`` and ``VSS``. The partition's grid has
M1 and M2 rails on every row, vertical M5 straps (0.12 um wide, 5.4 um
pitch) and horizontal M6 straps (0.288 um wide, 5.4 um pitch), and the M6
straps are its supply pins (17 each, from x = 1.08 to 205.20 um). The SRAM
supply pins on M4 connect to the M5 straps.

The top repeats that grid in its own column and adds vertical M7 straps over
the whole die (0.544 um wide, 10.8 um pitch), which are its supply pins
(25 each). The M7 straps meet the partitions' M6 pins through V6 arrays.
Three straps of each net stop at y = 372.09 um, south of the keep-out. The
chip connects its grid to the M7 straps from M8 and above. Nothing of ours
lies on M8 or M9.

The IR-drop limit of 3% per rail is shared out between the levels, because
their drops add: 1.0% for the partition and 2.0% for the top, each measured
from its own supply pins. The chip's drop down to the top's M7 pins is not
part of it.

=========================  ==============  ==============  =======================================
level                      VDD             VSS             run
=========================  ==============  ==============  =======================================
``vca_stripe``             0.70%           0.74%           sign-off run on the release build
``natron_vca``             1.81%           1.82%           sign-off run on the release build
sum                        2.52%           2.56%           ``make ir-drop-share`` on those runs
=========================  ==============  ==============  =======================================

Power comes from the sign-off power analysis at the activity of the bench's
sustained workload, at TT. The specification gives each SRAM an analysis
power per instance (``[power.macro_mw]`` in ``signoff/vca_stripe.limits.toml``
and ``signoff/natron_vca.limits.toml``):

======================  ========  ==============  =============  ============
SRAM                    mW each   per partition   top's own      in the block
======================  ========  ==============  =============  ============
``fakeram_256x64``      1.2       2               2              10
``fakeram7_256x32``     0.7       2                              8
``fakeregfile_128x64``  0.6       4                              16
``fakeram7_64x28``      0.3                       1              1
======================  ========  ==============  =============  ============

That is 6.2 mW per partition and 2.7 mW in the top's column, 27.5 mW in all.

The kit's SRAM views carry internal and leakage power of their own, and
sign-off adds each SRAM's specified power to the power of its Liberty view.
At the workload's activity the views give 5.84 mW for each 128x64 register
file and about 2.99 mW for each 256x64 and 256x32 SRAM and for the 64x28 one,
so sign-off's figure lies well above the figure at the specified SRAM powers
alone. Both follow, as ``make power-figures`` (``scripts/power_figures.py``)
derives them from the ``power/instances.tsv`` tables of the base levels'
sign-off runs of release 1.0.1; the script fails if a table is missing
or has a line that it cannot read, or if the table and the specified powers
do not add up to the run's figure.

======================  ==========  ==========  ==========  ========  =================
mW                      standard    SRAM        SRAM        sign-off  at the specified
                        cells       views       specified             SRAM powers
======================  ==========  ==========  ==========  ========  =================
``vca_stripe``          12.42       35.29       6.20        53.91     18.62
``natron_vca``, own     7.57        8.95        2.70        19.21     10.27
whole block                                                 234.86    84.76
======================  ==========  ==========  ==========  ========  =================

The whole block is the top's own logic and SRAMs and four partitions, each
counted with its partition's sign-off figure. Release 1.0's runs gave the
same figures within 0.01 mW. The static IR drop above was
analyzed by sign-off at its own power, with the SRAM views' power, so the
current is the higher of the two and the drops bound those at the specified
SRAM powers from above.

PLL keep-out
------------

The northeast corner from x = 236.30 to 271.30 um and y = 372.16 to
407.16 um holds no instance of ours and no wire or via on M1 to M7. The
floorplan stage places a hard placement blockage and routing obstructions on
M1 to M7 there and cuts the rows short 2 um west of it, and the layout check
found nothing in it on the release build's top (``scripts/check_layout.tcl``,
55 checks, none missed).
The top's LEF leaves the corner free of obstructions on every layer, so the
PLL abstract can be placed and routed there. The kit's technology LEF defines
no overlap layer, so the outline in the LEF stays the full rectangle, and
the chip's placement must allow the PLL inside it.

Clocks
------

============  ============  ======================  ===========  ============  ==============================
clock         pin           where                   ``func``     ``shift``     relation
============  ============  ======================  ===========  ============  ==============================
``clk``       ``clk``       east, y = 370.14 um     943 ps       10 ns         driven by the column PLL
``ring_clk``  ``ring_clk``  east, y = 311.77 um     8 ns         10 ns         asynchronous to ``clk`` in
                                                                               ``func``, in phase with it in
                                                                               ``shift``
============  ============  ======================  ===========  ============  ==============================

Both modes carry 28 ps of setup and 8 ps of hold uncertainty on each clock.
Every path between the two clocks goes through a two-stage synchronizer or
is data held stable by a four-phase handshake, and the SDC bounds them with
``set_max_delay -ignore_clock_latency`` at 943 ps and no hold check. These
paths lie inside the block. The partitions have ``clk`` alone.

The insertion delay is the mean clock arrival at the registers from the
block's clock pin, midway between early and late with 5% OCV, with an ideal
edge at the pin:

==========================================  ========  ========  ========  ================================
clock pin                                   SS        TT        FF        run
==========================================  ========  ========  ========  ================================
``vca_stripe/clk``, mean                    220.4     169.0     139.0     views of flow ``6bd2cd9``
                                                                          (``vca_stripe_CORNER.latency``)
``vca_stripe/clk``, earliest to latest      197.7 to  153.6 to  127.6 to  the same views' clock tree
                                            244.4     191.1     160.4     path
``natron_vca/clk``, mean                    465.1     352.2     288.1     views of the release build's top
                                                                          (``natron_vca_CORNER.latency``)
``natron_vca/ring_clk``, earliest to        99.9 to   76.0 to   62.1 to   the same views' clock tree
latest                                      117.1     89.3      73.5      path
==========================================  ========  ========  ========  ================================

All figures are in ps. With the SDC's ``BUFx2`` driving cell on the clock
port the partition's mean is 278.1 ps at SS, 201.8 ps at TT and 159.7 ps at
FF, with a spread of 34.0, 28.3 and 26.3 ps across its 7,220 registers and
a worst leaf slew of 29.0 ps at SS (``scripts/clock_report.tcl`` on flow
``6bd2cd9``, ``runs/stripe_closure.rst``). Inside the top, each partition's
clock pin is placed by the top's tree so that the partition's registers lie
25 ps ahead of the top's own. On the release build's routed top at SS the
partitions' earliest registers lie 40.4 to 46.4 ps and their latest 0.3 to
6.3 ps from the mean of the top's own (494.5 ps with the SDC's driving cell,
leaf slew at most 28.8 ps; ``make clock-report``, ``runs/release.rst``).

Port budgets
------------

Every input and output delay counts from the mean clock arrival at the
block's own registers, not from the clock pin. The SDC names the register
nearest that mean as the reference pin. So the chip times a boundary path
from its own register to a point one insertion delay after the block's
clock pin, and the budget is what the chip may spend outside the block.
Every minimum delay is 0.

``natron_vca``, from ``constraints/natron_vca.sdc``:

========================================  ===========  =========  ============  ============
ports                                     direction    clock      ``func``      ``shift``
========================================  ===========  =========  ============  ============
``pixN_data``, ``_valid``, ``_line``,     in           clk        380 ps        380 ps
``_tile``
``pixN_ready``                            out          clk        380 ps        380 ps
``cand_data``, ``cand_valid``             out          clk        510 ps        510 ps
``cand_ready``                            in           clk        510 ps        510 ps
``ring_in_*``, ``ring_id``                in           ring_clk   3.6 ns        3.6 ns
``ring_out_*``                            out          ring_clk   3.6 ns        3.6 ns
``scan_en``, ``scan_in[18:0]``            in           clk        282.9 ps      3.0 ns
``scan_out[18:0]``                        out          clk        282.9 ps      3.0 ns
``scan_in[19]``                           in           ring_clk   2.4 ns        3.0 ns
``scan_out[19]``                          out          ring_clk   2.4 ns        3.0 ns
``rst_n``, ``ring_rst_n``                 in           own        0, bound      0, bound
                                                                  943 ps        943 ps
========================================  ===========  =========  ============  ============

Scan budgets are 30% of the period of the chain's clock. ``scan_en`` is held
at 0 in ``func`` and at 1 in ``shift`` by case analysis, so its own budget
matters only for its switching between the modes. ``ring_id`` is static and
is timed with the ring inputs. Every input is driven by a ``BUFx2`` and every
output loads 4 fF in the SDC.

``vca_stripe``, from ``constraints/vca_stripe.sdc``, for timing the
partition inside the top:

========================================  ===========  =========  ============  ============
ports                                     direction    clock      ``func``      ``shift``
========================================  ===========  =========  ============  ============
``pix_data``, ``_valid``, ``_line``,      in           clk        410 ps        410 ps
``_tile``
``pix_ready``                             out          clk        410 ps        410 ps
``rst_n``, ``ofs_*``, ``cfg_*``,          in           clk        450 ps        450 ps
``drn_ready``
``corr_*``, ``drn_valid``, ``drn_data``,  out          clk        450 ps        450 ps
``sts_*``
``scan_en``, ``scan_in[3:0]``             in           clk        282.9 ps      3.0 ns
``scan_out[3:0]``                         out          clk        282.9 ps      3.0 ns
========================================  ===========  =========  ============  ============

The partition's pixel budget is the top's 380 ps plus about 30 ps for the
top's input buffer and wire to the partition's west edge.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous, active low, and
each enters a two-stage synchronizer of its own clock, so the chip may
assert and release them at any time. Each must stay low for at least 4
cycles of its own clock with that clock running (specification, section
Resets). A reset ends two cycles of its clock after its pin rises, and
``pixN_ready``, ``cand_valid`` and ``ring_out_ack`` are 0 from at most 4
cycles after the pin falls until the logic behind them is out of reset.
After a core reset the block clears its accumulators, which takes 128 cycles,
and copies the settings before ``pixN_ready`` rises. Either reset can be
applied alone. A core reset keeps the ring's registers, and a ring reset
leaves the core running.

The partitions' ``rst_n`` is synchronous and comes from a register of the
top, so it is timed like any other input.

Scan
----

Every flop is an ASAP7 scan flop with an inverted output only, so a chain
with an odd number of flops inverts. Shift runs at 10 ns on both clocks, in
phase, with ``scan_en`` at 1. The 20 chains come out on ``scan_in[19:0]``
and ``scan_out[19:0]`` at the south edge. Their lengths are those of the
routed netlists of the present layout, as the scan shift simulation
(``tests/scan_shift/run.sh``) traces them:

==========  ================  ===========  ======  =========
chains      owner             clock        flops   output
==========  ================  ===========  ======  =========
0 to 3      ``u_stripe0``     clk          1,805   inverted
4 to 7      ``u_stripe1``     clk          1,805   inverted
8 to 11     ``u_stripe2``     clk          1,805   inverted
12 to 15    ``u_stripe3``     clk          1,805   inverted
16, 17      top               clk          1,011   inverted
18          top               clk          1,012   upright
19          top               ring_clk     847     inverted
==========  ================  ===========  ======  =========

Chain ``4S + i`` runs through ``scan_in[i]`` and ``scan_out[i]`` of
``u_stripeS``. Revision C adds one flop, ``core_settings[11]``, to chain 18
(1,013, inverted) and two to chain 19 (849, inverted). No chain ends on a
synchronizer's first stage, and every clock gate is open while ``scan_en``
is 1.

Revisions
---------

Both revisions are ECOs on the routed databases, with the floorplan, pins,
SRAMs, power grid and clock tree frozen, so the LEF of each level keeps its
pins, outline, keep-out and supply pins. The function behind them is in the
late-changes document (``eco/README.rst``).

==============  ==================================================  ===========================================
revision        what changes                                        what the chip sees
==============  ==================================================  ===========================================
``base``        nothing                                             the views above
``revision_b``  bank select in every partition becomes              the partition's GDS, netlist, SPEF and
                ``contact[1:0] ^ c[1:0]``, and the drain rebuilds   timing views change. The top's netlist and
                the contact ID to match, at most 300 cells added    SPEF stay the base's, and its GDS and
                or moved in the partition                           Liberty follow the new partition. Records
                                                                    on ``cand_`` are unchanged for the same
                                                                    image, and only stall cycles can differ
``revision_c``  ``CTRL`` bit 12 ``freeze_flagged`` becomes          the top's GDS, netlist, SPEF and timing
                read-write and stops flagged contacts from          views change. Two flops join the
                updating their class mean, on revision B's          ``ring_clk`` chain and one a ``clk`` chain
                partition, at most 200 cells added or moved         of the top, so those chains grow
                at the top
==============  ==================================================  ===========================================

With ``freeze_flagged`` at 0, revision C behaves as revision B, and the bit
is set through the register ring like any other ``CTRL`` bit.

Revision B changes the throughput only where two updates of one beat would
hit the same accumulator bank. The column term of its bank select separates
only beats that cross a cell edge, so it helps a map whose contacts crowd
against the cell boundaries and does little for contacts of one cell that
share ``contact[1:0]``. On the late-changes document's ``clustered`` map,
lines 16 to 47, the partition runs at 12.56 pixels per cycle against 12.21
for the base (10,432 against 10,732 cycles for 8,192 beats). A map with no
bank conflicts runs at 16 pixels per cycle under both, which the
``workload`` and ``dense`` cases show. The chip's throughput budget should
therefore be set from the contact maps it will scan, not from the 16-pixel
figure alone.
