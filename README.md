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

<img src="runs/natron_vca_place.png" alt="placed top level" width="240">

**State: placed at both levels, not signed off.** Both levels are
synthesized at full size and placed on their floorplans with setup met at the
slow corner with ideal clocks. Clock tree, routing, GDS and the full
`signoff` run are not done yet, so nothing here is signed off.

## Targets

Figures are from the runs named; `runs/runs.rst` has the table of runs and a
record of each run that decided something.

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 1.06 GHz (0.943 ns), SS, 5% OCV, 28 ps | placed setup WNS +4.9 ps (`vca_stripe`), +1.9 ps (`natron_vca`), ideal clocks; bank-select paths +175.6 ps (DR-10) | `runs/runs.rst`, RTL aec2f53, flow 788ac87 | open until routed and signed off |
| ring clock | 125 MHz | in the top's placed timing above | `runs/top_placement.rst`, 246f8e9 | open |
| hold | 8 ps, SS and FF | placed hold WNS -5.6 ps / -7.8 ps at FF, before the clock tree and hold repair | `runs/runs.rst`, 788ac87 | open |
| throughput | 16 pixels per cycle | 16.000 (workload), 16.000 (dense map of DR-9) | bench `test=workload`, `test=dense`, CI trial at 4cc4d4f | met in RTL simulation |
| drift loop | at most 20 cycles | 18 | `tests/drift_loop/run.sh`, CI trial at 4cc4d4f | met in RTL simulation |
| accumulator read-modify-write | one cycle | one cycle with whole-word forwarding | bench `test=hazards`; accumulator unit test | met in RTL simulation |
| partition size | about 26,000 cells | 33,267 synthesized (`N_SHIFT` = 9) | `runs/sizing.rst` | over; see below |
| top's own logic | about 14,000 cells | 22,308 synthesized | `runs/sizing.rst` | over; see below |
| partition utilization | 46% | 45.9% (core 204.12 x 89.10 um, partition 206.28 x 91.26 um) | `runs/stripe_placement.rst`, 246f8e9 | met at placement |
| outline | about 3:2 | 271.30 x 407.16 um die, 1.50 | `runs/stripe_placement.rst`, 246f8e9 | met at placement |
| channels | at most 12 um | 10 um | `scripts/check_floorplan.tcl` | met at placement |
| PLL keep-out | 35 x 35 um, no instance or routing | blockages on M1 to M7 | `scripts/check_floorplan.tcl` | instances met; routing open |
| SLVT share | at most 28% of cells | 0.0% / 0.2% | `runs/stripe_placement.rst`, `runs/top_placement.rst`, 246f8e9 | met at placement |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | not run | | open |
| DRC, LVS, antennas | kit deck clean | not run | | open |
| mutants | 26 of 30, 14 of 20 control | 25 of 30 at each level (control passes) | `signoff --only mutants` | open (`signoff/pending`) |
| coverage | 90% lines and branches | passed | `signoff --only coverage` (top) | met |

The sizing parameter `N_SHIFT` was set to 9, the value that brings both levels
nearest their planned counts, and both are still above them
(`runs/sizing.rst`). Nothing was padded or cut.

## What is closed and what is open

Closed: the specification with the review findings, the reference model and
its cases, the full RTL of both levels, the self-checking top-level bench
(12 runs, all passing), unit benches of each unit, the four-state reset check,
the drift-loop check, constraints for modes `func` and `shift`, synthesis,
floorplan, power grid and placement of both levels with scan stitched, and the
floorplan check.

Open, each listed in `signoff/pending`: clock tree, routing, GDS and the hand-off
views; the full `signoff` run at both levels; mutants below the bar; the scan
shift simulation through every chain, flat timing across the hierarchy, the IR
drop and SLVT scripts; the two ECO revisions.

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
| `make synth`, `make place` | synthesis; floorplan, grid and placement of both levels |
| `make check-floorplan` | floorplan and scan targets on the placed levels |
| `make signoff-function`, `make early` | `signoff` groups that run today |

`build/` holds everything built; nothing built is committed.
