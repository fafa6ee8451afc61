# ECO revisions on the base levels' routed databases
#
# A revision is built in $(BUILD)/revision_X by a second make with BUILD
# pointing there, so that the base's rules for fill, final files, GDS, views
# and stamps serve it unchanged. Only its synthesis, of the patched sources,
# and its ECO stage have rules of their own.

.PHONY: revision-b revision-b-top eco-count-b revision-c eco-count-c power-grid power-grid-fault \
  flat-timing-revision-b flat-timing-revision-c check-layout-revision-b check-layout-revision-c

ifeq ($(REVISION),)

# Revision B of the stripe partition
REVISION_B = $(BUILD)/revision_b
REVISION_B_SOURCES = $(ROOT)/eco/apply.sh $(wildcard $(ROOT)/eco/revision_b/*.patch) $(ROOT)/Makefile \
  $(shell cd $(ROOT) && find rtl tb model tests doc designs constraints signoff flow -type f -not -path '*/__pycache__/*' | sort)

$(REVISION_B)/stamps/src.sha: FORCE
	$(call stamp,$(subst $(ROOT)/,,$(REVISION_B_SOURCES)))

$(REVISION_B)/src/Makefile: $(REVISION_B)/stamps/src.sha
	cd $(ROOT) && eco/apply.sh b $(REVISION_B)/src > $(REVISION_B)/apply.log 2>&1 || (cat $(REVISION_B)/apply.log; exit 1)
	touch $@

# The revision's files, for the hand-off and sign-off. The second make decides
# what is out of date, so it is always asked.
REVISION_B_FILES = $(addprefix $(REVISION_B)/vca_stripe/,1_synth.v $(HANDOFF) 6_final.def $(notdir $(STRIPE_VIEWS)))

$(REVISION_B_FILES) &: $(STRIPE)/5_3_eco.odb $(STRIPE)/6_final.spef $(REVISION_B)/src/Makefile FORCE
	$(MAKE) REVISION=b BASE_BUILD=$(BUILD) BUILD=$(REVISION_B) NUM_CORES=$(NUM_CORES) revision-b

revision-b: $(REVISION_B_FILES)

# Cells added or moved against the base, within the specification's limit
eco-count-b: revision-b
	cd $(ROOT) && LEVEL=vca_stripe BASE_DB=$(STRIPE)/6_final.odb REVISION_DB=$(REVISION_B)/vca_stripe/6_final.odb \
	  openroad -no_init -exit scripts/eco_count.tcl > $(REVISION_B)/vca_stripe/eco_count.log 2>&1; \
	  status=$$?; cat $(REVISION_B)/vca_stripe/eco_count.log; exit $$status

# Revision B's top: the base top on revision B's partition views. The top's
# database is the base's; its GDS is streamed again with the revised
# partition's layout.
REVISION_B_TOP_FILES = $(addprefix $(REVISION_B)/natron_vca/,1_synth.v 5_3_eco.odb $(HANDOFF) 6_final.def)

$(REVISION_B_TOP_FILES) &: $(addprefix $(TOP)/,1_synth.v 5_3_eco.odb $(HANDOFF) 6_final.def) $(REVISION_B_FILES) FORCE
	$(MAKE) REVISION=b BASE_BUILD=$(BUILD) BUILD=$(REVISION_B) NUM_CORES=$(NUM_CORES) revision-b-top

revision-b-top: $(REVISION_B_TOP_FILES)

# Revision C of the top, on revision B's routed top and partition
REVISION_C = $(BUILD)/revision_c
REVISION_C_SOURCES = $(ROOT)/eco/apply.sh $(wildcard $(ROOT)/eco/revision_b/*.patch) $(wildcard $(ROOT)/eco/revision_c/*.patch) \
  $(ROOT)/Makefile $(shell cd $(ROOT) && find rtl tb model tests doc designs constraints signoff flow -type f -not -path '*/__pycache__/*' | sort)

$(REVISION_C)/stamps/src.sha: FORCE
	$(call stamp,$(subst $(ROOT)/,,$(REVISION_C_SOURCES)))

$(REVISION_C)/src/Makefile: $(REVISION_C)/stamps/src.sha
	cd $(ROOT) && eco/apply.sh c $(REVISION_C)/src > $(REVISION_C)/apply.log 2>&1 || (cat $(REVISION_C)/apply.log; exit 1)
	touch $@

REVISION_C_FILES = $(addprefix $(REVISION_C)/natron_vca/,1_synth.v $(HANDOFF) 6_final.def)

$(REVISION_C_FILES) &: $(REVISION_B_TOP_FILES) $(REVISION_C)/src/Makefile FORCE
	$(MAKE) REVISION=c BASE_BUILD=$(BUILD) BUILD=$(REVISION_C) NUM_CORES=$(NUM_CORES) revision-c

revision-c: $(REVISION_C_FILES)

# Cells added or moved against the base top, within the specification's limit
eco-count-c: revision-c
	cd $(ROOT) && LEVEL=natron_vca BASE_DB=$(TOP)/6_final.odb REVISION_DB=$(REVISION_C)/natron_vca/6_final.odb \
	  openroad -no_init -exit scripts/eco_count.tcl > $(REVISION_C)/natron_vca/eco_count.log 2>&1; \
	  status=$$?; cat $(REVISION_C)/natron_vca/eco_count.log; exit $$status

# The specification freezes the power grid for the revisions, which sign-off's
# [frozen] check does not hold: every supply shape of each revision's final
# database equals its start database's (the start that its sign-off
# configuration names). Reads built databases only and builds nothing.
POWER_GRID = cd $(ROOT) && LEVEL=$(1) START_DB=$(2) REVISION_DB=$(3) \
  openroad -no_init -exit -threads 1 scripts/power_grid.tcl > $(4) 2>&1; status=$$?; cat $(4); exit $$status

power-grid:
	$(call POWER_GRID,vca_stripe,$(STRIPE)/5_3_eco.odb,$(REVISION_B)/vca_stripe/6_final.odb,$(REVISION_B)/vca_stripe/power_grid.log)
	$(call POWER_GRID,natron_vca,$(TOP)/5_3_eco.odb,$(REVISION_B)/natron_vca/6_final.odb,$(REVISION_B)/natron_vca/power_grid.log)
	$(call POWER_GRID,natron_vca,$(REVISION_B)/natron_vca/5_3_eco.odb,$(REVISION_C)/natron_vca/6_final.odb,$(REVISION_C)/natron_vca/power_grid.log)

# Flat timing of each revision's hierarchy, as the base's (scripts/flat_timing.tcl),
# with the top's constraints from the revision's sources and the slack of each
# level's own sign-off run under $(BUILD)/signoff. Revision C's partition is
# the copy of revision B's that its top was built on. Reads built files only,
# so it runs after the revisions' sign-off runs have ended.
FLAT_TIMING = mkdir -p $(1) && cd $(ROOT) && FLAT_OUT=$(1)/flat_timing FLAT_SDC=$(1)/src/constraints/natron_vca.sdc \
  FLAT_VCA_STRIPE_BUILD=$(1)/vca_stripe FLAT_VCA_STRIPE_SIGNOFF=$(BUILD)/signoff/$(2) \
  FLAT_NATRON_VCA_BUILD=$(1)/natron_vca FLAT_NATRON_VCA_SIGNOFF=$(BUILD)/signoff/$(3) \
  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(1)/flat_timing.log 2>&1; \
  status=$$?; cat $(1)/flat_timing.log; exit $$status

flat-timing-revision-b:
	$(call FLAT_TIMING,$(REVISION_B),vca_stripe_revision_b,natron_vca_revision_b)

flat-timing-revision-c:
	$(call FLAT_TIMING,$(REVISION_C),vca_stripe_revision_c,natron_vca_revision_c)

# Layout targets of each revision's top, with the SLVT share counted on the
# partition that it places. Reads built databases only.
CHECK_LAYOUT = mkdir -p $(1)/natron_vca && cd $(ROOT) && LEVEL=natron_vca ROUTED_DB=$(1)/natron_vca/6_final.odb \
  STRIPE_DB=$(1)/vca_stripe/6_final.odb openroad -no_init -exit -threads 2 scripts/check_layout.tcl \
  > $(1)/natron_vca/check_layout.log 2>&1; status=$$?; cat $(1)/natron_vca/check_layout.log; exit $$status

check-layout-revision-b:
	$(call CHECK_LAYOUT,$(REVISION_B))

check-layout-revision-c:
	$(call CHECK_LAYOUT,$(REVISION_C))

# The check seen to fail: revision C's final database with one strap taken out
power-grid-fault:
	mkdir -p $(BUILD)/power_grid_fault
	cd $(ROOT) && IN_DB=$(REVISION_C)/natron_vca/6_final.odb OUT_DB=$(BUILD)/power_grid_fault/spoiled.odb \
	  openroad -no_init -exit -threads 1 scripts/power_grid_spoil.tcl > $(BUILD)/power_grid_fault/spoil.log 2>&1 || \
	  (cat $(BUILD)/power_grid_fault/spoil.log; exit 1)
	@if cd $(ROOT) && LEVEL=natron_vca START_DB=$(REVISION_B)/natron_vca/5_3_eco.odb REVISION_DB=$(BUILD)/power_grid_fault/spoiled.odb \
	  openroad -no_init -exit -threads 1 scripts/power_grid.tcl > $(BUILD)/power_grid_fault/check.log 2>&1; then \
	  cat $(BUILD)/power_grid_fault/check.log; echo "power-grid-fault: the check passed a grid with a strap taken out"; exit 1; \
	else \
	  grep -E 'taken out' $(BUILD)/power_grid_fault/spoil.log; grep -E 'missing|FAIL' $(BUILD)/power_grid_fault/check.log; \
	  grep -q '^power grid: FAIL' $(BUILD)/power_grid_fault/check.log || (echo "power-grid-fault: the check stopped before comparing"; exit 1); \
	  echo "power-grid-fault: the check failed on the spoiled grid, as it must"; \
	fi

else ifeq ($(REVISION),b)

# Synthesis of the patched sources, by the copy's own flow. REVISION is
# cleared, or the copy's make would come back here.
$(STRIPE)/1_synth.v: FORCE
	$(MAKE) -C $(BUILD)/src/flow REVISION= BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) $@

# The ECO stage replaces the base's timing ECO
$(STRIPE)/stamps/revision_b.sha: FORCE
	$(call stamp,flow/scripts/setup.tcl flow/scripts/eco_procs.tcl flow/scripts/revision_b.tcl constraints/vca_stripe.sdc)

$(STRIPE)/5_3_eco.odb: $(BASE_BUILD)/vca_stripe/5_3_eco.odb $(BASE_BUILD)/vca_stripe/6_final.spef $(STRIPE)/stamps/revision_b.sha
	$(call run_stage,vca_stripe,revision_b,BASE_BUILD_ROOT=$(BASE_BUILD))

revision-b: $(STRIPE)/1_synth.v $(addprefix $(STRIPE)/,$(HANDOFF) 6_final.def) $(STRIPE_VIEWS)

# The top is the base's, copied; the GDS rule of the base streams it with
# this build's partition
TOP_COPIES = 1_synth.v 5_3_eco.odb 6_final.odb 6_final.v 6_final.def 6_final.spef
$(addprefix $(TOP)/,$(TOP_COPIES)): $(TOP)/%: $(BASE_BUILD)/natron_vca/%
	mkdir -p $(@D)
	cp $< $@

revision-b-top: $(addprefix $(TOP)/,$(TOP_COPIES) 6_final.gds)

else ifeq ($(REVISION),c)

# The partition is revision B's, copied, and the top starts from revision B's
STRIPE_COPIES = 1_synth.v 5_3_eco.odb $(HANDOFF) 6_final.def $(notdir $(STRIPE_VIEWS))
$(addprefix $(STRIPE)/,$(STRIPE_COPIES)): $(STRIPE)/%: $(BASE_BUILD)/revision_b/vca_stripe/%
	mkdir -p $(@D)
	cp $< $@

# Synthesis of the patched sources, by the copy's own flow
$(TOP)/1_synth.v: FORCE
	$(MAKE) -C $(BUILD)/src/flow REVISION= BUILD=$(BUILD) NUM_CORES=$(NUM_CORES) $@

$(TOP)/stamps/revision_c.sha: FORCE
	$(call stamp,flow/scripts/setup.tcl flow/scripts/eco_procs.tcl flow/scripts/revision_c.tcl flow/scripts/revision_c_edits.tcl constraints/natron_vca.sdc)

# As the base's ECO stage, a pin that the edits leave without access point
# fails the first session, and a second one takes its net up from the start.
START = $(BASE_BUILD)/revision_b/natron_vca
REVISION_C_RUN = cd $(ROOT) && LEVEL=natron_vca BUILD_ROOT=$(BUILD) START_BUILD=$(START:/natron_vca=) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) $(OPENROAD) flow/scripts/revision_c.tcl > $(@D)/5_3_eco.log 2>&1
$(TOP)/5_3_eco.odb: $(START)/5_3_eco.odb $(START)/6_final.spef $(addprefix $(STRIPE)/,$(STRIPE_COPIES)) $(TOP)/stamps/revision_c.sha
	mkdir -p $(@D)
	rm -f $(@D)/5_3_eco_access.txt $(@D)/5_3_eco_first.log
	$(REVISION_C_RUN) || { test -s $(@D)/5_3_eco_access.txt && mv $(@D)/5_3_eco.log $(@D)/5_3_eco_first.log && $(REVISION_C_RUN); } \
	  || (tail -20 $(@D)/5_3_eco.log; exit 1)
	! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(@D)/5_3_eco.log

revision-c: $(TOP)/1_synth.v $(addprefix $(TOP)/,$(HANDOFF) 6_final.def) $(addprefix $(STRIPE)/,$(STRIPE_COPIES))

endif
