# Natron-VCA flow: ORFS synthesis, then our own OpenROAD stages
include common.mk

ORFS_RESULTS = $(BUILD)/orfs/results/asap7
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
STRIPE = $(BUILD)/vca_stripe
TOP = $(BUILD)/natron_vca
STRIPE_VIEWS = $(STRIPE)/vca_stripe.lef $(STRIPE)/vca_stripe_slow.lib \
  $(STRIPE)/vca_stripe_typical.lib $(STRIPE)/vca_stripe_fast.lib

.PHONY: all synth stripe top ci-place check-floorplan check-floorplan-top reports congestion pictures clean
all: stripe top
synth: $(STRIPE)/1_synth.v $(TOP)/1_synth.v
stripe: $(STRIPE)/3_place.odb $(STRIPE_VIEWS)
top: $(TOP)/3_place.odb

# CI: the partition through placement, and the top's netlist for its early
# sign-off run
ci-place: $(STRIPE)/3_place.odb $(TOP)/1_synth.v

check-floorplan: $(STRIPE)/3_place.odb
	cd $(ROOT) && LEVEL=vca_stripe openroad -no_init -exit scripts/check_floorplan.tcl > $(STRIPE)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(STRIPE)/check_floorplan.log; exit $$status

check-floorplan-top: $(TOP)/3_place.odb
	cd $(ROOT) && LEVEL=natron_vca openroad -no_init -exit scripts/check_floorplan.tcl > $(TOP)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(TOP)/check_floorplan.log; exit $$status

# Synthesis
$(STRIPE)/1_synth.v: vca_stripe/config.mk common.mk $(RTL_COMMON) $(RTL_STRIPE) $(ROOT)/constraints/vca_stripe.sdc
$(TOP)/1_synth.v: natron_vca/config.mk natron_vca/canonicalize.tcl common.mk $(RTL_COMMON) $(RTL_STRIPE) $(RTL_TOP) $(ROOT)/constraints/natron_vca.sdc

$(BUILD)/%/1_synth.v:
	mkdir -p $(@D)
	rm -rf $(BUILD)/orfs/*/asap7/$*
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ROOT)/flow/$*/config.mk WORK_HOME=$(BUILD)/orfs \
	  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	  $(ORFS_RESULTS)/$*/base/1_2_yosys.v > $(@D)/1_synth.log 2>&1 || (tail -20 $(@D)/1_synth.log; exit 1)
	cp $(ORFS_RESULTS)/$*/base/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/$*/base/synth_stat.txt $(@D)/1_synth_stat.txt

# Our own stages, run from the project's root. A stage fails on its own
# error and on a constraint or query that names nothing.
define run_stage
	cd $(ROOT) && LEVEL=$(1) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) $(3) \
	  $(OPENROAD) flow/scripts/$(2).tcl > $(@D)/$(notdir $(basename $@)).log 2>&1 \
	  || (tail -20 $(@D)/$(notdir $(basename $@)).log; exit 1)
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(@D)/$(notdir $(basename $@)).log
endef

SETUP = scripts/setup.tcl

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v scripts/floorplan.tcl $(SETUP) $(ROOT)/constraints/%.sdc
	$(call run_stage,$*,floorplan)

$(BUILD)/%/2_2_pdn.odb: $(BUILD)/%/2_1_floorplan.odb scripts/pdn.tcl $(SETUP)
	$(call run_stage,$*,pdn)

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_2_pdn.odb scripts/place.tcl $(SETUP) $(ROOT)/constraints/%.sdc
	$(call run_stage,$*,place)

# Timing in each sign-off mode, and layout pictures
reports: $(foreach level,$(STRIPE) $(TOP),$(foreach mode,func shift,$(level)/3_place_$(mode).rpt))

$(BUILD)/%/3_place_func.rpt: $(BUILD)/%/3_place.odb scripts/report_modes.tcl
	$(call run_stage,$*,report_modes,SIGNOFF_MODE=func)

$(BUILD)/%/3_place_shift.rpt: $(BUILD)/%/3_place.odb scripts/report_modes.tcl
	$(call run_stage,$*,report_modes,SIGNOFF_MODE=shift)

congestion: $(STRIPE)/3_congestion.log $(TOP)/3_congestion.log

$(BUILD)/%/3_congestion.log: $(BUILD)/%/3_place.odb scripts/congestion.tcl
	$(call run_stage,$*,congestion)

pictures: $(ROOT)/runs/vca_stripe_place.png $(ROOT)/runs/natron_vca_place.png

$(ROOT)/runs/%_place.png: $(BUILD)/%/3_place.odb scripts/picture.py
	cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/scripts/picture.py $* $(BUILD)/$*/3_place.def $@

# Views of the placed partition, one session per corner
$(STRIPE)/vca_stripe_%.lib: $(STRIPE)/3_place.odb scripts/abstract.tcl $(SETUP)
	$(call run_stage,vca_stripe,abstract,VIEW_CORNER=$*)

$(STRIPE)/vca_stripe.lef: $(STRIPE)/vca_stripe_slow.lib

$(TOP)/2_1_floorplan.odb: $(STRIPE_VIEWS)

.PRECIOUS: $(BUILD)/%/1_synth.v $(BUILD)/%/2_1_floorplan.odb $(BUILD)/%/2_2_pdn.odb $(BUILD)/%/3_place.odb

clean:
	rm -rf $(STRIPE) $(TOP) $(BUILD)/orfs
