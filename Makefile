# ============================================================================
# Makefile
# Build, check and sign-off targets of Spurge-CLS
# ============================================================================

SIGNOFF  ?= signoff
JOBS     ?= 4
FLOW      = $(MAKE) --no-print-directory -f flow/Makefile
OPENROAD  = openroad -no_init -exit
LEVELS    = cls_slice spurge_cls

.PHONY: ci check-rtl coverage place early check-floorplan model signoff handoff clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Coverage runs in CI from RTL freeze on. Each level's RTL checks and
# coverage are targets of their own, so that make -j runs them beside the
# slice's flow, which is the longest chain: the slice to placement, then the
# top's synthesis on its views. Each level's early run follows its own part
# of that chain.
ci: check-rtl coverage seeds place check-floorplan check-names early

.PHONY: $(foreach level,$(LEVELS),early-$(level)) place-slice

# lock, design description, bench and mutants at each level
check-rtl: $(foreach level,$(LEVELS),check-rtl-$(level))
check-rtl-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,mutants -j $(JOBS) \
	  --out build/signoff/$*.rtl

coverage: $(foreach level,$(LEVELS),coverage-$(level))
coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage -j $(JOBS) \
	  --out build/signoff/$*.coverage

# synthesis through placement of the slice, and the top's synthesis
place-slice:
	$(FLOW) place-slice

place: place-slice
	$(FLOW) synth-top SLICE_VIEW_STAGE=place

# constraints and taps of every level before routing
early: $(foreach level,$(LEVELS),early-$(level))
early-cls_slice: place-slice
	$(SIGNOFF) run signoff/cls_slice.toml --early build/flow/cls_slice/place.odb -j $(JOBS)
early-spurge_cls: place
	$(SIGNOFF) run signoff/spurge_cls.toml --early build/flow/spurge_cls/synth.v -j $(JOBS)

# floorplan and scan targets of the placed slice, and the check's own self-test
check-floorplan: place-slice
	CHECK_LEVEL=cls_slice CHECK_ODB=build/flow/cls_slice/place.odb CHECK_FLOW=flow/cls_slice \
	  $(OPENROAD) scripts/check_floorplan.tcl
	if CHECK_LEVEL=cls_slice CHECK_ODB=build/flow/cls_slice/place.odb CHECK_FLOW=flow/cls_slice \
	  CHECK_DAMAGE=tests/cases/floorplan_damage.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > build/check_floorplan_damaged.log 2>&1; then \
	  echo "check_floorplan passed a damaged database"; exit 1; \
	else \
	  grep -E "^FAIL|FLOORPLAN CHECK FAIL" build/check_floorplan_damaged.log; \
	fi

# the stage check on net and instance names, on the placed slice and on a
# copy with one net named as its driver
.PHONY: check-names
check-names: place-slice
	CHECK_ODB=build/flow/cls_slice/place.odb $(OPENROAD) scripts/check_names.tcl
	if CHECK_ODB=build/flow/cls_slice/place.odb CHECK_DAMAGE=tests/cases/names_damage.tcl \
	  $(OPENROAD) scripts/check_names.tcl > build/check_names_damaged.log 2>&1; then \
	  echo "check_names passed a damaged database"; exit 1; \
	else \
	  grep -E "check_names: 1 nets share their name" build/check_names_damaged.log; \
	fi

# ----------------------------------------------------------------------------
# Full sign-off and hand-off views (hours, outside CI)
# ----------------------------------------------------------------------------

# every level from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks
# The top's verdict and every own check are given even where one fails, and
# the target then fails.
signoff:
	$(FLOW) gds-slice abstract-slice
	$(SIGNOFF) run signoff/cls_slice.toml -j 8
	$(FLOW) gds-top check-bumps
	status=0; \
	$(SIGNOFF) run signoff/spurge_cls.toml -j 8 || status=1; \
	$(MAKE) -k own-checks power-reports || status=1; \
	exit $$status

# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff,
# each from the signed-off database. handoff-views writes them from the
# present databases without a new sign-off.
.PHONY: handoff-views
handoff: signoff
	$(FLOW) handoff-views

handoff-views:
	$(FLOW) handoff-views

# ----------------------------------------------------------------------------
# Own checks: scan shift, four-state, flat timing, clock, power ratios,
# gating, SLVT share and SRAM enables
# ----------------------------------------------------------------------------

include scripts/checks.mk

# ----------------------------------------------------------------------------
# Bench runs over a range of seeds
# ----------------------------------------------------------------------------

SEEDS        := build/seeds
FIRST        ?= 1
LAST         ?= 8
SEED_TIMEOUT ?= 300

# The sign-off command's bench holds at most twelve runs and the design's
# list is full, so the sweep adds the long load on its own.
SEED_RUNS    := +test=long_load

.PHONY: seeds

$(SEEDS)/bench: scripts/cell_models.v $(SRAM_MODELS) $(BENCH_FILES) rtl/*.sv
	mkdir -p $(SEEDS)
	$(CHECK_VERILATOR) --top-module spurge_cls_tb -Mdir $(SEEDS)/obj -o bench \
	  scripts/cell_models.v $(TOP_RTL) $(SRAM_MODELS) $(BENCH_FILES) \
	  > $(SEEDS)/build.log 2>&1 || { grep -A3 %Error $(SEEDS)/build.log | head -20; exit 1; }
	cp $(SEEDS)/obj/bench $@

# every run of the top's bench at seeds FIRST to LAST
seeds: $(SEEDS)/bench
	python3 scripts/seeds.py --bench $< --design designs/spurge_cls.json --first $(FIRST) --last $(LAST) \
	  $(foreach run,$(SEED_RUNS),--run $(run)) \
	  --jobs $(JOBS) --timeout $(SEED_TIMEOUT) --logs $(SEEDS)/logs --pending signoff/pending \
	  --pending signoff/pending_seeds

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

model:
	$(MAKE) -C model all

# ----------------------------------------------------------------------------
# Clean
# ----------------------------------------------------------------------------

clean:
	rm -rf build/flow build/signoff
