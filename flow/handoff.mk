# Hand-off views for chip integration, in build/handoff/REVISION/LEVEL:
# GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, the SDC of each
# mode and a manifest

HANDOFF_ROOT = $(BUILD)/handoff
HANDOFF_REVISIONS = base revision_b revision_c
HANDOFF_LEVELS = vca_stripe natron_vca
HANDOFF_MODES = func shift

# Where each revision's level is built. A folder is named after its level,
# and the top's folder has the partition views it was built on beside it
# (../vca_stripe). Revision B's top is the base top on revision B's
# partition views, and revision C's partition is revision B's.
HANDOFF_FROM_base_vca_stripe ?= $(BUILD)/vca_stripe
HANDOFF_FROM_base_natron_vca ?= $(BUILD)/natron_vca
HANDOFF_FROM_revision_b_vca_stripe ?= $(BUILD)/revision_b/vca_stripe
HANDOFF_FROM_revision_b_natron_vca ?= $(BUILD)/revision_b/natron_vca
HANDOFF_FROM_revision_c_vca_stripe ?= $(BUILD)/revision_b/vca_stripe
HANDOFF_FROM_revision_c_natron_vca ?= $(BUILD)/revision_c/natron_vca

# The manifest names the commit of the scripts. Outside a git checkout it
# must be given, e.g. make handoff COMMIT=..., or the manifest is refused.
ifndef COMMIT
COMMIT := $(shell git -C $(ROOT) rev-parse HEAD 2>/dev/null)
endif
COMMIT_STATE = $(if $(shell git -C $(ROOT) status --porcelain --untracked-files=no 2>/dev/null),$(COMMIT) with uncommitted changes,$(COMMIT))

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS) $(HANDOFF_LEVELS))
handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# handoff-vca_stripe and handoff-natron_vca: the base at one level
$(foreach level,$(HANDOFF_LEVELS),$(eval handoff-$(level): handoff-base-$(level)))

# The top's views of the base, as the partition's, one session a corner
$(TOP)/natron_vca_%.lib: $(TOP)/6_final.odb $(TOP)/6_final.spef $(STRIPE_VIEWS) $(TOP)/stamps/abstract.sha
	$(call run_stage,natron_vca,abstract,VIEW_CORNER=$*)

$(TOP)/natron_vca.lef: $(TOP)/natron_vca_slow.lib

# The same for the revisions' tops, on the partition views beside them
define top_view_rules
$(1)/stamps/abstract.sha: FORCE
	$$(call stamp,$(call STAGE_INPUTS,abstract,natron_vca,sdc))

$(1)/natron_vca_%.lib: $(1)/6_final.odb $(1)/6_final.spef \
  $(foreach corner,$(VIEW_CORNERS),$(dir $(1))vca_stripe/vca_stripe_$(corner).lib) $(1)/stamps/abstract.sha
	$$(call run_stage,natron_vca,abstract,BUILD_ROOT=$(patsubst %/,%,$(dir $(1))) VIEW_CORNER=$$*)

$(1)/natron_vca.lef: $(1)/natron_vca_slow.lib
endef
$(foreach folder,$(HANDOFF_FROM_revision_b_natron_vca) $(HANDOFF_FROM_revision_c_natron_vca), \
  $(eval $(call top_view_rules,$(folder))))

# SDC of each mode, in every folder that a hand-off takes a level from. The
# folder's parent is the stage's BUILD_ROOT, set after run_stage's own so
# that it wins.
define sdc_rules
$(1)/stamps/write_sdc.sha: FORCE
	$$(call stamp,flow/scripts/setup.tcl flow/scripts/write_sdc.tcl constraints/$(notdir $(1)).sdc)

$(1)/$(notdir $(1))_%.sdc: $(1)/6_final.odb $(1)/6_final.spef $(1)/stamps/write_sdc.sha \
  $(if $(filter natron_vca,$(notdir $(1))),$(dir $(1))vca_stripe/vca_stripe_slow.lib $(dir $(1))vca_stripe/vca_stripe_fast.lib)
	$$(call run_stage,$(notdir $(1)),write_sdc,BUILD_ROOT=$(patsubst %/,%,$(dir $(1))) SIGNOFF_MODE=$$*)
endef
$(foreach folder,$(sort $(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FROM_$(revision)_$(level))))), \
  $(eval $(call sdc_rules,$(folder))))

# Copies under the level's own name, the LEF with its keep-outs left free,
# and the manifest last
define copy_rule
$(1): $(2)
	mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_rules
handoff-$(1): handoff-$(1)-$(2)
.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(HANDOFF_ROOT)/$(1)/$(2)/MANIFEST

$(HANDOFF_ROOT)/$(1)/$(2)/$(2).lef: $(3)/$(2).lef $(3)/6_final.odb $(ROOT)/flow/scripts/keepout_lef.tcl
	mkdir -p $$(@D) $(HANDOFF_ROOT)/logs
	cd $(ROOT) && LEVEL=$(2) BUILD_ROOT=$(patsubst %/,%,$(dir $(3))) LEF_IN=$(3)/$(2).lef LEF_OUT=$$@ \
	  $(OPENROAD) flow/scripts/keepout_lef.tcl > $(HANDOFF_ROOT)/logs/$(1)_$(2)_lef.log 2>&1 \
	  || (tail -20 $(HANDOFF_ROOT)/logs/$(1)_$(2)_lef.log; exit 1)

$(HANDOFF_ROOT)/$(1)/$(2)/MANIFEST: $(addprefix $(HANDOFF_ROOT)/$(1)/$(2)/,$(2).gds $(2).lef \
  $(foreach corner,$(VIEW_CORNERS),$(2)_$(corner).lib) $(2).v $(2).spef $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc))
	@test -n "$(COMMIT)" || (echo "handoff: $(ROOT) is not a git checkout; name the commit with COMMIT=..."; exit 1)
	@cd $$(@D) && { \
	  echo "# $(2), $(1): hand-off views, written by flow/handoff.mk (make handoff)"; \
	  echo "# commit $(COMMIT_STATE)"; \
	  echo "# from $(patsubst $(ROOT)/%,%,$(3)), database 6_final.odb $$$$(sha256sum $(3)/6_final.odb | cut -d' ' -f1)"; \
	  sha256sum $$(notdir $$^); \
	} > $$(@F).partial && mv $$(@F).partial $$(@F)
	@cat $$@
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach level,$(HANDOFF_LEVELS), \
  $(eval $(call handoff_rules,$(revision),$(level),$(HANDOFF_FROM_$(revision)_$(level)))) \
  $(foreach suffix,gds v spef, \
    $(eval $(call copy_rule,$(HANDOFF_ROOT)/$(revision)/$(level)/$(level).$(suffix),$(HANDOFF_FROM_$(revision)_$(level))/6_final.$(suffix)))) \
  $(foreach view,$(foreach corner,$(VIEW_CORNERS),$(level)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc), \
    $(eval $(call copy_rule,$(HANDOFF_ROOT)/$(revision)/$(level)/$(view),$(HANDOFF_FROM_$(revision)_$(level))/$(view))))))

# Each hand-off folder read back in plain OpenSTA (scripts/handoff_readback.tcl):
# setup at SS and hold at FF in mode func, to compare with sign-off's slack
.PHONY: handoff-readback
handoff-readback:
	@mkdir -p $(HANDOFF_ROOT)/logs
	@cd $(ROOT) && status=0; \
	for revision in $(HANDOFF_REVISIONS); do for level in $(HANDOFF_LEVELS); do for corner in slow fast; do \
	  log=$(HANDOFF_ROOT)/logs/readback_$${revision}_$${level}_$${corner}.log; \
	  if HANDOFF=$(HANDOFF_ROOT)/$$revision/$$level LEVEL=$$level CORNER=$$corner MODE=func PLATFORM_DIR=$(PLATFORM_DIR) \
	    sta -no_init -exit scripts/handoff_readback.tcl > $$log 2>&1; then \
	    echo "$$revision $$level $$corner: $$(grep -E '^worst (setup|hold) slack' $$log | tr '\n' ' ')"; \
	  else \
	    echo "$$revision $$level $$corner: FAILED, see $$log"; tail -3 $$log; status=1; \
	  fi; \
	done; done; done; exit $$status
