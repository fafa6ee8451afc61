Rebuild from an empty build folder
==================================

The machine of this run had none of the earlier build, so every level was
built again from its sources. ``make signoff`` was started on commit
``82f4423`` in a fresh clone with an empty ``build/`` (times are UTC, 23 and 24 December
2026). That commit's ``scripts/signoff_all.sh`` runs
its branches side by side with pinned thread counts: the partition's flow at
10 threads beside the top's synthesis, then the top's flow at 6 threads
beside the partition's sign-off (4 jobs) and revision B on the routed
partition (4 threads).

Partition: repeated exactly
---------------------------

===========================================  ===========================  ==========================
figure                                       base of ``6bd2cd9``          this rebuild
===========================================  ===========================  ==========================
cells after global route                     39,345                       39,345
global route, setup / hold                   not kept                     +11.2 / +9.4 ps
detailed route                               0 violations, 50 min at 10   0 violations, 39 min at 10
                                             threads                      threads (22:02 to 22:41)
ECO stage on extracted parasitics, func      +42.4 / +2.5 ps              +42.4 / +2.5 ps, nothing to
                                                                          mend
flow, synthesis to the three views           built stage by stage         62 min (21:46 to 22:48)
===========================================  ===========================  ==========================

``signoff run signoff/vca_stripe.toml -j 4 --record`` on it gave::

   SIGNOFF PASS vca_stripe: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

with setup +42.4 ps, hold +2.5 ps, 53.9 mW and 16 pixels per cycle. Its lock
check was N/A: the clone did not lie beside the locked limits when that run
began. A later ``signoff run signoff/vca_stripe.toml --only lock`` from the
same clone, once it did, passed (2 of 2 items).

Revision B, made by the same run on this partition, repeated the last
session's ECO: the same eight XOR cells in and eight tie cells out, 32 nets
routed again, 73 other nets changed by the router, no violation, 3,389 s of
routing at 4 threads, and the same slacks into ``slot_bank`` (+103.1 ps
before).

Top: a repair that took the channel chain apart
-----------------------------------------------

The top's placement came out as in ``5576022`` (setup +1.1 ps, hold
-14.2 ps), its tree stage within 0.3 ps (-32.6 / -8.7 ps against -32.9 /
-8.7 ps), but global route missed by 36.5 ps where ``5576022`` had +15.9 ps::

   380.0  971.6 v input external delay
    19.7  998.7 v input2704/Y (BUFx12f_ASAP7_75t_SL)
    39.0 1037.7 v chan_0_1/Y (BUFx12f_ASAP7_75t_SL)
    44.7 1082.5 v chan_0_2/Y (BUFx16f_ASAP7_75t_SL)
    48.7 1131.2 v wire3394/Y (BUFx24_ASAP7_75t_SL)
   166.6 1297.8 v _7199_/Y (AND2x6_ASAP7_75t_SL)
   ...
   -36.50 slack (VIOLATED), u_step_keeper/hold[2]$_SDFF_PP0_/D

Timing repair had taken three of ``pix0_valid``'s five channel buffers out
(``chan_0_3`` to ``chan_0_5``), and the wire buffer in their place drove
some 150 um straight over the partition stack to the accept gate. The two
builds differ from the tree stage on; the earlier top's stages were not all
run at one thread count, so this one is the first with every stage pinned.
The detailed route of this top was stopped, and the chain was kept out of
repair (``flow/natron_vca/hooks/place.tcl``):

- The chain's cells are ``dont_touch``. The first placement with the flag
  stopped on ``Supply pin chan_2_28/VDD is not connected``, because
  ``global_connect`` skips such cells; the hook now joins the supplies before
  it sets the flag.
- With the chain whole but in BUFx6f (LVT), which repair can no longer size,
  global route gave -27.4 ps, still on the step keeper. On that database,
  swapping the chain's cells in one estimate gave, for the step keeper's
  worst path: BUFx6f LVT -41.5 ps, BUFx12f LVT -32.2 ps, BUFx16f LVT
  -50.9 ps, BUFx6f SLVT -9.7 ps, BUFx12f SLVT -5.8 ps. (This estimate reads
  about 14 ps lower than the stage report.) The chain is now BUFx12f in SLVT,
  40 cells.

The top was then rebuilt from its placement in the same build folder, at 6
threads, on commit ``44f3716``.

=========================================  ==========================  ===========================
figure                                     this rebuild, first         chain kept, BUFx12f SLVT
=========================================  ==========================  ===========================
placement, setup / hold (ideal clocks)     +1.1 / -14.2 ps             +0.7 / -14.2 ps
tree stage, setup / hold                   -32.6 / -8.7 ps             +2.5 / -8.7 ps
global route after repair, setup / hold    -36.5 / +1.9 ps             +10.5 / +1.1 ps
cells after global route                   31,044                      31,032
=========================================  ==========================  ===========================

Detailed routing of the rebuilt top took 44 minutes at 6 threads (00:09 to
00:54, peak 14.6 GB) and ended with no violation. On its extracted
parasitics the ECO stage found setup +24.8 ps and hold +2.1 ps in mode
``func`` and no pin over a limit, so ``5_3_eco.odb`` is a copy of the routed
database. The own checks on it passed: scan shift through every chain of
both levels, ``scripts/check_layout.tcl`` (55 checks), the clock report (top
registers at 495.2 ps mean at SS, leaf slew at most 29.0 ps; partition clock
pins' earliest registers 41.4 to 46.7 ps before that mean and their latest
0.0 to 5.2 ps after it), both floorplan checks, the drift loop, the
four-state reset check, flat timing on both sign-off runs (setup +19.9 ps
at SS, hold +14.2 ps at SS and +2.1 ps at FF) and the IR-drop share (VDD
0.70% + 1.81% = 2.52%, VSS 0.74% + 1.82% = 2.56%, against 3%).

Its sign-off run (``signoff run signoff/natron_vca.toml -j 4 --record``)
failed on one item::

   FAIL  electrical   12 of 13 items passed, 1263 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: pix0_valid, pix1_valid, pix2_valid, pix3_valid

The placement log gives the cause::

   [WARNING RSZ-0085] Input pix0_valid can't be buffered due to dont-touch fanout chan_0_1/A

``buffer_ports`` leaves a port alone when a ``dont_touch`` cell hangs on
it. Commit ``adc5d72`` has the hook put a buffer of the chain's cell at each
of the four ports, kept with the chain. On that commit the top's placement
was run in a scratch folder (the four port buffers in place, setup +12.1 ps
and hold -14.2 ps before repair, against +0.7 and -14.2 ps without them).
The top has not been routed or signed off on it.

Revision B's top and revision C were built on the top of ``44f3716``
(``revision_c.rst``); their tops carry the same miss.

A revision's source copy (``build/revision_X/src``) is made again by make
whenever a file of the project's sources differs from the copy's stamp. The
sign-off run of revision B's top started while a make of revision C did
that, found no source files and failed its design, bench, coverage, mutant,
gate-level, power and IR checks at once. It has not been run again.

What this run is not
--------------------

The partition, its sign-off and revision B come from an empty build folder.
The top does not: it was rebuilt from its placement on the fixed hook, in
the folder that held this run's partition and synthesis. So the release
condition, one ``make signoff`` from a clean checkout that passes at every
level, has not been met by this run.
