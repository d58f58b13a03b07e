# ============================================================================
# Makefile
# Physical flow stages of the slice and the top
# ============================================================================

ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD     := $(ROOT)/build/flow
COMMON    := $(ROOT)/flow/common
FLOW_HOME ?= /opt/orfs/flow
DIGEST    := $(COMMON)/digest.sh
OPENROAD  := openroad -no_init -exit
TIMED      = /usr/bin/time -f '%e s, %M kB' -o

export FLOW_HOME
export FLOW_COMMON := $(COMMON)

.PHONY: all ci clean-slice clean-top FORCE
all: place-slice

# Every stage runs in its build folder, reads the previous stage's database
# and writes its own. A stage reruns only when the digest of its inputs
# changes, whatever the files' times.
#   $(1) stage   $(2) build folder   $(3) script   $(4) inputs   $(5) settings
define stage
$(2)/$(1).odb: $(2)/$(1).digest
	cd $(2) && env $(5) $(TIMED) $(1).time $(OPENROAD) $(3) > $(1).log 2>&1 \
	  || { tail -40 $(2)/$(1).log; exit 1; }
	@grep -hE 'WARNING STA-[0-9]+\] .* not found\.?$$$$' $(2)/$(1).log && exit 1 || true
	@echo "$(1): $$$$(cat $(2)/$(1).time)"

$(2)/$(1).digest: FORCE $(filter $(BUILD)/%,$(4))
	@$(DIGEST) $$@ $(4) -- $(5)
endef

# ============================================================================
# Slice
# ============================================================================

SLICE        := $(BUILD)/cls_slice
SLICE_FLOW   := $(ROOT)/flow/cls_slice
SLICE_SDC    := $(ROOT)/constraints/cls_slice.sdc
SLICE_CONFIG := $(SLICE_FLOW)/config.mk
SLICE_RTL     = $(shell $(COMMON)/rtl_files.sh $(ROOT)/rtl cls_slice)

# Threshold flavors and macros come from the synthesis settings.
setting_of    = $(shell sed -nE 's/^export $(1)\s*=\s*//p' $(2))
SLICE_ENV    := NUM_CORES=8 \
                ASAP7_USE_VT="$(call setting_of,ASAP7_USE_VT,$(SLICE_CONFIG))" \
                MACRO_MASTERS="$(call setting_of,SLICE_MACROS,$(SLICE_CONFIG))" \
                SLICE_SDC=$(SLICE_SDC)
SLICE_TCL    := $(COMMON)/platform.tcl $(COMMON)/checks.tcl

.PHONY: synth-slice scan-slice floorplan-slice pdn-slice place-slice
.PHONY: cts-slice grt-slice route-slice eco-slice final-slice gds-slice slice
.PHONY: report-slice picture-slice abstract-slice
synth-slice:     $(SLICE)/synth.v
scan-slice:      $(SLICE)/scan.odb
floorplan-slice: $(SLICE)/floorplan.odb
pdn-slice:       $(SLICE)/pdn.odb
place-slice:     $(SLICE)/place.odb
cts-slice:       $(SLICE)/cts.odb
grt-slice:       $(SLICE)/grt.odb
route-slice:     $(SLICE)/route.odb
eco-slice:       $(SLICE)/eco.odb
final-slice:     $(SLICE)/final.odb
gds-slice:       $(SLICE)/final.gds
slice:           gds-slice abstract-slice

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(SLICE)/synth.v: $(SLICE)/synth.digest
	NUM_CORES=8 $(TIMED) $(SLICE)/synth.time $(COMMON)/orfs_synth.sh \
	  $(SLICE_CONFIG) $(SLICE)/orfs $@ VERILOG_FILES="$(SLICE_RTL)" > $(SLICE)/synth.log 2>&1 \
	  || { tail -40 $(SLICE)/synth.log; exit 1; }
	@echo "synth: $$(cat $(SLICE)/synth.time)"

$(SLICE)/synth.digest: FORCE
	@$(DIGEST) $@ $(SLICE_RTL) $(SLICE_CONFIG) $(COMMON)/orfs_synth.sh $(COMMON)/rtl_files.sh

# ----------------------------------------------------------------------------
# Scan, floorplan, power grid, placement
# ----------------------------------------------------------------------------

$(eval $(call stage,scan,$(SLICE),$(SLICE_FLOW)/scan.tcl,\
  $(SLICE)/synth.v $(SLICE_FLOW)/scan.tcl $(COMMON)/scan.tcl $(SLICE_TCL),$(SLICE_ENV)))

$(eval $(call stage,floorplan,$(SLICE),$(SLICE_FLOW)/floorplan.tcl,\
  $(SLICE)/scan.odb $(SLICE_FLOW)/floorplan.tcl $(SLICE_TCL),$(SLICE_ENV)))

$(eval $(call stage,pdn,$(SLICE),$(SLICE_FLOW)/pdn.tcl,\
  $(SLICE)/floorplan.odb $(SLICE_FLOW)/pdn.tcl $(SLICE_TCL),$(SLICE_ENV)))

$(eval $(call stage,place,$(SLICE),$(SLICE_FLOW)/place.tcl,\
  $(SLICE)/pdn.odb $(SLICE_FLOW)/place.tcl $(COMMON)/scan.tcl $(SLICE_SDC) $(SLICE_TCL),$(SLICE_ENV)))

# ----------------------------------------------------------------------------
# Clock tree, routing and fill
# ----------------------------------------------------------------------------

$(eval $(call stage,cts,$(SLICE),$(SLICE_FLOW)/cts.tcl,\
  $(SLICE)/place.odb $(SLICE_FLOW)/cts.tcl $(COMMON)/clock_gates.tcl $(COMMON)/scan_order.tcl \
  $(COMMON)/strap_reach.tcl $(SLICE_SDC) $(SLICE_TCL),$(SLICE_ENV)))

$(eval $(call stage,grt,$(SLICE),$(SLICE_FLOW)/grt.tcl,\
  $(SLICE)/cts.odb $(SLICE_FLOW)/grt.tcl $(SLICE_SDC) $(SLICE_TCL),$(SLICE_ENV)))

$(eval $(call stage,route,$(SLICE),$(SLICE_FLOW)/route.tcl,\
  $(SLICE)/grt.odb $(SLICE_FLOW)/route.tcl $(COMMON)/v1_spacing.tcl $(SLICE_TCL),$(SLICE_ENV)))

# hold, slew and port-buffer repair on the routed database
$(eval $(call stage,eco,$(SLICE),$(SLICE_FLOW)/eco.tcl,\
  $(SLICE)/route.odb $(SLICE_FLOW)/eco.tcl $(COMMON)/v1_spacing.tcl $(SLICE_SDC) $(SLICE_TCL),$(SLICE_ENV)))

# final.def, final.v and final.spef are written beside final.odb
$(eval $(call stage,final,$(SLICE),$(SLICE_FLOW)/final.tcl,\
  $(SLICE)/eco.odb $(SLICE_FLOW)/final.tcl $(SLICE_SDC) $(SLICE_TCL),$(SLICE_ENV)))

$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.spef: $(SLICE)/final.odb
	@test -f $@

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The fakerams have no layout in the platform and stay empty cells, as in
# the stock flow. The technology file names its LEFs relative to the DEF.
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavor,$(call setting_of,ASAP7_USE_VT,$(SLICE_CONFIG)),\
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(flavor))_1x_220121a.lef) \
                  $(foreach macro,$(call setting_of,SLICE_MACROS,$(SLICE_CONFIG)),$(PLATFORM_DIR)/lef/$(macro).lef)
SLICE_CELL_GDS  = $(foreach flavor,$(call setting_of,ASAP7_USE_VT,$(SLICE_CONFIG)),\
                    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(flavor))_220121a.gds)

$(SLICE)/final.gds: $(SLICE)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(SLICE)/klayout.lyt \
	  --lef-files $(SLICE_LEFS) --reference-dir $(SLICE)
	cd $(SLICE) && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=cls_slice \
	  -rd in_def=final.def -rd in_files="$(SLICE_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 \
	  || { tail -40 $(SLICE)/gds.log; exit 1; }
	@grep -h 'ERROR' $(SLICE)/gds.log && exit 1 || true

# ----------------------------------------------------------------------------
# Reports and views
# ----------------------------------------------------------------------------

# timing in each mode at the slow corner, with the congestion of a global route
report-slice: $(SLICE)/place.odb
	for mode in func shift; do \
	  cd $(SLICE) && env $(SLICE_ENV) SIGNOFF_MODE=$$mode STAGE=place REPORT_SDC=$(SLICE_SDC) \
	    $(OPENROAD) $(COMMON)/report.tcl > report_$$mode.log 2>&1 \
	    || { tail -40 $(SLICE)/report_$$mode.log; exit 1; }; \
	done

picture-slice: $(SLICE)/place.odb $(SLICE)/final.gds
	cd $(SLICE) && STAGE=place $(OPENROAD) $(COMMON)/write_def.tcl > picture.log 2>&1
	cd $(SLICE) && env $(SLICE_ENV) DEF=place.def PICTURE=$(ROOT)/runs/cls_slice/place.png \
	  klayout -b -r $(COMMON)/picture.py >> picture.log 2>&1
	cd $(SLICE) && GDS=final.gds PICTURE=$(ROOT)/runs/cls_slice/route.png \
	  klayout -b -r $(COMMON)/layout_picture.py >> picture.log 2>&1

# LEF and one Liberty view a corner for the top, each from its own session
# of the routed database and without the input driver, which would be
# counted into every arc
# CI builds them from the placed slice (SLICE_VIEW_STAGE=place) so that the
# top's synthesis need not wait for the slice's routing.
SLICE_CORNERS    := slow typical fast
SLICE_VIEW_STAGE ?= final
abstract-slice: $(SLICE)/cls_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE)/cls_slice_$(corner).lib)

$(SLICE)/cls_slice.lef $(foreach corner,$(SLICE_CORNERS),$(SLICE)/cls_slice_$(corner).lib) &: \
  $(SLICE)/$(SLICE_VIEW_STAGE).odb $(SLICE_FLOW)/abstract.tcl
	for corner in $(SLICE_CORNERS); do \
	  cd $(SLICE) && env $(SLICE_ENV) SDC_NO_DRIVER=1 VIEW_CORNER=$$corner STAGE=$(SLICE_VIEW_STAGE) \
	    $(OPENROAD) $(SLICE_FLOW)/abstract.tcl > abstract_$$corner.log 2>&1 \
	    || { tail -40 $(SLICE)/abstract_$$corner.log; exit 1; }; \
	done

clean-slice:
	rm -rf $(SLICE)

# ============================================================================
# Top
# ============================================================================

# The top's stage scripts live in flow/spurge_cls/ and follow the slice's
# convention: each runs in $(TOP), reads the previous stage's database and
# writes <stage>.odb. Its config.mk names its macros in TOP_MACROS, and the
# slice's abstract reaches synthesis and every stage as SLICE_VIEWS.
TOP        := $(BUILD)/spurge_cls
TOP_FLOW   := $(ROOT)/flow/spurge_cls
TOP_CONFIG := $(TOP_FLOW)/config.mk
TOP_RTL     = $(shell $(COMMON)/rtl_files.sh $(ROOT)/rtl spurge_cls)
TOP_SDC     = $(wildcard $(ROOT)/constraints/spurge_cls*.sdc)
# each stage depends on its own script and what that sources, so that a
# change to a later stage's script does not send the top back to its floorplan
TOP_TCL     = $(TOP_FLOW)/setup.tcl $(COMMON)/platform.tcl $(COMMON)/checks.tcl
SLICE_VIEWS := $(SLICE)/cls_slice.lef $(SLICE)/cls_slice_slow.lib $(SLICE)/cls_slice_fast.lib \
               $(SLICE)/cls_slice_typical.lib
# The thread count is pinned, since a stage repeats exactly only at the same
# count. A trial in its own folder may set another.
TOP_CORES  ?= 8
TOP_ENV     = NUM_CORES=$(TOP_CORES) \
              ASAP7_USE_VT="$(call setting_of,ASAP7_USE_VT,$(TOP_CONFIG))" \
              MACRO_MASTERS="$(call setting_of,TOP_MACROS,$(TOP_CONFIG))" \
              SLICE_VIEWS="$(SLICE_VIEWS)" TOP_SDC="$(TOP_SDC)"

.PHONY: synth-top floorplan-top pdn-top place-top
synth-top:     $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
pdn-top:       $(TOP)/pdn.odb
place-top:     $(TOP)/place.odb

$(TOP)/synth.v: $(TOP)/synth.digest
	NUM_CORES=4 SLICE_VIEWS="$(SLICE_VIEWS)" $(TIMED) $(TOP)/synth.time $(COMMON)/orfs_synth.sh \
	  $(TOP_CONFIG) $(TOP)/orfs $@ VERILOG_FILES="$(TOP_RTL)" > $(TOP)/synth.log 2>&1 \
	  || { tail -40 $(TOP)/synth.log; exit 1; }
	@echo "synth: $$(cat $(TOP)/synth.time)"

$(TOP)/synth.digest: FORCE $(SLICE_VIEWS)
	@$(DIGEST) $@ $(TOP_RTL) $(TOP_CONFIG) $(SLICE_VIEWS) $(COMMON)/orfs_synth.sh $(COMMON)/rtl_files.sh

$(eval $(call stage,floorplan,$(TOP),$(TOP_FLOW)/floorplan.tcl,\
  $(TOP)/synth.v $(SLICE_VIEWS) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pins.tcl $(TOP_TCL),$(TOP_ENV)))

$(eval $(call stage,pdn,$(TOP),$(TOP_FLOW)/pdn.tcl,\
  $(TOP)/floorplan.odb $(TOP_FLOW)/pdn.tcl $(TOP_TCL),$(TOP_ENV)))

$(eval $(call stage,place,$(TOP),$(TOP_FLOW)/place.tcl,\
  $(TOP)/pdn.odb $(TOP_SDC) $(TOP_FLOW)/place.tcl $(TOP_TCL),$(TOP_ENV)))

clean-top:
	rm -rf $(TOP)

# the top's stages after placement
-include $(TOP_FLOW)/stages.mk

# hand-off views of both levels
include $(ROOT)/flow/handoff.mk

# ============================================================================
# Continuous integration
# ============================================================================

# synthesis through placement of the slice, on every landing
ci: place-slice
