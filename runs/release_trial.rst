First release run
=================

This run did not make the release: its script gave each verdict options
that ``signoff`` refuses, and revision C's ECO was killed for lack of
memory. Release 1.0 is the run of ``e4bf0e3`` (``release.rst``).

``make signoff`` was started on commit ``d4d822f`` at 03:44:20 UTC on
24 December 2026, in a fresh clone with an empty build folder of its own
(``build`` a link to a new folder under ``/var/cache``), beside the locked
limits so that every ``lock`` check compares. ``scripts/signoff_all.sh``
of that commit ran its branches side by side with the thread counts pinned:
the partition's flow at 10 threads beside the top's synthesis, then the
top's flow at 6 threads beside revision B on the routed partition
(4 threads), then revision B's top and revision C (4 threads).

Branches
--------

Times are UTC. Thread counts are those of the script unless said.

==========================  =================  ==========================================================
branch                      start to end       result
==========================  =================  ==========================================================
partition flow, 10 threads  03:44:20 to        39,345 cells at global route, +11.2 / +9.4 ps there;
                            04:47:55           detailed route 35 min 52 s, 0 violations; the ECO stage
                                               found nothing to mend (+42.4 / +2.5 ps, ``func``).
                                               ``6_final.odb`` is byte for byte the database of flow
                                               ``6bd2cd9`` (SHA-256 ``8386d87a...``)
top synthesis, 2 threads    03:44:20 to        22,295 cells
                            03:45:41
top flow, 6 threads         04:47:55 to        31,038 cells at global route, +10.7 / +1.1 ps there;
                            06:02:53           detailed route 43 min 45 s, 0 violations; the ECO stage
                                               found nothing to mend (+17.1 / +0.4 ps, ``func``, the
                                               flow's own extraction)
revision B, 4 threads       04:47:55 to        the same 8 XOR cells in and 8 tie cells out as before,
                            06:02:53           32 nets routed again, 73 other nets changed by the
                                               router (3,789 s), 0 violations; setup +102.4 ps into
                                               ``slot_bank``; eco-count 8 of 300
revision B's top            06:02:53 to        the base top's files copied, the GDS streamed again with
                            06:03:35           revision B's partition
revision C, 4 threads       06:03:35 to        killed for lack of memory (below)
                            06:24:30
revision C again, by hand,  06:27 to 07:32:09  21 cells added, 0 moved, 53 nets routed again, 46 other
4 threads                                      nets changed (3,598 s), 0 violations; +17.2 / +0.4 ps;
                                               eco-count 21 of 200
own checks                  06:24:30 to        passed: scan shift of both base levels and of revision
                            06:47:43           B's partition, drift loop (18 cycles), reset check
                                               (32,743 passed), layout check (55 checks), clock report,
                                               floorplan check (53 checks). Failed: flat timing and IR
                                               share, which read the top's sign-off report, not yet
                                               written; revision C's scan shift, whose netlist did not
                                               exist yet
==========================  =================  ==========================================================

The script ended at 06:47:43 with ``not passed: flat-timing ir-drop-share
natron_vca_revision_c revision-c scan-shift-revision-c signoff-natron_vca
signoff-natron_vca_revision_b signoff-vca_stripe signoff-vca_stripe_revision_b
signoff-vca_stripe_revision_c``, each for one of the two reasons below. The
checks that it could not run were run by hand on the same build once their
inputs existed (Verdicts; Own checks after the run).

What went wrong in the run
--------------------------

Every verdict of the script stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That commit's script gave ``signoff run`` both ``--release`` and
``--record``, and ``signoff`` refuses the pair: a release compares the main
figures with ``runs/signoff.csv`` and may not write them. The flows went on
without the verdicts, so the sign-off runs below were started by hand from
the same clone and build folder, each with ``--release`` where the figures
of that configuration were on record, and each the only run of its
configuration. ``scripts/signoff_all.sh`` now passes ``--release`` alone
(``343181e``), and a configuration with no figures on record is recorded
first in a run of its own.

Revision C's ECO stage was killed by the kernel for lack of memory at
06:24, 16 minutes into its detailed route (13.9 GB resident), while two
partition sign-off runs, the top's sign-off run and a record run of revision
B's top were beside it (the machine has 48 GB). The record run was stopped,
and ``make -C flow revision-c NUM_CORES=4`` was run again by hand in the same
clone from 06:27. Revision C's copy of the sources was taken up unchanged,
since its content had not changed. At 07:13, with 1.3 GB left and the router
at 14.8 GB, the record run of revision B's top, started again at 06:52, was
stopped once more; it was started a third time at 07:37, after the
partitions' runs had ended. ``scripts/signoff_all.sh`` now builds revision C
beside the base top's sign-off run only and signs the revisions' tops off
after it (``f497302``); that order has not run yet.

A second, earlier start of revision C's partition run (06:03) found no
``build/revision_c/src`` yet, since the make of revision C had not written
it; it was stopped and started again at 06:05:44.

Verdicts
--------

Each configuration had one full run on this build, from the clone's root
(``signoff run signoff/NAME.toml -j N`` with the options named). The last
lines of each:

``vca_stripe``, ``--release``, 4 jobs, 05:14:11 to 06:05:56::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vca_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``natron_vca``, ``--release``, 4 jobs, 06:03 to 08:12:05 (DRC 7,722 s)::

   PASS  electrical   13 of 13 items passed, 1264 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS natron_vca: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``vca_stripe_revision_b``, ``--release``, 3 jobs, 06:03:20 to 07:15:54::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vca_stripe_revision_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

``vca_stripe_revision_c``, ``--release``, 3 jobs, 06:05:44 to 07:19:56::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS vca_stripe_revision_c: 30 passed; not applicable: antenna, rebuilt, levels, faults

``natron_vca_revision_c``, ``--record``, 4 jobs, 07:32:48 to 09:33:20::

   PASS  mutants      2 of 2 items passed, 4961 s
   PASS  drc          3 of 3 items passed, 7218 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS natron_vca_revision_c: 30 passed; not applicable: antenna, rebuilt, faults, record

``natron_vca_revision_b``, ``--record``, 3 jobs, from 07:37:00: 28 checks had
passed and none had failed when this record was written (lock, size,
structure, design, crossings, frozen 7 of 7, grid, placement, equiv 6 of 6,
rtl, bench, coverage, LVS 7 of 7, power, macros, routing, parasitics,
electrical 13 of 13, slack 36 of 36, corners, ir, exceptions, clocks,
constrained, sdc, gatesim); its mutants and DRC
were still running (DRC at 144 windows) when it was stopped at landing.

Neither revision top had figures in ``signoff.csv``, so neither could run
with ``--release``. To put them on record for the next release run, each
was also run with ``--only bench,size,placement,routing,power,slack,
constrained,exceptions --record`` and a ``--out`` of its own (3 jobs, 08:51
to 09:10), which wrote 19 figures each and ended SIGNOFF PARTIAL with the 8
checks passed: revision B's top setup +16.2 ps, hold +0.4 ps, 234.8 mW;
revision C's +16.3 ps, +0.4 ps, 234.9 mW, 22,282 synthesized cells (the base
top has 22,295) and 17,292 timed endpoints (12 more than the base).

The top's ``electrical`` check, which failed on ``port_buffers`` on the last
build, passes: each ``pixN_valid`` port now has a buffer of its own ahead of
the channel chain (``pix0_valid_port`` and so on, placement hook).

Own checks after the run
------------------------

Run by hand in the clone on the release build, once their inputs existed:

=================================  ==========================================================
check                              result
=================================  ==========================================================
``make -C flow ir-drop-share``     VDD 0.704% + 1.813% = 2.516%, VSS 0.738% + 1.821% = 2.559%,
                                   limit 3.0%: within the limit
``make -C flow flat-timing``       ``func`` setup +20.4 ps (SS), hold +14.7 ps (SS) and +0.4 ps
                                   (FF); no failures
revision C's scan shift            chains 0 to 15 at 1,805, 16 to 19 at 1,010, 1,011, 1,012 and
(``tests/scan_shift/run.sh``)      849 flops, every pattern through; SCAN SHIFT PASS
``make -C flow power-grid``        revision B's partition 45,813 supply shapes, revision B's top
(from ``aacf1b7``)                 and revision C's top 88,323 each, none missing or added;
                                   ``power-grid-fault`` failed, as it must, on revision C's
                                   database with one M6 strap taken out
``make -C flow eco-count-c``       21 cells added, 0 removed, resized or moved, at most 200
=================================  ==========================================================

Against the last builds
-----------------------

The partition and revision B repeat the last builds exactly. The top differs
by its four port buffers:

=====================================  ==========================  ==========================
figure                                 last build (``44f3716``)    release build
=====================================  ==========================  ==========================
cells after global route               31,032                      31,038
global route, setup / hold             +10.5 / +1.1 ps             +10.7 / +1.1 ps
routed, flow's extraction              +24.8 / +2.1 ps             +17.1 / +0.4 ps
sign-off setup (SS) / hold             +23.9 / +2.1 ps             +16.2 / +0.4 ps (FF)
sign-off ``electrical``                fail (``port_buffers``)     pass
power                                  234.85 mW                   234.85 mW
IR drop VDD / VSS                      1.81% / 1.82%               1.81% / 1.82%
flat timing setup / hold SS / hold FF  +19.9 / +14.2 / +2.1 ps     +20.4 / +14.7 / +0.4 ps
clock mean at SS, leaf slew            495.2 ps, 29.0 ps           494.5 ps, 28.8 ps
revision C, routed                     +24.9 / +2.1 ps, router     +17.2 / +0.4 ps, router
                                       2,590 s at 5 threads        3,598 s at 4 threads
=====================================  ==========================  ==========================

The top's hold at FF fell from +2.1 to +0.4 ps, on the path into
``u_cand_buffer.g_bank[0].u_ram/u_macro/wd_in[34]``; it passes with no room.
The top's figures in ``runs/signoff.csv`` are still those of the last build:
the release run compares and may not write them, and its record check found
all 20 within 2%.


Hand-off
--------

``make -C flow handoff-base`` (06:26 to 06:34) and ``make -C flow
handoff-revision_b handoff-revision_c`` (07:51 to 08:02), both at two
threads in the clone, so the manifests name commit ``d4d822f``. Make was
given ``-o`` for each level's final files and views, so that no stage of the
flow could run again while sign-off runs read them; none did. The views stay
in the build folder; what identifies them is below (database and the GDS and
LEF from each manifest, SHA-256):

======================  ===============  ===============  ===============
folder                  database         GDS              LEF
======================  ===============  ===============  ===============
base/vca_stripe         ``8386d87a...``  ``6b15b3c0...``  ``7ab015fb...``
base/natron_vca         ``d07cdffe...``  ``218f7f59...``  ``862ac1b5...``
revision_b/vca_stripe   ``9935425e...``  ``6a7f6ad9...``  ``7ab015fb...``
revision_b/natron_vca   ``d07cdffe...``  ``aee35ec8...``  ``862ac1b5...``
revision_c/vca_stripe   ``9935425e...``  ``6a7f6ad9...``  ``7ab015fb...``
revision_c/natron_vca   ``4cd781e1...``  ``ec664ed3...``  ``862ac1b5...``
======================  ===============  ===============  ===============

The LEF of each level is the same file in every revision, as the frozen
pins, outline and supply pins require. Revision B's top has the base top's
database and a GDS streamed with revision B's partition.

Each folder was read back in plain OpenSTA by
``scripts/handoff_readback.tcl`` (kit Liberty of one corner, the SRAMs'
views, at a top the partition's hand-off view of the same corner, the
netlist, SPEF and ``LEVEL_func.sdc``), with ``check_setup`` clean:

======================  ============  ============  ==============================
folder                  setup, SS     hold, FF      sign-off
======================  ============  ============  ==============================
base/vca_stripe         +42.4 ps      +2.5 ps       +42.4 / +2.5 ps
base/natron_vca         +17.1 ps      +0.4 ps       +16.2 / +0.4 ps
revision_b/vca_stripe   +42.4 ps      +2.5 ps       +42.4 / +2.5 ps
revision_b/natron_vca   +17.1 ps      +0.4 ps       +16.2 / +0.4 ps (record run)
revision_c/vca_stripe   +42.4 ps      +2.5 ps       +42.4 / +2.5 ps
revision_c/natron_vca   +17.2 ps      +0.4 ps       +16.3 / +0.4 ps
======================  ============  ============  ==============================

At the top the read-back gives the flow's own extracted setup, 0.9 ps above
sign-off's, which takes the partitions' views as given and its own
extraction.

Pictures
--------

``natron_vca_route.png`` and ``natron_vca_place.png`` were drawn again from
the release build's top (``flow/scripts/picture.py``); the partition's
pictures came out byte for byte as before.
