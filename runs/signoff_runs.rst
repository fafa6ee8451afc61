First full sign-off runs
========================

Both levels were run in full, modes ``func`` and ``shift`` at SS, TT and FF,
with power and IR drop at the specified macro powers: the partition with
``signoff run signoff/vca_stripe.toml -j 6`` on its routed database (flow
``bd52297``, 35 minutes), then the top with ``signoff run
signoff/natron_vca.toml -j 10 --record`` on the top's routed database (flow
``3277241``, about an hour, with DRC done last at 54 minutes). Every miss below is listed in
``signoff/pending`` with its cause.

Partition
---------

::

  FAIL  slack        30 of 36 items passed, 1105 s
          fail hold/func/SS: -0.001034 ns (at least 0), u_correlator/u_masks/shadow[99]$_DFFE_PP_/QN to u_correlator/u_masks/active[103]$_DFF_P_/SI; 2 of 15250 endpoints miss, by 0.001978 ns in all
          fail hold/func/TT: -0.000266 ns (at least 0), u_correlator/u_masks/shadow[99]$_DFFE_PP_/QN to u_correlator/u_masks/active[103]$_DFF_P_/SI; 2 of 15250 endpoints miss, by 0.00048 ns in all
          fail hold/func/FF: -0.002189 ns (at least 0), cfg_map_data[27] to cfg_map_data_q[27]$_DFF_P_/D; 6 of 15250 endpoints miss, by 0.006364 ns in all
          fail hold/shift/SS: -0.001034 ns (at least 0), u_correlator/u_masks/shadow[99]$_DFFE_PP_/QN to u_correlator/u_masks/active[103]$_DFF_P_/SI; 2 of 15250 endpoints miss, by 0.001978 ns in all
          fail hold/shift/TT: -0.000266 ns (at least 0), u_correlator/u_masks/shadow[99]$_DFFE_PP_/QN to u_correlator/u_masks/active[103]$_DFF_P_/SI; 2 of 15250 endpoints miss, by 0.00048 ns in all
          fail hold/shift/FF: -0.002189 ns (at least 0), cfg_map_data[27] to cfg_map_data_q[27]$_DFF_P_/D; 6 of 15250 endpoints miss, by 0.006364 ns in all
  FAIL  clocks       8 of 10 items passed, 1495 s
          fail slew/func/TT: 77.898 ps (at most 60), u_accumulator/g_bank[2].u_bank/forward_word[45]$_DFFE_PP_/CLK; 26 of 7228 pins over
          fail slew/shift/TT: 77.898 ps (at most 60), u_accumulator/g_bank[2].u_bank/forward_word[45]$_DFFE_PP_/CLK; 26 of 7228 pins over
  FAIL  rtl          4 of 6 items passed, 1835 s
          fail registers: 830 of 7225 registers' next states differ from the RTL: u_accumulator.decide_beat[0], u_accumulator.decide_beat[10], u_accumulator.decide_beat[11], u_accumulator.decide_beat[12], u_accumulator.dec
          fail macros: 20 of 820 macro inputs differ from the RTL: u_row_buffers.u_odd.u_macro/ce_in, u_row_buffers.u_even.u_macro/ce_in, u_map_fetch.u_map_odd.u_macro/addr_in[0], u_map_fetch.u_map_odd.u_macro/addr_in[1], 
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL vca_stripe (not signed off): 24 passed; failed: rtl, slack, clocks, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

A second full run with ``--record``, on the same database and the bench of
``d9a5e7e`` (about 40 minutes at five threads), gave the same items, wrote the
partition's figures to ``runs/signoff.csv``, and failed only on the pending
row for the record, which was then removed. Its failing items are all listed
in ``signoff/pending``.

Its figures include setup +38.9 ps at SS, hold -2.2 ps at FF, a clock
latency of 275 ps at SS with 50 ps of skew, 54.0 mW, an IR drop of 0.74%, and
no DRC marker beyond the classes that stock blocks break (14,429 markers in 15
such rules, on 42 of 210 windows).

Top
---

::

  FAIL  electrical   11 of 13 items passed, 718 s
          fail slew/func/SS: 19 pins over; worst u_step_keeper/_292_/Y 0.4193 ns (at most 0.32), place2379/Y 0.4043 ns (at most 0.32)
          fail slew/shift/SS: 19 pins over; worst u_step_keeper/_292_/Y 0.4193 ns (at most 0.32), place2379/Y 0.4043 ns (at most 0.32)
  FAIL  gatesim      0 of 24 items passed, 726 s
          fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_accumulator.g_bank[0].u_bank: 'assert' failed.; see /var/cache/natr
          fail synth/test=dense: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_accumulator.g_bank[0].u_bank: 'assert' failed.; see /var/cache/natron-
          fail synth/test=drift,seed=3: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_accumulator.g_bank[0].u_bank: 'assert' failed.; see /var/cache/
          fail synth/test=edges: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_accumulator.g_bank[0].u_bank: 'assert' failed.; see /var/cache/natron-
          fail synth/test=edges,case=edges_neg,seed=4: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_accumulator.g_bank[0].u_bank: 'assert' failed.; 
          fail synth/test=hazards,seed=5: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_accumulator.g_bank[0].u_bank: 'assert' failed.; see /var/cach
          fail synth/test=classes,seed=7: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_accumulator.g_bank[0].u_bank: 'assert' failed.; see /var/cach
          fail synth/test=flush,seed=11: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_accumulator.g_bank[0].u_bank: 'assert' failed.; see /var/cache
          fail synth/test=rowstep,seed=13: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_accumulator.g_bank[0].u_bank: 'assert' failed.; see /var/cac
          fail synth/test=markers,seed=17: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_accumulator.g_bank[0].u_bank: 'assert' failed.; see /var/cac
          fail synth/test=restart,seed=19: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_accumulator.g_bank[0].u_bank: 'assert' failed.; see /var/cac
          fail synth/test=resets,seed=23,ring_phase_ns=5.731,verilator+rand+reset+2,verilator+seed+23: fails from seed1, seed2, seed3, ones: %Error: vca_acc_bank.sv:193: Assertion failed in natron_vca_tb.dut.u_u_stripe0.u_
  FAIL  slack        29 of 36 items passed, 739 s
          fail setup/func/SS: -0.003079 ns (at least 0), pix0_valid to u_stripe0/pix_valid; 1 of 8500 endpoints miss, by 0.003079 ns in all
          fail hold/func/SS: -0.003889 ns (at least 0), u_step_keeper/lead[1][0]$_DFFE_PP_/QN to u_drift_tracker/g_set[2].tile_q[3]$_DFF_P_/SI; 1 of 8490 endpoints miss, by 0.003889 ns in all
          fail hold/func/TT: -0.000917 ns (at least 0), u_step_keeper/lead[1][0]$_DFFE_PP_/QN to u_drift_tracker/g_set[2].tile_q[3]$_DFF_P_/SI; 1 of 8490 endpoints miss, by 0.000917 ns in all
          fail hold/func/FF: -0.003877 ns (at least 0), u_step_keeper/lead[1][0]$_DFFE_PP_/QN to u_drift_tracker/g_set[2].tile_q[3]$_DFF_P_/SI; 5 of 8490 endpoints miss, by 0.008179 ns in all
          fail hold/shift/SS: -0.003889 ns (at least 0), u_step_keeper/lead[1][0]$_DFFE_PP_/QN to u_drift_tracker/g_set[2].tile_q[3]$_DFF_P_/SI; 1 of 8490 endpoints miss, by 0.003889 ns in all
          fail hold/shift/TT: -0.000917 ns (at least 0), u_step_keeper/lead[1][0]$_DFFE_PP_/QN to u_drift_tracker/g_set[2].tile_q[3]$_DFF_P_/SI; 1 of 8490 endpoints miss, by 0.000917 ns in all
          fail hold/shift/FF: -0.003877 ns (at least 0), u_step_keeper/lead[1][0]$_DFFE_PP_/QN to u_drift_tracker/g_set[2].tile_q[3]$_DFF_P_/SI; 5 of 8490 endpoints miss, by 0.008179 ns in all
  FAIL  macros       14 of 15 items passed, 845 s
          fail lef/vca_stripe: 8 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on M1, the obstructions on M2, the obstructions on M3 and 3 more
  FAIL  clocks       14 of 16 items passed, 859 s
          fail slew/func/TT: 70.7 ps (at most 60), u_cand_buffer.write_pointer[1]$_SDFF_PN0_/CLK; 9 of 3879 pins over
          fail slew/shift/TT: 70.7 ps (at most 60), u_cand_buffer.write_pointer[1]$_SDFF_PN0_/CLK; 9 of 3879 pins over
  FAIL  levels       0 of 1 items passed, 0 s
          fail vca_stripe: build/signoff/vca_stripe/report.json says FAIL
  SIGNOFF FAIL natron_vca (not signed off): 23 passed; failed: gatesim, macros, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its figures include setup -3.1 ps, hold -3.9 ps, 235.2 mW with each
partition at the 54 mW of its own run, and an IR drop of 1.82%. The gatesim
failure came from the bench, which let the design's assertions judge the
random start state of a gate-level run; after the fix in ``d9a5e7e``,
``signoff run signoff/natron_vca.toml --only gatesim -j 4`` passed all 24
runs. The ``levels`` check fails because the partition's own run is not PASS.
The partition and top drops add to 2.52% on VDD and 2.56% on VSS against the
3% of each rail (``make -C flow ir-drop-share``).

Partition after closure
=======================

The partition was rebuilt from synthesis on flow ``6bd2cd9``
(``stripe_closure.rst``) and run in full twice. The first run, with
``--record``, passed 25 checks; rtl, slack and clocks failed only on their
own rows in ``signoff/pending`` ("nothing fails under the pending row"), and
those rows were removed. The second run, ``signoff run
signoff/vca_stripe.toml`` on the same databases without the rows, took 31
minutes on a loaded machine and gave::

  SIGNOFF PASS vca_stripe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +42.4 ps, hold +2.5 ps, 53.9 mW, IR drop 0.70% (VDD) and 0.74%
(VSS), and the record check within 2% of ``runs/signoff.csv``. The rtl proof
rests 108 of its 22,782 points on 20,000 random cycles, with no difference.
The top has not been run again: it is rebuilt to global route only
(``top_rebuild.rst``).

Top on the signed-off partition
-------------------------------

The top of flow ``5576022`` (``top_closure.rst``) was run in full twice with
``signoff run signoff/natron_vca.toml``. The first run (``-j 10``, 53 minutes,
DRC last) failed only on its own pending rows and on the record, whose
setup figure was still the earlier top's::

  FAIL  slack        36 of 37 items passed, 413 s
          fail pending/*: nothing fails under the pending row natron_vca:slack: remove the row
  FAIL  record       19 of 20 items passed, 0 s
          fail setup_slack_ns: 0.020572, recorded as -0.003079 (within 0.0189)
  SIGNOFF FAIL natron_vca (not signed off): 24 passed; failed: macros, slack, clocks, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

The five ``natron_vca`` rows and the flat-timing row of ``signoff/pending``
were removed, and a second full run with ``--record`` wrote the top's figures
to ``signoff.csv``. Its last lines are in the section below. Its figures
include setup +20.6 ps at SS, hold +0.4 ps at FF, 234.9 mW and a worst IR drop
of 12.7 mV (1.81% of VDD).

The second run (``-j 8 --record``, about 75 minutes on a machine shared with
revision B's sign-off run) ended::

  PASS  slack        36 of 36 items passed, 841 s
  PASS  clocks       16 of 16 items passed, 990 s
  PASS  drc          3 of 3 items passed, 4300 s
  SIGNOFF PASS natron_vca: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks on the same levels: ``scripts/check_layout.tcl`` 55 checks,
0 missed; scan shift passes every chain at both levels; flat timing has no
failure (setup +22.4 ps at SS, hold +0.4 ps at FF); the IR-drop share is
2.52% (VDD) and 2.56% (VSS) of the 3% per rail.

Sign-off runs of the rebuild
============================

All on this session's build (``clean_rebuild.rst``), each with
``--record``.

======================================  ==========================================  ============================================
configuration                           database                                    verdict
======================================  ==========================================  ============================================
``vca_stripe.toml``, ``-j 4``           the empty-folder rebuild of ``82f4423``     SIGNOFF PASS, 27 passed; lock N/A, since the
                                                                                    clone did not lie beside the lock when the
                                                                                    run began (``--only lock`` later: 2 of 2)
``vca_stripe_revision_b.toml``,         revision B of that rebuild                  SIGNOFF PASS, 29 passed; equiv 6 of 6, frozen
``-j 4``                                                                            7 of 7 (8 changes allowed), rtl 7 of 7
``vca_stripe_revision_c.toml``,         revision B's partition against revision     SIGNOFF PASS, 29 passed; frozen 7 of 7 with
``-j 3``                                C's sources                                 nothing allowed to change
``natron_vca.toml``, ``-j 4``           the top of ``44f3716``                      SIGNOFF FAIL, 28 passed; failed:
                                                                                    electrical (port_buffers); DRC 3 of 3 in
                                                                                    7,256 s; setup +23.9 ps, hold +2.1 ps,
                                                                                    234.9 mW
``natron_vca_revision_b.toml``,         that top on revision B's views              SIGNOFF FAIL: design, bench, coverage,
``-j 3``                                                                            mutants, gatesim, power and ir found no
                                                                                    source copy (re-applied by a make of
                                                                                    revision C as it started); electrical
                                                                                    (port_buffers) as the base top
``natron_vca_revision_c.toml``,         revision C on that top                      stopped at the end of the session: 25
                                                                                    checks passed (equiv 6 of 6, rtl 6 of 6,
                                                                                    frozen 7 of 7, bench 16 of 16, slack 36 of
                                                                                    36), electrical failed on port_buffers;
                                                                                    mutants and DRC had not ended
``-j 5``
======================================  ==========================================  ============================================

The top's one failing item::

   FAIL  electrical   12 of 13 items passed, 1263 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: pix0_valid, pix1_valid, pix2_valid, pix3_valid

Release 1.0.1
-------------

One ``make signoff`` of ``853b677`` from an empty build folder, unfinished
(``release_1_0_1.rst``, with each run's start, end and last line, and the
failed run of ``da9b749`` before it). Every configuration ran once, with
``--release``, and each top only after its partition had passed.

======================================  ============================================
configuration                           verdict
======================================  ============================================
``vca_stripe.toml``, ``-j 4``           SIGNOFF PASS, 29 passed, release bars;
                                        setup +42.4 ps, hold +2.5 ps, 53.91 mW
``natron_vca.toml``, ``-j 7``           SIGNOFF PASS, 30 passed, release bars;
                                        setup +21.2 ps, hold +0.2 ps, 234.86 mW,
                                        DRC 3 of 3 in 4,152 s
``vca_stripe_revision_b.toml``,         SIGNOFF PASS, 30 passed, release bars
``-j 2``
``vca_stripe_revision_c.toml``,         SIGNOFF PASS, 30 passed, release bars
``-j 2``
``natron_vca_revision_b.toml``,         not finished at landing: 27 passed, none failed
``-j 6``
``natron_vca_revision_c.toml``,         not finished at landing: 26 passed, none failed
``-j 5``
======================================  ============================================

Release 1.0
-----------

One ``make signoff`` of ``e4bf0e3`` from an empty build folder
(``release.rst``, which has each run's start, end and last line). Every
configuration ran once, with ``--release``, which compares its figures with
``signoff.csv``.

======================================  ============================================
configuration                           verdict
======================================  ============================================
``vca_stripe.toml``, ``-j 4``           SIGNOFF PASS, 29 passed, release bars;
                                        setup +42.4 ps, hold +2.5 ps, 53.9 mW
``natron_vca.toml``, ``-j 7``           SIGNOFF PASS, 30 passed, release bars;
                                        setup +16.2 ps, hold +0.4 ps, 234.85 mW,
                                        DRC 3 of 3 in 4,217 s
``vca_stripe_revision_b.toml``,         SIGNOFF PASS, 30 passed, release bars
``-j 3``
``vca_stripe_revision_c.toml``,         SIGNOFF PASS, 30 passed, release bars
``-j 3``
``natron_vca_revision_b.toml``,         SIGNOFF PASS, 31 passed, release bars;
``-j 6``                                setup +16.2 ps, hold +0.4 ps
``natron_vca_revision_c.toml``,         SIGNOFF PASS, 31 passed, release bars;
``-j 5``                                setup +16.3 ps, hold +0.4 ps
======================================  ============================================

First release run
-----------------

On the build of ``d4d822f`` (``release_trial.rst``, which has each run's
last lines). The partitions and the base top ran with ``--release``, which
compares their figures with ``signoff.csv``; the revisions' tops, which had
no figures on record, ran with ``--record``.

======================================  ============================================
configuration                           verdict
======================================  ============================================
``vca_stripe.toml``, ``-j 4``           SIGNOFF PASS, 29 passed, release bars
``natron_vca.toml``, ``-j 4``           SIGNOFF PASS, 30 passed, release bars;
                                        setup +16.2 ps, hold +0.4 ps, 234.8 mW,
                                        DRC 3 of 3 in 7,722 s
``vca_stripe_revision_b.toml``,         SIGNOFF PASS, 30 passed, release bars
``-j 3``
``vca_stripe_revision_c.toml``,         SIGNOFF PASS, 30 passed, release bars
``-j 3``
``natron_vca_revision_b.toml``,         not finished: 28 checks passed and none failed (equiv, frozen, LVS, slack, electrical, bench, gatesim among them); mutants and DRC still running when this was landed
``-j 3``, ``--record``
``natron_vca_revision_c.toml``,         **SIGNOFF PASS**, 30 passed, `--record` (its first run; no release bars)
``-j 4``, ``--record``
======================================  ============================================

Step keeper mended
------------------

In the runs of ``make signoff`` of ``flush_step_keeping.rst``, with the
release bars. Runs 3 and 5 were of the keeper's mended form, run 9 of its
restructured form (``4069194``), and run 10 signed off revision C's top
again on run 9's build with its hold cell (``e960fb6``). Runs 11
(``bcd571f``) and 12 (``5a1d6d2``) took the stages built from ``a9dd069``,
with the clock-pin buffers and the mended chain end, and run 12 gave all six
verdicts.

======================================  ============================================
configuration                           verdict
======================================  ============================================
``vca_stripe.toml``, ``-j 4``           SIGNOFF PASS, 29 passed (runs 3, 5, 9, 11
                                        and 12)
``vca_stripe_revision_b.toml``,         SIGNOFF PASS, 30 passed (runs 5, 9, 11 and 12)
``-j 4``
``vca_stripe_revision_c.toml``,         SIGNOFF PASS, 30 passed (runs 5, 9, 11 and 12)
``-j 4``
``natron_vca.toml``, ``-j 7``           run 3: stopped by hand after 24 checks had
                                        passed and ``clocks`` had failed on port
                                        skew (58.2 ps, at most 47.2). Run 9:
                                        SIGNOFF PASS, 30 passed, setup +11.9 ps,
                                        hold +2.0 ps, 234.84 mW, mutants 26 of 30
                                        and 17 of 20. Run 11: failed only
                                        ``record`` (setup +3.0 ps against 23.9 on
                                        record); recorded again in a run of its
                                        own. Run 12: SIGNOFF PASS, 30 passed,
                                        +3.0 / +4.3 ps, 234.87 mW
``natron_vca_revision_b.toml``,         runs 9, 11 and 12: SIGNOFF PASS, 31
``-j 7``                                passed; +3.0 / +4.3 ps in runs 11 and 12
``natron_vca_revision_c.toml``,         run 9: ``slack`` failed (hold at FF
``-j 7``                                -0.53 ps into the class SRAM's ``we_in``),
                                        stopped during DRC. Run 10: SIGNOFF
                                        PASS, 31 passed, setup +11.4 ps, hold
                                        +2.0 ps. Runs 11 and 12: SIGNOFF PASS,
                                        31 passed, +2.8 / +4.3 ps
======================================  ============================================
