# ORFS synthesis of the top, with the stripe partition as a black box
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = natron_vca
export DESIGN_NICKNAME = natron_vca
export VERILOG_FILES = $(RTL_COMMON) $(RTL_MODELS) $(RTL_STRIPE) $(RTL_TOP)
export SDC_FILE = $(ROOT)/constraints/natron_vca.sdc

# The partition is hardened on its own and placed four times as a block
export SYNTH_BLACKBOXES = vca_stripe

export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES_natron_vca),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES_natron_vca),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export SYNTH_CANONICALIZE_TCL = $(ROOT)/flow/natron_vca/canonicalize.tcl
