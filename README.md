# Natron-VCA

Natron-VCA is the voltage-contrast contact analyzer of an e-beam inspection
image computer, in ASAP7 at 1.06 GHz. Four stripe partitions (`vca_stripe`)
each take one detector stripe at 4 pixels per cycle, align the image to the
layout cell map and add up gray value and pixel count for every contact. The
top (`natron_vca`) tracks the alignment offset from all four stripes,
classifies each finished contact against its class mean and streams open and
short candidates to defect review. The specification is `doc/spec.rst`, the
ports and registers `doc/interface.rst`, the floorplan `doc/floorplan.rst`
and the review of the plan `doc/design_review.rst`.

<img src="runs/natron_vca_route.png" alt="routed top level" width="240">
<img src="runs/vca_stripe_route.png" alt="routed partition" width="480">

**State: the partition is signed off (SIGNOFF PASS) for the base and for
revisions B and C on this session's build; the top is not: its rebuild fails
one sign-off item, `electrical: port_buffers`, for which a fix is committed
and tried through placement but not yet built; release 1.0 is not made.**

This machine held no earlier build, so `make signoff` was started from an
empty build folder on commit `82f4423` (`runs/clean_rebuild.rst`). It rebuilt
the partition exactly as before (39,345 cells after global route, setup
+42.4 ps, hold +2.5 ps) and revision B on it (the same 8 cells in and 8
out). Its top missed setup by 36.5 ps at global route, because timing repair
had taken the channel chain of `pix0_valid` apart. The chain's cells were
then made `dont_touch` in BUFx12f SLVT, and the top was rebuilt from its
placement on commit `44f3716` in the same build folder: +10.5 ps at global
route, +24.8 ps setup and +2.1 ps hold after routing, 0 routing violations.
Its sign-off run then failed only on `port_buffers`: `buffer_ports` leaves a
port alone when a `dont_touch` cell hangs on it (RSZ-0085), so `pix0_valid`
to `pix3_valid` met the chain with no buffer. Commit `adc5d72` gives each of
those ports a buffer of its own in the placement hook; its placement was run
(setup +12.1 ps) but the top has not been routed or signed off on it.

The RTL is frozen at `aec2f53` with the outline (specification, section RTL
freeze and outline). The frozen base for the revisions is this build's
partition (as flow `6bd2cd9`) and top (`44f3716`), `build/LEVEL/5_3_eco.odb`;
once the top is rebuilt on `adc5d72`, revision C has to be made again on it.

## Targets

Figures are from the runs named; `runs/runs.rst` has the table of runs and a
record of each run that decided something, `runs/clean_rebuild.rst` the
rebuild of this session. Sign-off figures come from `signoff run
signoff/NAME.toml --record` (figures in `runs/signoff.csv`): the partition's
from the run of the empty-folder rebuild (`82f4423`), the top's from its run
on the rebuilt top of `44f3716`.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 1.06 GHz (0.943 ns), SS, 5% OCV, 28 ps | partition setup +42.4 ps; top +23.9 ps | sign-off runs, `82f4423` and `44f3716` | met |
| ring clock | 125 MHz | no ring_clk path misses | top's sign-off run, `44f3716` | met |
| hold | 8 ps, SS, TT and FF | partition +2.5 ps; top +2.1 ps | sign-off runs, `82f4423` and `44f3716` | met |
| clock-pin slew | 60 ps at TT | both levels pass; worst leaf slew at SS 25.0 ps (partition) and 29.0 ps (top) | sign-off runs; `make clock-report`, `44f3716` | met |
| throughput | 16 pixels per cycle | 16.000 (workload), 16.000 (dense map of DR-9) | bench `test=workload`, `test=dense`, sign-off runs | met in RTL and gate simulation |
| power | analysis at the specified macro powers | 53.9 mW a partition; 234.9 mW in all | sign-off runs, `82f4423` and `44f3716` | measured |
| drift loop | at most 20 cycles | 18 | `tests/drift_loop/run.sh`, `44f3716` | met in RTL simulation |
| accumulator read-modify-write | one cycle | one cycle with whole-word forwarding | bench `test=hazards`; accumulator unit test | met in RTL simulation |
| partition size | about 26,000 cells | 33,089 synthesized, 39,345 with taps, tree and repair after global route (`N_SHIFT` = 9) | `runs/sizing.rst`, `runs/clean_rebuild.rst` | over; see below |
| top's own logic | about 14,000 cells | 22,308 synthesized | `runs/sizing.rst` | over; see below |
| partition utilization | 46% | 46.0% at placement in the frozen core, 48% routed (hold cells) | `scripts/check_floorplan.tcl`, `44f3716` | met at placement |
| outline | about 3:2 | die 271.30 x 407.16 um (110,463 um2, 1.50), partition 206.28 x 91.26 um | `scripts/check_floorplan.tcl` | fixed at RTL freeze |
| channels | at most 12 um | 10 um | `scripts/check_floorplan.tcl` | met |
| PLL keep-out | 35 x 35 um, no instance or routing | no instance, wire or via in it | `scripts/check_layout.tcl` on the routed top of `44f3716` | met |
| SLVT share | at most 28% of cells | 0.1% of the whole design's 166,877 cells (partition 0.0%) | `scripts/check_layout.tcl` on both routed levels, `44f3716` | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.70% (VDD) and 0.74% (VSS); top 1.81% and 1.82%; sum 2.52% and 2.56% | sign-off runs, `scripts/ir_drop_share.py` | met |
| DRC, LVS | kit deck clean | DRC and LVS pass at both levels (LVS traces metal to the cells' pins, since the kit has no LVS deck) | sign-off runs, `82f4423` and `44f3716` | met |
| scan | every chain shifts | partition 4 x 1,805 flops; top 16 x 1,805 + 1,010 + 1,011 + 1,011 + 847; revision C's top 1,012 and 849 in its last two chains | `tests/scan_shift/run.sh` on the final netlists, `44f3716` | met |
| flat timing | hierarchy timed flat | flat setup +19.9 ps (SS), hold +14.2 ps (SS) and +2.1 ps (FF) | `scripts/flat_timing.tcl` on both sign-off runs, top of `44f3716` | met |
| mutants | 26 of 30, 14 of 20 control | partition 29 of 30; top mutants item passed (2 of 2); control passes | sign-off runs, `runs/mutants.rst` | met |
| coverage | 90% lines and branches | 100% lines and branches at both levels | sign-off runs | met |
| ECO cells, revision B | at most 300 in the partition | 8 added, 8 removed, 0 resized or moved | `make -C flow eco-count-b` | met |
| ECO cells, revision C | at most 200 at the top | 21 added, 0 removed, resized or moved | `make -C flow eco-count-c` | met |
| bank-select slack, revision B | report it | +102.4 ps into `slot_bank`; +586.8 ps through the bank select (base +613.5) | `5_3_eco.rpt` of revision B | measured |
| clustered contacts, revision B | 16 pixels per cycle | 12.564 (base 12.213); a conflict-free map still gives 16.000 | revision B's bench, `eco/README.rst` | missed; see below |

The sizing parameter `N_SHIFT` was set to 9, the value that brings both levels
nearest their planned counts, and both are still above them
(`runs/sizing.rst`). Nothing was padded or cut.

## Sign-off runs

The runs and their failing items are in `runs/signoff_runs.rst`.

| level | verdict | failed checks | run |
|---|---|---|---|
| `vca_stripe` | **SIGNOFF PASS**, 27 passed (lock N/A: the clone did not lie beside the lock when it began; `--only lock` passed later) | none | empty-folder rebuild, `82f4423` |
| `natron_vca` | SIGNOFF FAIL, 28 passed | `electrical` (`port_buffers`) | top of `44f3716` |
| `vca_stripe_revision_b` | **SIGNOFF PASS**, 29 passed | none | empty-folder rebuild, `82f4423` |
| `natron_vca_revision_b` | SIGNOFF FAIL | `design`, `bench`, `coverage`, `mutants`, `gatesim`, `power`, `ir` (its source copy was re-applied while it started), `electrical` (`port_buffers`) | base top of `44f3716` on revision B's views |
| `vca_stripe_revision_c` | **SIGNOFF PASS**, 29 passed | none | revision B's partition against revision C's sources, `44f3716` |
| `natron_vca_revision_c` | not finished | `electrical` (`port_buffers`); 25 checks passed when it was stopped, before mutants and DRC ended | revision C on the top of `44f3716`, `0e7c035` |

## What is closed and what is open

Closed: the specification with the review findings, the reference model and
its cases, the full RTL of both levels (frozen), the self-checking top-level
bench (12 runs), unit benches, the four-state reset check, the drift-loop
check, constraints for modes `func` and `shift`, synthesis, floorplan, grid,
placement with scan, clock tree, routing, fill and GDS of both levels, the
partition's views for the top (one corner per session), the ECO stage
(`5_3_eco`: edits chosen on extracted parasitics, only the changed cells
legalized and their nets rerouted), and on this session's build the own
checks of both base levels: scan shift through every chain, the layout and
floorplan checks, the clock report, the drift loop and the reset check
flat timing at SS and FF and the IR-drop share per rail.

Revisions: B is signed off at the partition level; its top (the base top on
its views, `make -C flow revision-b-top`) is built, and its sign-off run
must be made again. C is built on revision B's top by a script on the routed
database (`runs/revision_c.rst`: 21 cells, 53 nets rerouted, 0 violations,
timing unchanged) and signed off at the partition level. Hand-off views
(`make handoff`) and the integration notes (`doc/integration.rst`) are
written; the hand-off was tried on the partition only (`runs/handoff.rst`).

Open, each with its row in `signoff/pending`:

- The top's `port_buffers` (base and both revisions): the fix of `adc5d72`
  is built through placement only. The top has to be rebuilt on it, and
  revision C made again on that top, then the three tops signed off.
- Revision B's top: its sign-off run found no source copy, which a make of
  revision C had re-applied as it started. A revision's source copy is made
  again whenever any file of the project's sources changes, so a sign-off of
  a revision must not run beside a make that can change it.
- On the clustered case revision B gives 12.56 pixels per cycle against
  12.21 for the base, well short of 16, because the column term only
  separates the beats that cross a cell edge (`eco/README.rst`).
- Release 1.0: `make signoff` (now every level of the base and of both
  revisions) has not passed from a clean checkout.
- A pin without access point in an ECO leads to a second session of the
  stage. That path has not run yet.
- `duplicates` finds the legalize-and-report blocks of
  `flow/scripts/revision_c.tcl` repeated from `revision_b.tcl` and `eco.tcl`;
  they are not yet shared procedures.
- The top's stages are not repeatable across thread counts: the tree stage
  of the rebuild differed by 0.3 ps from the earlier top, and global route by
  52 ps. `scripts/signoff_all.sh` now pins every branch's threads.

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
| `make` | both levels to GDS |
| `make handoff` | views for chip integration (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode, manifest) of every revision and level in `build/handoff/REVISION/LEVEL`; `make handoff-vca_stripe` and `make handoff-natron_vca` for the base alone |
| `make signoff` | every level of the base and of revisions B and C from an empty build, `signoff run` at each and every own check, in branches side by side with pinned threads (`scripts/signoff_all.sh`); about five hours |
| `make synth`, `make place` | synthesis; the partition through placement |
| `make check-floorplan`, `make check-layout` | floorplan and scan targets on the placed partition; layout targets on both routed levels |
| `make scan-shift`, `make flat-timing`, `make ir-drop-share` | own checks of the routed levels |
| `make signoff-function`, `make early` | the `signoff` groups that CI runs |
| `make clock-report` | clock arrival, skew and leaf slew of both routed levels |
| `make revision-b-src`, `make revision-c-src` | patched source copies of the revisions in `build/revision_b/src` and `build/revision_c/src` |
| `make -C flow revision-b`, `make -C flow eco-count-b` | revision B on the base partition's routed database in `build/revision_b`; its cell count against the base |
| `make -C flow revision-b-top` | revision B's top: the base top on revision B's partition, its GDS streamed again |
| `make -C flow revision-c`, `make -C flow eco-count-c` | revision C on revision B's routed top in `build/revision_c`; its cell count against the base top |
| `python3 scripts/revision_designs.py` | writes the revisions' design files from the base's (`--check` in CI) |

`build/` holds everything built; nothing built is committed.
