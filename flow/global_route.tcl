# GLOBAL ROUTE OF A PLACED LEVEL
# Layers and adjustments as the flow sets them, on the placed database.
set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(LEVEL_DB)
set_global_routing_layer_adjustment M2-$::env(LEVEL_TOP_LAYER) 0.25
set_routing_layers -signal M2-$::env(LEVEL_TOP_LAYER) -clock M4-$::env(LEVEL_TOP_LAYER)
file mkdir $::env(REPORT_DIR)
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -allow_congestion -verbose
