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

**State: the base design is signed off at both levels (SIGNOFF PASS for
`vca_stripe` on flow `6bd2cd9` and for `natron_vca` on flow `5576022`, see
the table below); revision B is routed and in sign-off; revision C is not
done.** The RTL is frozen at `aec2f53` with the outline (specification,
section RTL freeze and outline). The top was rebuilt from its floorplan on
the signed-off partition. Its pixel-side nets that cross the partition stack
are buffered along the channels (`runs/top_closure.rst`), which took it from
-109.5 ps at global route to +15.9 ps, and after routing the ECO stage found
nothing to mend. These levels are the frozen base for revisions B and C:
the partition's database of flow `6bd2cd9` and the top's of `5576022`
(`build/LEVEL/5_3_eco.odb`). `make signoff` has not yet been run from a clean
checkout: both levels were built stage by stage, with stamps renewed by hand
where a commit changed only the other level's branch of a shared script
(`runs/top_closure.rst`, `runs/stripe_closure.rst`).

## Targets

Figures are from the runs named; `runs/runs.rst` has the table of runs and a
record of each run that decided something. Sign-off figures come from
`signoff run signoff/NAME.toml`: the partition's from its full run on flow
`6bd2cd9`, the top's from its second full run on flow `5576022` with
`--record` (figures in `runs/signoff.csv`).

| target | limit | measured | run, commit | state |
|---|---|---|---|---|
| core clock | 1.06 GHz (0.943 ns), SS, 5% OCV, 28 ps | partition setup +42.4 ps; top +20.6 ps | sign-off runs on `6bd2cd9` and `5576022` | met |
| ring clock | 125 MHz | no ring_clk path misses | top's sign-off run on `5576022` | met |
| hold | 8 ps, SS, TT and FF | partition +2.5 ps; top +0.4 ps (FF, a candidate SRAM data pin) | sign-off runs on `6bd2cd9` and `5576022` | met |
| clock-pin slew | 60 ps at TT | both levels pass; worst leaf slew at SS 25.0 ps (partition) and 28.8 ps (top) | sign-off runs; `make clock-report` on `5576022` | met |
| throughput | 16 pixels per cycle | 16.000 (workload), 16.000 (dense map of DR-9) | bench `test=workload`, `test=dense`, both sign-off runs | met in RTL and gate simulation |
| power | analysis at the specified macro powers | 53.9 mW a partition; 234.9 mW in all | sign-off runs on `6bd2cd9` and `5576022` | measured |
| drift loop | at most 20 cycles | 18 | `tests/drift_loop/run.sh` | met in RTL simulation |
| accumulator read-modify-write | one cycle | one cycle with whole-word forwarding | bench `test=hazards`; accumulator unit test | met in RTL simulation |
| partition size | about 26,000 cells | 33,089 synthesized (`6bd2cd9`), 39,345 with taps, tree and repair after global route (`N_SHIFT` = 9) | `runs/sizing.rst`, `runs/stripe_closure.rst` | over; see below |
| top's own logic | about 14,000 cells | 22,308 synthesized | `runs/sizing.rst` | over; see below |
| partition utilization | 46% | 46.0% at placement in the frozen core, 48% routed (hold cells) | `scripts/check_floorplan.tcl` and the final stage on `6bd2cd9` | met at placement |
| outline | about 3:2 | die 271.30 x 407.16 um (110,463 um2, 1.50), partition 206.28 x 91.26 um | `scripts/check_floorplan.tcl` | fixed at RTL freeze |
| channels | at most 12 um | 10 um | `scripts/check_floorplan.tcl` | met |
| PLL keep-out | 35 x 35 um, no instance or routing | no instance, wire or via in it | `scripts/check_layout.tcl` on the routed top of `5576022` | met |
| SLVT share | at most 28% of cells | 0.1% of the whole design (203 of 166,879 cells; partition 0.0%, top 0.9%) | `scripts/check_layout.tcl` on both routed levels, `5576022` | met |
| static IR drop | 3% per rail (1.0% partition, 2.0% top) | partition 0.70% (VDD) and 0.74% (VSS); top 1.81% and 1.82%; sum 2.52% and 2.56% | sign-off runs on `6bd2cd9` and `5576022`, `scripts/ir_drop_share.py` | met |
| DRC, LVS | kit deck clean | DRC and LVS pass at both levels (LVS traces metal to the cells' pins, since the kit has no LVS deck) | sign-off runs on `6bd2cd9` and `5576022` | met |
| scan | every chain shifts | partition 4 x 1,805 flops; top 16 x 1,805 + 1,010 + 1,011 + 1,011 + 847 | `tests/scan_shift/run.sh` on both final netlists of `5576022` | met |
| flat timing | hierarchy timed flat | flat setup +22.4 ps (SS), hold +4.6 ps (SS) and +0.4 ps (FF) | `scripts/flat_timing.tcl` on both routed levels, top of `5576022` | met |
| mutants | 26 of 30, 14 of 20 control | 29 of 30 (partition), 26 of 30 (top; control 17 of 20 with `offset_write`), control passes | `signoff --only mutants`, `runs/mutants.rst` | met |
| coverage | 90% lines and branches | 100% lines and branches at both levels | `signoff --only coverage` | met |

The sizing parameter `N_SHIFT` was set to 9, the value that brings both levels
nearest their planned counts, and both are still above them
(`runs/sizing.rst`). Nothing was padded or cut.

## Sign-off runs

The runs and their failing items are in `runs/signoff_runs.rst`.

| level | verdict | failed checks | run |
|---|---|---|---|
| `vca_stripe` | **SIGNOFF PASS**, 29 passed | none | second full run on flow `6bd2cd9` |
| `natron_vca` | **SIGNOFF PASS**, 29 passed | none | second full run on flow `5576022`, with `--record`; the first failed only on its five pending rows, then removed, and on the record of the earlier top |
| `vca_stripe`, revision B | see `runs/revision_b.rst` | | full run of `signoff/vca_stripe_revision_b.toml` on the revision's database |

## What is closed and what is open

Closed: the specification with the review findings, the reference model and
its cases, the full RTL of both levels (frozen), the self-checking top-level
bench (12 runs), unit benches, the four-state reset check, the drift-loop
check, constraints for modes `func` and `shift`, synthesis, floorplan, grid,
placement with scan, clock tree, routing, fill and GDS of both levels, the
partition's views for the top (one corner per session), and every own check
on the rebuilt levels: scan shift through every chain, flat timing at SS and
FF, the IR-drop share per rail, the layout and floorplan checks and the
clock report.

Closed in the last closure runs (`runs/stripe_closure.rst`,
`runs/top_closure.rst`): the partition's clock-pin slew, hold and rtl proof;
the top's setup, hold, electrical, clock and macros misses of flow `3277241`
and its flat hold from the `scan_in` ports. The top's long pixel-valid nets
now run through the channels on buffers of their own. The ECO stage
(`5_3_eco`) is part of the flow: it chooses edits on extracted parasitics,
legalizes only the changed cells and reroutes only their nets. On the base it
found nothing to mend at either level, so both `5_3_eco.odb` are copies of
the routed databases. A first ECO run at the top, still with margins, mended
two cells and failed on 53 spacing violations after a second route in one
session; what changed because of it is in `runs/top_closure.rst`. Hand-off
views (`make handoff`) and the integration notes (`doc/integration.rst`)
are written; the hand-off was tried on the partition (`runs/handoff.rst`).

Open:

- Revision B is routed on the base partition (8 XOR cells added, 8 tie cells
  removed, 32 nets rerouted, 3,747 s of routing at 4 threads, no violation),
  within the 300-cell limit by `scripts/eco_count.tcl`. Its RTL patch keeps
  the bank number in the bank queues and rebuilds the contact at the queue's
  head, so that the revision adds no register. Its sign-off result is in
  `runs/revision_b.rst`. The top has not been signed off on its views.
- Revision C (the top) is not built. Its functional patch passes the bench,
  model, coverage and mutants (`eco/README.rst`).
- On the clustered case revision B gives 12.56 pixels per cycle against
  12.21 for the base, well short of 16, because the column term only
  separates the beats that cross a cell edge (`eco/README.rst`).
- `make signoff` from a clean checkout has not been run; release 1.0 is not
  made.
- A pin without access point in an ECO now leads to a second session of the
  stage. That path has not run yet.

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
| `make signoff` | `make`, then `signoff run` at both levels and every own check (`scripts/signoff_all.sh`); it takes hours |
| `make synth`, `make place` | synthesis; the partition through placement |
| `make check-floorplan`, `make check-layout` | floorplan and scan targets on the placed partition; layout targets on both routed levels |
| `make scan-shift`, `make flat-timing`, `make ir-drop-share` | own checks of the routed levels |
| `make signoff-function`, `make early` | the `signoff` groups that CI runs |
| `make clock-report` | clock arrival, skew and leaf slew of both routed levels |
| `make revision-b-src`, `make revision-c-src` | patched source copies of the revisions in `build/revision_b/src` and `build/revision_c/src` |
| `make -C flow revision-b`, `make -C flow eco-count-b` | revision B on the base partition's routed database in `build/revision_b`; its cell count against the base |

`build/` holds everything built; nothing built is committed.
