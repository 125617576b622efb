# Top level: the lane's views, the lanes' timing model in synthesis, floorplan inputs, the
# congestion report, the picture and the IR map. Include after the stamp macro and before
# the level rules, whose prerequisites these add to.

TOP_DIR := $(BUILD)/larvikite_sre

# Lane views: the LEF abstract and the slow timing model that the lane flow writes from its
# routed database, one corner a session
LANE_VIEWS := $(BUILD)/sre_lane/views
LANE_VIEW_LEF := $(LANE_VIEWS)/sre_lane.lef
export LANE_SLOW_LIB := $(LANE_VIEWS)/sre_lane_slow.lib
export LANE_FAST_LIB := $(LANE_VIEWS)/sre_lane_fast.lib
export LANE_TYPICAL_LIB := $(LANE_VIEWS)/sre_lane_typical.lib
LANE_TIMING := $(LANE_SLOW_LIB) $(LANE_FAST_LIB) $(LANE_TYPICAL_LIB)

$(LANE_TIMING): $(LANE_VIEW_LEF)

.PHONY: lane-views
lane-views: $(LANE_VIEW_LEF)

# The top's copy of the lane abstract. The view's obstructions reach 23 nm past the lane's
# outline and cover its pins, so every wire of the top onto a lane pin shorted them
# (14,269 shorts at the lanes' edges in a first detailed route).
export LANE_LEF := $(TOP_DIR)/lane/sre_lane.lef
$(LANE_LEF): $(LANE_VIEW_LEF) $(FLOW_DIR)/larvikite_sre/lane_lef.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_DIR)/larvikite_sre/lane_lef.py $< $@

# Synthesis keeps the lanes as black boxes and times their ports by the lane's model
BLOCK_LIBS_larvikite_sre := $(LANE_SLOW_LIB)
$(TOP_DIR)/synth.stamp: $(LANE_SLOW_LIB)

# Floorplan and grid inputs beyond the stage scripts
$(TOP_DIR)/floorplan.stamp: $(LANE_LEF) $(LANE_SLOW_LIB) \
	$(addprefix $(FLOW_DIR)/larvikite_sre/,macros.tcl pins.tcl regions.tcl)
$(TOP_DIR)/pdn.stamp: $(FLOW_DIR)/larvikite_sre/bumps.tcl $(LANE_LEF)
$(TOP_DIR)/place.stamp: $(LANE_LEF) $(LANE_SLOW_LIB)

# Global route on the placed top, for its congestion report
$(TOP_DIR)/3_place.congestion.rpt: $(TOP_DIR)/3_place.odb $(FLOW_DIR)/larvikite_sre/congestion.tcl
	env SDC_FUNC=constraints/larvikite_sre.sdc $(call pnr_run,larvikite_sre,congestion)

.PHONY: congestion-larvikite_sre
congestion-larvikite_sre: $(TOP_DIR)/3_place.congestion.rpt

# Static IR map at 1.25 times full load, the lane first, since its power loads the top.
# IR_STAGE names the database of each level; INSTANCE_POWER_<level> may name the workload's
# power per instance, else the map rests on a default activity and says so.
IR_STAGE ?= 3_place
IR_DIR = $(TOP_DIR)/ir/$(1)
ir_map_run = env IR_LEVEL=$(1) IR_DB=$(BUILD)/$(1)/$(IR_STAGE).odb IR_OUT=$(call IR_DIR,$(1)) \
	SDC_FUNC=constraints/$(1).sdc INSTANCE_POWER=$(INSTANCE_POWER_$(1)) $(2) \
	$(call pnr_script,scripts/ir_map.tcl,$(call IR_DIR,$(1))/ir_map.log)

$(call IR_DIR,sre_lane)/ir_map.json: $(BUILD)/sre_lane/$(IR_STAGE).odb scripts/ir_map.tcl
	@mkdir -p $(@D)
	$(call ir_map_run,sre_lane,)

$(call IR_DIR,larvikite_sre)/ir_map.json: $(TOP_DIR)/$(IR_STAGE).odb scripts/ir_map.tcl \
		$(FLOW_DIR)/larvikite_sre/bumps.tcl $(call IR_DIR,sre_lane)/ir_map.json
	@mkdir -p $(@D)
	$(call ir_map_run,larvikite_sre,LANE_IR=$(call IR_DIR,sre_lane)/ir_map.json)

.PHONY: ir-map
ir-map: $(call IR_DIR,larvikite_sre)/ir_map.json

# Picture of the placed top
$(TOP_DIR)/larvikite_sre_place.png: $(TOP_DIR)/3_place.def scripts/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES) $(LANE_LEF)" DEF=$< IMAGE=$@ \
		openroad -exit -no_init -no_splash scripts/layout_image.tcl > $(TOP_DIR)/image.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/image.log; exit 1; }

.PHONY: image-larvikite_sre
image-larvikite_sre: $(TOP_DIR)/larvikite_sre_place.png

# Stages after placement: clock tree, global route, detailed route, the ECO, fill
# and the final database, each from the one before
TOP_SDC := constraints/larvikite_sre.sdc
TOP_STAGE_INPUTS := $(addprefix $(FLOW_DIR)/larvikite_sre/,setup.tcl settings.tcl) $(TOP_SDC) \
	$(FLOW_LIB) $(PNR_HOOKS) $(TOP_PNR_HOOKS) $(LANE_LEF) $(LANE_TIMING)

define top_stage
$(TOP_DIR)/$(2).stamp: $(TOP_DIR)/$(1).odb $(FLOW_DIR)/larvikite_sre/$(2).tcl $(TOP_STAGE_INPUTS) FORCE
	$$(call stamp,$$^,$$(FAST_LIBS))

$(TOP_DIR)/$(3).odb: $(TOP_DIR)/$(2).stamp
	env SDC_FUNC=$(TOP_SDC) $$(call pnr_run,larvikite_sre,$(2))
endef
$(eval $(call top_stage,3_place,cts,4_cts))
$(eval $(call top_stage,4_cts,grt,5_1_grt))
$(eval $(call top_stage,5_1_grt,route,5_2_route))
$(eval $(call top_stage,5_2_route,eco,5_3_eco))
$(eval $(call top_stage,5_3_eco,final,6_final))

# The ECO stops if any shape of the lane's GDS reaches past the lane's outline
export LANE_SPILL := $(TOP_DIR)/lane/sre_lane.spill
$(LANE_SPILL): $(BUILD)/sre_lane/6_final.gds $(FLOW_DIR)/larvikite_sre/lane_spill.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_DIR)/larvikite_sre/lane_spill.py --gds $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --out $@
$(TOP_DIR)/eco.stamp: $(LANE_SPILL)

# Written with the database; the empty recipe has make look at their dates again
$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb ;

# GDS: the top streamed with the kit's cells and the lanes left empty, then the lane's
# own GDS put in their place
$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(BUILD)/sre_lane/6_final.gds scripts/stream_gds.py \
		$(FLOW_DIR)/larvikite_sre/merge_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --def $< \
		--lef $(LEF_FILES) $(abspath $(LANE_LEF)) --gds $(GDS_CELLS) --allow-empty 'fakeram7_.*|sre_lane' \
		--top larvikite_sre --out $(TOP_DIR)/6_final.top.gds > $(TOP_DIR)/gds.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/gds.log; exit 1; }
	$(PYTHON_EXE) $(FLOW_DIR)/larvikite_sre/merge_gds.py --top-gds $(TOP_DIR)/6_final.top.gds \
		--block-gds $(BUILD)/sre_lane/6_final.gds --block sre_lane --out $@ >> $(TOP_DIR)/gds.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/gds.log; exit 1; }

# Picture of the routed top
$(TOP_DIR)/larvikite_sre.png: $(TOP_DIR)/6_final.def scripts/layout_image.tcl
	env QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES) $(LANE_LEF)" DEF=$< IMAGE=$@ IMAGE_RESOLUTION=0.4 \
		openroad -exit -no_init -no_splash scripts/layout_image.tcl > $(TOP_DIR)/image_final.log 2>&1 \
		|| { tail -20 $(TOP_DIR)/image_final.log; exit 1; }

eco-larvikite_sre: $(TOP_DIR)/5_3_eco.odb
.PHONY: eco-larvikite_sre cts-larvikite_sre grt-larvikite_sre route-larvikite_sre gds-larvikite_sre image-final-larvikite_sre
cts-larvikite_sre: $(TOP_DIR)/4_cts.odb
grt-larvikite_sre: $(TOP_DIR)/5_1_grt.odb
route-larvikite_sre: $(TOP_DIR)/6_final.odb
gds-larvikite_sre: $(TOP_DIR)/6_final.gds
image-final-larvikite_sre: $(TOP_DIR)/larvikite_sre.png
