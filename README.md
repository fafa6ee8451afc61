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

**State: routed to GDS at both levels, not signed off.** The RTL is frozen at
`aec2f53` with the outline (specification, section RTL freeze and outline).
Both levels have a routed database and a GDS with no router violation, and
`signoff run` has been run in full on each. Neither says SIGNOFF PASS: every
miss is listed in `signoff/pending` with its figure and cause.

## Targets

Figures are from the runs named; `runs/runs.rst` has the table of runs and a
record of each run that decided something. Sign-off figures come from
`signoff run signoff/NAME.toml` on the routed databases of flow commit
`3277241` (the partition's on `bd52297`, whose layout is the same).

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 1.06 GHz (0.943 ns), SS, 5% OCV, 28 ps | partition setup +38.9 ps; top -3.1 ps on one pixel input into `u_stripe0` | sign-off runs of both levels | partition met; top open (`signoff/pending`) |
| ring clock | 125 MHz | no ring_clk path among the top's misses | top's sign-off run | met |
| hold | 8 ps, SS, TT and FF | partition -2.2 ps (6 of 15,250 endpoints); top -3.9 ps (5 of 8,490) | sign-off runs of both levels | open (`signoff/pending`) |
| clock-pin slew | 60 ps at TT | partition 77.9 ps on 26 of 7,228 pins; top 70.7 ps on 9 of 3,879 | sign-off runs | open |
| throughput | 16 pixels per cycle | 16.000 (workload), 16.000 (dense map of DR-9) | bench `test=workload`, `test=dense`, both sign-off runs | met in RTL and gate simulation |
| power | analysis at the specified macro powers | 54.0 mW a partition, 235.2 mW in all | sign-off runs | measured |
| drift loop | at most 20 cycles | 18 | `tests/drift_loop/run.sh` | met in RTL simulation |
| accumulator read-modify-write | one cycle | one cycle with whole-word forwarding | bench `test=hazards`; accumulator unit test | met in RTL simulation |
| partition size | about 26,000 cells | 33,259 synthesized, 37,316 placed after the tree and hold repair (`N_SHIFT` = 9) | `runs/sizing.rst`, partition's sign-off run | over; see below |
| top's own logic | about 14,000 cells | 22,308 synthesized | `runs/sizing.rst` | over; see below |
| partition utilization | 46% | 45.9% at placement, 48.8% routed (hold cells) | `runs/stripe_placement.rst`, partition's sign-off run | met at placement |
| outline | about 3:2 | die 271.30 x 407.16 um (110,463 um2, 1.50), partition 206.28 x 91.26 um | `scripts/check_floorplan.tcl` | fixed at RTL freeze |
| channels | at most 12 um | 10 um | `scripts/check_floorplan.tcl` | met |
| PLL keep-out | 35 x 35 um, no instance or routing | no instance, wire or via in it | `scripts/check_layout.tcl` on the routed top | met |
| SLVT share | at most 28% of cells | 0.1% of the whole design (212 of 172,618 cells; partition 0.0%, top 0.9%) | `scripts/check_layout.tcl` on both routed levels | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.71% (VDD) and 0.74% (VSS); top 1.81% and 1.82%; sum 2.52% and 2.56% | sign-off runs, `scripts/ir_drop_share.py` | met |
| DRC, LVS | kit deck clean | DRC and LVS pass at both levels (no marker beyond the classes that stock blocks break; LVS traces metal to the cells' pins, since the kit has no LVS deck) | sign-off runs | met |
| scan | every chain shifts | 4 x 1,807 flops in the partition; 16 x 1,807 + 1,010 + 1,011 + 1,011 + 847 at the top | `tests/scan_shift/run.sh` on both final netlists | met |
| flat timing | hierarchy timed flat | flat setup +3.3 ps; flat hold -9.6 ps at SS and -10.1 ps at FF, from the top's `scan_in` ports | `scripts/flat_timing.tcl` on both routed levels | open (`signoff/pending`) |
| mutants | 26 of 30, 14 of 20 control | 29 of 30 (partition), 26 of 30 (top), control passes | `signoff --only mutants`, `runs/mutants.rst` | met |
| coverage | 90% lines and branches | 100% lines and branches at both levels | `signoff --only coverage` | met |

The sizing parameter `N_SHIFT` was set to 9, the value that brings both levels
nearest their planned counts, and both are still above them
(`runs/sizing.rst`). Nothing was padded or cut.

## Sign-off runs

The runs and their failing items are in `runs/signoff_runs.rst`.

| level | verdict | failed checks | run |
|---|---|---|---|
| `vca_stripe` | 24 passed; slack (hold), clocks (slew) and rtl open in `signoff/pending` | the record, on the first run only | full runs on flow `bd52297`: the first before `d9a5e7e`, the second with `--record` after it |
| `natron_vca` | SIGNOFF FAIL, 23 passed | gatesim, macros, slack, clocks, electrical, levels | full run on flow `3277241` with `--record`, bench before `d9a5e7e` |

The top's gatesim failed in every run at time 0, on an accumulator assertion
that read the random start state of a gate-level run before the reset had
acted. The bench now holds the design's assertions off from power-on until
the core is ready, and `signoff run signoff/natron_vca.toml --only gatesim`
then passed all 24 runs (`build/signoff/gatesim-top`). DRC, LVS, IR drop,
power, crossings, equivalence, coverage and mutants pass at both levels.

## What is closed and what is open

Closed: the specification with the review findings, the reference model and
its cases, the full RTL of both levels (frozen), the self-checking top-level
bench (12 runs), unit benches, the four-state reset check, the drift-loop
check, constraints for modes `func` and `shift`, synthesis, floorplan, grid,
placement with scan, clock tree, routing, fill and GDS of both levels, the
partition's views for the top (one corner per session), the scan shift
simulation and the floorplan and layout checks.

Open, each listed in `signoff/pending` with its figure: hold misses of a few
picoseconds at both levels and the top's last setup miss, which need an ECO
on the routed databases (a first one was stopped, `runs/stripe_route.rst`);
clock-pin slew at the leaves; the `rtl` proof, which finds no partner for the
state registers that synthesis recoded; the two ECO
revisions B and C. `make signoff` has not yet been run from a clean
checkout: the levels above were built stage by stage with the same scripts,
the top on the partition's views of global route for its placement.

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
| `make`, `make handoff` | both levels to GDS, with the hand-off views in `build/vca_stripe` and `build/natron_vca` (GDS, LEF, Liberty for SS, TT and FF, netlist, SPEF; the SDC is `constraints/`) |
| `make signoff` | `make`, then `signoff run` at both levels and every own check (`scripts/signoff_all.sh`); it takes hours |
| `make synth`, `make place` | synthesis; the partition through placement |
| `make check-floorplan`, `make check-layout` | floorplan and scan targets on the placed partition; layout targets on both routed levels |
| `make scan-shift`, `make flat-timing`, `make ir-drop-share` | own checks of the routed levels |
| `make signoff-function`, `make early` | the `signoff` groups that CI runs |

`build/` holds everything built; nothing built is committed.
