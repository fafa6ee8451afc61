# ECO revisions on the base levels' routed databases
#
# A revision is built in $(BUILD)/revision_X by a second make with BUILD
# pointing there, so that the base's rules for fill, final files, GDS, views
# and stamps serve it unchanged. Only its synthesis, of the patched sources,
# and its ECO stage have rules of their own.

.PHONY: revision-b eco-count-b

ifeq ($(REVISION),)

# Revision B of the stripe partition
REVISION_B = $(BUILD)/revision_b
REVISION_B_SOURCES = $(ROOT)/eco/apply.sh $(wildcard $(ROOT)/eco/revision_b/*.patch) $(ROOT)/Makefile \
  $(shell cd $(ROOT) && find rtl tb model tests doc designs constraints signoff flow -type f -not -path '*/__pycache__/*' | sort)

$(REVISION_B)/stamps/src.sha: FORCE
	$(call stamp,$(subst $(ROOT)/,,$(REVISION_B_SOURCES)))

$(REVISION_B)/src/Makefile: $(REVISION_B)/stamps/src.sha
	cd $(ROOT) && eco/apply.sh b $(REVISION_B)/src > $(REVISION_B)/apply.log 2>&1 || (cat $(REVISION_B)/apply.log; exit 1)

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

endif
