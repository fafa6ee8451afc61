Revision B of the stripe partition
==================================

Revision B is made by ``flow/scripts/revision_b.tcl`` on the base partition's
routed database, with ``make -C flow revision-b``. The script starts from the
base's ``5_3_eco.odb``, which for this partition is a byte copy of
``5_2_route.odb`` because the base's timing ECO found nothing to mend. The
final stage, the GDS and the three timing views then come from the base's own
rules, run by a second make whose build folder is ``build/revision_b``. All
figures below come from that one build and from the sign-off run of
``signoff/vca_stripe_revision_b.toml`` on it.

What changed
------------

In the base, bank ``j`` of the merge stage is ``contact[j][1:0]`` and feeds
only the one-hot merge register ``slot_bank[4j +: 4]``. The script finds the
contact bits by their names in the decide register (``decide_beat``, contact
at bit 33 + 5j, column at bit 17 + 4j) and moves every load of a contact bit
whose logic reaches only those four registers onto a new net, driven by an
``XOR2x2_ASAP7_75t_L`` of the contact and column bits. Each of the eight gates
took three or four decode pins and was placed within 1.8 um of their centre.

The base's bank queues hold no ``contact[1:0]``. Synthesis tied those bits to
the bank's number, and the drain arbiter's AND-OR takes them from eight tie
cells. Each queue already holds ``word[4:3]`` (record bits 34:33), so we make
the rebuild ``BANK ^ word[4:3]`` there: each tie pin now takes its bank's head
bit, or the head register's QN where the bank number has a one, and the tie
cells are removed. The bank of a tie is found from the grant that gates it,
matched with the AND term that carries the same bank's record bit. No
register is added.

=====================================  ==========================================================
figure                                 value
=====================================  ==========================================================
cells added                            8 (``XOR2x2_ASAP7_75t_L``)
cells removed                          8 (tie cells)
cells resized, base cells moved        0, 0 (``scripts/eco_count.tcl``: 8 of 300)
nets routed again                      32, none for a pin without access point
other nets the router changed          73, most of them clock nets of the correlator's gated
                                       clocks, the clock root and about 20 signal nets
nets rerouted (sign-off's figure)      113
router time                            3,747 s at 4 threads (61 min in ``detailed_route``,
                                       peak 14.3 GB), on a machine loaded to about 16 of 15 cores
routing violations left                0
whole build                            71 min, ECO stage to the three views
=====================================  ==========================================================

The router's first pass over the die ended with 291 violations, the fourth
with one, and the cleanup after it with none. The 73 other nets come from those passes, which may touch a neighbour to
clear a violation. Their timing did not move: setup and hold in ``func`` are the
same as in the base to 0.1 ps.

Timing
------

Setup at SS and hold at FF in mode ``func``, from the base's final parasitics
and from a fresh extraction of the revision (``5_3_eco.rpt``):

==================================================  =============================  =============================
path                                                base                           revision B
==================================================  =============================  =============================
worst setup, whole design                           +42.4 ps                       +42.4 ps
worst hold, whole design                            +2.5 ps                        +2.5 ps
any path into ``slot_bank``                         +103.1 ps (``slot_bank[11]``)  +102.4 ps (``slot_bank[11]``)
through the bank select into ``slot_bank``          +613.5 ps (``slot_bank[6]``)   +586.8 ps (``slot_bank[6]``)
into the drain FIFO's bits 29:28                    +169.6 ps (``entries[142]``)   +169.3 ps (``entries[142]``)
==================================================  =============================  =============================

The XOR costs 26.7 ps on the bank select's own paths, which keep over 580 ps.
The run record Partition clock tree, routing and GDS gives +148.4 ps for the
paths into ``slot_bank`` (at ``slot_bank[7]``). On the signed-off base we read
+103.1 ps into ``slot_bank[11]``, on a path through the decide stage's load
enable and not through the bank select. Both are above the 100 ps that these
paths must keep.

The revision's LEF equals the base's. Its Liberty views differ by 0.9 um2 of
area, and their table values by up to 1.4 ps at SS, 0.9 ps at TT and 0.7 ps at
FF. The mean register latency is 220.44, 169.04 and 139.09 ps at SS, TT and FF
(base 220.35, 168.98 and 139.03).

Sign-off
--------

``signoff run signoff/vca_stripe_revision_b.toml --out build/revision_b/signoff -j 4``
took 46 minutes and ended in::

   SIGNOFF FAIL vca_stripe_revision_b (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, equiv, rtl, record; not applicable: antenna, rebuilt, levels, faults

Every layout, timing, structure and crossing check passed, and so did
``frozen`` (ports, pins, pin order, outline, placement with the eight ties
excepted, clock tree). The failures have three causes.

The bench opens its cases as ``tests/cases/NAME`` from the project's root, so
a run from the root reads the base's cases, which lack ``clustered``. Every
bench, coverage, mutant and gate-level run of ``test=hazards,seed=5`` stops
with::

   BENCH FAIL: case clustered: info.hex unreadable or out of range (beats 0, writes 0, records 0)

The other eleven runs pass on the RTL and on both netlists. A run from inside
the patched copy would find the cases, but its lock check would see no locked
files there and report N/A, so we did not take that route. The bench needs
its case folder as a plusarg in the revision's bench patch, for example
``+cases=build/revision_b/src/tests/cases``.

The revision's RTL makes the contact rebuild ahead of each bank queue, so the
synthesis of the patched sources keeps 16 queue registers for bits 29:28 (four
a bank), which the base folds to constants. The layout has none of them.
``equiv`` pairs the eight that equal a word bit with that bit's register, but
not the eight that hold its inverse (banks 1 to 3, where the bank number has a
one)::

   fail registers: 8 of 7220 registers' next states differ from the synthesised netlist: u_accumulator.u_drain_fifo.entries[104], ...
   note: 8 registers of the synthesised netlist have no partner: u_accumulator.g_bank[1].u_bank.u_queue.entries[66], ...

``rtl`` stops with ``nothing behind [[retimed]] changed in the random
cycles``, since random inputs drain no record. To match this RTL, the layout
would need eight new registers with their queue multiplexers, clock leaves and
scan stitching, which the revision is not to add. The other way is to place
the rebuild in the RTL where the layout has it: the bank queue keeps ``BANK``
in bits 29:28 and ``vca_acc_contact_rebuild`` works on the queue's head. We
tried that change of ``vca_acc_bank.sv`` in a scratch copy of the patched
sources. There the revision B bench passed all 12 runs (``clustered`` at
12.564 pixels per cycle, as in the throughput table of Late changes:
revisions B and C), the accumulator's
unit bench passed 8 of 8, and on this revision's ``6_final.odb`` ``equiv``
passed 6 of 6 and ``rtl`` 7 of 7, with the base's eight ``[[retimed]]``
registers (named ``queue_head`` there) and 108 of 22,782 points resting on
random cycles.

``record`` fails because ``runs/signoff.csv`` has no row for the revision. No
run was made with ``--record``.

The rebuild at the queue's head was then taken into ``eco/revision_b/rtl.patch``,
the bench patch gained ``+cases=`` (the revision's design file passes
``+cases=build/revision_b/src/tests/cases/`` to every run), and the
``[[retimed]]`` list became the base's eight registers under their
``queue_head`` names. The patched copy's bench passed its 12 runs in 24.4 s.
The layout was not touched. A second full run of the revision's configuration
on the same database (``-j 6``, 45 minutes, mutants last) then passed every
check but the record::

   PASS  equiv        6 of 6 items passed, 209 s
   PASS  frozen       7 of 7 items passed, 272 s
   PASS  slack        36 of 36 items passed, 450 s
   PASS  rtl          7 of 7 items passed, 1210 s
   PASS  mutants      2 of 2 items passed, 2700 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for vca_stripe_revision_b: run once with --record, and commit it
   SIGNOFF FAIL vca_stripe_revision_b (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +42.4 ps, hold +2.5 ps, 53.9 mW, 12.564 pixels per cycle on
the clustered case. A run with ``--record`` follows (``signoff_runs.rst``).

What was not run
----------------

The top was not rebuilt on the revision's views, and flat timing, the scan
shift simulation and the other own checks of the routed levels were not run on
the revision. The database was made by the script as it stood before the
ECO procedures gained the second-session retry (``reroute_nets`` then took
three arguments); the route met no pin without access point, so that path
was not taken.
