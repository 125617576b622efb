# Top level: the lane's views, the lanes' timing model in synthesis, floorplan inputs, the
# congestion report and the IR map. Include after the stamp macro and before the level
# rules, whose prerequisites these add to.

TOP_DIR := $(BUILD)/larvikite_sre

# Lane views from the lane's latest database
LANE_VIEW_STAGE ?= 3_place
LANE_VIEWS := $(TOP_DIR)/lane
export LANE_LEF := $(LANE_VIEWS)/sre_lane.lef
export LANE_SLOW_LIB := $(LANE_VIEWS)/sre_lane_slow.lib

$(LANE_VIEWS)/views.stamp: $(BUILD)/sre_lane/$(LANE_VIEW_STAGE).odb constraints/sre_lane.sdc \
		$(FLOW_DIR)/larvikite_sre/lane_abstract.tcl FORCE
	$(call stamp,$^,$(LEF_FILES) $(SLOW_LIBS))

$(LANE_LEF) $(LANE_SLOW_LIB) &: $(LANE_VIEWS)/views.stamp
	@mkdir -p $(LANE_VIEWS)
	env LANE_DB=$(BUILD)/sre_lane/$(LANE_VIEW_STAGE).odb LANE_SDC=constraints/sre_lane.sdc \
		LANE_VIEWS=$(LANE_VIEWS) $(call pnr_run,larvikite_sre,lane_abstract)

.PHONY: lane-views
lane-views: $(LANE_LEF) $(LANE_SLOW_LIB)

# Synthesis keeps the lanes as black boxes and times their ports by the lane's model
$(TOP_DIR)/synth.stamp: $(LANE_SLOW_LIB)
$(TOP_DIR)/synth/larvikite_sre.v: MACRO_SLOW_LIBS += $(LANE_SLOW_LIB)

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
