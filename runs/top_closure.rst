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

Detailed route, ECO stage and final
-----------------------------------

Detailed routing of this top took 44.6 minutes at 6 threads (while other
runs shared the machine) and ended with no violation after the third pass
(6,242 after the first). On the extracted parasitics of the routed database
the ECO stage found setup +21.7 ps and hold +0.4 ps in mode func, with no pin
over the slew or capacitance limit (``5_3_eco.rpt``).

The first ECO run still mended with margins: hold below 1 ps (one delay cell
ahead of a candidate SRAM data pin at +0.4 ps) and slew within 10% of the
limit (one buffer upsized). Its router stopped at a flip-flop's SE pin that
the new cell left without an access point (DRT-1231), took that net up and
ran again in the same session, and the second run ended after 64 passes and
about 45 minutes with 53 spacing violations on M1 and M2 between untouched
clock nets and the rails, at x = 217 to 219 um. The stage failed as it
should. Two changes came of it:

- The ECO mends only real misses (hold below 0, setup below 0, slew or
  capacitance over the limit). The 10% slew margin applies only once some
  other miss makes a reroute necessary. Every reroute costs the detailed
  router's passes over the whole die.
- A pin without access point no longer leads to a second detailed route in
  the same session. Its net is written to ``5_3_eco_access.txt`` and the
  stage fails, and make runs the stage once more in a new session, which
  takes the net up from the start. This path has not been run yet.

With nothing to mend, ``5_3_eco.odb`` of the top is a copy of
``5_2_route.odb``, as it is in the partition.

Sign-off
--------

On this database ``signoff run signoff/natron_vca.toml`` gave SIGNOFF PASS,
29 passed, in its second full run (``signoff_runs.rst``), with setup
+20.6 ps at SS, hold +0.4 ps at FF and 234.9 mW. The own clock report
(``make clock-report``) puts the top's registers at 495.7 ps mean arrival at
SS with a leaf slew of at most 28.8 ps, and the partition clock pins'
earliest registers 23.8 to 46.1 ps before that mean and their latest ones 0.6
to 22.9 ps after it. A picture of the routed top is ``natron_vca_route.png``.
