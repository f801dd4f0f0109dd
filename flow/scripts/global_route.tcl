source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(RESULT_DIR)/5_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

# GLOBAL ROUTE
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set reports $::env(RESULT_DIR)/reports
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
write_guides $::env(RESULT_DIR)/route.guide

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
repair_design_legal -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_hold -hold_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
puts "GLOBAL ROUTE SLACK"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_db $::env(RESULT_DIR)/5_1_grt.odb

