Partition clock tree, routing and GDS
=====================================

The partition was taken from its placement (RTL ``aec2f53``) through the
clock tree, global and detailed routing, fill and GDS with the flow at commit
``bd52297`` (``make -C flow stripe``, eight to ten threads). Figures at the
tree and at global route are from estimated parasitics, the final ones from
extraction (``6_final_func.rpt``).

Clock tree and hold
-------------------

The tree builder put the sixteen correlator clock gates and the other gates
on a macro tree of their own, and after the tree the free registers spread
from 330 to 393 ps at SS. Scan paths run from one flop's QN straight into the
next flop's SI, so every pair of neighbours in a chain whose leaves differ by
more than a clock-to-output fails hold at FF. The first repair found 5,943
endpoints, most of them SI pins::

  [INFO RSZ-0046] Found 5943 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6349 hold buffers.
  [ERROR DPL-0036] Detailed placement failed.

That run asked for a 12 ps margin. With 4 ps and the kit's HB delay cells
freed, repair needed 2,226 buffers, but it put several of them on QN nets
ahead of their functional loads, and setup fell to -46.2 ps (an ``HB4xp67`` of
97 ps on ``u_ingress.beat_data[8]`` ahead of the correlator). We then gave
each failing SI pin a delay cell of its own before calling repair for the
rest (``flow/scripts/cts_repair.tcl``).

=====================================  ==========  ========  ============
tree and repair                        setup (ps)  hold (ps)  hold cells
=====================================  ==========  ========  ============
tree only                              -37.0       -39.1     0
repair_timing, 12 ps margin            not legal   not legal 6,349
repair_timing, 4 ps, HB cells          -46.2       +1.8      2,226
own SI delay cells, then repair        +11.7       +1.3      1,978 + 470
=====================================  ==========  ========  ============

``-balance_levels`` gave the same tree, and ``-no_insertion_delay`` a worse one
(gated flops 146 ps later than free ones, 2,491 hold endpoints), so the stock
options stand.

Routing
-------

Global routing used 17.7% of M2 to M6 with no overflow, and after repair
setup stood at +9.5 ps and hold at +3.7 ps. Detailed routing took 41 minutes
at ten threads and ended with no violation (362,441 vias). The final database
with extracted parasitics gives, in mode ``func``:

==========================  ===================================
figure                      value
==========================  ===================================
setup WNS, SS               +37.7 ps
hold WNS, FF                -3.3 ps (TNS -13.0 ps)
clock latency at SS         145 to 286 ps (gates to registers)
router violations           0
==========================  ===================================

The hold misses are nine endpoints, six of them ``cfg_map_data_q`` flops
right behind their east-edge ports, one SRAM address pin and two SI pins.
They are left to an ECO on the routed database.

The views for the top were written from the routed database with its
parasitics, one corner per session. The clock pin's tree path is 263.6 ps at
SS, 201.3 ps at TT and 165.7 ps at FF.

The paths into the accumulator's bank select, which revision B lengthens,
keep +148.4 ps of setup slack at SS on the routed database with its extracted
parasitics (``slot_bank[7]``), against the 100 ps they must keep.

A first hold ECO on the routed database (read the database, extract, repair
hold with a 3 ps margin, legalize only the 46 new cells, remove the wires of
their 92 nets, incremental global route, detailed route) was stopped: the
detailed router took up every net again and stood at 358,542 violations at
40% of its first pass. The hold misses above stay open until an ECO that
keeps the other nets' guides works.
