Top placement
=============

The top is synthesized with ``vca_stripe`` as a black box and placed with the
four partitions as blocks, from views that ``abstract.tcl`` writes of the
placed partition (a LEF, and Liberty at SS, TT and FF, each in a session of
its own corner). The die comes out at 271.30 x 407.16 um (3:2), with the
partitions 8 um in from the west edge and 9.97 um channels between them.
Five runs went into the present settings.

Taps in the PLL corner
----------------------

The keep-out carried a placement blockage and routing blockages on M1 to M7,
but its rows were whole, so ``tapcell`` put end caps there, which no strap
reaches. The supply check of the placement stage stopped the run::

   [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_1499_Right_698/VDD at location (270.162um, 405.810um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The floorplan now shortens every row that runs into the keep-out to end 2 um
west of it, before taps are placed.

scan_en on two clocks
---------------------

scan_en had an input delay on clk and, added, on ring_clk. Its ring_clk
launch then reached the clk flops as a crossing, under the one-period bound::

   u_stripe1/scan_en (vca_stripe)       -918.09 4219.09 -5137.18 (VIOLATED)

scan_en is now timed on clk alone. Its ring_clk loads are a crossing, which
the bound covers, and sign-off holds scan_en constant in both modes anyway.

Keep-out blockage removed with the density cap
----------------------------------------------

``place.tcl`` drops the partition's density cap after global placement, and
picked blockages by a maximum density below 100. A hard blockage reads 0, so
the keep-out's placement blockage went too, which the floorplan check found::

   MISS  placement blockage over the keep-out

Only densities between 0 and 100 are dropped now. No cell had been placed in
the keep-out, because its rows were already cut.

Partition views before the clock tree
-------------------------------------

The first views put 552 ps into the clock pin's ``max_clock_tree_path``: the
partition's clock gates drive their groups unbuffered until the tree is built
(``u_correlator/u_output_gate`` alone reaches 580 ps). With an ideal clock the
top then subtracted that from every output arc::

   1.1   12.4 -394.9 -394.9 ^ u_stripe0/corr_sum[32] (vca_stripe)

The view's arcs already count from the registers' clock, so ``abstract.tcl``
now sets the tree path to zero. The same pin then reads 150 ps, which matches
the partition's own ideal-clock timing. The clock pin still shows the load of
every sink (1,887 fF) until the tree is built.

Top straps inside the partitions' margin
----------------------------------------

The partition's abstract obstructs its core, not the 1.08 um margin around
it, so with no halo pdngen left one top M6 strap and 38 M5 stubs inside the
top edge of ``u_stripe1``, 0.6 um in from its outline. Nothing of the
partition lies there, but the wires belong outside. The partitions' macro grid
now has a 1.5 um halo. Over the partitions there remain the 38 M7 straps and
their 2,584 V6 arrays onto the partitions' M6 pins; before, there were 38 more
arrays, on that M6 strap.

Current placement
-----------------

RTL as of commit aec2f53:

=======================================  ====================================
figure                                   value
=======================================  ====================================
synthesized cells, own logic             22,308 (1,549 ABC buffers, 3,879 flops)
placed cells, own logic                  29,713, of which 4,912 taps and end caps
SLVT cells                               45 (0.2%)
WNS / TNS, flow mode                     +1.9 ps / 0
WNS, func mode                           +1.9 ps (u_step_keeper/hold[1])
hold at FF, ideal clocks                 -7.8 ps (before hold repair)
scan chains                              1,010, 1,011 and 1,011 on clk, 847 on ring_clk
global routing trial                     0 overflow, 7.2% of M2 to M7 used
latest input at a partition pin          339 ps (ofs_y of u_stripe3)
=======================================  ====================================

The worst path of the top starts at ``pix3_valid`` on the west edge, level
with ``u_stripe3`` in the south, and ends at ``u_step_keeper/hold[1]`` in the
channel between ``u_stripe1`` and ``u_stripe2``. After its 380 ps budget it
crosses about 200 um of wire (an input buffer and four repeaters, 270 ps)
and then six gates (``pix_accept`` and the step keeper's compare), 1.9 ps of
slack. This goes to
the RTL owner: the step keeper reads the raw ``pixN_valid`` pins, where the
partitions' registered ``sts_beat`` pulse, one cycle later, would take the pins
out of the path.

What was not checked
--------------------

The partition views are from a placed partition with ideal clocks, so every
boundary figure here is an estimate. The drift tracker, class unit and ring
node were placed by the global placer without regions; the picture shows them
where the plan puts them. Hold, the clock tree and the SRAM clock pins are
left to the clock tree stage.
