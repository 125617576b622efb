# Congestion of the placed top: a global route on the placed database, kept as a report only
source $::env(FLOW_DIR)/larvikite_sre/setup.tcl
load_stage 3_place
read_constraints
set_top_layers

# The platform's adjustment for every signal layer
set_global_routing_layer_adjustment $signal_layers $congestion_adjustment
global_route -congestion_report_file $::env(RESULTS)/3_place.congestion.rpt -allow_congestion -verbose
