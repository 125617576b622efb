# The project's own checks of targets that the sign-off does not measure, each with its failing case

# The checks read the flow's results but never name them as prerequisites, so that a check
# never starts the flow. LANE_* and TOP_* may name other routed files of the two levels.
CHECKS := $(BUILD)/checks
LANE_NETLIST ?= $(BUILD)/sre_lane/6_final.v
LANE_DB ?= $(BUILD)/sre_lane/6_final.odb
LANE_SPEF ?= $(BUILD)/sre_lane/6_final.spef
TOP_NETLIST ?= $(BUILD)/larvikite_sre/6_final.v
TOP_DB ?= $(BUILD)/larvikite_sre/6_final.odb
TOP_SPEF ?= $(BUILD)/larvikite_sre/6_final.spef

OWN_CHECKS := gating slvt figures sram-enable scan scan-timing xcheck power ir flat-timing lane-outline
OWN_CHECK_TARGETS := check-own check-own-fails $(foreach check,$(OWN_CHECKS),check-$(check) check-$(check)-fails)
.PHONY: $(OWN_CHECK_TARGETS)

# Threads of each run; with make -j2 the checks keep to four in all
CHECK_THREADS ?= 2
$(OWN_CHECK_TARGETS) check-scan-lane check-scan-top $(CHECKS)/%: PNR_THREADS = $(CHECK_THREADS)
$(OWN_CHECK_TARGETS) check-scan-lane check-scan-top $(CHECKS)/%: SIM_THREADS = $(CHECK_THREADS)

# Every check on both levels; make -k runs the rest after a failure
check-own: $(foreach check,$(OWN_CHECKS),check-$(check))
check-own-fails: $(foreach check,$(OWN_CHECKS),check-$(check)-fails)

# expect_failure NAME COMMAND LOG: the command must fail, or the check never caught its case
expect_failure = if { $(2); } > $(3) 2>&1; then cat $(3); echo "$(1): passed its bad case"; exit 1; fi; \
	tail -2 $(3); echo "$(1): failed on its bad case, as it must"

# Clock-gated flops and SLVT cells, from each level's final netlist
check-gating:
	python3 scripts/clock_gating_share.py $(LANE_NETLIST)
	python3 scripts/clock_gating_share.py $(TOP_NETLIST)

check-slvt:
	python3 scripts/slvt_share.py $(LANE_NETLIST)
	python3 scripts/slvt_share.py $(TOP_NETLIST)

check-gating-fails:
	@mkdir -p $(CHECKS)
	@$(call expect_failure,clock_gating,python3 scripts/clock_gating_share.py tests/cases/netlist_faults.v,$(CHECKS)/gating_fault.log)

check-slvt-fails:
	@mkdir -p $(CHECKS)
	@$(call expect_failure,slvt_share,python3 scripts/slvt_share.py tests/cases/netlist_faults.v,$(CHECKS)/slvt_fault.log)

# Utilization, insertion delay and skew of each level's final database at the slow corner,
# and the lane's as stated by the newest sign-off report that judged the lane's DEF
LANE_DEF ?= $(BUILD)/sre_lane/6_final.def
SIGNOFF_REPORTS ?= $(wildcard $(BUILD)/signoff/*/report.json)
figures_run = env FIGURES_LEVEL=$(1) FIGURES_DB=$(2) FIGURES_SPEF=$(3) SDC_FUNC=constraints/$(1).sdc \
	$(call pnr_try,scripts/clock_figures.tcl,$(4))

check-figures:
	@mkdir -p $(CHECKS)/figures
	$(call figures_run,sre_lane,$(LANE_DB),$(LANE_SPEF),$(CHECKS)/figures/sre_lane.log) || { tail -5 $(CHECKS)/figures/sre_lane.log; exit 1; }
	@grep '^clock_figures:' $(CHECKS)/figures/sre_lane.log
	$(call figures_run,larvikite_sre,$(TOP_DB),$(TOP_SPEF),$(CHECKS)/figures/larvikite_sre.log) || { tail -5 $(CHECKS)/figures/larvikite_sre.log; exit 1; }
	@grep '^clock_figures:' $(CHECKS)/figures/larvikite_sre.log
	python3 scripts/level_figures.py --layout $(LANE_DEF) $(SIGNOFF_REPORTS)

# A report without skew, and a lane database from before its clock tree
check-figures-fails:
	@mkdir -p $(CHECKS)/figures
	@$(call expect_failure,level_figures,python3 scripts/level_figures.py tests/cases/report_missing_skew.json,$(CHECKS)/figures_fault.log)
	@$(call expect_failure,clock_figures,$(call figures_run,sre_lane,$(BUILD)/sre_lane/3_place.odb,,$(CHECKS)/figures/fault.log),$(CHECKS)/figures/fault.out)
	@grep 'has no clock tree' $(CHECKS)/figures/fault.log

# Netlist simulation: the top testbench with the routed lane netlist in every lane, around the
# top's RTL (lane level) or the top's routed netlist (top level)
GATES := $(CHECKS)/lane_gates
TOP_GATES := $(CHECKS)/top_gates
LANE_ONLY_RTL := $(filter-out rtl/sre_pkg.sv,$(RTL_sre_lane))
TOP_RTL_AROUND_LANES := $(filter-out $(LANE_ONLY_RTL),$(RTL_larvikite_sre))
BENCH_FILES := tb/sre_ref_pkg.sv tb/sre_tb_pkg.sv tb/larvikite_sre_tb.sv
CELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODEL := tb/models/fakeram7_64x256.sv
WORKLOADS := workload two_lanes idle

$(GATES)/netlist.v: scripts/gate_sim_prep.py FORCE
	python3 scripts/gate_sim_prep.py --netlist $(LANE_NETLIST) --cells $(CELL_MODELS) --out $(@D)

$(TOP_GATES)/netlist.v: scripts/gate_sim_prep.py FORCE
	python3 scripts/gate_sim_prep.py --netlist $(TOP_NETLIST) --cells $(CELL_MODELS) --out $(@D)

$(CHECKS)/gates_top.f: $(GATES)/netlist.v
	printf '%s\n' $(abspath $(TOP_RTL_AROUND_LANES) $(GATES)/netlist.v $(GATES)/cells.v $(SRAM_MODEL) \
		scripts/sram_enable_monitor.sv $(BENCH_FILES)) > $@

$(CHECKS)/gates_full.f: $(TOP_GATES)/netlist.v $(GATES)/netlist.v
	printf '%s\n' $(abspath $(TOP_GATES)/netlist.v $(GATES)/netlist.v $(GATES)/cells.v $(SRAM_MODEL) \
		scripts/sram_enable_monitor.sv rtl/sre_pkg.sv $(BENCH_FILES)) > $@

# SRAM enables at the macro pins, on the three workloads, at both levels
$(CHECKS)/sram_enable/%.log: $(CHECKS)/gates_top.f scripts/sram_enable_monitor.sv $(BENCH_FILES) $(TOP_RTL_AROUND_LANES)
	@mkdir -p $(@D)
	$(call sim_run,$<,larvikite_sre_tb,$@,+test=$* +period_ns=0.889) || true
	@python3 scripts/sram_enable_summary.py $@

$(CHECKS)/sram_enable_full/%.log: $(CHECKS)/gates_full.f scripts/sram_enable_monitor.sv $(BENCH_FILES)
	@mkdir -p $(@D)
	$(call sim_run,$<,larvikite_sre_tb,$@,+test=$* +period_ns=0.889) || true
	@python3 scripts/sram_enable_summary.py $@

check-sram-enable: $(foreach workload,$(WORKLOADS),$(CHECKS)/sram_enable/$(workload).log $(CHECKS)/sram_enable_full/$(workload).log)
	@status=0; for log in $^; do python3 scripts/sram_enable_summary.py $$log > $$log.summary || status=1; \
		sed -n '1p;$$p' $$log.summary; done; exit $$status

# The case gives one reorder bank the enable of a staging bank, so it reads words that hold nothing
check-sram-enable-fails: $(CHECKS)/gates_top.f
	@mkdir -p $(CHECKS)/sram_enable_fault
	sh tests/cases/sram_enable_faults.sh $(GATES)/netlist.v $(CHECKS)/sram_enable_fault/netlist.v
	sed 's#$(abspath $(GATES)/netlist.v)#$(abspath $(CHECKS)/sram_enable_fault/netlist.v)#' $< > $(CHECKS)/sram_enable_fault/files.f
	$(call sim_run,$(CHECKS)/sram_enable_fault/files.f,larvikite_sre_tb,$(CHECKS)/sram_enable_fault/workload.log,+test=workload +period_ns=0.889) || true
	@$(call expect_failure,sram_enable,python3 scripts/sram_enable_summary.py $(CHECKS)/sram_enable_fault/workload.log,$(CHECKS)/sram_enable_fault/summary.log)

# Scan shift through the lane's four chains, and through the top's 24: chains 0 to 15 pass
# two of a lane's chains each, 16 to 23 hold the top's own flops
SCAN := $(CHECKS)/scan
$(SCAN)/lane_lengths.txt: scripts/scan_chains.py scripts/netlist_drivers.py FORCE
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(LANE_NETLIST) --chains 4 --plusargs $@

$(SCAN)/top_lengths.txt: scripts/scan_chains.py scripts/netlist_drivers.py FORCE
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $(TOP_NETLIST) --chains 24 --block sre_lane=$(LANE_NETLIST) --plusargs $@

$(SCAN)/lane.f: $(GATES)/netlist.v
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(GATES)/netlist.v $(GATES)/cells.v $(SRAM_MODEL) scripts/scan_shift_tb.sv) > $@

$(SCAN)/top.f: $(TOP_GATES)/netlist.v $(GATES)/netlist.v
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(TOP_GATES)/netlist.v $(GATES)/netlist.v $(GATES)/cells.v $(SRAM_MODEL) scripts/scan_shift_tb.sv) > $@

# scan_run NAME BENCH: the shift run of one level; its last line must be the pass
scan_run = { $(call sim_run,$(SCAN)/$(1).f,$(2),$(SCAN)/$(1).log,$$(cat $(SCAN)/$(1)_lengths.txt)) || true; } \
	&& tail -2 $(SCAN)/$(1).log && test "$$(tail -1 $(SCAN)/$(1).log)" = "scan_shift: PASS"

.PHONY: check-scan-lane check-scan-top
check-scan: check-scan-lane check-scan-top

check-scan-lane: $(SCAN)/lane.f $(SCAN)/lane_lengths.txt
	$(call scan_run,lane,scan_shift_tb)

check-scan-top: $(SCAN)/top.f $(SCAN)/top_lengths.txt
	$(call scan_run,top,scan_shift_top_tb)

check-scan-fails: $(SCAN)/lane.f $(SCAN)/lane_lengths.txt
	sed -f tests/cases/scan_faults.sed $(GATES)/netlist.v > $(SCAN)/fault_netlist.v
	sed 's#$(abspath $(GATES)/netlist.v)#$(abspath $(SCAN)/fault_netlist.v)#' $(SCAN)/lane.f > $(SCAN)/fault.f
	cp $(SCAN)/lane_lengths.txt $(SCAN)/fault_lengths.txt
	@$(call expect_failure,scan_shift,$(call scan_run,fault,scan_shift_tb),$(SCAN)/fault.out)

# Scan pins: each keeps a hold check in both modes against its chain's clock, on the final
# netlists at the slow corner (the top on the lane's slow view)
SCAN_TIMING := $(CHECKS)/scan_timing
scan_timing_run = env SCAN_TIMING_LEVEL=$(1) SCAN_TIMING_MODE=$(2) SCAN_TIMING_SDC=$(3) \
	SCAN_TIMING_NETLIST=$(if $(filter sre_lane,$(1)),$(LANE_NETLIST),$(TOP_NETLIST)) \
	LANE_VIEW_LIB=$(LANE_VIEWS)/sre_lane_slow.lib \
	$(call pnr_try,scripts/scan_port_timing.tcl,$(4)); status=$$?; \
	grep '^scan_port_timing:' $(4); test $$status -eq 0 && grep -q '^scan_port_timing: .* PASS, ' $(4)

check-scan-timing:
	@mkdir -p $(SCAN_TIMING)
	@$(call scan_timing_run,sre_lane,func,constraints/sre_lane.sdc,$(SCAN_TIMING)/sre_lane_func.log)
	@$(call scan_timing_run,sre_lane,shift,constraints/sre_lane_shift.sdc,$(SCAN_TIMING)/sre_lane_shift.log)
	@$(call scan_timing_run,larvikite_sre,func,constraints/larvikite_sre.sdc,$(SCAN_TIMING)/larvikite_sre_func.log)
	@$(call scan_timing_run,larvikite_sre,shift,constraints/larvikite_sre_shift.sdc,$(SCAN_TIMING)/larvikite_sre_shift.log)

# The case times chain 23's pins on clk in shift, as the shift constraints once did
check-scan-timing-fails:
	@mkdir -p $(SCAN_TIMING)
	sed -f tests/cases/scan_timing_faults.sed constraints/larvikite_sre_shift.sdc > $(SCAN_TIMING)/fault_shift.sdc
	@! cmp -s constraints/larvikite_sre_shift.sdc $(SCAN_TIMING)/fault_shift.sdc || { echo "scan_port_timing: the bad case changed nothing"; exit 1; }
	@$(call expect_failure,scan_port_timing,$(call scan_timing_run,larvikite_sre,shift,$(SCAN_TIMING)/fault_shift.sdc,$(SCAN_TIMING)/fault.log),$(SCAN_TIMING)/fault.out)
	@grep 'scan_in\[23\]: no hold check' $(SCAN_TIMING)/fault.log

# Four-state reset: the top's RTL, the lane's RTL (its own bench), the lane's netlist and the
# top's netlist with the lane's in every lane
XCHECK := $(CHECKS)/xcheck
xcheck_run = printf '%s\n' $(abspath $(2)) > $(XCHECK)/$(1).f && { $(call sim_run,$(XCHECK)/$(1).f,$(3),$(XCHECK)/$(1).log,) || true; } \
	&& tail -1 $(XCHECK)/$(1).log && test "$$(tail -1 $(XCHECK)/$(1).log)" = "reset_xcheck: $(4) PASS"

check-xcheck: $(GATES)/netlist.v $(TOP_GATES)/netlist.v
	@mkdir -p $(XCHECK)
	$(call xcheck_run,top_rtl,$(RTL_larvikite_sre) $(SRAM_MODEL) $(GATES)/cells.v scripts/reset_xcheck_tb.sv,reset_xcheck_top_tb,larvikite_sre)
	$(call xcheck_run,lane_gates,$(GATES)/netlist.v $(GATES)/cells.v $(SRAM_MODEL) scripts/reset_xcheck_tb.sv,reset_xcheck_lane_tb,sre_lane)
	$(call xcheck_run,top_gates,$(TOP_GATES)/netlist.v $(GATES)/netlist.v $(GATES)/cells.v $(SRAM_MODEL) scripts/reset_xcheck_tb.sv,reset_xcheck_top_tb,larvikite_sre)
	BUILD_DIR=$(abspath $(XCHECK)) tools/lane_xcheck.sh 2

# The case drops the reset of the local ingress ready register
XCHECK_FAULT_RTL := $(subst rtl/sre_loc_stage.sv,$(XCHECK)/fault/rtl/sre_loc_stage.sv,$(RTL_larvikite_sre))
check-xcheck-fails: $(GATES)/netlist.v
	@mkdir -p $(XCHECK)/fault/rtl
	sed -f tests/cases/reset_faults.sed rtl/sre_loc_stage.sv > $(XCHECK)/fault/rtl/sre_loc_stage.sv
	@if { $(call xcheck_run,fault,$(XCHECK_FAULT_RTL) $(SRAM_MODEL) $(GATES)/cells.v scripts/reset_xcheck_tb.sv,reset_xcheck_top_tb,larvikite_sre); } \
		> $(XCHECK)/fault.out 2>&1; then cat $(XCHECK)/fault.out; echo "reset_xcheck: passed its bad case"; exit 1; fi
	@grep -m1 'reset_xcheck: top control output unknown' $(XCHECK)/fault.log; tail -1 $(XCHECK)/fault.log
	@echo "reset_xcheck: failed on its bad case, as it must"

# Activity over each workload's power window, from the netlist runs of each level
POWER := $(CHECKS)/power
window_ns = $$(awk '/^FIGURE window_$(2)_ns/ {print $$3}' $(1))
window_ps = $$(awk '/^FIGURE window_$(2)_ns/ {printf "%d", $$3 * 1000}' $(1))

# activity_run FILE_LIST RUN_LOG OUT: the run again up to the window's end, writing the activity from its start,
# and beside it the commit, the count of changed files and the simulator that made it
define activity_run
@mkdir -p $(@D)
printf '%s\n' $$(cat $(1)) $(abspath scripts/power_window.sv) > $(basename $(3)).f
test -n "$(call window_ps,$(2),start)" && test -n "$(call window_ns,$(2),end)"
$(call sim_run,$(basename $(3)).f,larvikite_sre_tb,$(basename $(3)).log,+test=$* +period_ns=0.889 \
	+window_end_ns=$(call window_ns,$(2),end) \
	$(call sim_activity,$(3),larvikite_sre_tb.dut,$(call window_ps,$(2),start)))
@grep -q '^power_window: run ended' $(basename $(3)).log
@{ echo "commit: $$(git rev-parse --short HEAD)"; \
	echo "changed_files: $$(git status --porcelain --untracked-files=no | wc -l)"; \
	echo "simulator: $$($(firstword $(call sim_run)) --version 2>&1 | head -1)"; \
	echo "date: $$(date -u '+%Y-%m-%d %H:%M UTC')"; } > $(basename $(3)).run
endef

$(POWER)/activity/%.saif: $(CHECKS)/sram_enable/%.log scripts/power_window.sv
	$(call activity_run,$(CHECKS)/gates_top.f,$<,$@)

$(POWER)/top_activity/%.saif: $(CHECKS)/sram_enable_full/%.log scripts/power_window.sv
	$(call activity_run,$(CHECKS)/gates_full.f,$<,$@)

# Standard-cell power per workload: each lane's scope on the routed lane, then the top's own
# cells on the routed top with each lane's figure added
LANE_SCOPES := $(foreach lane,0 1 2 3 4 5 6 7,larvikite_sre_tb/dut/u_lane$(lane))
power_run = env POWER_LEVEL=sre_lane POWER_DB=$(LANE_DB) POWER_SPEF=$(LANE_SPEF) \
	SDC_FUNC=constraints/sre_lane.sdc POWER_SAIF_DIR=$(POWER)/activity POWER_SCOPES="$(LANE_SCOPES)" \
	POWER_OUT=$(1) POWER_CASE=$(2) $(call pnr_try,scripts/power_workloads.tcl,$(1)/power.log)

$(POWER)/sre_lane/power.json: $(foreach workload,$(WORKLOADS),$(POWER)/activity/$(workload).saif) \
		scripts/power_workloads.tcl
	@mkdir -p $(@D)
	$(call power_run,$(@D),) || { tail -5 $(@D)/power.log; exit 1; }
	@grep '^power:' $(@D)/power.log

$(POWER)/larvikite_sre/power.json: $(foreach workload,$(WORKLOADS),$(POWER)/top_activity/$(workload).saif) \
		$(POWER)/sre_lane/power.json scripts/power_workloads.tcl
	@mkdir -p $(@D)
	env POWER_LEVEL=larvikite_sre POWER_DB=$(TOP_DB) POWER_SPEF=$(TOP_SPEF) \
		SDC_FUNC=constraints/larvikite_sre.sdc POWER_SAIF_DIR=$(POWER)/top_activity POWER_SCOPES=larvikite_sre_tb/dut \
		LANE_POWER=$(POWER)/sre_lane/power.json POWER_OUT=$(@D) \
		$(call pnr_try,scripts/power_workloads.tcl,$(@D)/power.log) || { tail -5 $(@D)/power.log; exit 1; }
	@grep '^power:' $(@D)/power.log

check-power: $(POWER)/sre_lane/power.json $(POWER)/larvikite_sre/power.json

# The case takes the full-load activity for the idle workload
check-power-fails: $(foreach workload,$(WORKLOADS),$(POWER)/activity/$(workload).saif)
	@mkdir -p $(POWER)/fault
	@$(call expect_failure,power,$(call power_run,$(POWER)/fault,tests/cases/power_faults.tcl),$(POWER)/fault.out)
	@grep 'FAIL' $(POWER)/fault/power.log

# Static IR map at 1.25 times the workload's power: the lane fed at its pin straps, then the
# top fed at its bumps with every lane loaded as the lane's map
IR := $(CHECKS)/ir
ir_run = env IR_LEVEL=$(1) IR_DB=$(2) IR_OUT=$(3) SDC_FUNC=constraints/$(1).sdc \
	INSTANCE_POWER=$(POWER)/$(1)/instances.tsv LANE_IR=$(IR)/sre_lane/ir_map.json IR_CASE=$(4) \
	$(call pnr_try,scripts/ir_map.tcl,$(3)/ir_map.log)

# A map that ran writes its summary, and check-ir judges both levels from their logs, so that
# the top's map is drawn even when the lane's misses its share.
$(IR)/sre_lane/ir_map.json: $(POWER)/sre_lane/power.json scripts/ir_map.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@
	$(call ir_run,sre_lane,$(LANE_DB),$(@D),) || test -s $@ || { tail -5 $(@D)/ir_map.log; exit 1; }

$(IR)/larvikite_sre/ir_map.json: $(POWER)/larvikite_sre/power.json $(IR)/sre_lane/ir_map.json scripts/ir_map.tcl \
		$(FLOW_DIR)/larvikite_sre/bumps.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@
	$(call ir_run,larvikite_sre,$(TOP_DB),$(@D),) || test -s $@ || { tail -5 $(@D)/ir_map.log; exit 1; }

check-ir: $(IR)/sre_lane/ir_map.json $(IR)/larvikite_sre/ir_map.json
	@grep -h '^ir_map:' $(IR)/sre_lane/ir_map.log $(IR)/larvikite_sre/ir_map.log
	@grep -q '^ir_map: sre_lane PASS' $(IR)/sre_lane/ir_map.log && grep -q '^ir_map: larvikite_sre PASS' $(IR)/larvikite_sre/ir_map.log

# The case loads every cell at ten times its power
check-ir-fails: $(POWER)/sre_lane/power.json
	@mkdir -p $(IR)/fault
	@$(call expect_failure,ir_map,$(call ir_run,sre_lane,$(LANE_DB),$(IR)/fault,tests/cases/ir_faults.tcl),$(IR)/fault.out)
	@grep '^ir_map:' $(IR)/fault/ir_map.log

# Reports for the hand-off, each from the files of the checks above: the power table, the
# IR pictures and worst points, and the clock figures at each corner, written into doc/
.PHONY: power-report ir-report ir-report-fails clock-figures clock-report
power-report: $(POWER)/sre_lane/power.json $(POWER)/larvikite_sre/power.json
	python3 scripts/power_table.py --lane $(POWER)/sre_lane/power.json --top $(POWER)/larvikite_sre/power.json \
		--out doc/power_figures.rst

ir-report: $(IR)/sre_lane/ir_map.json $(IR)/larvikite_sre/ir_map.json
	$(PYTHON_EXE) scripts/ir_picture.py --lane $(IR)/sre_lane --top $(IR)/larvikite_sre --images doc/images \
		--table doc/ir_figures.rst

# The case takes the lane's map at ten times its load under the top's map
ir-report-fails: $(IR)/larvikite_sre/ir_map.json
	@test -s $(IR)/fault/ir_map.json || $(MAKE) check-ir-fails
	@mkdir -p $(IR)/fault/images
	@$(call expect_failure,ir_picture,$(PYTHON_EXE) scripts/ir_picture.py --lane $(IR)/fault --top $(IR)/larvikite_sre \
		--images $(IR)/fault/images --table $(IR)/fault/ir_figures.rst,$(IR)/fault/picture.log)

# Clock arrival at every register, each corner in a session of its own; the top's lanes
# take the lane's figures of the same corner
CLOCK := $(CHECKS)/clock
CLOCK_CORNERS := slow typical fast
clock_run = env FIGURES_LEVEL=$(1) FIGURES_DB=$(2) FIGURES_SPEF=$(3) FIGURES_CORNER=$(4) \
	FIGURES_OUT=$(CLOCK)/$(1).$(4).json LANE_CLOCK=$(5) SDC_FUNC=constraints/$(1).sdc \
	$(call pnr_try,scripts/clock_figures.tcl,$(CLOCK)/$(1).$(4).log)

$(CLOCK)/sre_lane.%.json: scripts/clock_figures.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@
	$(call clock_run,sre_lane,$(LANE_DB),$(LANE_SPEF),$*,) || { tail -5 $(CLOCK)/sre_lane.$*.log; exit 1; }
	@grep '^clock_figures:.* registers' $(CLOCK)/sre_lane.$*.log

$(CLOCK)/larvikite_sre.%.json: $(CLOCK)/sre_lane.%.json scripts/clock_figures.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@
	$(call clock_run,larvikite_sre,$(TOP_DB),$(TOP_SPEF),$*,$<) || { tail -5 $(CLOCK)/larvikite_sre.$*.log; exit 1; }
	@grep '^clock_figures:.* registers' $(CLOCK)/larvikite_sre.$*.log

clock-figures: $(foreach corner,$(CLOCK_CORNERS),$(CLOCK)/sre_lane.$(corner).json $(CLOCK)/larvikite_sre.$(corner).json)

clock-report: clock-figures
	python3 scripts/clock_table.py $(foreach corner,$(CLOCK_CORNERS),$(CLOCK)/sre_lane.$(corner).json \
		$(CLOCK)/larvikite_sre.$(corner).json) --out doc/clock_figures.rst

# Flat timing: the top with every lane's netlist and parasitics, setup at the slow corner and
# hold at the fast one, beside the lane alone and the top on the lane's views
TIMING := $(CHECKS)/timing
TIMING_RUNS := $(foreach view,flat views lane,$(view).slow $(view).fast)

# Wires as the sign-off extracted them for each level and corner, so that a lane's paths
# read as in its own sign-off. The flow's extraction gives about 13% more capacitance on
# the same nets (lane net _11640_: 1.92 fF against 1.66 fF). TIMING_PARASITICS=flow
# takes the flow's files instead; a missing file stops the run.
TIMING_PARASITICS ?= signoff
SIGNOFF_OUT ?= $(BUILD)/signoff
timing_spef = $(if $(filter flow,$(TIMING_PARASITICS)),$(if $(filter lane,$(1)),$(LANE_SPEF),$(TOP_SPEF)),$(SIGNOFF_OUT)/$(if $(filter lane,$(1)),sre_lane,larvikite_sre)/parasitics/$(if $(filter slow,$(2)),SS,FF).spef)
# Every view runs in OpenSTA. The router's timer, linked with the hierarchy, gave some lane
# copies slower arcs than the same cells in other copies, and read the lane alone 4.9 ps
# short of the sign-off on the same path (run record "Flat timing and the lane's row ends
# (L17, R14)").
STA_THREADS := 8
sta_try = sta -no_init -no_splash -threads $(STA_THREADS) -exit $(1) > $(2) 2>&1
timing_run = env TIMING_VIEW=$(1) TIMING_CORNER=$(2) TIMING_OUT=$(3) TIMING_CASE=$(4) \
	TIMING_SDC=constraints/$(if $(filter lane,$(1)),sre_lane,larvikite_sre).sdc \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(call timing_spef,top,$(2)) \
	LANE_NETLIST=$(LANE_NETLIST) LANE_SPEF=$(call timing_spef,lane,$(2)) \
	LANE_VIEW_LIB=$(LANE_VIEWS)/sre_lane_$(2).lib \
	$(call sta_try,scripts/flat_timing.tcl,$(3)/$(1).$(2).log)

$(TIMING)/%.json: scripts/flat_timing.tcl FORCE
	@mkdir -p $(@D)
	rm -f $@
	$(call timing_run,$(basename $*),$(subst .,,$(suffix $*)),$(@D),) || { tail -5 $(@D)/$*.log; exit 1; }
	@grep '^flat_timing:' $(@D)/$*.log

# The two flat runs take about 11 GB each and go one after the other
$(TIMING)/flat.fast.json: | $(TIMING)/flat.slow.json

check-flat-timing: $(foreach run,$(TIMING_RUNS),$(TIMING)/$(run).json)
	python3 scripts/flat_timing_table.py --compare $(TIMING)

# The case delays the clock into one lane by 150 ps
check-flat-timing-fails:
	@mkdir -p $(TIMING)/fault
	rm -f $(TIMING)/fault/*.json
	$(call timing_run,flat,slow,$(TIMING)/fault,tests/cases/flat_timing_faults.tcl)
	$(call timing_run,flat,fast,$(TIMING)/fault,tests/cases/flat_timing_faults.tcl)
	@$(call expect_failure,flat_timing,python3 scripts/flat_timing_table.py $(TIMING)/fault,$(TIMING)/fault/table.log)

.PRECIOUS: $(CHECKS)/sram_enable/%.log $(CHECKS)/sram_enable_full/%.log $(POWER)/activity/%.saif $(POWER)/top_activity/%.saif

# No shape of the lane's GDS past its outline, on any layer
LANE_GDS ?= $(BUILD)/sre_lane/6_final.gds
lane_outline_run = $(PYTHON_EXE) flow/larvikite_sre/lane_spill.py --gds $(1) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $(2) \
	&& awk '!/^\#/ && NF { count++ } END { print "lane_outline: " count + 0 " shapes past the outline"; exit count > 0 }' $(2)

check-lane-outline:
	@mkdir -p $(CHECKS)/outline
	$(call lane_outline_run,$(LANE_GDS),$(CHECKS)/outline/sre_lane.spill)

check-lane-outline-fails:
	@mkdir -p $(CHECKS)/outline
	$(PYTHON_EXE) tests/cases/lane_outline_faults.py $(LANE_GDS) $(CHECKS)/outline/faulty.gds
	@$(call expect_failure,lane_outline,$(call lane_outline_run,$(CHECKS)/outline/faulty.gds,$(CHECKS)/outline/faulty.spill),$(CHECKS)/outline/fault.log)
