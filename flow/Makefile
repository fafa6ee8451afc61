# Natron-VCA flow: ORFS synthesis, then our own OpenROAD stages
include common.mk

ORFS_RESULTS = $(BUILD)/orfs/results/asap7
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
STRIPE = $(BUILD)/vca_stripe
TOP = $(BUILD)/natron_vca
VIEW_CORNERS = slow typical fast
STRIPE_VIEWS = $(STRIPE)/vca_stripe.lef $(foreach corner,$(VIEW_CORNERS),$(STRIPE)/vca_stripe_$(corner).lib)
HANDOFF = 6_final.gds 6_final.odb 6_final.v 6_final.spef

.PHONY: all synth stripe top ci-place check-floorplan check-floorplan-top reports congestion pictures clean FORCE
all: stripe top
synth: $(STRIPE)/1_synth.v $(TOP)/1_synth.v
stripe: $(addprefix $(STRIPE)/,$(HANDOFF)) $(STRIPE_VIEWS)
top: $(addprefix $(TOP)/,$(HANDOFF))

# CI: the partition through placement, and the top's netlist for its early
# sign-off run
ci-place: $(STRIPE)/3_place.odb $(TOP)/1_synth.v

check-floorplan: $(STRIPE)/3_place.odb
	cd $(ROOT) && LEVEL=vca_stripe openroad -no_init -exit scripts/check_floorplan.tcl > $(STRIPE)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(STRIPE)/check_floorplan.log; exit $$status

check-floorplan-top: $(TOP)/3_place.odb
	cd $(ROOT) && LEVEL=natron_vca openroad -no_init -exit scripts/check_floorplan.tcl > $(TOP)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(TOP)/check_floorplan.log; exit $$status

# Content stamps. A new checkout dates every file anew while build/ may hold
# the last session's databases, so a stage depends on the hash of its own
# inputs, which is rewritten only when their content changes.
# The scratch file is named by the shell's process id, since the branches of
# make signoff run side by side and each asks for the partition's stamps.
define stamp
	@mkdir -p $(@D)
	@cd $(ROOT) && new=$@.$$$$.new && sha256sum $(1) > $$new && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

SYNTH_INPUTS = flow/common.mk flow/$(1)/config.mk flow/scripts/synth_keep_state.tcl $(wildcard $(ROOT)/flow/$(1)/*.tcl) constraints/$(1).sdc \
  $(subst $(ROOT)/,,$(RTL_COMMON) $(RTL_MODELS) $(RTL_STRIPE) $(if $(filter natron_vca,$(1)),$(RTL_TOP)))
STAGE_INPUTS = flow/scripts/setup.tcl flow/scripts/$(1).tcl $(if $(3),constraints/$(2).sdc) \
  $(patsubst $(ROOT)/%,%,$(wildcard $(ROOT)/flow/$(2)/hooks/$(1).tcl))

$(BUILD)/%/stamps/synth.sha: FORCE
	$(call stamp,$(subst $(ROOT)/,,$(call SYNTH_INPUTS,$*)))
$(BUILD)/%/stamps/floorplan.sha: FORCE
	$(call stamp,$(call STAGE_INPUTS,floorplan,$*,sdc))
$(BUILD)/%/stamps/pdn.sha: FORCE
	$(call stamp,$(call STAGE_INPUTS,pdn,$*))
$(BUILD)/%/stamps/place.sha: FORCE
	$(call stamp,$(call STAGE_INPUTS,place,$*,sdc))
$(BUILD)/%/stamps/cts.sha: FORCE
	$(call stamp,$(call STAGE_INPUTS,cts,$*,sdc))
$(BUILD)/%/stamps/cts_repair.sha: FORCE
	$(call stamp,$(call STAGE_INPUTS,cts_repair,$*,sdc))
$(BUILD)/%/stamps/grt.sha: FORCE
	$(call stamp,$(call STAGE_INPUTS,grt,$*,sdc))
$(BUILD)/%/stamps/drt.sha: FORCE
	$(call stamp,$(call STAGE_INPUTS,drt,$*))
$(BUILD)/%/stamps/eco.sha: FORCE
	$(call stamp,$(call STAGE_INPUTS,eco,$*,sdc) flow/scripts/eco_edits.tcl flow/scripts/eco_procs.tcl)
$(BUILD)/%/stamps/final.sha: FORCE
	$(call stamp,$(call STAGE_INPUTS,final,$*,sdc))
$(BUILD)/%/stamps/gds.sha: FORCE
	$(call stamp,flow/scripts/gds.sh)
$(BUILD)/%/stamps/abstract.sha: FORCE
	$(call stamp,$(call STAGE_INPUTS,abstract,$*,sdc))
$(BUILD)/%/stamps/report_modes.sha: FORCE
	$(call stamp,$(call STAGE_INPUTS,report_modes,$*,sdc))

# Synthesis
$(BUILD)/%/1_synth.v: $(BUILD)/%/stamps/synth.sha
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
	cd $(ROOT) && LEVEL=$(1) BUILD_ROOT=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) $(3) \
	  $(OPENROAD) flow/scripts/$(2).tcl > $(@D)/$(notdir $(basename $@)).log 2>&1 \
	  || (tail -20 $(@D)/$(notdir $(basename $@)).log; exit 1)
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(@D)/$(notdir $(basename $@)).log
endef

$(BUILD)/%/2_1_floorplan.odb: $(BUILD)/%/1_synth.v $(BUILD)/%/stamps/floorplan.sha
	$(call run_stage,$*,floorplan)

$(BUILD)/%/2_2_pdn.odb: $(BUILD)/%/2_1_floorplan.odb $(BUILD)/%/stamps/pdn.sha
	$(call run_stage,$*,pdn)

$(BUILD)/%/3_place.odb: $(BUILD)/%/2_2_pdn.odb $(BUILD)/%/stamps/place.sha
	$(call run_stage,$*,place)

# Clock tree, global and detailed routing
$(BUILD)/%/4_1_tree.odb: $(BUILD)/%/3_place.odb $(BUILD)/%/stamps/cts.sha
	$(call run_stage,$*,cts)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_1_tree.odb $(BUILD)/%/stamps/cts_repair.sha
	$(call run_stage,$*,cts_repair)

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/4_cts.odb $(BUILD)/%/stamps/grt.sha
	$(call run_stage,$*,grt)

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_1_grt.odb $(BUILD)/%/stamps/drt.sha
	$(call run_stage,$*,drt)

# Timing ECO on the routed database, then fill and the final files. The
# edits are chosen on extracted parasitics, and extraction encodes every wire
# anew, so a second session applies them to the database as routed.
$(BUILD)/%/5_3_eco_edits.tcl: $(BUILD)/%/5_2_route.odb $(BUILD)/%/stamps/eco.sha
	$(call run_stage,$*,eco_edits)

# A pin that an edit leaves without access point stops the router, and its
# net is taken up again by a second session (eco_procs.tcl, reroute_nets).
ECO_RUN = cd $(ROOT) && LEVEL=$* BUILD_ROOT=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
  $(OPENROAD) flow/scripts/eco.tcl > $(@D)/5_3_eco.log 2>&1
$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_3_eco_edits.tcl
	rm -f $(@D)/5_3_eco_access.txt $(@D)/5_3_eco_first.log
	$(ECO_RUN) || { test -s $(@D)/5_3_eco_access.txt && mv $(@D)/5_3_eco.log $(@D)/5_3_eco_first.log && $(ECO_RUN); } \
	  || (tail -20 $(@D)/5_3_eco.log; exit 1)
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(@D)/5_3_eco.log

$(BUILD)/%/6_final.odb: $(BUILD)/%/5_3_eco.odb $(BUILD)/%/stamps/final.sha
	$(call run_stage,$*,final)

$(BUILD)/%/6_final.v $(BUILD)/%/6_final.def $(BUILD)/%/6_final.spef: $(BUILD)/%/6_final.odb
	@test -f $@

# GDS: the DEF streamed with the cells' layouts, and at the top the partition's
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb $(BUILD)/%/stamps/gds.sha
	cd $(ROOT) && BUILD_ROOT=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) PYTHON_EXE=$(PYTHON_EXE) flow/scripts/gds.sh $* > $(@D)/6_final_gds.log 2>&1 \
	  || (tail -20 $(@D)/6_final_gds.log; exit 1)

$(TOP)/6_final.gds: $(STRIPE)/6_final.gds

# Timing in each sign-off mode, and layout pictures
reports: $(foreach level,$(STRIPE) $(TOP),$(foreach mode,func shift,$(level)/3_place_$(mode).rpt))

$(BUILD)/%/3_place_func.rpt: $(BUILD)/%/3_place.odb $(BUILD)/%/stamps/report_modes.sha
	$(call run_stage,$*,report_modes,SIGNOFF_MODE=func)

$(BUILD)/%/3_place_shift.rpt: $(BUILD)/%/3_place.odb $(BUILD)/%/stamps/report_modes.sha
	$(call run_stage,$*,report_modes,SIGNOFF_MODE=shift)

congestion: $(STRIPE)/3_congestion.log $(TOP)/3_congestion.log

$(BUILD)/%/3_congestion.log: $(BUILD)/%/3_place.odb scripts/congestion.tcl
	$(call run_stage,$*,congestion)

pictures: $(ROOT)/runs/vca_stripe_place.png $(ROOT)/runs/natron_vca_place.png \
  $(ROOT)/runs/vca_stripe_route.png $(ROOT)/runs/natron_vca_route.png

$(ROOT)/runs/%_place.png: $(BUILD)/%/3_place.odb scripts/picture.py
	cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/scripts/picture.py $* $(BUILD)/$*/3_place.def $@

$(ROOT)/runs/%_route.png: $(BUILD)/%/6_final.odb scripts/picture.py
	cd $(ROOT) && PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON_EXE) flow/scripts/picture.py $* $(BUILD)/$*/6_final.def $@

# Views of the routed partition for the top, one session per corner
$(STRIPE)/vca_stripe_%.lib: $(STRIPE)/6_final.odb $(STRIPE)/stamps/abstract.sha
	$(call run_stage,vca_stripe,abstract,VIEW_CORNER=$*)

$(STRIPE)/vca_stripe.lef: $(STRIPE)/vca_stripe_slow.lib

$(TOP)/2_1_floorplan.odb: $(STRIPE_VIEWS)

.PRECIOUS: $(BUILD)/%/1_synth.v $(BUILD)/%/2_1_floorplan.odb $(BUILD)/%/2_2_pdn.odb $(BUILD)/%/3_place.odb \
  $(BUILD)/%/4_1_tree.odb $(BUILD)/%/4_cts.odb $(BUILD)/%/5_1_grt.odb $(BUILD)/%/5_2_route.odb $(BUILD)/%/5_3_eco_edits.tcl \
  $(BUILD)/%/5_3_eco.odb $(BUILD)/%/6_final.odb

# Stamps are kept, so that the next run compares against them
.NOTINTERMEDIATE:

clean:
	rm -rf $(STRIPE) $(TOP) $(BUILD)/orfs

# Layout targets of the routed levels that sign-off does not measure
.PHONY: check-layout check-layout-top flat-timing ir-drop-share clock-report
check-layout: $(STRIPE)/6_final.odb
	cd $(ROOT) && LEVEL=vca_stripe openroad -no_init -exit -threads 2 scripts/check_layout.tcl > $(STRIPE)/check_layout.log 2>&1; \
	  status=$$?; cat $(STRIPE)/check_layout.log; exit $$status

check-layout-top: $(TOP)/6_final.odb $(STRIPE)/6_final.odb
	cd $(ROOT) && LEVEL=natron_vca openroad -no_init -exit -threads 2 scripts/check_layout.tcl > $(TOP)/check_layout.log 2>&1; \
	  status=$$?; cat $(TOP)/check_layout.log; exit $$status

# Both read the full sign-off runs of the two levels under build/signoff. Flat
# timing takes the flow's netlist and parasitics of a level that has none there.
flat-timing:
	cd $(ROOT) && sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(BUILD)/flat_timing.log 2>&1; \
	  status=$$?; cat $(BUILD)/flat_timing.log; exit $$status

ir-drop-share:
	cd $(ROOT) && $(PYTHON_EXE) scripts/ir_drop_share.py

# Clock arrival, skew and leaf slew of both routed levels, one session a
# corner, in build/LEVEL/clock_report_CORNER.txt
clock-report: $(STRIPE)/6_final.odb $(STRIPE)/6_final.spef $(TOP)/6_final.odb $(TOP)/6_final.spef $(STRIPE_VIEWS)
	cd $(ROOT) && for level in vca_stripe natron_vca; do \
	  for corner in slow fast; do \
	    log=$(BUILD)/$$level/clock_report_$$corner.log; \
	    LEVEL=$$level VIEW_CORNER=$$corner BUILD_ROOT=$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) \
	      $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    cat $(BUILD)/$$level/clock_report_$$corner.txt; \
	  done; \
	done

# ECO revisions, and the hand-off views of every revision and level
include revisions.mk
include handoff.mk
