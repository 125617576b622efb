# Larvikite-SRE build: synthesis, floorplan, power grid and placement for each level

include tools/tools.mk
-include model/model.mk
include ci.mk

BUILD := build
PYTHON_EXE ?= python3
FLOW_DIR := flow
LEVELS := sre_lane larvikite_sre

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VT := LVT RVT SLVT
VT_TAG = $(patsubst %VT,%,$(1))
corner_libs = $(foreach vt,$(VT),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
export PLATFORM_DIR FLOW_DIR
export SLOW_LIBS := $(call corner_libs,SS)
export FAST_LIBS := $(call corner_libs,FF)
export TYPICAL_LIBS := $(call corner_libs,TT)
# The SRAM has one typical view, which every corner reads
export MACRO_SLOW_LIBS := $(LIB_DIR)/fakeram7_64x256.lib
export LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call VT_TAG,$(vt))_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan. The only clock
# gate is ICGx1; latches and set/reset flops are for the wrappers alone.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* SDF* DHL* DLL* DFFASRHQN* \
	ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export CLOCK_GATE_CELL := ICGx1_ASAP7_75t_R
export SYNTH_EFFORT := high

# Sources of a level, as its design file lists them; RTL_<level> on the command line
# stands in for them.
design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
RTL_sre_lane ?= $(call design_files,sre_lane)
RTL_larvikite_sre ?= $(call design_files,larvikite_sre)

# Hardened blocks that a level's synthesis keeps as black boxes; BLOCK_LIBS_<level> may
# name their timing models
BLACKBOXES_larvikite_sre := sre_lane

FLOW_LIB := $(wildcard $(FLOW_DIR)/lib/*.tcl)

# A stamp holds the hash of its inputs and is rewritten only when that changes, so a
# fresh checkout with new file dates redoes nothing. Synthesis reads a copy of the sources,
# which the equivalence check reads too, so one run sees one version of the RTL.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(filter-out FORCE,$(1)); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE all synth floorplan pdn place ci-flow check-floorplan check-floorplan-fails check-flow-fails clean-build

all: place

FORCE:

# The top's lane views, floorplan inputs and reports
include $(FLOW_DIR)/larvikite_sre/top.mk

# One level's stages
define level_rules
$(BUILD)/$(1)/synth.stamp: $$(RTL_$(1)) tools/synth.tcl tools/tools.mk constraints/$(1).sdc FORCE
	$$(call stamp,$$^,$(1) $$(VT) $$(DONT_USE_CELLS) $$(CLOCK_GATE_CELL) $$(SYNTH_EFFORT) $$(RTL_$(1)) $$(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $$(@D)
	rm -rf $(BUILD)/$(1)/synth/sources
	mkdir -p $(BUILD)/$(1)/synth/sources
	cp --parents $$(RTL_$(1)) $(BUILD)/$(1)/synth/sources/
	printf '$(BUILD)/$(1)/synth/sources/%s\n' $$(RTL_$(1)) > $(BUILD)/$(1)/synth/files.f
	env SYNTH_BLACKBOXES="$$(BLACKBOXES_$(1))" SYNTH_BLOCK_LIBS="$$(BLOCK_LIBS_$(1))" $$(call synth_run,$(1),$(BUILD)/$(1)/synth/files.f,constraints/$(1).sdc,$(BUILD)/$(1)/synth)

$(BUILD)/$(1)/floorplan.stamp: $(BUILD)/$(1)/synth/$(1).v $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/$(1)/floorplan.tcl constraints/$(1).sdc $(FLOW_LIB) FORCE
	$$(call stamp,$$^,$$(LEF_FILES) $$(SLOW_LIBS) $$(LANE_SIZE))

$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/floorplan.stamp
	env NETLIST=$(BUILD)/$(1)/synth/$(1).v SDC_FUNC=constraints/$(1).sdc $$(call pnr_run,$(1),floorplan)

$(BUILD)/$(1)/pdn.stamp: $(BUILD)/$(1)/1_floorplan.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/$(1)/pdn.tcl $(FLOW_LIB) FORCE
	$$(call stamp,$$^,)

$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/pdn.stamp
	env SDC_FUNC=constraints/$(1).sdc $$(call pnr_run,$(1),pdn)

$(BUILD)/$(1)/place.stamp: $(BUILD)/$(1)/2_pdn.odb $(FLOW_DIR)/$(1)/setup.tcl $(FLOW_DIR)/$(1)/settings.tcl $(FLOW_DIR)/$(1)/place.tcl constraints/$(1).sdc $(FLOW_LIB) FORCE
	$$(call stamp,$$^,)

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/place.stamp
	env SDC_FUNC=constraints/$(1).sdc $$(call pnr_run,$(1),place)

$(BUILD)/$(1)/equiv.pass: $(BUILD)/$(1)/3_place.odb tools/equiv.sh
	$$(call equiv_run,$(1),$(BUILD)/$(1)/3_place.func.v,$(BUILD)/$(1)/synth/files.f,$(BUILD)/$(1)/synth/hints,$(BUILD)/$(1)/equiv,scan_out)
	touch $$@

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1) equiv-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/2_pdn.odb
place-$(1): $(BUILD)/$(1)/3_place.odb
equiv-$(1): $(BUILD)/$(1)/equiv.pass
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Lane stages after placement: clock tree, global route, detailed route, fill and the
# final database, then the GDS, the views for the top and the picture
LANE := $(BUILD)/sre_lane
LANE_SDC := constraints/sre_lane.sdc
LANE_STAGE_INPUTS := $(FLOW_DIR)/sre_lane/setup.tcl $(FLOW_DIR)/sre_lane/settings.tcl $(LANE_SDC) $(FLOW_LIB) $(PNR_HOOKS)

define lane_stage
$(LANE)/$(2).stamp: $(LANE)/$(1).odb $(FLOW_DIR)/sre_lane/$(2).tcl $(LANE_STAGE_INPUTS) FORCE
	$$(call stamp,$$^,$$(FAST_LIBS))

$(LANE)/$(3).odb: $(LANE)/$(2).stamp
	env SDC_FUNC=$(LANE_SDC) $$(call pnr_run,sre_lane,$(2))
endef
$(eval $(call lane_stage,3_place,cts,4_cts))
$(eval $(call lane_stage,4_cts,grt,5_1_grt))
$(eval $(call lane_stage,5_1_grt,route,5_2_route))
$(eval $(call lane_stage,5_2_route,final,6_final))

$(LANE)/6_final.def $(LANE)/6_final.v: $(LANE)/6_final.odb

# GDS from the final DEF and the kit's cell layouts; the SRAM has no layout of its own
GDS_CELLS := $(foreach vt,$(VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call VT_TAG,$(vt))_220121a.gds)
$(LANE)/6_final.gds: $(LANE)/6_final.def scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< \
		--lef $(LEF_FILES) --gds $(GDS_CELLS) --allow-empty 'fakeram7_.*' --top sre_lane --out $@ \
		> $(LANE)/gds.log 2>&1 || { tail -20 $(LANE)/gds.log; exit 1; }

# Views for the top, each corner in a session of its own
LANE_VIEWS_DIR := $(LANE)/views
LANE_VIEW_CORNERS := slow typical fast
$(LANE_VIEWS_DIR)/views.stamp: $(LANE)/6_final.odb $(FLOW_DIR)/sre_lane/views.tcl $(FLOW_DIR)/lib/view_checks.py $(LANE_STAGE_INPUTS) FORCE
	$(call stamp,$^,$(FAST_LIBS) $(TYPICAL_LIBS) $(LANE_VIEW_CORNERS))

$(LANE_VIEWS_DIR)/sre_lane.lef: $(LANE_VIEWS_DIR)/views.stamp
	@mkdir -p $(LANE_VIEWS_DIR)
	for corner in $(LANE_VIEW_CORNERS); do \
		env VIEW_CORNER=$$corner VIEWS=$(LANE_VIEWS_DIR) SDC_FUNC=$(LANE_SDC) $(call pnr_run,sre_lane,views) || exit 1; \
		mv $(LANE)/views.log $(LANE_VIEWS_DIR)/views_$$corner.log; done

# Picture of the routed lane
$(LANE)/sre_lane.png: $(LANE)/6_final.def scripts/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ openroad -exit -no_init -no_splash scripts/layout_image.tcl > $(LANE)/image.log 2>&1 \
		|| { tail -20 $(LANE)/image.log; exit 1; }

.PHONY: cts-sre_lane grt-sre_lane route-sre_lane gds-sre_lane views-sre_lane image-sre_lane signoff-sre_lane
cts-sre_lane: $(LANE)/4_cts.odb
grt-sre_lane: $(LANE)/5_1_grt.odb
route-sre_lane: $(LANE)/6_final.odb
gds-sre_lane: $(LANE)/6_final.gds
views-sre_lane: $(LANE_VIEWS_DIR)/sre_lane.lef
image-sre_lane: $(LANE)/sre_lane.png

# Whole sign-off of the routed lane
signoff-sre_lane: route-sre_lane gds-sre_lane
	signoff run signoff/sre_lane.toml --out $(BUILD)/signoff/sre_lane_full -j 8

# Hand-off views of the top, each corner in a session of its own
TOP_VIEWS_DIR := $(TOP_DIR)/views
$(TOP_VIEWS_DIR)/views.stamp: $(TOP_DIR)/6_final.odb $(FLOW_DIR)/larvikite_sre/views.tcl $(FLOW_DIR)/lib/view_checks.py $(TOP_STAGE_INPUTS) FORCE
	$(call stamp,$^,$(FAST_LIBS) $(TYPICAL_LIBS) $(LANE_VIEW_CORNERS))

$(TOP_VIEWS_DIR)/larvikite_sre.lef: $(TOP_VIEWS_DIR)/views.stamp
	@mkdir -p $(TOP_VIEWS_DIR)
	for corner in $(LANE_VIEW_CORNERS); do \
		env VIEW_CORNER=$$corner VIEWS=$(TOP_VIEWS_DIR) SDC_FUNC=$(TOP_SDC) $(call pnr_run,larvikite_sre,views) || exit 1; \
		mv $(TOP_DIR)/views.log $(TOP_VIEWS_DIR)/views_$$corner.log; done

.PHONY: views-larvikite_sre handoff signoff
views-larvikite_sre: $(TOP_VIEWS_DIR)/larvikite_sre.lef

# Hand-off set of each level in build/handoff: GDS, LEF abstract, Liberty at three corners,
# the netlist, SPEF and plain SDC of each mode at the slow and fast corners, and a checksum
# manifest. The timing sessions read the final DEF, since the timer can't read the router's
# database, with one corner and mode a session; the first mode of a corner extracts.
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORNERS := slow fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 2
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
mode_sdc = constraints/$(1)$(if $(filter shift,$(2)),_shift).sdc

# Kit Liberty for the timer. As the kit's sequential libraries stand, a clock gate held
# open by scan_en passes no rising edge in OpenSTA, so its registers go untimed in shift.
# The copies drop the condition on the gate's falling arc, as sign-off's copies do.
HANDOFF_LIBERTY := $(HANDOFF_WORK)/liberty
ICG_CONDITION := when : "(ENA) + (!ENA \* SE)";
handoff_kit_libs = $(foreach lib,$(call corner_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
$(HANDOFF_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;s/^\( *\)$(ICG_CONDITION)/\1/}' $< > $@
	@test $$(grep -c '$(ICG_CONDITION)' $@) -lt $$(grep -c '$(ICG_CONDITION)' $<) || { echo "$@: no clock gate arc changed"; exit 1; }

# handoff_libs LEVEL CORNER LANE_LIB_DIR: the kit's cells, the SRAM's typical view and, at
# the top, the lane's view of the corner
handoff_libs = $(call handoff_kit_libs,$(call corner_tag,$(2))) $(MACRO_SLOW_LIBS) \
	$(if $(filter larvikite_sre,$(1)),$(3)/sre_lane_$(2).lib)
handoff_lefs = $(LEF_FILES) $(if $(filter larvikite_sre,$(1)),$(LANE_LEF))

# handoff_sdc_run LEVEL MODE CORNER EXTRACT
handoff_sdc_run = env HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_EXTRACT=$(4) \
	HANDOFF_SOURCE_SDC=$(call mode_sdc,$(1),$(2)) HANDOFF_DEF=$(BUILD)/$(1)/6_final.def \
	HANDOFF_LEFS="$(call handoff_lefs,$(1))" HANDOFF_LIBS="$(call handoff_libs,$(1),$(3),$(LANE_VIEWS_DIR))" \
	HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef HANDOFF_OUT=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
	openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl \
	> $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2)_$(3).log; exit 1; }

HANDOFF_SEQ_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(filter $(HANDOFF_LIBERTY)/%,$(call handoff_kit_libs,$(call corner_tag,$(corner)))))

# The lane's abstract is the top's copy, with its obstructions kept off its pins; the
# top's gets its pins checked against the interface specification and its supply pins
# cut to the bumps. Each must match the outline of its GDS.
HANDOFF_LEF_sre_lane = cp $(LANE_LEF) $(HANDOFF)/sre_lane/sre_lane.lef
HANDOFF_LEF_larvikite_sre = $(PYTHON_EXE) scripts/handoff_lef.py --lef $(TOP_VIEWS_DIR)/larvikite_sre.lef \
	--tech-lef $(firstword $(LEF_FILES)) --settings $(FLOW_DIR)/larvikite_sre/settings.tcl \
	--interface doc/interface.rst --out $(HANDOFF)/larvikite_sre/larvikite_sre.lef
HANDOFF_GDS_sre_lane := --empty 'fakeram7_.*'
HANDOFF_GDS_larvikite_sre := --empty 'fakeram7_.*' --block sre_lane=8

define handoff_level
.PHONY: handoff-$(1)
handoff-$(1): gds-$(1) views-$(1) $(LANE_LEF) $(HANDOFF_SEQ_LIBS)
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(BUILD)/$(1)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/views/$(1).v $(foreach corner,$(LANE_VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	$$(HANDOFF_LEF_$(1))
	$(PYTHON_EXE) scripts/handoff_gds.py --gds $(HANDOFF)/$(1)/$(1).gds --top $(1) --lef $(HANDOFF)/$(1)/$(1).lef \
		--tech $(PLATFORM_DIR)/KLayout/asap7.lyt $$(HANDOFF_GDS_$(1))
	$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),
	@echo "handoff: $(1) $(mode) $(corner)"; $(call handoff_sdc_run,$(1),$(mode),$(corner),$(if $(filter $(firstword $(HANDOFF_MODES)),$(mode)),1,0))))
	@grep -h '^handoff_sdc:' $(HANDOFF_WORK)/$(1)/sdc_*.log
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(level))))

handoff: handoff-sre_lane handoff-larvikite_sre
	cd $(HANDOFF) && sha256sum */* > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF), listed in MANIFEST.sha256"

# Each hand-off SDC read in a fresh timer session with the hand-off netlist, Liberty and
# SPEF of its corner, against the sign-off's worst setup and hold slack of its mode and
# corner, within 2 ps. HANDOFF_REPORT_<level> names another sign-off report.
HANDOFF_CHECK_LEVELS ?= $(LEVELS)
HANDOFF_REPORT_sre_lane ?= $(BUILD)/signoff/sre_lane/report.json
HANDOFF_REPORT_larvikite_sre ?= $(BUILD)/signoff/larvikite_sre/report.json
HANDOFF_CHECKS := $(HANDOFF_WORK)/checks

# check_handoff_run LEVEL MODE CORNER SDC LOG
check_handoff_run = env CHECK_LEVEL=$(1) CHECK_MODE=$(2) CHECK_CORNER=$(3) CHECK_SDC=$(4) \
	CHECK_LIBS="$(call handoff_libs,$(1),$(3),$(HANDOFF)/sre_lane)" CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef CHECK_LOG_DIR=$(HANDOFF_CHECKS) \
	sta -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_sdc.tcl > $(5) 2>&1

.PHONY: check-handoff check-handoff-fails
check-handoff: $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; \
	$(foreach level,$(HANDOFF_CHECK_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(call check_handoff_run,$(level),$(mode),$(corner),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc,$(HANDOFF_CHECKS)/$(level)_$(mode)_$(corner).log) \
		|| { tail -3 $(HANDOFF_CHECKS)/$(level)_$(mode)_$(corner).log; status=1; }; ))) \
	$(foreach level,$(HANDOFF_CHECK_LEVELS),python3 scripts/check_handoff.py --report $(HANDOFF_REPORT_$(level)) \
		--level $(level) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
		--logs $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/$(level)_$(mode)_$(corner).log)) \
		|| status=1; ) \
	exit $$status

# The lane's fast functional SDC with the neighbor inputs' hold bound 20 ps lower
HANDOFF_FAULT := $(HANDOFF_CHECKS)/faults
check-handoff-fails: $(HANDOFF_SEQ_LIBS)
	@mkdir -p $(HANDOFF_FAULT)
	awk -f tests/cases/handoff_port_delay.awk $(HANDOFF)/sre_lane/sre_lane_func_fast.sdc > $(HANDOFF_FAULT)/sre_lane_func_fast.sdc
	@! cmp -s $(HANDOFF)/sre_lane/sre_lane_func_fast.sdc $(HANDOFF_FAULT)/sre_lane_func_fast.sdc || { echo "handoff_port_delay.awk changed nothing"; exit 1; }
	-@$(call check_handoff_run,sre_lane,func,fast,$(HANDOFF_FAULT)/sre_lane_func_fast.sdc,$(HANDOFF_FAULT)/sre_lane_func_fast.log)
	@$(call expect_failure,check_handoff,python3 scripts/check_handoff.py --report $(HANDOFF_REPORT_sre_lane) \
		--level sre_lane --modes func --corners fast --logs $(HANDOFF_FAULT)/sre_lane_func_fast.log,$(HANDOFF_FAULT)/compare.log)
	@grep -q 'hold.*differs' $(HANDOFF_FAULT)/compare.log || { echo "check_handoff failed for another cause"; exit 1; }

# Whole sign-off: every level from the committed files to GDS and views, the sign-off
# command on each level one after the other, the project's own checks, the hand-off set and
# the hand-off SDC against the sign-off's slack. `make signoff` is `make signoff-lane` then
# `make signoff-top` on the same build; where a session can't hold both (about 1 hour and
# 6 h 45 min), the two run one after the other in sessions of their own.
# The top's run must start after the lane's has ended: it looks for the lane's report once,
# early in its run, and a lane run that empties its folder at the same time leaves
# the top's levels check with no report (seen in the run of d5b5314).
# The hand-off set and the own checks run beside the top's run once its DRC check has ended:
# flat timing reads the sign-off's SPEF, and the top's SDC audit then runs for about five
# hours on two cores with little memory (the top's run on aacee94 of 2026-12-25). Run after
# the top, the own checks added an hour to the run of aacee94, and the hand-off set built
# beside the lane's run held back the top's by 20 minutes. Beside the top's DRC windows and
# benches the machine ran out of memory and the kernel stopped the top's run, so they start
# after it, with the highest OOM score. The top's output goes to $(BUILD)/signoff/larvikite_sre.log.
# Every part runs even when one before it fails; the target fails if any did.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv, after a change that
# moves them; --release applies the release bars.
SIGNOFF_FLAGS ?=
TOP_SIGNOFF_LOG := $(BUILD)/signoff/larvikite_sre.log
SIGNOFF_LAYOUTS := route-sre_lane gds-sre_lane views-sre_lane route-larvikite_sre gds-larvikite_sre
signoff: $(SIGNOFF_LAYOUTS)
	status=0; \
	$(MAKE) signoff-lane || status=1; \
	$(MAKE) signoff-top || status=1; \
	exit $$status

signoff-lane: $(SIGNOFF_LAYOUTS)
	signoff run signoff/sre_lane.toml --out $(BUILD)/signoff/sre_lane -j 12 $(SIGNOFF_FLAGS)

signoff-top: $(SIGNOFF_LAYOUTS)
	status=0; \
	test -f $(BUILD)/signoff/sre_lane/report.json || { echo "make signoff-top: no lane report; run make signoff-lane first"; exit 1; }; \
	rm -f $(TOP_SIGNOFF_LOG) $(TOP_SIGNOFF_LOG).status; \
	{ signoff run signoff/larvikite_sre.toml --out $(BUILD)/signoff/larvikite_sre -j 12 $(SIGNOFF_FLAGS); \
	  echo $$? > $(TOP_SIGNOFF_LOG).status; } > $(TOP_SIGNOFF_LOG) 2>&1 & top=$$!; \
	tail -n +1 -f --pid=$$top $(TOP_SIGNOFF_LOG) & \
	until grep -qE '^(PASS|FAIL|ERROR) +drc ' $(TOP_SIGNOFF_LOG) 2>/dev/null || ! kill -0 $$top 2>/dev/null; do sleep 30; done; \
	( echo 1000 > /proc/self/oom_score_adj; exec $(MAKE) handoff ) > $(BUILD)/handoff.log 2>&1 \
		|| { tail -20 $(BUILD)/handoff.log; echo "make signoff-top: handoff failed"; status=1; }; \
	( echo 1000 > /proc/self/oom_score_adj; exec $(MAKE) -j2 check-own ) > $(BUILD)/check-own.log 2>&1 \
		|| { tail -30 $(BUILD)/check-own.log; echo "make signoff-top: check-own failed"; status=1; }; \
	wait $$top; sleep 2; \
	[ "$$(cat $(TOP_SIGNOFF_LOG).status 2>/dev/null)" = 0 ] || { echo "make signoff-top: the top's run failed"; status=1; }; \
	$(MAKE) check-handoff || status=1; \
	exit $$status

.PHONY: signoff-lane signoff-top

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
pdn: $(foreach level,$(LEVELS),pdn-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# CI part of the flow: the lane through placement with its checks, the placed netlist
# proved against the RTL, the early sign-off of both levels (the top from its netlist,
# until it is placed) and the floorplan check with its failing case.
ci-flow:
	$(MAKE) place-sre_lane
	$(MAKE) equiv-sre_lane
	$(MAKE) lane-views
	$(MAKE) synth-larvikite_sre
	signoff run signoff/sre_lane.toml --early $(BUILD)/sre_lane/3_place.def > $(BUILD)/sre_lane/early.log 2>&1 & lane=$$!; \
	signoff run signoff/larvikite_sre.toml --early $(BUILD)/larvikite_sre/synth/larvikite_sre.v > $(BUILD)/larvikite_sre/early.log 2>&1 & top=$$!; \
	wait $$lane; lane_status=$$?; wait $$top; top_status=$$?; \
	tail -1 $(BUILD)/sre_lane/early.log; tail -1 $(BUILD)/larvikite_sre/early.log; \
	test $$lane_status -eq 0 && test $$top_status -eq 0
	$(MAKE) check-floorplan check-floorplan-fails check-flow-fails check-view-checks-fails

# The views' merge of check arcs: on a small pair of models it takes the check arcs of the
# derated one and the delay arcs of the plain one, and it must stop on a pair whose arcs differ
VIEW_CHECKS_OUT := $(BUILD)/checks/view_checks
.PHONY: check-view-checks-fails
check-view-checks-fails:
	@mkdir -p $(VIEW_CHECKS_OUT)
	python3 $(FLOW_DIR)/lib/view_checks.py --delays tests/cases/view_checks_plain.lib \
		--checks tests/cases/view_checks_derated.lib --name block_slow --out $(VIEW_CHECKS_OUT)/good.lib
	grep -q 'values("20,22")' $(VIEW_CHECKS_OUT)/good.lib && grep -q 'values("15,16")' $(VIEW_CHECKS_OUT)/good.lib \
		&& grep -q 'values("100,110")' $(VIEW_CHECKS_OUT)/good.lib
	@if python3 $(FLOW_DIR)/lib/view_checks.py --delays tests/cases/view_checks_plain.lib \
		--checks tests/cases/view_checks_bad.lib --name block_slow --out $(VIEW_CHECKS_OUT)/bad.lib; then \
		echo "view_checks: passed its bad case"; exit 1; fi; echo "view_checks: failed on its bad case, as it must"

# Floorplan and scan targets of the placed lane; the test case must make it fail
check-floorplan: $(BUILD)/sre_lane/3_place.odb
	env DB=$(BUILD)/sre_lane/3_place.odb SETTINGS=$(FLOW_DIR)/sre_lane/settings.tcl CASE= \
		$(call pnr_script,scripts/check_floorplan.tcl,$(BUILD)/sre_lane/check_floorplan.log)
	@grep '^check_floorplan:' $(BUILD)/sre_lane/check_floorplan.log

check-floorplan-fails: $(BUILD)/sre_lane/3_place.odb
	@if env DB=$(BUILD)/sre_lane/3_place.odb SETTINGS=$(FLOW_DIR)/sre_lane/settings.tcl CASE=tests/cases/floorplan_faults.tcl \
		$(call pnr_try,scripts/check_floorplan.tcl,$(BUILD)/sre_lane/check_floorplan_faults.log); then \
		echo "check_floorplan passed a damaged lane"; exit 1; fi
	@grep -c '^FAIL' $(BUILD)/sre_lane/check_floorplan_faults.log | xargs echo "check_floorplan: damaged lane failed with faults:"
	@for fault in outline macros keep-out pins layers scan; do \
		grep -q "^FAIL $$fault" $(BUILD)/sre_lane/check_floorplan_faults.log || { echo "no $$fault fault found"; exit 1; }; done

# The flow's stop checks, each on a damaged copy of the placed lane
check-flow-fails: $(BUILD)/sre_lane/3_place.odb
	env DB=$(BUILD)/sre_lane/3_place.odb $(call pnr_script,tests/cases/flow_check_faults.tcl,$(BUILD)/sre_lane/flow_check_faults.log)
	@grep '^flow checks:' $(BUILD)/sre_lane/flow_check_faults.log

clean-build:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
include scripts/checks.mk
