# ============================================================================
# config.mk
# ORFS synthesis settings of the slice
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME            = cls_slice
export PLATFORM               = asap7
export VERILOG_FILES          = $(shell $(PROJECT_ROOT)/flow/common/rtl_files.sh $(PROJECT_ROOT)/rtl cls_slice)
export SDC_FILE               = $(PROJECT_ROOT)/constraints/cls_slice.sdc
export SYNTH_HDL_FRONTEND     = slang

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ASAP7_USE_VT           = RVT LVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this size.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export SLICE_MACROS           = fakeram_256x128 fakeram7_64x256
export ADDITIONAL_LEFS        = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS        = $(foreach macro,$(SLICE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
