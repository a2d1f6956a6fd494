# ============================================================================
# config.mk : ORFS synthesis settings for luma_mc
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME     = luma_mc
export DESIGN_NICKNAME = luma_mc
export PLATFORM        = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/design.json"))["files"]))'))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 842

# Libraries: slow corner, LVT listed first so that it gives the flip-flops,
# ties and buffers; abc then picks RVT or SLVT gates by delay.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

MACRO_NAMES = fakeram_256x64 fakeram7_256x34 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Mapping. The stock adder map (FAx1, HAxp5) and the generic abc pass ahead
# of the mapping gave slow arithmetic at this clock.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Own mapping script, so that flip-flops keep their register names
export SYNTH_SCRIPT   = $(PROJECT_ROOT)/flow/synth.tcl
