source $::env(FLOW_DIR)/scripts/libraries.tcl
# FINAL_INPUT names the last routed database of the level
read_db $::env(RESULT_DIR)/$::env(FINAL_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# CHECKS
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Written before extraction, which drops the router's patches
write_db $::env(RESULT_DIR)/final.odb
write_def $::env(RESULT_DIR)/final.def
write_verilog $::env(RESULT_DIR)/final.v
source $::env(FLOW_DIR)/scripts/spares_eco.tcl
write_spares $::env(RESULT_DIR)/reports/spares.csv

# TIMING ON EXTRACTED PARASITICS
# One corner at a time, since the rules give one set of RC for ASAP7
set spef_file $::env(RESULT_DIR)/final.spef
source $::env(FLOW_DIR)/scripts/extraction.tcl
puts "FINAL SLACK"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

