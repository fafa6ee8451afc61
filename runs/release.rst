Release 1.0
===========

``make signoff`` was started on commit ``e4bf0e3`` at 10:22:33 UTC on
24 December 2026, in a fresh clone with an empty build folder of its own
(``build`` a link to a new folder under ``/var/cache``), beside the locked
limits so that every ``lock`` check compares. Nothing else that the run
reads changed after it started. ``scripts/signoff_all.sh`` of that commit
ran its branches side by side with the thread counts pinned, and gave every
verdict ``--release`` alone. The first release run, of ``d4d822f``, is in
``release_trial.rst``.

It ended at 15:15:07, after 4 h 53 min, with all six configurations at
SIGNOFF PASS under the release bars and every own check passed::

   SIGNOFF PASS natron_vca_revision_c: 31 passed; not applicable: antenna, rebuilt, faults

   every check passed
   exit 0 end 2026-12-24 15:15:07

Branches
--------

Times are UTC.

==========================  =================  ==========================================================
branch                      start to end       result
==========================  =================  ==========================================================
partition flow, 10 threads  10:22:33 to        39,345 cells at global route, +11.2 / +9.4 ps there;
                            11:29:34           detailed route 42 min 13 s, 0 violations; the ECO stage
                                               found nothing to mend (+42.4 / +2.5 ps, ``func``).
                                               ``6_final.odb`` is byte for byte the database of flow
                                               ``6bd2cd9`` (SHA-256 ``8386d87a...``)
top synthesis, 2 threads    10:22:33 to        22,295 cells
                            10:23:38
top flow, 6 threads         11:29:34 to        31,038 cells at global route, +10.7 / +1.1 ps there;
                            12:26:08           detailed route 38 min 31 s, 0 violations; the ECO stage
                                               found nothing to mend (+17.1 / +0.4 ps, ``func``, the
                                               flow's own extraction). ``6_final.def`` and
                                               ``6_final.v`` are byte for byte those of ``d4d822f``
revision B, 4 threads       11:29:34 to        8 XOR cells in and 8 tie cells out, 32 nets routed again,
                            12:34:52           73 other nets changed by the router (3,354 s),
                                               0 violations; +102.4 ps into ``slot_bank``; eco-count
                                               8 of 300; ``6_final.def`` as in ``d4d822f``
revision B's top            12:34:52 to        the base top's files copied, the GDS streamed again with
                            12:35:34           revision B's partition
revision C, 4 threads       12:35:34 to        21 cells added, 0 moved, 53 nets routed again, 46 other
                            13:34:29           nets changed (3,123 s), 0 violations; +17.2 / +0.4 ps;
                                               eco-count 21 of 200; ``6_final.def`` as in ``d4d822f``
own checks                  13:45:19 to        all passed (below)
                            14:11:57
==========================  =================  ==========================================================

Revision C was built beside the base top's sign-off run (7 jobs) and
revision B's partition run (3 jobs), and its router peaked at 14.9 GB. The
machine never ran short of memory.

The top's ``6_final.odb``, SPEF and GDS differ in their bytes from those of
``d4d822f``, while its DEF, netlist, Liberty views and every timing figure
are the same. The SPEFs differ only in their ``*DATE`` line. The first
database that differs is the global route's, whose report is the same line
for line; the differing bytes of the databases and GDS were not traced.

Verdicts
--------

Every verdict is the configuration's only run on this build, with
``--release``, started by the script. The last lines of each:

==================================  ===========  =====================  ==========================================
configuration                       jobs         start to end           last line
==================================  ===========  =====================  ==========================================
``vca_stripe``                      4            11:29:34 to 12:14:08   SIGNOFF PASS vca_stripe: 29 passed; not
                                                                        applicable: frozen, antenna, rebuilt,
                                                                        levels, faults
``natron_vca``                      7            12:34:52 to 13:45:13   SIGNOFF PASS natron_vca: 30 passed; not
                                                                        applicable: frozen, antenna, rebuilt,
                                                                        faults
``vca_stripe_revision_b``           3            12:35:02 to 13:39:35   SIGNOFF PASS vca_stripe_revision_b: 30
                                                                        passed; not applicable: antenna,
                                                                        rebuilt, levels, faults
``vca_stripe_revision_c``           3            13:39:41 to 14:49:16   SIGNOFF PASS vca_stripe_revision_c: 30
                                                                        passed; not applicable: antenna,
                                                                        rebuilt, levels, faults
``natron_vca_revision_c``           5            13:34:47 to 15:15:00   SIGNOFF PASS natron_vca_revision_c: 31
                                                                        passed; not applicable: antenna,
                                                                        rebuilt, faults
``natron_vca_revision_b``           6            13:45:19 to 15:10:03   SIGNOFF PASS natron_vca_revision_b: 31
                                                                        passed; not applicable: antenna,
                                                                        rebuilt, faults
==================================  ===========  =====================  ==========================================

The revisions' tops ran with ``--release`` for the first time, against the
figures recorded in the first release run, and their ``record`` checks
passed (21 of 21 items each). Their main figures: revision B's top setup
+16.2 ps, hold +0.4 ps, 234.85 mW, DRC 5,080 s; revision C's +16.3 ps,
+0.4 ps, 234.85 mW, 22,282 synthesized cells, DRC 6,010 s. The base top
ran in 1 h 10 min at 7 jobs (DRC 4,217 s), against 2 h 9 min at 4 jobs in the
first release run. The base top's mutants run left
survivors 2, 7, 17 and 29 of all modules (26 of 30 caught) and 100, 105 and
110 of the control logic (17 of 20); the revisions' tops left the same
survivors without 29 (27 of 30 and 17 of 20). The survivors are discussed
in ``mutants.rst``.

Own checks
----------

Run by the script once their inputs existed, each passed:

=================================  ==========================================================
check                              result
=================================  ==========================================================
scan shift, base                   every chain of both levels, 32,759 flops, SCAN SHIFT PASS
scan shift, revision B             the partition's four chains of 1,805 flops
scan shift, revision C             the top, 32,762 flops, chains 18 and 19 at 1,012 and 849
drift loop                         18 cycles, at most 20
reset check                        32,743 passed, 0 failed
layout check                       55 checks, 0 missed
floorplan check                    53 checks, 0 missed
flat timing                        ``func`` setup +20.4 ps (SS), hold +14.7 ps (SS) and
                                   +0.4 ps (FF); no failures
IR-drop share                      VDD 0.704% + 1.813% = 2.516%, VSS 0.738% + 1.821% =
                                   2.559%, limit 3.0%
clock report                       partition registers at SS 259.1 to 293.1 ps, mean
                                   278.1 ps, leaf slew 25.0 ps
ECO cell counts                    revision B 8 of 300, revision C 21 of 200
power grid                         45,813 supply shapes in revision B's partition and
                                   88,323 in each revision's top, none missing or added;
                                   ``power-grid-fault`` failed, as it must
=================================  ==========================================================

Against the first release run
-----------------------------

The design is the same as in the first release run, and so are the
figures. The partition's database is byte for byte the same; the top's and
both revisions' DEF and netlist are too.

=====================================  ==========================  ==========================
figure                                 first release run           release 1.0
                                       (``d4d822f``)               (``e4bf0e3``)
=====================================  ==========================  ==========================
sign-off setup (SS) / hold, top        +16.2 / +0.4 ps (FF)        +16.2 / +0.4 ps (FF)
sign-off setup / hold, partition       +42.4 / +2.5 ps             +42.4 / +2.5 ps
power                                  234.85 mW                   234.85 mW
flat timing setup / hold SS / hold FF  +20.4 / +14.7 / +0.4 ps     +20.4 / +14.7 / +0.4 ps
IR share VDD / VSS                     2.516% / 2.559%             2.516% / 2.559%
partition detailed route               35 min 52 s                 42 min 13 s
top detailed route                     43 min 45 s                 38 min 31 s
revision B router / revision C router  3,789 s / 3,598 s           3,354 s / 3,123 s
top's sign-off run                     2 h 9 min at 4 jobs         1 h 10 min at 7 jobs
whole run                              not finished by the         4 h 53 min, all six PASS
                                       script
=====================================  ==========================  ==========================

The partition's detailed route was slower this time because a CI trial ran
beside its first twenty minutes.

Hand-off
--------

``make -C flow handoff-base`` (14:22 to 14:33) and ``make -C flow
handoff-revision_b handoff-revision_c`` (14:33 to 14:51), both at two
threads in the release clone while the revisions' tops were being signed
off, so the manifests name commit ``e4bf0e3``. Make was given ``-o`` for
each level's final files and views, so that no stage of the flow could run
again while sign-off runs read them; none did. The views stay in the build
folder. What identifies them (database, GDS and LEF of each manifest,
SHA-256):

======================  ===============  ===============  ===============
folder                  database         GDS              LEF
======================  ===============  ===============  ===============
base/vca_stripe         ``8386d87a...``  ``9722fc3d...``  ``7ab015fb...``
base/natron_vca         ``bc56983c...``  ``62cfd09e...``  ``862ac1b5...``
revision_b/vca_stripe   ``2f6a1f43...``  ``055a836a...``  ``7ab015fb...``
revision_b/natron_vca   ``bc56983c...``  ``90e86a06...``  ``862ac1b5...``
revision_c/vca_stripe   ``2f6a1f43...``  ``055a836a...``  ``7ab015fb...``
revision_c/natron_vca   ``d6b52d60...``  ``cd804b45...``  ``862ac1b5...``
======================  ===============  ===============  ===============

The LEF of each level is the same file in every revision and the same as in
the first release run. Revision B's top has the base top's database and a
GDS streamed with revision B's partition. A GDS differs in its bytes from
one build to the next even where the layout is the same.

``make -C flow handoff-readback`` (14:51 to 14:57) read each folder back in
plain OpenSTA (``scripts/handoff_readback.tcl``: kit Liberty of one corner,
the SRAMs' views, at a top the partition's hand-off view of that corner,
the netlist, SPEF and ``LEVEL_func.sdc``):

======================  ============  ============  ==============================
folder                  setup, SS     hold, FF      sign-off, setup / hold
======================  ============  ============  ==============================
base/vca_stripe         +42.4 ps      +2.5 ps       +42.4 / +2.5 ps
base/natron_vca         +17.1 ps      +0.4 ps       +16.2 / +0.4 ps
revision_b/vca_stripe   +42.4 ps      +2.5 ps       +42.4 / +2.5 ps
revision_b/natron_vca   +17.1 ps      +0.4 ps       +16.2 / +0.4 ps
revision_c/vca_stripe   +42.4 ps      +2.5 ps       +42.4 / +2.5 ps
revision_c/natron_vca   +17.2 ps      +0.4 ps       +16.3 / +0.4 ps
======================  ============  ============  ==============================

At the top the read-back gives the flow's own extracted setup, 0.9 ps above
sign-off's, which takes the partitions' views as given and its own
extraction.

Pictures
--------

The four pictures in ``runs/`` were drawn again from this build
(``flow/scripts/picture.py`` on each level's ``3_place.def`` and
``6_final.def``) and came out byte for byte as committed.

CI
--

CI's script was shortened after this commit (``scripts/ci.sh``): the
top's synthesis runs beside the partition's stages, and the top's function
checks, whose mutants take longest, run on ten cores once the flow has
ended. A trial on a clean clone ran in 19 min 50 s, with 9 steps passed and
none failed, at the lowest priority beside this run; the last trial before
the change took 23 min. A second trial, on a clean clone of ``e17d506``
with the machine otherwise idle, ran in 17 min 8 s (15:16:31 to 15:33:39),
9 passed and none failed: the partition's function checks 491 s beside the
flow's 519 s, then the top's 506 s.
