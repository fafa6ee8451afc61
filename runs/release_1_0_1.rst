Release 1.0.1
=============

Release 1.0.1 is release 1.0's design, to be signed off by a ``make
signoff`` whose order no longer rests on which branch finishes first. Its
first run had not finished when this was landed (below), so it is not made
yet. Release 1.0 (``e4bf0e3``, ``release.rst``) stays as it is.

The run that failed
-------------------

A second ``make signoff``, of ``da9b749`` (release 1.0's design; the later
commits touch only CI's scripts and documents), ran from a fresh clone with
an empty build folder of its own and the locked limits beside it, on an idle
machine of 15 cores and 48 GB. It ran from 15:57:33 to 18:40:16 UTC
(2 h 43 min). Its build folder is not on this machine, so the lines below
are those that the run printed:

* five configurations gave SIGNOFF PASS with release 1.0's figures (partition
  +42.4 / +2.5 ps, ``6_final.odb`` byte for byte release 1.0's, SHA-256
  ``8386d87a...``; top +16.2 / +0.4 ps), and every own check passed;
* ``SIGNOFF FAIL natron_vca_revision_c (not signed off): 29 passed; failed:
  levels, record``. The ``levels`` item read ``vca_stripe: no run of its own
  has judged this GDS``, and ``record`` read ``power_mw: 19.214, recorded as
  234.85``, because the four partitions counted with no power.

The cause is the order of ``scripts/signoff_all.sh`` at ``e4bf0e3``. A top's
sign-off reads, in its ``levels`` and ``power`` checks, the PASS run of the
partition that it places, on the same GDS and RTL, under ``build/signoff``.
The script started revision C's top as soon as revision C was built, and not
when its partition's run had ended:

==========================================  ==========================
event                                       time (UTC)
==========================================  ==========================
revision C built, its top's sign-off starts  17:40:11
that run's power check writes its script     17:44:23
revision B's top's sign-off starts           17:51:39
``vca_stripe_revision_b`` report written     17:53:47
``vca_stripe_revision_c`` starts             17:53:52
``vca_stripe_revision_c`` report written     18:37:22
==========================================  ==========================

So revision C's top found no finished run of its partition. Revision B's
top started before its partition's run had ended too, and passed only
because its power check came later. In release 1.0's run the same two runs
were about five minutes apart (13:34:47 and 13:39:35), and the top passed by
chance.

The fix
-------

``853b677`` makes the order a set of dependencies. The script waits on the
process of each partition's sign-off and reads its verdict, and a top's
sign-off starts only once that run has ended with SIGNOFF PASS. A top whose
partition did not pass is reported as not run, not as a top failure. Each
configuration is signed off once, so no partition's run empties its folder
while a top's run can read it. Revision B's and C's partitions are now
signed off side by side, at two jobs each, as soon as revision B is built.
The memory plan is kept: revision C is built beside the base top's sign-off
and the partitions', and revision B's top is signed off once the base top's
run has ended.

The script was tried with ``make`` and ``signoff`` replaced by stubs that
sleep and print a verdict. With every verdict passing, each top started
after its partition had ended. With ``vca_stripe_revision_c`` failing, the
script printed ``== signoff natron_vca_revision_c not run:
vca_stripe_revision_c did not pass``, and with ``vca_stripe`` failing, the
same for ``natron_vca``, while the other branches went on.

The same commit adds ``make power-figures`` (``scripts/power_figures.py``),
which ``make signoff`` runs once the base levels are signed off, and a CI
test of it on made-up tables (7 cases, the bad ones failing).

The run of 1.0.1
----------------

``make signoff`` was started on ``853b677`` at 19:50:53 UTC on 24 December
2026 in a fresh clone with an empty build folder (``build`` a link to a new
folder under ``/var/cache``), beside the locked limits, first and with
nothing heavy beside it, on the same kind of machine (15 cores, 48 GB). By 00:55,
when this was landed, it had given SIGNOFF PASS for four configurations and
passed every own check. The tops of revisions B and C had passed 27 and 26
checks, none failed, with their design rule check (230 windows, 142 and 91
of them written) and mutants still running. The run stops with the
session, so release 1.0.1 is not made, and the next ``make signoff`` must
run whole.

Branches
~~~~~~~~

Times are UTC.

==============================  =================  ==========================================================
branch                          start to end       result
==============================  =================  ==========================================================
partition flow, 10 threads      19:50:53 to        39,345 cells and +11.2 ps at global route; detailed route
                                20:55:27           39 min 36 s, 0 violations; ``6_final.odb`` byte for byte
                                                   release 1.0's (SHA-256 ``8386d87a...``)
top synthesis, 2 threads        19:50:53 to        22,295 cells, the same counts by cell as release 1.0
                                19:52:14
top flow, 6 threads             20:55:27 to        31,034 cells and -5.1 ps (TNS -5.8 ps) at global route,
                                22:03:57           against 31,038 and +10.7 ps in release 1.0; detailed
                                                   route 47 min 11 s, 0 violations; +21.6 / +0.2 ps in the
                                                   flow's own extraction (release 1.0: +17.1 / +0.4)
revision B, 4 threads           20:55:27 to        8 XOR in, 8 ties out, 32 nets routed again, 73 others
                                22:13:36           changed (4,079 s), 0 violations; ``6_final.def`` as in
                                                   release 1.0; eco-count 8 of 300
revision B's top                22:13:48 to        the base top copied, its GDS streamed again
                                22:14:29
revision C, 4 threads           22:14:29 to        21 cells added, 0 moved, 53 nets routed again, 59 others
                                23:14:28           changed (3,195 s), 0 violations; eco-count 21 of 200
own checks                      23:43:41 to        all passed (below)
                                00:09:08
==============================  =================  ==========================================================

Revision B took 78 minutes, so it ended ten minutes after the top's flow,
and both partitions' sign-off runs started at 22:13, beside the base top's.

Verdicts
~~~~~~~~

Each is the configuration's only run on this build, with ``--release``.

==================================  ====  =====================  ===========================================
configuration                       jobs  start to end           last line
==================================  ====  =====================  ===========================================
``vca_stripe``                      4     20:55:27 to 21:48:50   SIGNOFF PASS vca_stripe: 29 passed; not
                                                                 applicable: frozen, antenna, rebuilt,
                                                                 levels, faults
``natron_vca``                      7     22:13:48 to 23:23:04   SIGNOFF PASS natron_vca: 30 passed; not
                                                                 applicable: frozen, antenna, rebuilt, faults
``vca_stripe_revision_b``           2     22:13:45 to 23:41:57   SIGNOFF PASS vca_stripe_revision_b: 30
                                                                 passed; not applicable: antenna, rebuilt,
                                                                 levels, faults
``vca_stripe_revision_c``           2     22:13:48 to 23:43:35   SIGNOFF PASS vca_stripe_revision_c: 30
                                                                 passed; not applicable: antenna, rebuilt,
                                                                 levels, faults
``natron_vca_revision_c``           5     23:43:41 to -          not finished: 26 passed, none failed
``natron_vca_revision_b``           6     23:43:41 to -          not finished: 27 passed, none failed
==================================  ====  =====================  ===========================================

Each top started after the partition that it places had passed: the base
top 34 minutes after ``vca_stripe``, revision C's top 6 s after
``vca_stripe_revision_c``, revision B's top 104 s after
``vca_stripe_revision_b``. The record check of every run passed, so every
main figure lies within 2% of ``runs/signoff.csv`` (a slack within 2% of
the period), which was not rewritten.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

The partition and both revisions of it are the same layout as in release
1.0 and give the same figures. The top is not. Everything up to placement
repeated (``3_place.def`` byte for byte), and its clock-tree stage's log
repeats line for line until the detailed placer's mirroring step after the
tree, which mirrored 7,485 cells where release 1.0's mirrored 7,486. From
there the top's layout differs: its global route missed setup by 5.1 ps
where release 1.0's met it by 10.7 ps, and its routed setup came out
5 ps better and its hold 0.2 ps worse. The cause inside the placer was not
traced. So the top does not repeat exactly from an empty build folder,
though its thread counts are pinned.

====================================  ===================  ===================
figure, ``natron_vca`` sign-off       release 1.0          release 1.0.1
====================================  ===================  ===================
setup, worst, SS                      +16.2 ps, from       +21.2 ps, from
                                      ``cand_ready``       ``pix1_valid``
hold, worst, FF                       +0.4 ps, into        +0.2 ps, the same
                                      ``wd_in[34]``        path
power                                 234.85 mW            234.86 mW
IR drop VDD / VSS                     1.81% / 1.82%        1.81% / 1.82%
cell area                             3,463.2 um2          3,463.3 um2
wire length                           215,949 um           215,959 um
design rule check (run time)          4,217 s              4,152 s
====================================  ===================  ===================

The partition gives +42.4 / +2.5 ps, 53.91 mW and 0.70% / 0.74% in both.

Power
~~~~~

``make power-figures`` on this build's base runs:

======================  ==========  ==========  ==========  ========  =================
mW                      standard    SRAM        SRAM        sign-off  at the specified
                        cells       views       specified             SRAM powers
======================  ==========  ==========  ==========  ========  =================
``vca_stripe``          12.42       35.29       6.20        53.91     18.62
``natron_vca``, own     7.57        8.95        2.70        19.21     10.27
whole block                                                 234.86    84.76
======================  ==========  ==========  ==========  ========  =================

Hand-off
~~~~~~~~

``make -C flow handoff-base`` (22:54 to 23:00) and ``make -C flow
handoff-revision_b handoff-revision_c`` (23:21 to 23:31) ran at two threads
in the release clone beside the run, with ``-o`` for each level's final
files and views so that no stage could run again while sign-off read them.
The manifests name ``853b677``.

What identifies them (database, GDS and LEF of each manifest, SHA-256):

======================  ===============  ===============  ===============
folder                  database         GDS              LEF
======================  ===============  ===============  ===============
base/vca_stripe         ``8386d87a...``  ``9980cc99...``  ``7ab015fb...``
base/natron_vca         ``afa26337...``  ``c5acc6a5...``  ``862ac1b5...``
revision_b/vca_stripe   ``f12291ce...``  ``190a04d1...``  ``7ab015fb...``
revision_b/natron_vca   ``afa26337...``  ``917c44ed...``  ``862ac1b5...``
revision_c/vca_stripe   ``f12291ce...``  ``190a04d1...``  ``7ab015fb...``
revision_c/natron_vca   ``3c56f44f...``  ``5093924a...``  ``862ac1b5...``
======================  ===============  ===============  ===============

The partition's database and both LEFs are release 1.0's. Revision B's
partition has release 1.0's DEF but other database bytes, as the top has.

``make -C flow handoff-readback`` (23:44 to 23:50) read each folder back in
plain OpenSTA (``scripts/handoff_readback.tcl``):

======================  ============  ============  ==============================
folder                  setup, SS     hold, FF      sign-off, setup / hold
======================  ============  ============  ==============================
base/vca_stripe         +42.4 ps      +2.5 ps       +42.4 / +2.5 ps
base/natron_vca         +21.6 ps      +0.2 ps       +21.2 / +0.2 ps
revision_b/vca_stripe   +42.4 ps      +2.5 ps       +42.4 / +2.5 ps
revision_b/natron_vca   +21.6 ps      +0.2 ps       not finished
revision_c/vca_stripe   +42.4 ps      +2.5 ps       +42.4 / +2.5 ps
revision_c/natron_vca   +21.9 ps      +0.3 ps       not finished
======================  ============  ============  ==============================

Own checks
~~~~~~~~~~

Every own check passed (``build/signoff_all_NAME.log`` of the run):

=============================  =============================================================
check                          result
=============================  =============================================================
scan shift, base               SCAN SHIFT PASS at both levels; top chains 16 x 1,805 +
                               1,010 + 1,011 + 1,011 + 847
scan shift, revisions          revision B's partition 4 x 1,805; revision C's top with
                               chains 18 and 19 at 1,012 and 849
drift loop                     18 cycles (at most 20)
reset check                    32,743 passed, 0 failed
layout check                   55 checks, 0 missed; SLVT 0.1% of 166,879 cells
flat timing                    setup +12.7 ps (SS), hold +12.9 ps (SS) and +0.2 ps (FF),
                               no failures (release 1.0: +20.4, +14.7, +0.4)
IR share                       2.516% (VDD) and 2.559% (VSS) of 3%
clock report                   worst leaf slew at SS 28.7 ps (``clk``), 23.1 ps
                               (``ring_clk``) at the top
floorplan check                53 checks, 0 missed; utilization 46.0%
power figures                  PASS (table above)
power grid                     45,813 shapes in revision B's partition and 88,323 in each
                               revision's top, all equal to their start's
power grid, fault case         fails on the grid with one M6 strap taken out, as it must
=============================  =============================================================
