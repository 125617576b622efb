# The project's own checks of targets that the sign-off does not measure, each with its failing case

# The checks read the flow's results but never name them as prerequisites, so that a check
# never starts the flow. LANE_NETLIST, LANE_DB and LANE_SPEF may name another routed lane.
CHECKS := $(BUILD)/checks
CHECK_NETLIST = $(BUILD)/$(1)/6_final.v
LANE_NETLIST ?= $(BUILD)/sre_lane/6_final.v
LANE_DB ?= $(BUILD)/sre_lane/6_final.odb
LANE_SPEF ?= $(BUILD)/sre_lane/6_final.spef

.PHONY: check-own check-own-fails check-gating check-slvt check-figures check-sram-enable check-scan \
	check-xcheck check-power check-ir check-gating-fails check-slvt-fails check-figures-fails \
	check-sram-enable-fails check-scan-fails check-xcheck-fails check-power-fails check-ir-fails

check-own: check-gating check-slvt check-figures check-sram-enable check-scan check-xcheck check-power check-ir
check-own-fails: check-gating-fails check-slvt-fails check-figures-fails check-sram-enable-fails \
	check-scan-fails check-xcheck-fails check-power-fails check-ir-fails

# expect_failure NAME COMMAND LOG: the command must fail, or the check never caught its case
expect_failure = if { $(2); } > $(3) 2>&1; then cat $(3); echo "$(1): passed its bad case"; exit 1; fi; \
	tail -2 $(3); echo "$(1): failed on its bad case, as it must"

# Clock-gated flops and SLVT cells, from each level's final netlist
check-gating:
	python3 scripts/clock_gating_share.py $(LANE_NETLIST)
	python3 scripts/clock_gating_share.py $(call CHECK_NETLIST,larvikite_sre)

check-slvt:
	python3 scripts/slvt_share.py $(LANE_NETLIST)
	python3 scripts/slvt_share.py $(call CHECK_NETLIST,larvikite_sre)

check-gating-fails:
	@mkdir -p $(CHECKS)
	@$(call expect_failure,clock_gating,python3 scripts/clock_gating_share.py tests/cases/netlist_faults.v,$(CHECKS)/gating_fault.log)

check-slvt-fails:
	@mkdir -p $(CHECKS)
	@$(call expect_failure,slvt_share,python3 scripts/slvt_share.py tests/cases/netlist_faults.v,$(CHECKS)/slvt_fault.log)

# Utilization, insertion delay and skew: the lane's from its sign-off report, the top's from
# its latest database with a clock tree
LANE_REPORT := $(BUILD)/signoff/sre_lane_full/report.json
TOP_FIGURES_STAGE ?= 4_cts
check-figures:
	python3 scripts/level_figures.py $(LANE_REPORT)
	@mkdir -p $(CHECKS)
	env FIGURES_LEVEL=larvikite_sre FIGURES_DB=$(BUILD)/larvikite_sre/$(TOP_FIGURES_STAGE).odb \
		FIGURES_SPEF=$(BUILD)/larvikite_sre/$(TOP_FIGURES_STAGE).spef SDC_FUNC=constraints/larvikite_sre.sdc \
		$(call pnr_script,scripts/clock_figures.tcl,$(CHECKS)/clock_figures_top.log)
	@grep '^clock_figures:' $(CHECKS)/clock_figures_top.log

check-figures-fails:
	@mkdir -p $(CHECKS)
	@$(call expect_failure,level_figures,python3 scripts/level_figures.py tests/cases/report_missing_skew.json,$(CHECKS)/figures_fault.log)

# Netlist simulation: the top testbench with the routed lane netlist in every lane
GATES := $(CHECKS)/lane_gates
LANE_ONLY_RTL := $(filter-out rtl/sre_pkg.sv,$(RTL_sre_lane))
TOP_RTL_AROUND_LANES := $(filter-out $(LANE_ONLY_RTL),$(RTL_larvikite_sre))
BENCH_FILES := tb/sre_ref_pkg.sv tb/sre_tb_pkg.sv tb/larvikite_sre_tb.sv
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
WORKLOADS := workload two_lanes idle

$(GATES)/netlist.v: scripts/gate_sim_prep.py FORCE
	python3 scripts/gate_sim_prep.py --netlist $(LANE_NETLIST) --cells $(CELL_MODELS) --out $(@D)

$(CHECKS)/gates_top.f: $(GATES)/netlist.v
	printf '%s\n' $(abspath $(TOP_RTL_AROUND_LANES) $(GATES)/netlist.v $(GATES)/cells.v tb/models/fakeram7_64x256.sv \
		scripts/sram_enable_monitor.sv $(BENCH_FILES)) > $@

# SRAM enables at the macro pins, on the three workloads
$(CHECKS)/sram_enable/%.log: $(CHECKS)/gates_top.f scripts/sram_enable_monitor.sv $(BENCH_FILES) $(TOP_RTL_AROUND_LANES)
	@mkdir -p $(@D)
	$(call sim_run,$<,larvikite_sre_tb,$@,+test=$* +period_ns=0.889) || true
	@python3 scripts/sram_enable_summary.py $@

check-sram-enable: $(foreach workload,$(WORKLOADS),$(CHECKS)/sram_enable/$(workload).log)
	$(foreach workload,$(WORKLOADS),python3 scripts/sram_enable_summary.py $(CHECKS)/sram_enable/$(workload).log &&) true

# The case gives one reorder bank the enable of a staging bank, so it reads words that hold nothing
check-sram-enable-fails: $(CHECKS)/gates_top.f
	@mkdir -p $(CHECKS)/sram_enable_fault
	sh tests/cases/sram_enable_faults.sh $(GATES)/netlist.v $(CHECKS)/sram_enable_fault/netlist.v
	sed 's#$(abspath $(GATES)/netlist.v)#$(abspath $(CHECKS)/sram_enable_fault/netlist.v)#' $< > $(CHECKS)/sram_enable_fault/files.f
	$(call sim_run,$(CHECKS)/sram_enable_fault/files.f,larvikite_sre_tb,$(CHECKS)/sram_enable_fault/workload.log,+test=workload +period_ns=0.889) || true
	@$(call expect_failure,sram_enable,python3 scripts/sram_enable_summary.py $(CHECKS)/sram_enable_fault/workload.log,$(CHECKS)/sram_enable_fault/summary.log)

# Scan shift through the lane's four chains
$(CHECKS)/scan/lengths.txt: scripts/scan_chains.py scripts/netlist_drivers.py FORCE
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(LANE_NETLIST) --chains 4 --plusargs $@

$(CHECKS)/scan/lane.f: $(GATES)/netlist.v
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(GATES)/netlist.v $(GATES)/cells.v tb/models/fakeram7_64x256.sv scripts/scan_shift_tb.sv) > $@

check-scan: $(CHECKS)/scan/lane.f $(CHECKS)/scan/lengths.txt
	$(call sim_run,$<,scan_shift_tb,$(CHECKS)/scan/lane.log,$$(cat $(CHECKS)/scan/lengths.txt)) || true
	@tail -2 $(CHECKS)/scan/lane.log
	@test "$$(tail -1 $(CHECKS)/scan/lane.log)" = "scan_shift: PASS"

check-scan-fails: $(CHECKS)/scan/lane.f $(CHECKS)/scan/lengths.txt
	sed -f tests/cases/scan_faults.sed $(GATES)/netlist.v > $(CHECKS)/scan/fault_netlist.v
	sed 's#$(abspath $(GATES)/netlist.v)#$(abspath $(CHECKS)/scan/fault_netlist.v)#' $< > $(CHECKS)/scan/fault.f
	@$(call expect_failure,scan_shift,$(call sim_run,$(CHECKS)/scan/fault.f,scan_shift_tb,$(CHECKS)/scan/fault.log,$$(cat $(CHECKS)/scan/lengths.txt)) && test "$$(tail -1 $(CHECKS)/scan/fault.log)" = "scan_shift: PASS",$(CHECKS)/scan/fault.out)

# Four-state reset: the top's RTL, the lane's RTL (its own bench) and the lane's netlist
XCHECK := $(CHECKS)/xcheck
xcheck_run = printf '%s\n' $(abspath $(2)) > $(XCHECK)/$(1).f && { $(call sim_run,$(XCHECK)/$(1).f,$(3),$(XCHECK)/$(1).log,) || true; } \
	&& tail -1 $(XCHECK)/$(1).log && test "$$(tail -1 $(XCHECK)/$(1).log)" = "reset_xcheck: $(4) PASS"

check-xcheck: $(GATES)/netlist.v
	@mkdir -p $(XCHECK)
	$(call xcheck_run,top_rtl,$(RTL_larvikite_sre) tb/models/fakeram7_64x256.sv $(GATES)/cells.v scripts/reset_xcheck_tb.sv,reset_xcheck_top_tb,larvikite_sre)
	$(call xcheck_run,lane_gates,$(GATES)/netlist.v $(GATES)/cells.v tb/models/fakeram7_64x256.sv scripts/reset_xcheck_tb.sv,reset_xcheck_lane_tb,sre_lane)
	BUILD_DIR=$(abspath $(XCHECK)) tools/lane_xcheck.sh 2

# The case drops the reset of the local ingress ready register
XCHECK_FAULT_RTL := $(subst rtl/sre_loc_stage.sv,$(XCHECK)/fault/rtl/sre_loc_stage.sv,$(RTL_larvikite_sre))
check-xcheck-fails: $(GATES)/netlist.v
	@mkdir -p $(XCHECK)/fault/rtl
	sed -f tests/cases/reset_faults.sed rtl/sre_loc_stage.sv > $(XCHECK)/fault/rtl/sre_loc_stage.sv
	@if { $(call xcheck_run,fault,$(XCHECK_FAULT_RTL) tb/models/fakeram7_64x256.sv $(GATES)/cells.v scripts/reset_xcheck_tb.sv,reset_xcheck_top_tb,larvikite_sre); } \
		> $(XCHECK)/fault.out 2>&1; then cat $(XCHECK)/fault.out; echo "reset_xcheck: passed its bad case"; exit 1; fi
	@grep -m1 'reset_xcheck: top control output unknown' $(XCHECK)/fault.log; tail -1 $(XCHECK)/fault.log
	@echo "reset_xcheck: failed on its bad case, as it must"

# Activity of every lane over each workload's power window, from the netlist run
POWER := $(CHECKS)/power
window_ps = $$(awk '/^FIGURE window_$(2)_ns/ {printf "%d", $$3 * 1000}' $(CHECKS)/sram_enable/$(1).log)

$(POWER)/activity/%.saif: $(CHECKS)/sram_enable/%.log scripts/power_window.sv
	@mkdir -p $(@D)
	printf '%s\n' $$(cat $(CHECKS)/gates_top.f) $(abspath scripts/power_window.sv) > $(POWER)/activity/$*.f
	test -n "$(call window_ps,$*,start)" && test -n "$(call window_ps,$*,end)"
	$(call sim_run,$(POWER)/activity/$*.f,larvikite_sre_tb,$(POWER)/activity/$*.log,+test=$* +period_ns=0.889 \
		+window_end_ns=$$(awk '/^FIGURE window_end_ns/ {print $$3}' $<) \
		$(call sim_activity,$@,larvikite_sre_tb.dut,$(call window_ps,$*,start)))
	@grep -q '^power_window: run ended' $(POWER)/activity/$*.log

# Standard-cell power per workload: each lane's scope on the routed lane
LANE_SCOPES := $(foreach lane,0 1 2 3 4 5 6 7,larvikite_sre_tb/dut/u_lane$(lane))
power_run = env POWER_LEVEL=sre_lane POWER_DB=$(LANE_DB) POWER_SPEF=$(LANE_SPEF) \
	SDC_FUNC=constraints/sre_lane.sdc POWER_SAIF_DIR=$(POWER)/activity POWER_SCOPES="$(LANE_SCOPES)" \
	POWER_OUT=$(1) POWER_CASE=$(2) $(call pnr_try,scripts/power_workloads.tcl,$(1)/power.log)

$(POWER)/sre_lane/power.json: $(foreach workload,$(WORKLOADS),$(POWER)/activity/$(workload).saif) \
		scripts/power_workloads.tcl
	@mkdir -p $(@D)
	$(call power_run,$(@D),) || { tail -5 $(@D)/power.log; exit 1; }
	@grep '^power:' $(@D)/power.log

check-power: $(POWER)/sre_lane/power.json

# The case takes the full-load activity for the idle workload
check-power-fails: $(foreach workload,$(WORKLOADS),$(POWER)/activity/$(workload).saif)
	@mkdir -p $(POWER)/fault
	@$(call expect_failure,power,$(call power_run,$(POWER)/fault,tests/cases/power_faults.tcl),$(POWER)/fault.out)
	@grep 'FAIL' $(POWER)/fault/power.log

# Static IR map of the routed lane at 1.25 times the workload's power
IR := $(CHECKS)/ir
ir_run = env IR_LEVEL=sre_lane IR_DB=$(LANE_DB) IR_OUT=$(1) SDC_FUNC=constraints/sre_lane.sdc \
	INSTANCE_POWER=$(POWER)/sre_lane/instances.tsv IR_CASE=$(2) $(call pnr_try,scripts/ir_map.tcl,$(1)/ir_map.log)

check-ir: $(POWER)/sre_lane/power.json scripts/ir_map.tcl
	@mkdir -p $(IR)/sre_lane
	$(call ir_run,$(IR)/sre_lane,) || { tail -5 $(IR)/sre_lane/ir_map.log; exit 1; }
	@grep '^ir_map:' $(IR)/sre_lane/ir_map.log

# The case loads every cell at ten times its power
check-ir-fails: $(POWER)/sre_lane/power.json
	@mkdir -p $(IR)/fault
	@$(call expect_failure,ir_map,$(call ir_run,$(IR)/fault,tests/cases/ir_faults.tcl),$(IR)/fault.out)
	@grep '^ir_map:' $(IR)/fault/ir_map.log

# The top's power: the testbench on the top's netlist of TOP_STAGE with the routed lane in every
# lane, the top's own cells from its scope, each lane's figure added from the lane's run
TOP_STAGE ?= 6_final
TOP_GATES := $(CHECKS)/top_gates

$(TOP_GATES)/netlist.v: scripts/gate_sim_prep.py FORCE
	python3 scripts/gate_sim_prep.py --netlist $(BUILD)/larvikite_sre/$(TOP_STAGE).v --cells $(CELL_MODELS) --out $(@D)

$(CHECKS)/gates_full.f: $(TOP_GATES)/netlist.v $(GATES)/netlist.v
	printf '%s\n' $(abspath $(TOP_GATES)/netlist.v $(GATES)/netlist.v $(GATES)/cells.v tb/models/fakeram7_64x256.sv \
		scripts/sram_enable_monitor.sv rtl/sre_pkg.sv $(BENCH_FILES)) > $@

$(CHECKS)/sram_enable_full/%.log: $(CHECKS)/gates_full.f scripts/sram_enable_monitor.sv $(BENCH_FILES)
	@mkdir -p $(@D)
	$(call sim_run,$<,larvikite_sre_tb,$@,+test=$* +period_ns=0.889) || true
	@python3 scripts/sram_enable_summary.py $@

$(POWER)/top_activity/%.saif: $(CHECKS)/sram_enable_full/%.log scripts/power_window.sv
	@mkdir -p $(@D)
	printf '%s\n' $$(cat $(CHECKS)/gates_full.f) $(abspath scripts/power_window.sv) > $(POWER)/top_activity/$*.f
	$(call sim_run,$(POWER)/top_activity/$*.f,larvikite_sre_tb,$(POWER)/top_activity/$*.log,+test=$* +period_ns=0.889 \
		+window_end_ns=$$(awk '/^FIGURE window_end_ns/ {print $$3}' $<) \
		$(call sim_activity,$@,larvikite_sre_tb.dut,$$(awk '/^FIGURE window_start_ns/ {printf "%d", $$3 * 1000}' $<)))
	@grep -q '^power_window: run ended' $(POWER)/top_activity/$*.log

$(POWER)/larvikite_sre/power.json: $(foreach workload,$(WORKLOADS),$(POWER)/top_activity/$(workload).saif) \
		$(POWER)/sre_lane/power.json scripts/power_workloads.tcl
	@mkdir -p $(@D)
	env POWER_LEVEL=larvikite_sre POWER_DB=$(BUILD)/larvikite_sre/$(TOP_STAGE).odb POWER_SPEF=$(BUILD)/larvikite_sre/$(TOP_STAGE).spef \
		SDC_FUNC=constraints/larvikite_sre.sdc POWER_SAIF_DIR=$(POWER)/top_activity POWER_SCOPES=larvikite_sre_tb/dut \
		LANE_POWER=$(POWER)/sre_lane/power.json POWER_OUT=$(@D) \
		$(call pnr_try,scripts/power_workloads.tcl,$(@D)/power.log) || { tail -5 $(@D)/power.log; exit 1; }
	@grep '^power:' $(@D)/power.log

.PHONY: check-power-top
check-power-top: $(POWER)/larvikite_sre/power.json
.PRECIOUS: $(CHECKS)/sram_enable/%.log $(CHECKS)/sram_enable_full/%.log $(POWER)/activity/%.saif $(POWER)/top_activity/%.saif
