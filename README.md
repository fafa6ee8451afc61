# Natron-VCA

<img src="runs/natron_vca_route.png" alt="routed top level, run 12 build" width="200" align="right">

Natron-VCA is the voltage-contrast contact analyzer of an e-beam inspection
image computer, in ASAP7 at 1.06 GHz. Four stripe partitions (`vca_stripe`)
each take one detector stripe at 4 pixels per cycle, align the image to the
layout cell map and add up gray value and pixel count for every contact. The
top (`natron_vca`) tracks the alignment offset from all four stripes,
classifies each finished contact against its class mean and streams open and
short candidates to defect review. The specification is `doc/spec.rst`, the
ports and registers `doc/interface.rst`, the floorplan `doc/floorplan.rst`,
the integration notes `doc/integration.rst` and the review of the plan
`doc/design_review.rst`. The picture is the routed top of the present
design from `make signoff` of `5a1d6d2` (partitions black, the top's own
logic coloured by unit); the partition's is `runs/vca_stripe_route.png`.

**State: signed off. The step keeper was mended after the RTL freeze
(`99bba34`). It clears its leads two cycles after a flush reaches the core,
once the stripes have taken the last beats of the old scan, and since
`faf2b3f` the late accepts only select among steps worked out from its own
registers (proven equal to the mended form by `tests/keeper_equiv/run.sh`).
`make signoff` of `5a1d6d2` (run 12 of `runs/flush_step_keeping.rst`) gave
SIGNOFF PASS for all six configurations, with the release bars, and every
own check passed. The base top has +3.0 ps of setup and +4.3 ps of hold
margin. Its figures were recorded again before that run, since they had
moved from release 1.0's by more than the bar allows.**

Release 1.0 is commit `e4bf0e3` with its record `runs/release.rst`. The RTL
was frozen at `aec2f53` with the outline (specification, section RTL freeze
and outline), and the step keeper changed after it at `99bba34` and
`faf2b3f`. The frozen base of the revisions is the build's partition and top,
`build/LEVEL/5_3_eco.odb`. The partition is byte for byte the one of flow
`6bd2cd9` in both releases and in the runs of the mended design. Release
1.1, with spare cells in the base and revision C as a metal-only change, is
planned (`doc/floorplan.rst`, section Spare cells, and its review in
`doc/design_review.rst`) and not built.

## Targets

Every figure is from run 12, `make signoff` of `5a1d6d2`, and the sign-off
runs and own checks in it (`runs/flush_step_keeping.rst`). Its stages were
built from `a9dd069`, whose stage inputs it shares. Sign-off figures are in
`runs/signoff.csv`, which each run's `record` check compared and found
within 2% (a slack within 2% of the period).

| target | limit | measured | source | state |
|---|---|---|---|---|
| core clock | 1.06 GHz (0.943 ns), SS, 5% OCV, 28 ps | partition setup +42.4 ps; top +3.0 ps (`cand_ready` into a candidate-buffer SRAM), revision B's top the same; revision C's top +2.8 ps | sign-off runs | met |
| ring clock | 125 MHz | no ring_clk path misses | top's sign-off run | met |
| hold | 8 ps, SS, TT and FF | partition +2.5 ps; top +4.3 ps (FF), both revisions' tops the same | sign-off runs | met |
| clock-pin slew | 60 ps at TT | both levels pass; worst leaf slew at SS 29.0 ps (partition) and 29.6 ps (top) | sign-off runs; `make clock-report` | met |
| throughput | 16 pixels per cycle | 16.000 (workload), 16.000 (dense map of DR-9) | bench `test=workload`, `test=dense`, sign-off runs | met in RTL and gate simulation |
| power | analysis at the specified macro powers | at the specified SRAM powers alone 18.6 mW a partition and 84.8 mW in all; sign-off, which adds them to the SRAM views' own power, 53.9 and 234.9 mW | sign-off runs, `make power-figures` | measured |
| drift loop | at most 20 cycles | 18 | `tests/drift_loop/run.sh` | met in RTL simulation |
| accumulator read-modify-write | one cycle | one cycle with whole-word forwarding | bench `test=hazards`; accumulator unit test | met in RTL simulation |
| partition size | about 26,000 cells | 33,089 synthesized, 39,345 with taps, tree and repair after global route (`N_SHIFT` = 9) | `runs/sizing.rst`, `5_1_grt.rpt` | over; see below |
| top's own logic | about 14,000 cells | 22,089 synthesized, 30,882 after global route | top's sign-off run, `5_1_grt.rpt` | over; see below |
| partition utilization | 46% | 46.0% at placement in the frozen core, 48.3% routed (hold cells) | `scripts/check_floorplan.tcl`, sign-off run | met at placement |
| outline | about 3:2 | die 271.30 x 407.16 um (110,463 um2, 1.50), partition 206.28 x 91.26 um | `scripts/check_floorplan.tcl` | fixed at RTL freeze |
| channels | at most 12 um | 10 um | `scripts/check_floorplan.tcl` | met |
| PLL keep-out | 35 x 35 um, no instance or routing | no instance, wire or via in it, at the base top and both revisions' tops | `scripts/check_layout.tcl` | met |
| SLVT share | at most 28% of cells | 0.1% of the whole design's 166,727 cells (partition 0.0%) | `scripts/check_layout.tcl` | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.70% (VDD) and 0.74% (VSS); top 1.81% and 1.82%; sum 2.52% and 2.56% | sign-off runs, `scripts/ir_drop_share.py` | met |
| DRC, LVS | kit deck clean | DRC and LVS pass at both levels of the base, at both revisions' partitions and tops (LVS traces metal to the cells' pins, since the kit has no LVS deck) | sign-off runs | met |
| scan | every chain shifts | all 20 chains of the base, revision B's partition and revision C's top shift; their lengths are in the integration notes, section Scan | `tests/scan_shift/run.sh` on the final netlists | met |
| scan chain ends | no chain ends on a synchronizer's first stage | every chain passes; the top's chain 18 ends on `u_settings_cdc.core_settings[48]` | `scripts/check_floorplan.tcl` | met |
| flat timing | hierarchy timed flat | setup +5.6 ps (SS), hold +16.2 ps (SS) and +2.5 ps (FF); revision B's hierarchy +6.5 / +16.3 / +2.5 ps, revision C's +6.2 / +16.5 / +2.5 ps | `scripts/flat_timing.tcl` | met |
| mutants | 26 of 30, 14 of 20 control | partition 29 of 30; top 26 of 30, control 17 of 20 | sign-off runs, `runs/mutants.rst` | met |
| coverage | 90% lines and branches | 100% lines and branches at both levels | sign-off runs | met |
| ECO cells, revision B | at most 300 in the partition | 8 added, 8 removed, 0 resized or moved | `make -C flow eco-count-b` | met |
| ECO cells, revision C | at most 200 at the top | 23 added, 0 removed, resized or moved | `make -C flow eco-count-c` | met |
| frozen power grid, revisions | no change | every supply shape equal: 45,813 in revision B's partition, 88,323 in each revision's top | `make -C flow power-grid` | met |
| bank-select slack, revision B | at least 100 ps (design review, DR-10) | +102.4 ps into `slot_bank` after the ECO (+103.1 before); +586.8 ps through the bank select (+613.5 before) | `5_3_eco.rpt` of revision B | met |
| clustered contacts, revision B | measured (the 16-pixel goal is on a conflict-free map) | 12.564 (base 12.213); a conflict-free map still gives 16.000 | revision B's bench, `eco/README.rst` | measured |

The sizing parameter `N_SHIFT` was set to 9, the value that brings both levels
nearest their planned counts, and both are still above them
(`runs/sizing.rst`). Nothing was padded or cut.

## Sign-off runs

Of the present design, in `make signoff` of `5a1d6d2` (run 12 of
`runs/flush_step_keeping.rst`, in a clean checkout with the build folder of
the earlier runs, whose stages it took by their content stamps), each with
`--release`. Each top started only after its partition's run had passed.

| level | verdict | run |
|---|---|---|
| `vca_stripe` | **SIGNOFF PASS**, 29 passed (+42.4 / +2.5 ps, 53.91 mW) | 19:26 to 19:55 UTC, 4 jobs |
| `vca_stripe_revision_b` | **SIGNOFF PASS**, 30 passed | 19:26 to 19:56, 4 jobs |
| `vca_stripe_revision_c` | **SIGNOFF PASS**, 30 passed | 19:26 to 19:56, 4 jobs |
| `natron_vca` | **SIGNOFF PASS**, 30 passed (+3.0 / +4.3 ps, 234.87 mW) | 19:55 to 20:30, 7 jobs |
| `natron_vca_revision_b` | **SIGNOFF PASS**, 31 passed (+3.0 / +4.3 ps) | 20:30 to 21:02, 7 jobs |
| `natron_vca_revision_c` | **SIGNOFF PASS**, 31 passed (+2.8 / +4.3 ps) | 19:56 to 20:30, 7 jobs |

Of the design before the mend, all in the run of `853b677` (`runs/release_1_0_1.rst`), each the
configuration's only run on that build, with `--release`. Each top started
only after its partition's run had passed. The base's and every revision's
verdicts of release 1.0 are in `runs/release.rst`.

| level | verdict | run |
|---|---|---|
| `vca_stripe` | **SIGNOFF PASS**, 29 passed | 20:55 to 21:49 UTC, 4 jobs |
| `natron_vca` | **SIGNOFF PASS**, 30 passed | 22:14 to 23:23, 7 jobs |
| `vca_stripe_revision_b` | **SIGNOFF PASS**, 30 passed | 22:14 to 23:42, 2 jobs |
| `natron_vca_revision_b` | not finished at landing: 27 passed, none failed; DRC and mutants running | from 23:44, 6 jobs |
| `vca_stripe_revision_c` | **SIGNOFF PASS**, 30 passed | 22:14 to 23:44, 2 jobs |
| `natron_vca_revision_c` | not finished at landing: 26 passed, none failed; DRC and mutants running | from 23:44, 5 jobs |

## Own checks

`make signoff` runs the project's own checks on the levels that it builds
(`scripts/signoff_all.sh`). Each one covers the configurations marked below.
Flat timing times a top with its four partitions as one netlist, so a
partition is covered there only under a top. Revision C's partition is
revision B's, unchanged.

| check | make target or script | base partition | base top | revision B's partition | revision B's top | revision C's top |
|---|---|---|---|---|---|---|
| scan shift | `make scan-shift`, `tests/scan_shift/run.sh` | yes | yes | yes | no | yes |
| flat timing | `make -C flow flat-timing`, `flat-timing-revision-b`, `flat-timing-revision-c` | under the base top | yes | under both revisions' tops | yes | yes |
| layout check | `make -C flow check-layout`, `check-layout-top`, `check-layout-revision-b`, `check-layout-revision-c` | yes | yes | no | yes | yes |
| floorplan check | `make -C flow check-floorplan check-floorplan-top` | yes | yes | no | no | no |
| clock report | `make -C flow clock-report` | yes | yes | no | no | no |
| IR-drop share | `make -C flow ir-drop-share` | yes | yes | no | no | no |
| power grid | `make -C flow power-grid` | no | no | yes | yes | yes |
| power figures | `make power-figures` | yes | yes | no | no | no |
| drift loop | `tests/drift_loop/run.sh` | yes | yes | no | no | no |
| reset check | `tests/xcheck/run.sh` | yes | yes | no | no | no |
| ECO cell count | `make -C flow eco-count-b`, `eco-count-c` | no | no | yes | no | yes |

The drift loop and the reset check simulate the base RTL of both levels
together, and the floorplan check reads the placed base databases, which the
revisions keep. The power grid of each revision is compared with the database
that it starts from, and the ECO counts with the base level. Revision B's top
has the base top's netlist and layout, which its sign-off run holds frozen, so
it has no count of its own. The revisions' flat timing and layout checks read
built files only and never start a build. Their logs are in
`build/revision_b` and `build/revision_c`, and flat timing takes each level's
slack from that configuration's sign-off run in `build/signoff`, so it runs
after those runs have ended.

## What is closed and what is open

Closed: the specification with the review findings, the reference model and
its cases, the full RTL of both levels (frozen, with the step keeper mended
and restructured after the freeze), the self-checking top-level bench (12
runs; the `flush` run also flushes while all four stripes stream and fails
if a stripe is held while it is not ahead, and the `dense` run disables a
stripe in mid-scan and enables it again eight times and checks the keeper's
counted leads), unit benches, the keeper's equivalence proof, the
four-state reset check, the drift-loop check, constraints for modes `func`
and `shift`, synthesis, floorplan, grid, placement with scan, clock tree,
routing, fill and GDS of both levels, the partition's views for the top
(one corner per session), the ECO stage (`5_3_eco`: edits chosen on
extracted parasitics, only the changed cells legalized and their nets
rerouted, with the legalize, reroute-report and timing steps shared by every
ECO script in `flow/scripts/eco_procs.tcl`), both revisions as scripts on the
routed databases within their cell limits, and the hand-off views of every
revision and level (`make handoff`, read back in plain OpenSTA with the
sign-off run's slack). In run 12 every configuration gave SIGNOFF PASS,
and every own check passed: scan shift of both base levels, revision B's partition and revision
C's top, flat timing of the base and of both revisions' hierarchies, the
layout check of the base and both revisions' tops, the floorplan check of
both levels, the clock report, the drift loop, the reset check, the IR-drop
share, the ECO counts, the revisions' frozen power grid with its fault case,
and the power figures. `signoff/pending` is empty.

Open, and known weaknesses:

- The top's margins are thin: setup +3.0 ps at SS (`cand_ready` into a
  candidate-buffer SRAM, which is clocked about 68 ps early) and hold
  +4.3 ps at FF. Flat timing reads hold +2.5 ps at FF inside `u_stripe0`.
- The restructured keeper's new `dense` check catches the mutant that
  survived it with a chance of about 97% per seed (two of 80 seeds missed
  it), since only some gap patterns of the rejoined stripe show it.
- Release 1.0.1 was not finished and is not carried on, since its design has
  the step-keeping fault.
- The top does not repeat exactly from an empty build folder: in release
  1.0.1 the detailed placer's mirroring step after the clock tree mirrored
  one cell fewer than in release 1.0, and the layout differs from there on.
  The cause inside the placer was not traced. The partition repeats byte for
  byte.
- Spare cells (release 1.1) are planned and reviewed, not built; revision C
  is still an all-layer change, now of 23 added cells.
- On the clustered case revision B gives 12.56 pixels per cycle against
  12.21 for the base. This is a measurement, since the 16-pixel goal is on a
  conflict-free map: the column term separates only the beats that cross a
  cell edge (`eco/README.rst`, `doc/integration.rst`).
- A pin without access point in an ECO leads to a second session of the
  stage. That path has not run yet.
- Both levels are above their planned cell counts (above and
  `runs/sizing.rst`).
- `duplicates` finds the database-opening block of `scripts/power_grid.tcl`
  repeated in shape from `scripts/eco_count.tcl`, and a block of
  `flow/scripts/revision_b.tcl` repeated in `revision_c.tcl`, and the
  blocks of `scripts/signoff_all.sh` that start revision B's and revision C's
  tops' sign-off; none is one procedure yet, so that the scripts stay those
  of the runs.
- Mutants that survive at the top (4 of 30, 3 of 20 control) are listed in
  the sign-off report and `runs/mutants.rst`. Five look equivalent (no tool
  proved them), and two change only what the specification leaves free:
  the status snapshot around a core reset (7), and the order of drain
  records and the time a flush takes (109). The bench bounds drain time only
  by each run's watchdog, and 28 adds idle SRAM accesses in one stripe that
  only a power figure would show.
- The databases and GDS files differ in their bytes from one build to the
  next even where DEF and netlist repeat; the cause was not traced.

## Using it

The tools are those of the machine: Verilator, Icarus Verilog, Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout,
Python 3 with numpy and pytest, and the sign-off command `signoff`, which the
project needs for every check it makes.

| command | what it does |
|---|---|
| `make ci` | the test command, as CI runs it (`.ci/run`) |
| `make model`, `make cases` | reference model self-tests; regenerate `tests/cases/` |
| `make bench` | the top-level bench, every run |
| `make unit`, `make xcheck` | unit benches; four-state reset check in Icarus |
| `tests/keeper_equiv/run.sh` | proves the step keeper equal, register for register, to its mended form of `77ac865` with Yosys (`--bad` swaps one select and must fail) |
| `make` | both levels to GDS |
| `make handoff` | views for chip integration (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, manifest) of every revision and level in `build/handoff/REVISION/LEVEL`; `make handoff-vca_stripe` and `make handoff-natron_vca` for the base alone |
| `make signoff` | every level of the base and of revisions B and C from an empty build, `signoff run` at each and every own check, in branches side by side with pinned threads (`scripts/signoff_all.sh`); a top's run starts once its partition's has passed, and each revision's flat timing once its top's has ended; 4 h 53 min for release 1.0, and over 5 h 20 min for the run of `853b677` on 15 cores and 48 GB (the revisions' tops had not ended then); 1 h 41 min for run 12, which took every stage from its build folder. Each verdict applies `--release`, which compares the main figures with `runs/signoff.csv`; a level whose figures are new or have moved is recorded first with `signoff run signoff/NAME.toml --record` |
| `make synth`, `make place` | synthesis; the partition through placement |
| `make check-floorplan`, `make check-layout` | floorplan and scan targets on the placed partition; layout targets on both routed levels |
| `make scan-shift`, `make flat-timing`, `make ir-drop-share` | own checks of the routed levels |
| `make signoff-function`, `make early` | the `signoff` groups that CI runs |
| `make clock-report` | clock arrival, skew and leaf slew of both routed levels |
| `make power-figures` | each level's power as sign-off counts it and at the specified SRAM powers alone, from the base levels' sign-off runs (`scripts/power_figures.py`) |
| `make revision-b-src`, `make revision-c-src` | patched source copies of the revisions, each made once per content and reached by the link `build/revision_b/src` or `build/revision_c/src` |
| `make -C flow revision-b`, `make -C flow eco-count-b` | revision B on the base partition's routed database in `build/revision_b`; its cell count against the base |
| `make -C flow revision-b-top` | revision B's top: the base top on revision B's partition, its GDS streamed again |
| `make -C flow revision-c`, `make -C flow eco-count-c` | revision C on revision B's routed top in `build/revision_c`; its cell count against the base top |
| `make -C flow flat-timing-revision-b`, `make -C flow flat-timing-revision-c` | flat timing of revision B's partition under revision B's top and under revision C's top, setup at SS and hold at SS and FF in both modes, with the top's constraints from the revision's sources |
| `make -C flow check-layout-revision-b`, `make -C flow check-layout-revision-c` | layout targets (PLL keep-out, SLVT share of the whole design, pins, chains, layers) on each revision's routed top |
| `make -C flow power-grid`, `make -C flow power-grid-fault` | every supply shape of each revision's final database against its start's; the same check on a grid with one strap taken out, which it must fail |
| `make -C flow handoff-readback` | each hand-off folder read back in plain OpenSTA: setup at SS, hold at FF |
| `python3 scripts/revision_designs.py` | writes the revisions' design files from the base's (`--check` in CI) |

`build/` holds everything built; nothing built is committed.
