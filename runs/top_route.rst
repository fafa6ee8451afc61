Top clock tree, routing and GDS
===============================

The top was built on the routed partition's views (``runs/stripe_route.rst``)
from its placement through the clock tree, global and detailed routing, fill
and GDS, with the flow at commit ``3277241`` and the SLVT fillers of
``final.tcl`` added afterwards. Its placement was made with views of the
partition at global route; the views were renewed from the routed partition
before the top's tree was built, and the partition's LEF did not change.

Step keeper fence
-----------------

The worst paths of the top run from the ``pixN_valid`` ports on the west edge
into the step keeper, which answers within the cycle. After the first tree
they missed by 94 ps, 300 um of wire being most of it. We fenced the step
keeper into the west margin beside the middle channel for global placement
(the detailed placer crashed on the fence, so it was removed before
legalization). Its flops then sat 200 um from any other register, and the
tree reached them 300 ps after the column's registers::

  clk flops 3032 min 600.6 p10 617.1 median 673.4 p90 805.6 max 975.3
                                   (u_step_keeper/lead[1][0])

The fence was taken out again. Left to the placer, the step keeper settles at
the east end of the middle channel, next to the column.

Partition clock pins
--------------------

The tree builder balances each partition's clock pin with the tree path of
its Liberty view (263.6 ps at SS) against the top's registers. At global
route the partitions' registers came out up to 130 ps before the top's mean
on ``u_stripe0``, whose ``pix_valid`` pin then missed by 75.4 ps. The global
route stage now puts BUFx8 cells ahead of each partition's clock pin until its
registers lie within 15 ps of the top's mean (``flow/scripts/grt.tcl``)::

  Partition clock: u_stripe0/clk 1 buffers, registers 9.2 ps from the top's mean
  Partition clock: u_stripe1/clk 0 buffers, registers -9.0 ps from the top's mean
  Partition clock: u_stripe2/clk 0 buffers, registers -21.1 ps from the top's mean
  Partition clock: u_stripe3/clk 2 buffers, registers -4.0 ps from the top's mean

============================  ==========  ========  ==================
stage                         setup (ps)  hold (ps)  note
============================  ==========  ========  ==================
placed                        +6.1        -16.1     ideal clocks
tree, before repair           -75.5       -70.2
tree and repair               -39.6       -12.3     208 SI delay cells
global route, first           -75.4       +4.2      no pin buffers
global route, pin buffers     -46.0       +4.1      0 overflow, 7.7%
routed and extracted          -1.9        -3.9      0 router violations
============================  ==========  ========  ==================

Detailed routing took 23.5 minutes at twelve threads (212,535 um of wire,
228,745 vias). With extracted parasitics the one setup miss is
``u_stripe0/pix_valid`` (-1.9 ps), and hold misses by up to 3.9 ps on one SI
pin of the drift tracker and four data pins of the candidate SRAMs. Both are
left to an ECO on the routed database.
