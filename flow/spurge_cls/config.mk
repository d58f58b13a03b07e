# ============================================================================
# config.mk
# ORFS synthesis settings of the top level
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = spurge_cls
export DESIGN_NICKNAME    = spurge_cls

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# The slices are hard macros here. Their RTL may be listed, but slang takes
# cls_slice from its Liberty view and never elaborates the slice's units.
export VERILOG_FILES     ?= $(PROJECT_ROOT)/rtl/cls_pkg.sv \
                            $(filter-out %/cls_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE          ?= $(PROJECT_ROOT)/constraints/spurge_cls.sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export TOP_MACROS         = fakeram7_256x34

SLICE_VIEW_DIR   ?= $(PROJECT_ROOT)/build/flow/cls_slice
export SLICE_LEF ?= $(SLICE_VIEW_DIR)/cls_slice.lef
export SLICE_LIB ?= $(SLICE_VIEW_DIR)/cls_slice_slow.lib

# slang refuses a source that instantiates an unknown module, even one under
# the black box, so the slice's SRAMs are named by their Liberty as well.
SLICE_SRAMS = fakeram_256x128 fakeram7_64x256

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/$(TOP_MACROS).lef $(SLICE_LEF)
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/$(TOP_MACROS).lib $(SLICE_LIB) \
                            $(foreach sram,$(SLICE_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Mapped at the slow corner. The top is registers, multiplexers and
# repeaters, so SLVT is left out. The platform's adder map would bring in
# the slow FAx1 and HAxp5 cells.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT
export ADDER_MAP_FILE    :=
export ABC_AREA           = 0
export SYNTH_HIERARCHICAL = 0
