# Tool command lines. The Makefile names steps; only this file names the tools.

PNR_THREADS := 8
SYNTH_THREADS := 4

# Stage steps that use the router's own options
export PNR_HOOKS := tools/pnr_hooks.tcl
export TOP_PNR_HOOKS := tools/top_hooks.tcl

# synth_run TOP FILE_LIST SDC OUT_DIR
synth_run = env SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(4)/synth.run.json tools/synth.tcl $(1) $(2) $(3) $(4) > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }; grep 'FLOW-040' $(4)/synth.log

# pnr_run LEVEL STEP: one stage script in a fresh session, threads pinned
pnr_run = env RESULTS=$(BUILD)/$(1) laypnr -exit -no_init -no_splash -threads $(PNR_THREADS) \
	-log $(BUILD)/$(1)/$(2).log flow/$(1)/$(2).tcl > /dev/null \
	|| { tail -30 $(BUILD)/$(1)/$(2).log; exit 1; }

# pnr_script SCRIPT LOG: a check or export script on saved stages
pnr_script = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null \
	|| { tail -30 $(2); exit 1; }

# equiv_run TOP NETLIST FILE_LIST HINTS WORK_DIR PORTS_TO_DROP: placed netlist against the RTL
equiv_run = tools/equiv.sh $(1) $(2) $(3) $(4) $(5) $(6)

# pnr_try SCRIPT LOG: the same, giving its status to the caller
pnr_try = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null 2>&1

# Versions for tools/README.rst
tool_versions = gatesyn --version; laypnr --version; eqcheck --version; poppy --version

# Simulator runs of the project's own checks
SIM_THREADS := 4

# sim_run FILE_LIST TOP LOG OPTIONS: four-state run of a file list, cell timing off
sim_run = poppy sim -f $(1) --top $(2) --timescale 1ns/1ps -nospecify --threads $(SIM_THREADS) $(4) > $(3) 2>&1

# sim_activity FILE SCOPE FROM_PS: options that write a scope's activity as SAIF from a time on
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(3)
