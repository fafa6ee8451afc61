Own layout, IR drop and flat timing checks on bad inputs
=========================================================

``scripts/check_layout.tcl``, ``scripts/ir_drop_share.py`` and
``scripts/flat_timing.tcl`` cover the targets that sign-off leaves to the
project on a routed design. No routed database of either level existed when
they were written, so each was run on copies of the placed databases that we
spoiled on purpose, and on the same copies unspoiled. Each spoil below was the
only change to its copy, and each run exited with status 1.

PLL keep-out and SLVT share
---------------------------

The copies were made from ``build/natron_vca/3_place.odb`` in an OpenROAD
session. Every copy got one M3 wire of a signal net outside the keep-out, so
that it counts as routed. The check was then run as
``ROUTED_DB=COPY STRIPE_DB=build/vca_stripe/3_place.odb LEVEL=natron_vca openroad -no_init -exit scripts/check_layout.tcl``.

======================================================  ==========================================================
spoil                                                    line printed
======================================================  ==========================================================
none                                                     ``55 checks, 0 missed`` (status 0)
M3 wire from 10 um west of the keep-out to 20 um in it   ``MISS  nothing routed in the keep-out: M3 wire of _0002_``
a lone M3-M4 via of a signal net, 15 um inside it        ``MISS  nothing routed in the keep-out: via of _0002_``
a lone M3-M4 via of VDD, 5 um from the corner            ``MISS  nothing routed in the keep-out: via of VDD``
a standard cell moved 20 um into the keep-out            ``MISS  no instance in the keep-out: _3942_``
======================================================  ==========================================================

For the SLVT share, 12,000 standard cells of a copy of
``build/vca_stripe/3_place.odb`` were swapped to their ``_SL`` twins and the
unspoiled top was checked against it (``STRIPE_DB``)::

   info  natron_vca: 45 SLVT among 21962 standard cells (0.2%)
   info  vca_stripe (.../stripe_slvt.odb): 12000 SLVT among 32696 standard cells (36.7%)
   MISS  SLVT 31.5% of the whole design's 152746 cells, at most 28%

The partition's own run on that copy passes, because the limit binds the whole
design and the partition's share is only reported. A missing partition
database stops the top's run (``/nonexistent does not exist``), and so does a
database without signal wires (``natron_vca has no routed signal net``), which
would otherwise pass the keep-out's routing check for want of wires.

IR drop shared between the levels
---------------------------------

We wrote sign-off reports by hand in the format of ``report.json``, with the
``ir`` check's ``drop/VDD`` and ``drop/VSS`` items, naming the placed
databases as their inputs with the right hashes. The partition's report gave
0.82% and 0.74%. They were run as
``python3 scripts/ir_drop_share.py --stripe STRIPE_REPORT --top TOP_REPORT``.

===========================================  ==================================================================
top report                                    lines printed
===========================================  ==================================================================
1.90% and 1.70%                               ``VSS 0.740 1.700 2.440 3.0 ok``, ``within the limit`` (status 0)
1.90% and 2.35%                               ``VSS 0.740 2.350 3.090 3.0 MISS``, ``over the limit``
no ``drop/VSS`` item                          ``FAIL  natron_vca: no drop for VSS in ... (ir check pass)``
a database hash that is not the file's        ``FAIL  ... was run on an earlier build/natron_vca/3_place.odb``
===========================================  ==================================================================

The reports that sign-off has written so far have no ``ir`` check, and the
script says so: ``FAIL  build/signoff/vca_stripe/report.json has no ir check
(not run: True)``.

Flat timing
-----------

With no routed netlist of either level, ``scripts/flat_timing.tcl`` stops
before any session, once for each missing file::

   FAIL  vca_stripe: build/vca_stripe/6_final.spef does not exist
   FAIL  vca_stripe: build/vca_stripe/6_final.v does not exist

To run its sessions at all, we wrote each level's netlist from its placed
database and estimated parasitics from placement
(``estimate_parasitics -placement -spef_file``), and pointed the script at
them with ``FLAT_VCA_STRIPE_NETLIST`` and the like. The spoil gave the top the
partition's SPEF::

   FAIL  func at SS: 161176 warnings while reading, the first: Warning 1648: .../vca_stripe_SS.spef line 442, instance u_drain_port.out_valid$_SDFFE_PN0P_:QN not found.
   FAIL  func at SS: loaded nets without parasitics _3942_/Y _3943_/Y _3944_/Y _3945_/Y _3947_/Y

The right SPEF files linked, annotated every loaded net and read both modes'
constraints without a warning. So did copies of them whose header gives the
divider ``|``, as sign-off writes it where names hold a slash, which the
script reads from a copy with ``/`` again. Read with ``|``, 200,303 loaded
nets had no parasitics. Their slacks mean nothing, because a placed
design has no clock tree, so they are not given here. The comparison with
each level's own slack was not tried, since no full sign-off run has slack
figures yet.

Clock gates in shift mode
-------------------------

With ``scan_en`` held at 1, OpenSTA passes no rising edge through ``ICGx1``,
whose rising arc is conditional on ``ENA + !ENA * SE``. The flat sessions read
copies of the sequential libraries without that condition. On the top's
placed netlist in shift mode, the scan input of
``u_drift_tracker/g_set[3].tile_q[3]`` behind the gate
``u_drift_tracker/g_set[3].u_gate.u_icg`` had ``No paths found`` with the
kit's libraries and a timed path with the copies.

Clock report
------------

``scripts/clock_report.tcl`` reads a routed level with its SPEF at one
corner and writes ``build/LEVEL/clock_report_CORNER.txt``. On the flow's
databases and SPEF files of both levels, ``make clock-report`` wrote all four
reports (SS and FF) and ended with status 0. We then ran it by hand, one
session each, with one input spoiled at a time. Every spoiled run exited with
status 1 and left no report behind.

==================================================  ===============================================================
input                                               line printed
==================================================  ===============================================================
``CLOCK_SPEF`` naming a file that does not exist    ``build/vca_stripe/6_final_missing.spef does not exist``
the top's SPEF read on the partition                ``42245 loaded nets have no parasitics in build/natron_vca/6_final.spef, the first: _1242_/Y ...``
the partition's SPEF read on the top                ``29826 loaded nets have no parasitics in build/vca_stripe/6_final.spef, the first: _3942_/Y ...``
the partition's ``4_cts.odb`` with the routed SPEF  ``302 loaded nets have no parasitics in build/vca_stripe/6_final.spef, ...``
``LEVEL=natron_vca`` on the partition's database    ``build/vca_stripe/6_final.odb holds vca_stripe, not natron_vca``
the top with ``ring_clk`` cut from its root buffer  ``clock ring_clk reaches no register``
``VIEW_CORNER`` empty                               ``VIEW_CORNER must be slow, typical or fast: the report loads one corner a session``
==================================================  ===============================================================

The copy without ``ring_clk`` was written in an OpenROAD session that
disconnected the one instance pin on the ``ring_clk`` port's net (the root
buffer's input) of ``build/natron_vca/6_final.odb``. The core clock still
reached its registers there, so the run shows that a second clock without
registers is caught on its own.

The SPEF is tied to a database only by its net names. The partition's
``5_2_route.odb`` read with ``6_final.spef`` passed and gave the same figures
as ``6_final.odb``, which is right for that pair, since fill changes no net,
but another database with the same netlist and different wires would pass
too. The branches for a clock pin without arrival, a clock that reaches only
SRAMs and a top without four partition clock pins were not reached by any of
these inputs.

Revisions' flat timing and layout check
---------------------------------------

The targets ``flat-timing-revision-b``, ``flat-timing-revision-c``,
``check-layout-revision-b`` and ``check-layout-revision-c`` were first run
with ``BUILD=/tmp/empty_build``, a folder with no revision files in it, on
commit ``dc41856``'s scripts. Each exited with status 2::

   FAIL  vca_stripe: /tmp/empty_build/revision_b/vca_stripe/6_final.spef does not exist
   FAIL  vca_stripe: /tmp/empty_build/revision_b/vca_stripe/6_final.v does not exist
   FAIL  natron_vca: /tmp/empty_build/revision_b/natron_vca/6_final.spef does not exist
   FAIL  natron_vca: /tmp/empty_build/revision_b/natron_vca/6_final.v does not exist
   FAIL  /tmp/empty_build/revision_b/src/constraints/natron_vca.sdc does not exist
   flat timing: 5 failures

   Error: check_layout.tcl, 50 /tmp/empty_build/revision_b/natron_vca/6_final.odb does not exist

Revision C's targets printed the same lines for ``revision_c``. Flat timing
of revision B was also run on a stand-in hierarchy (four one-flop partitions
under a one-flop top, with hand-written SPEF and sign-off reports). With two
slack figures left out of the top's report it printed
``FAIL  natron_vca: 2 slack figures missing from .../natron_vca_revision_b/report.json``
and exited with status 2, and with the figures in place it passed. With no
variables set the base run's output was byte for byte that of the script
before the change, on empty inputs and on the stand-in files. No revision
files of a real build existed when these were run.

Not checked
-----------

Signal and clock wires above a level's top layer are not checked by these
scripts, because sign-off's ``routing`` check judges them from ``top_layer``
in each level's configuration.
