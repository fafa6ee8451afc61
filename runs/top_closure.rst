Top closure on the signed-off partition
=======================================

Pixel-side nets through the channels
------------------------------------

The top rebuilt on the partition of flow ``6bd2cd9`` missed setup by
109.5 ps at global route (``top_rebuild.rst``). Its worst paths ran from
``pixN_valid`` at the west edge to the step keeper in the east column, with
one span of some 200 um left unbuffered::

  61.2 1077.0 v wire3309/Y (BUFx24_ASAP7_75t_SL)     at (39.1, 301.9)
 234.2 1311.2 v wire1035/Y (BUFx16f_ASAP7_75t_SL)    at (216.5, 262.4)

Eight nets cross the partition stack: ``pix0_valid`` to ``pix3_valid`` from
the ports and the partitions' ``pix_ready`` outputs, each into the step
keeper and the accept gates beside it. The partitions block M1 to M6, so a
horizontal wire can only pass through the 10 um channels between them. The
resizer buffers such a net on the straight line over the stack, and
legalization then left its buffers at the stack's edges.

The top's placement step (``flow/natron_vca/hooks/place.tcl``, sourced by
``place.tcl`` after global placement) now takes out global placement's buffers
on those eight nets and buffers each along the nearest channel toward the
die's middle: one BUFx6f in the west margin at the channel's height, three in
the channel 51.6 um apart and one in the gap east of the stack. ``pix0`` uses
the channel under ``u_stripe0``, ``pix1`` and ``pix2`` the middle one and
``pix3`` the one over ``u_stripe3``::

  Channel chains: 24 placement buffers removed first
  Channel chains: pix1_valid, 1 loads, 5 buffers at y 203.48

The hook lives in the top's own folder, so that the partition's placement
stamp does not change with it. Since ``place.tcl`` gained the line that
sources it, the partition's stamps were renewed by hand (its placement code
path is unchanged) and its databases kept.

==========================================  ===================  ===================
run (flow)                                  ``a9e2760``          this run
==========================================  ===================  ===================
placement, worst setup / hold (ideal)       not kept             +1.1 / -14.2 ps
tree stage, worst setup / hold              -19.2 / -4.1 ps      -32.9 / -8.7 ps
global route after repair, setup / hold     -109.5 / +1.2 ps     +15.9 / +2.1 ps
step keeper's worst setup, global route     -91.3 ps             +17.8 ps
``u_stripe0/pix_valid``, global route       not kept             +18.5 ps
cells after global route                    not kept             31,034
==========================================  ===================  ===================

The worst setup path at global route now ends at the candidate SRAM's
``ce_in`` (+15.9 ps). The partition clock pins came out 23.6, 31.1, 14.3 and
33.5 ps early (``u_stripe0`` to ``u_stripe3``) against the 25 ps lead, with two
buffers each on ``u_stripe0`` and ``u_stripe3``.
