# ============================================================================
# stages.mk
# Top-level stages from scan to GDS
# ============================================================================

# Included by flow/Makefile after the top's placement, whose variables
# (TOP, TOP_FLOW, TOP_ENV, TOP_SDC, SLICE_VIEWS, stage) it uses.

TOP_SETUP := $(TOP_FLOW)/setup.tcl $(COMMON)/platform.tcl $(COMMON)/checks.tcl
TOP_AFTER  = $(TOP_SETUP) $(TOP_SDC) $(SLICE_VIEWS)

.PHONY: scan-top cts-top grt-top route-top eco-top final-top gds-top picture-top
scan-top:  $(TOP)/scan.odb
cts-top:   $(TOP)/cts.odb
grt-top:   $(TOP)/grt.odb
route-top: $(TOP)/route.odb
eco-top:   $(TOP)/eco.odb
final-top: $(TOP)/final.odb
gds-top:   $(TOP)/final.gds

# ----------------------------------------------------------------------------
# Scan, clock tree, routing, fill
# ----------------------------------------------------------------------------

$(eval $(call stage,scan,$(TOP),$(TOP_FLOW)/scan.tcl,\
  $(TOP)/place.odb $(TOP_FLOW)/scan.tcl $(TOP_AFTER),$(TOP_ENV)))

$(eval $(call stage,cts,$(TOP),$(TOP_FLOW)/cts.tcl,\
  $(TOP)/scan.odb $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/chain_order.tcl $(COMMON)/scan_order.tcl $(COMMON)/clock_gates.tcl $(TOP_AFTER),$(TOP_ENV)))

$(eval $(call stage,grt,$(TOP),$(TOP_FLOW)/grt.tcl,\
  $(TOP)/cts.odb $(TOP_FLOW)/grt.tcl $(TOP_AFTER),$(TOP_ENV)))

$(eval $(call stage,route,$(TOP),$(TOP_FLOW)/route.tcl,\
  $(TOP)/grt.odb $(TOP_FLOW)/route.tcl $(COMMON)/v1_spacing.tcl $(TOP_AFTER),$(TOP_ENV)))

$(eval $(call stage,final,$(TOP),$(TOP_FLOW)/final.tcl,\
  $(TOP)/route.odb $(TOP_FLOW)/final.tcl $(TOP_AFTER),$(TOP_ENV)))

# ----------------------------------------------------------------------------
# ECO trial
# ----------------------------------------------------------------------------

# The ECO stage has not yet routed its changes alone. Its first run (top-E1)
# routed every wire again, the clock tree's too, and came out worse than the
# database it started from; its second (top-E2) did not converge. It stays
# off the path to the final stage.
$(eval $(call stage,eco,$(TOP),$(TOP_FLOW)/eco.tcl,\
  $(TOP)/route.odb $(TOP_FLOW)/eco.tcl $(COMMON)/v1_spacing.tcl $(TOP_AFTER),$(TOP_ENV)))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The slices' GDS is merged once the slice has one. Until then cls_slice,
# like the fakeram macros, which ship no layout, stays an empty cell.
ASAP7      := $(FLOW_HOME)/platforms/asap7
SLICE_GDS   = $(wildcard $(SLICE)/final.gds)
TOP_GDS_IN  = $(foreach flavor,L R,$(ASAP7)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(SLICE_GDS)
TOP_LEFS    = $(ASAP7)/lef/asap7_tech_1x_201209.lef \
              $(foreach flavor,L R,$(ASAP7)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
              $(ASAP7)/lef/fakeram7_256x34.lef $(SLICE)/cls_slice.lef
GDS_EMPTY   = fakeram.*$(if $(SLICE_GDS),,|cls_slice)

$(TOP)/final.gds: $(TOP)/gds.digest
	cd $(TOP) && python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(ASAP7)/KLayout/asap7.lyt --output klayout.lyt \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP) > gds.log 2>&1
	cd $(TOP) && GDS_ALLOW_EMPTY='$(GDS_EMPTY)' klayout -zz \
	  -rd design_name=spurge_cls -rd in_def=final.def -rd in_files="$(TOP_GDS_IN)" \
	  -rd seal_file= -rd out_file=final.gds -rd tech_file=klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 || { tail -20 $(TOP)/gds.log; exit 1; }
	@echo "gds: $$(ls -s $(TOP)/final.gds)"

$(TOP)/gds.digest: FORCE $(TOP)/final.odb
	@$(DIGEST) $@ $(TOP)/final.odb $(TOP_GDS_IN) $(TOP_LEFS)

# ----------------------------------------------------------------------------
# Picture of the routed top
# ----------------------------------------------------------------------------

picture-top: $(TOP)/final.odb
	cd $(TOP) && env $(TOP_ENV) DEF=final.def PICTURE=$(ROOT)/runs/spurge_cls/route.png \
	  klayout -b -r $(TOP_FLOW)/picture.py > picture.log 2>&1

# ----------------------------------------------------------------------------
# Picture of the whole block
# ----------------------------------------------------------------------------

# Drawn from the final DEFs as they stand, without rebuilding any stage.
.PHONY: picture-block
picture-block:
	test -f $(TOP)/final.def && test -f $(SLICE)/final.def
	TOP_DEF=$(TOP)/final.def SLICE_DEF=$(SLICE)/final.def SLICE_LEF=$(SLICE)/cls_slice.lef \
	  PICTURE=$(ROOT)/runs/block.png klayout -b -r $(COMMON)/block_picture.py

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------

# flow/spurge_cls/bumps.toml is committed, since the sign-off configuration
# includes it. It must match the grid of the present power stage.
.PHONY: check-bumps update-bumps
check-bumps: $(TOP)/bumps.toml
	cmp $(TOP)/bumps.toml $(TOP_FLOW)/bumps.toml \
	  || { echo "flow/spurge_cls/bumps.toml is not the grid's: make -f flow/Makefile update-bumps"; exit 1; }

update-bumps: $(TOP)/bumps.toml
	cp $(TOP)/bumps.toml $(TOP_FLOW)/bumps.toml

$(TOP)/bumps.toml: $(TOP)/pdn.odb $(TOP_FLOW)/bumps.tcl
	cd $(TOP) && env $(TOP_ENV) BUMPS_FILE=$@ $(OPENROAD) $(TOP_FLOW)/bumps.tcl > bumps.log 2>&1 \
	  || { tail -20 $(TOP)/bumps.log; exit 1; }
