source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(RESULT_DIR)/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $::env(RESULT_DIR)/reports

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULT_DIR)/6_route_unfilled.odb

# FILL
fill_and_connect
write_db $::env(RESULT_DIR)/6_route.odb
write_def $::env(RESULT_DIR)/6_route.def
