# ============================================================================
# checks.mk
# The project's own checks and their damaged-input runs
# ============================================================================

CHECKS          := build/checks
CHECK_THREADS   ?= 4
CHECK_FLOW_HOME ?= /opt/orfs/flow
CHECK_OPENROAD   = FLOW_HOME=$(CHECK_FLOW_HOME) openroad -no_init -exit -threads $(CHECK_THREADS)
CHECK_STA        = FLOW_HOME=$(CHECK_FLOW_HOME) sta -no_init -no_splash -exit -threads $(CHECK_THREADS)
CHECK_LIB       := $(CHECK_FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_VERILATOR  = verilator --binary --timing -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Final databases, netlists and parasitics by default. CHECK_STAGE=place runs
# the checks on the placed databases, with parasitics estimated from placement
# and ideal clocks for timing.
CHECK_STAGE ?= final
SLICE_ODB   ?= build/flow/cls_slice/$(CHECK_STAGE).odb
TOP_ODB     ?= build/flow/spurge_cls/$(CHECK_STAGE).odb
TOP_SDC     ?= constraints/spurge_cls.sdc

ifeq ($(CHECK_STAGE),final)
SLICE_NETLIST ?= build/signoff/cls_slice/layout/final.v
TOP_NETLIST   ?= build/signoff/spurge_cls/layout/final.v
SLICE_SPEF    ?= build/signoff/cls_slice/parasitics/CORNER.spef
TOP_SPEF      ?= build/signoff/spurge_cls/parasitics/CORNER.spef
TOP_SIGNED_SDC ?= build/signoff/spurge_cls/timing/MODE/SS/effective.sdc
CHECK_CLOCKS  ?= propagated
else
SLICE_NETLIST ?= $(CHECKS)/netlist/cls_slice_$(CHECK_STAGE).v
TOP_NETLIST   ?= $(CHECKS)/netlist/spurge_cls_$(CHECK_STAGE).v
SLICE_SPEF    ?= $(CHECKS)/netlist/cls_slice_$(CHECK_STAGE).spef
TOP_SPEF      ?= $(CHECKS)/netlist/spurge_cls_$(CHECK_STAGE).spef
CHECK_CLOCKS  ?= ideal
endif

# corner name in the parasitics file, then the kit's corner
TIMING_CORNERS ?= SS SS FF FF
POWER_CORNER   ?= TT

SRAM_MODELS := tb/sram/fakeram_256x128.v tb/sram/fakeram7_64x256.v tb/sram/fakeram7_256x34.v
BENCH_FILES := tb/cls_mem_model.sv tb/cls_ref_model.sv tb/spurge_cls_tb.sv
TOP_RTL      = $(shell flow/common/rtl_files.sh rtl spurge_cls)

FLAT_ENV = SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) SLICE_SPEF=$(SLICE_SPEF) \
           TOP_SPEF=$(TOP_SPEF) TOP_SDC=$(TOP_SDC) CHECK_SDC=$(TOP_SIGNED_SDC) CHECK_CLOCKS=$(CHECK_CLOCKS)

.PHONY: own-checks own-checks-damaged
.PHONY: check-scan check-xprop check-flat-timing check-clock check-power check-gating check-slvt check-sram-enable check-ir ir-maps
.PHONY: check-scan-damaged check-xprop-damaged check-flat-timing-damaged check-clock-damaged
.PHONY: check-power-damaged check-gating-damaged check-slvt-damaged check-sram-enable-damaged check-ir-damaged

own-checks: check-scan check-xprop check-flat-timing check-clock check-power check-gating \
            check-slvt check-sram-enable check-ir

own-checks-damaged: check-scan-damaged check-xprop-damaged check-flat-timing-damaged check-clock-damaged \
                    check-power-damaged check-gating-damaged check-slvt-damaged check-sram-enable-damaged \
                    check-ir-damaged power-reports-damaged

# Runs a check on a damaged input, which must end in a FAIL verdict.
#   $(1) command   $(2) log   $(3) check
expect_failure = if $(1) > $(2) 2>&1 && grep -q "^PASS $(3)" $(2); then \
                   echo "FAIL $(3): passed a damaged input, see $(2)"; exit 1; \
                 elif grep -q "^FAIL $(3)" $(2); then \
                   grep -h "^FAIL $(3)" $(2) | head -1 | sed 's/^/expected: /'; \
                 else \
                   tail -5 $(2); echo "FAIL $(3): no verdict on a damaged input, see $(2)"; exit 1; \
                 fi

# The command's verdict line is printed and must be PASS.
#   $(1) command   $(2) log   $(3) check
expect_pass = $(1) > $(2) 2>&1; status=$$?; \
              grep -h "^\(PASS\|FAIL\) $(3)" $(2) || { tail -5 $(2); echo "FAIL $(3): no verdict, see $(2)"; }; \
              test $$status -eq 0 && grep -q "^PASS $(3)" $(2)

# ============================================================================
# Views
# ============================================================================

# cell models for gate-level simulation, from the typical Liberty files
CELL_LIBS := $(foreach flavor,RVT LVT SLVT, \
               $(CHECK_LIB)/asap7sc7p5t_AO_$(flavor)_TT_nldm_211120.lib.gz \
               $(CHECK_LIB)/asap7sc7p5t_INVBUF_$(flavor)_TT_nldm_220122.lib.gz \
               $(CHECK_LIB)/asap7sc7p5t_OA_$(flavor)_TT_nldm_211120.lib.gz \
               $(CHECK_LIB)/asap7sc7p5t_SIMPLE_$(flavor)_TT_nldm_211120.lib.gz \
               $(CHECK_LIB)/asap7sc7p5t_SEQ_$(flavor)_TT_nldm_220123.lib)

$(CHECKS)/cells.v: scripts/cell_models.v
	mkdir -p $(CHECKS)
	yosys -q -l $(CHECKS)/cells.log -p "read_liberty -ignore_miss_func $(CELL_LIBS); write_verilog -noattr $@.tmp"
	cat scripts/cell_models.v $@.tmp > $@
	rm $@.tmp

# netlist and estimated parasitics of a database before routing
PLACED_ENV = FLOW_HOME=$(CHECK_FLOW_HOME) FLOW_COMMON=flow/common NUM_CORES=$(CHECK_THREADS) \
             ASAP7_USE_VT="RVT LVT SLVT"

$(CHECKS)/netlist/cls_slice_%.v $(CHECKS)/netlist/cls_slice_%.spef &: build/flow/cls_slice/%.odb scripts/placed_views.tcl
	mkdir -p $(CHECKS)/netlist
	env $(PLACED_ENV) MACRO_MASTERS="fakeram_256x128 fakeram7_64x256" CHECK_BLOCK_VIEWS= \
	  CHECK_ODB=$< CHECK_OUT=$(CHECKS)/netlist/cls_slice_$* CHECK_TOP_LAYER=M6 \
	  openroad -no_init -exit scripts/placed_views.tcl > $(CHECKS)/netlist/cls_slice_$*.log 2>&1 \
	  || { tail -5 $(CHECKS)/netlist/cls_slice_$*.log; exit 1; }

$(CHECKS)/netlist/spurge_cls_%.v $(CHECKS)/netlist/spurge_cls_%.spef &: build/flow/spurge_cls/%.odb scripts/placed_views.tcl
	mkdir -p $(CHECKS)/netlist
	env $(PLACED_ENV) MACRO_MASTERS=fakeram7_256x34 CHECK_BLOCK_VIEWS=build/flow/cls_slice/cls_slice_slow.lib \
	  CHECK_ODB=$< CHECK_OUT=$(CHECKS)/netlist/spurge_cls_$* CHECK_TOP_LAYER=M7 \
	  openroad -no_init -exit scripts/placed_views.tcl > $(CHECKS)/netlist/spurge_cls_$*.log 2>&1 \
	  || { tail -5 $(CHECKS)/netlist/spurge_cls_$*.log; exit 1; }

FLAT_INPUTS = $(filter $(CHECKS)/%,$(SLICE_NETLIST) $(TOP_NETLIST))

# the RTL and the bench under the SRAM probe, which also gives the power windows
$(CHECKS)/rtl_sim/probe: scripts/cell_models.v scripts/sram_enable_probe.sv $(SRAM_MODELS) $(BENCH_FILES) rtl/*.sv
	$(CHECK_VERILATOR) --top-module sram_enable_probe -Mdir $(CHECKS)/rtl_sim -o probe \
	  scripts/cell_models.v $(TOP_RTL) $(SRAM_MODELS) $(BENCH_FILES) scripts/sram_enable_probe.sv \
	  > $(CHECKS)/rtl_sim.log 2>&1 || { grep -A3 %Error $(CHECKS)/rtl_sim.log | head -20; exit 1; }

# ============================================================================
# Scan shift through every chain
# ============================================================================

# $(1) level   $(2) database   $(3) traced chains of the blocks inside   $(4) damage
scan_chains = mkdir -p $(CHECKS)/scan/$(1) && \
              CHECK_ODB=$(2) CHECK_OUT=$(CHECKS)/scan/$(1) CHECK_BLOCK_CHAINS=$(3) CHECK_DAMAGE=$(4) \
              $(CHECK_OPENROAD) scripts/scan_chains.tcl > $(CHECKS)/scan/$(1)/chains.log 2>&1 \
              || { tail -3 $(CHECKS)/scan/$(1)/chains.log; echo "FAIL check_scan: chains of $(2) not traced"; exit 1; }

# $(1) folder   $(2) level   $(3) defines   $(4) netlists of the blocks inside
scan_shift = iverilog -g2012 -o $(CHECKS)/scan/$(1)/shift.vvp -I $(CHECKS)/scan/$(1) -DDESIGN=$(2) $(3) \
               scripts/scan_shift_tb.sv $(CHECKS)/scan/$(1)/netlist.v $(4) $(CHECKS)/cells.v $(SRAM_MODELS) \
               > $(CHECKS)/scan/$(1)/compile.log 2>&1 \
             || { tail -5 $(CHECKS)/scan/$(1)/compile.log; echo "FAIL check_scan: $(2) netlist does not compile"; exit 1; }; \
             vvp -n $(CHECKS)/scan/$(1)/shift.vvp

check-scan: $(CHECKS)/cells.v
	@$(call scan_chains,cls_slice,$(SLICE_ODB),,)
	@$(call expect_pass,$(call scan_shift,cls_slice,cls_slice,,),$(CHECKS)/scan/cls_slice/shift.log,check_scan)
	@$(call scan_chains,spurge_cls,$(TOP_ODB),$(CHECKS)/scan/cls_slice/chains.txt,)
	@$(call expect_pass,$(call scan_shift,spurge_cls,spurge_cls,-DCONTROL_CLOCK,$(CHECKS)/scan/cls_slice/netlist.v),$(CHECKS)/scan/spurge_cls/shift.log,check_scan)

check-scan-damaged: $(CHECKS)/cells.v
	@$(call scan_chains,damaged,$(SLICE_ODB),,tests/cases/scan_damage.tcl)
	@$(call expect_failure,$(call scan_shift,damaged,cls_slice,,),$(CHECKS)/scan/damaged/shift.log,check_scan)

# ============================================================================
# Four-state run of the RTL
# ============================================================================

# XPROP_SOURCES can name netlists and cell models in place of the RTL.
XPROP_SOURCES ?= scripts/cell_models.v $(TOP_RTL)
XPROP_FLAGS   ?= -gsupported-assertions

xprop_build = mkdir -p $(CHECKS)/xprop && \
              iverilog -g2012 $(XPROP_FLAGS) -o $(CHECKS)/xprop/xprop.vvp -s xprop_tb scripts/xprop_tb.sv \
                $(XPROP_SOURCES) $(SRAM_MODELS) > $(CHECKS)/xprop/compile.log 2>&1 \
              || { grep -m 5 -i "error" $(CHECKS)/xprop/compile.log; echo "FAIL check_xprop: the design does not compile in Icarus"; exit 1; }

check-xprop:
	@$(xprop_build)
	@$(call expect_pass,vvp -n $(CHECKS)/xprop/xprop.vvp,$(CHECKS)/xprop/run.log,check_xprop)

check-xprop-damaged:
	@$(xprop_build)
	@$(call expect_failure,vvp -n $(CHECKS)/xprop/xprop.vvp $$(grep -v '^#' tests/cases/xprop_no_reset.args),$(CHECKS)/xprop/damaged.log,check_xprop)

# ============================================================================
# Flat timing and clock over both levels
# ============================================================================

# one session for each mode and corner: the parasitics corner, then the kit's
check-flat-timing: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/flat
	@set -- $(TIMING_CORNERS); \
	while [ $$# -ge 2 ]; do \
	  for mode in func shift; do \
	    $(call expect_pass,env $(FLAT_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$1 CHECK_KIT_CORNER=$$2 \
	      $(CHECK_STA) scripts/check_flat_timing.tcl,$(CHECKS)/flat/$$mode.$$1.log,check_flat_timing $$mode $$1) \
	    || failed=1; \
	  done; \
	  shift 2; \
	done; test -z "$$failed"

check-flat-timing-damaged: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/flat
	@$(call expect_failure,env $(FLAT_ENV) CHECK_MODE=func CHECK_CORNER=$(word 1,$(TIMING_CORNERS)) \
	  CHECK_KIT_CORNER=$(word 2,$(TIMING_CORNERS)) CHECK_CLOCKS=ideal CHECK_DAMAGE=tests/cases/flat_timing_damage.tcl \
	  $(CHECK_STA) scripts/check_flat_timing.tcl,$(CHECKS)/flat/damaged.log,check_flat_timing func)

check-clock: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/clock
	@$(call expect_pass,env $(FLAT_ENV) CHECK_CORNER=$(word 1,$(TIMING_CORNERS)) \
	  CHECK_KIT_CORNER=$(word 2,$(TIMING_CORNERS)) CHECK_MODE=func \
	  $(CHECK_STA) scripts/check_clock.tcl,$(CHECKS)/clock/clock.log,check_clock)

check-clock-damaged: $(FLAT_INPUTS)
	@mkdir -p $(CHECKS)/clock
	@$(call expect_failure,env $(FLAT_ENV) CHECK_CORNER=$(word 1,$(TIMING_CORNERS)) \
	  CHECK_KIT_CORNER=$(word 2,$(TIMING_CORNERS)) CHECK_MODE=func \
	  CHECK_DAMAGE=tests/cases/clock_damage.tcl $(CHECK_STA) scripts/check_clock.tcl,$(CHECKS)/clock/damaged.log,check_clock)

# ============================================================================
# Idle and quarter-load power against full load
# ============================================================================

POWER_TESTS := workload quarter idle

# The workload's goals are judged by its bench run, so its activity comes
# from a run with +activity, which skips only those goals.
power_args = +test=$(1)$(if $(filter workload,$(1)), +activity)

$(CHECKS)/power/probe: $(CHECKS)/cells.v scripts/power_probe.sv $(SLICE_NETLIST) $(TOP_NETLIST) $(SRAM_MODELS) $(BENCH_FILES)
	mkdir -p $(CHECKS)/power
	$(CHECK_VERILATOR) --trace --top-module power_probe -Mdir $(CHECKS)/power/obj -o probe \
	  rtl/cls_pkg.sv $(TOP_NETLIST) $(SLICE_NETLIST) $(CHECKS)/cells.v $(SRAM_MODELS) $(BENCH_FILES) \
	  scripts/power_probe.sv > $(CHECKS)/power/build.log 2>&1 || { grep -A3 %Error $(CHECKS)/power/build.log | head; exit 1; }
	cp $(CHECKS)/power/obj/probe $@

# The window of each run comes from its RTL run. About 1,000 cycles are
# dumped from 300 ns into it, to keep the full-load dump near 200 MB. The
# span is left in the shell variables from and to.
#   $(1) log of the RTL run
dump_span = from=$$(awk '/^FIGURE window_start_ns/ {print $$3 + 300}' $(1)); \
            end=$$(awk '/^FIGURE window_end_ns/ {print $$3}' $(1)); \
            test -n "$$from" -a -n "$$end" || { echo "FAIL check_power: no window in $(1)"; exit 1; }; \
            to=$$(awk -v from=$$from -v end=$$end 'BEGIN {print (from + 1200 < end) ? from + 1200 : end}')

# The dump's times are moved to start at zero, because sta's read_vcd gave
# negative and 1e15 W figures for a dump that starts 78 us into the run.
$(CHECKS)/power/%.vcd: $(CHECKS)/power/probe $(CHECKS)/rtl_sim/probe
	$(CHECKS)/rtl_sim/probe $(call power_args,$*) > $(CHECKS)/power/$*_rtl.log 2>&1
	$(call dump_span,$(CHECKS)/power/$*_rtl.log); \
	$(CHECKS)/power/probe $(call power_args,$*) +dump_from_ns=$$from +dump_to_ns=$$to +dump_file=$@.tmp \
	  > $(CHECKS)/power/$*_gates.log 2>&1 || { tail -5 $(CHECKS)/power/$*_gates.log; exit 1; }; \
	grep -q "^FIGURE window_start_ns $$(awk '/^FIGURE window_start_ns/ {print $$3}' $(CHECKS)/power/$*_rtl.log)$$" \
	  $(CHECKS)/power/$*_gates.log || { echo "FAIL check_power: the netlist run of $* does not follow the RTL run"; exit 1; }
	awk 'substr($$0, 1, 1) == "#" { t = substr($$0, 2) + 0; if (base == "") base = t; printf "#%d\n", t - base; next } { print }' \
	  $@.tmp > $@.rebased && rm $@.tmp
	mv $@.rebased $@

POWER_ENV = SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_SDC) CHECK_CLOCKS=$(CHECK_CLOCKS) \
            SLICE_SPEF=$(subst CORNER,$(POWER_CORNER),$(SLICE_SPEF)) TOP_SPEF=$(subst CORNER,$(POWER_CORNER),$(TOP_SPEF)) \
            CHECK_SCOPE=power_probe/bench/dut FULL_VCD=$(CHECKS)/power/workload.vcd \
            QUARTER_VCD=$(CHECKS)/power/quarter.vcd IDLE_VCD=$(CHECKS)/power/idle.vcd

check-power: $(POWER_TESTS:%=$(CHECKS)/power/%.vcd)
	@$(call expect_pass,env $(POWER_ENV) $(CHECK_STA) scripts/check_power.tcl,$(CHECKS)/power/power.log,check_power)

# the idle run's activity in place of the full load's
check-power-damaged: $(POWER_TESTS:%=$(CHECKS)/power/%.vcd)
	@$(call expect_failure,env $(POWER_ENV) $$(grep -v '^#' tests/cases/power_damage.env) $(CHECK_STA) scripts/check_power.tcl,$(CHECKS)/power/damaged.log,check_power)

# ============================================================================
# Clock gating and SLVT share
# ============================================================================

check-gating:
	@mkdir -p $(CHECKS)/gating
	@$(call expect_pass,CHECK_ODBS="$(SLICE_ODB) $(TOP_ODB)" $(CHECK_OPENROAD) scripts/check_gating.tcl,$(CHECKS)/gating/gating.log,check_gating)

check-gating-damaged:
	@mkdir -p $(CHECKS)/gating
	@$(call expect_failure,CHECK_ODBS="$(SLICE_ODB)" CHECK_DAMAGE=tests/cases/gating_damage.tcl \
	  $(CHECK_OPENROAD) scripts/check_gating.tcl,$(CHECKS)/gating/damaged.log,check_gating)

check-slvt:
	@mkdir -p $(CHECKS)/slvt
	@$(call expect_pass,CHECK_ODBS="$(SLICE_ODB) $(TOP_ODB)" $(CHECK_OPENROAD) scripts/check_slvt.tcl,$(CHECKS)/slvt/slvt.log,check_slvt)

check-slvt-damaged:
	@mkdir -p $(CHECKS)/slvt
	@$(call expect_failure,CHECK_ODBS="$(SLICE_ODB) $(TOP_ODB)" CHECK_DAMAGE=tests/cases/slvt_damage.tcl \
	  $(CHECK_OPENROAD) scripts/check_slvt.tcl,$(CHECKS)/slvt/damaged.log,check_slvt)

# ============================================================================
# SRAM enables against accesses
# ============================================================================

# Every power run is checked, and each must also pass the bench.
#   $(1) folder of the logs
sram_enable_runs = mkdir -p $(1); \
                   for test in $(POWER_TESTS); do \
                     $(call expect_pass,$(CHECKS)/rtl_sim/probe +test=$$test $$(test $$test = workload && echo +activity),$(1)/$$test.log,check_sram_enable) \
                     && { grep -q "^BENCH PASS" $(1)/$$test.log \
                          || { echo "FAIL check_sram_enable: the $$test run fails"; false; }; } \
                     || failed=1; \
                   done; test -z "$$failed"

check-sram-enable: $(CHECKS)/rtl_sim/probe
	@$(call sram_enable_runs,$(CHECKS)/sram_enable)

check-sram-enable-damaged: scripts/sram_enable_probe.sv tests/cases/sram_enable_damage.sv
	@mkdir -p $(CHECKS)/sram_enable
	@$(CHECK_VERILATOR) -DSRAM_ENABLE_DAMAGE --top-module sram_enable_probe -Mdir $(CHECKS)/sram_enable/damaged -o probe \
	  scripts/cell_models.v $(TOP_RTL) $(SRAM_MODELS) $(BENCH_FILES) scripts/sram_enable_probe.sv \
	  tests/cases/sram_enable_damage.sv > $(CHECKS)/sram_enable/damaged_build.log 2>&1 \
	  || { grep -A3 %Error $(CHECKS)/sram_enable/damaged_build.log | head; exit 1; }
	@$(call expect_failure,$(CHECKS)/sram_enable/damaged/probe +test=workload,$(CHECKS)/sram_enable/damaged.log,check_sram_enable)

# ============================================================================
# Static IR drop over both levels, and the maps of each rail
# ============================================================================

# Both levels' sign-off runs leave each rail's node voltages under ir/.
SUPPLY_VOLTS := 0.7
SLICE_IR     := build/signoff/cls_slice/ir
TOP_IR       := build/signoff/spurge_cls/ir

check-ir:
	@mkdir -p $(CHECKS)/ir
	@$(call expect_pass,python3 scripts/check_ir.py $(SUPPLY_VOLTS) $(SLICE_IR) $(TOP_IR),$(CHECKS)/ir/ir.log,check_ir)

check-ir-damaged:
	@mkdir -p $(CHECKS)/ir
	@$(call expect_failure,python3 scripts/check_ir.py $(SUPPLY_VOLTS) $(SLICE_IR) tests/cases/ir_damage,$(CHECKS)/ir/damaged.log,check_ir)

ir-maps:
	for rail in VDD VSS; do \
	  python3 scripts/ir_map.py $(SLICE_IR)/$$rail.voltage.csv $(SUPPLY_VOLTS) runs/cls_slice/ir_$$rail.png 80 || exit 1; \
	  python3 scripts/ir_map.py $(TOP_IR)/$$rail.voltage.csv $(SUPPLY_VOLTS) runs/spurge_cls/ir_$$rail.png 150 || exit 1; \
	done

# ============================================================================
# Power reports of both levels at each load, and IR drop at each load
# ============================================================================

REPORTS := $(CHECKS)/power_reports

.PHONY: power-reports power-reports-damaged
.SECONDARY: $(POWER_TESTS:%=$(REPORTS)/%_rates.log)

# SRAM access rates over the span of each run's activity dump
$(REPORTS)/%_rates.log: $(CHECKS)/power/%.vcd $(CHECKS)/rtl_sim/probe
	@mkdir -p $(REPORTS)
	@$(call dump_span,$(CHECKS)/power/$*_rtl.log); \
	$(CHECKS)/rtl_sim/probe $(call power_args,$*) +window_from_ns=$$from +window_to_ns=$$to > $@.tmp 2>&1 \
	  || { tail -5 $@.tmp; echo "FAIL sram_power: the $* run with the dump span fails"; exit 1; }
	@mv $@.tmp $@

$(REPORTS)/%_sram.txt: $(REPORTS)/%_rates.log scripts/sram_power.py
	@python3 scripts/sram_power.py --levels $< > $@.tmp || { cat $@.tmp; exit 1; }
	@mv $@.tmp $@

# The groups file is kept when the ratios fail, since it is written first.
$(REPORTS)/groups.tsv: $(POWER_TESTS:%=$(CHECKS)/power/%.vcd) scripts/check_power.tcl
	@mkdir -p $(REPORTS)
	@env $(POWER_ENV) POWER_GROUPS=$@.tmp $(CHECK_STA) scripts/check_power.tcl > $(REPORTS)/power.log 2>&1; \
	grep -q "^\(PASS\|FAIL\) check_power" $(REPORTS)/power.log \
	  || { tail -5 $(REPORTS)/power.log; echo "FAIL check_power: no verdict, see $(REPORTS)/power.log"; exit 1; }
	@mv $@.tmp $@

$(REPORTS)/power.txt $(REPORTS)/levels.tsv &: $(REPORTS)/groups.tsv $(POWER_TESTS:%=$(REPORTS)/%_sram.txt) scripts/power_report.py
	@python3 scripts/power_report.py $< $(POWER_TESTS:%=$(REPORTS)/%_sram.txt) $(REPORTS) > $(REPORTS)/report.log \
	  || { cat $(REPORTS)/report.log; exit 1; }

# The excerpt for the run records holds the tables, the IR figures and the
# verdicts.
power-reports: $(REPORTS)/power.txt $(REPORTS)/levels.tsv $(CHECKS)/rtl_sim/probe
	@{ $(call sram_enable_runs,$(REPORTS)/sram_enable); } > $(REPORTS)/sram_enable.log 2>&1; cat $(REPORTS)/sram_enable.log
	@python3 scripts/check_ir.py $(SUPPLY_VOLTS) $(SLICE_IR) $(TOP_IR) $(REPORTS)/levels.tsv > $(REPORTS)/ir.txt 2>&1; \
	grep -h "^\(PASS\|FAIL\) check_ir" $(REPORTS)/ir.txt || { tail -3 $(REPORTS)/ir.txt; echo "FAIL check_ir: no verdict"; }
	@grep -h "^\(PASS\|FAIL\) check_power" $(REPORTS)/power.log
	@{ cat $(REPORTS)/power.txt; grep -v "^\(PASS\|FAIL\)" $(REPORTS)/ir.txt; \
	   grep -h "^\(PASS\|FAIL\) check_" $(REPORTS)/power.log $(REPORTS)/sram_enable.log $(REPORTS)/ir.txt; } > $(REPORTS)/excerpt.txt
	@echo "power-reports: $(REPORTS)/excerpt.txt"
	@! grep -q "^FAIL" $(REPORTS)/power.log $(REPORTS)/sram_enable.log $(REPORTS)/ir.txt

# Damaged rates, cell groups and load power, after the damaged runs of the
# two changed checks.
power-reports-damaged: check-power-damaged check-sram-enable-damaged $(POWER_TESTS:%=$(REPORTS)/%_sram.txt)
	@$(call expect_failure,python3 scripts/sram_power.py --levels tests/cases/sram_rates_damage.log,$(REPORTS)/sram_damaged.log,sram_power)
	@mkdir -p $(REPORTS)/damaged
	@$(call expect_failure,python3 scripts/power_report.py tests/cases/power_groups_damage.tsv \
	  $(POWER_TESTS:%=$(REPORTS)/%_sram.txt) $(REPORTS)/damaged,$(REPORTS)/report_damaged.log,power_report)
	@$(call expect_failure,python3 scripts/check_ir.py $(SUPPLY_VOLTS) $(SLICE_IR) $(TOP_IR) tests/cases/ir_levels_damage.tsv,$(REPORTS)/ir_damaged.log,check_ir)
