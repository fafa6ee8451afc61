# Natron-VCA: top-level targets. Flow stages live in flow/Makefile.

NUM_CORES ?= 8

.PHONY: all handoff signoff

# both levels to GDS
all:
	$(MAKE) -C flow all NUM_CORES=$(NUM_CORES)

# views for chip integration (GDS, LEF, Liberty, netlist, SPEF, SDC of each
# mode and a manifest) of the base and both revisions at both levels, in
# build/handoff/REVISION/LEVEL. handoff-vca_stripe and handoff-natron_vca make
# the base's alone.
handoff:
	$(MAKE) -C flow handoff NUM_CORES=$(NUM_CORES)

handoff-%:
	$(MAKE) -C flow $@ NUM_CORES=$(NUM_CORES)

# every level of the base and of revisions B and C from its sources to GDS, signoff
# at each and the project's own checks, in branches side by side with pinned
# thread counts (scripts/signoff_all.sh). A branch that fails stops only what
# depends on it, and the target fails at the end.
signoff:
	scripts/signoff_all.sh

.PHONY: ci test model cases bench xcheck unit synth place check-floorplan early signoff-function scan-shift

# the README's test command
ci:
	scripts/ci.sh

test: ci

# reference model and its cases
model:
	python3 -m pytest -q model

cases:
	python3 model/gen_cases.py

# RTL simulation
bench:
	tb/run_bench.sh

xcheck:
	tests/xcheck/run.sh

unit:
	tests/unit/acc/run.sh
	tests/unit/stripe/run.sh
	tests/unit/top/run.sh

# flow
synth:
	$(MAKE) -C flow synth NUM_CORES=$(NUM_CORES)

place:
	$(MAKE) -C flow ci-place NUM_CORES=$(NUM_CORES)

check-floorplan:
	$(MAKE) -C flow check-floorplan NUM_CORES=$(NUM_CORES)

# sign-off groups that run today
signoff-function:
	signoff run signoff/vca_stripe.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-vca_stripe
	signoff run signoff/natron_vca.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-natron_vca

early:
	signoff run signoff/vca_stripe.toml --early build/vca_stripe/3_place.odb
	signoff run signoff/natron_vca.toml --early build/natron_vca/1_synth.v

# Own checks of the routed levels
# ECO revisions: patched copies of the sources (eco/README.rst)
.PHONY: revision-b-src revision-c-src
revision-b-src:
	eco/apply.sh b build/revision_b/src

revision-c-src:
	eco/apply.sh c build/revision_c/src

.PHONY: check-layout flat-timing ir-drop-share clock-report power-figures
check-layout:
	$(MAKE) -C flow check-layout check-layout-top NUM_CORES=$(NUM_CORES)

flat-timing:
	$(MAKE) -C flow flat-timing

ir-drop-share:
	$(MAKE) -C flow ir-drop-share

clock-report:
	$(MAKE) -C flow clock-report NUM_CORES=$(NUM_CORES)

# power of each level as sign-off counts it and at the specified SRAM powers
# alone, from the base levels' sign-off runs (scripts/power_figures.py)
power-figures:
	mkdir -p build
	python3 scripts/power_figures.py > build/power_figures.txt; status=$$?; cat build/power_figures.txt; exit $$status

scan-shift:
	tests/scan_shift/run.sh vca_stripe && tests/scan_shift/run.sh natron_vca
