source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(RESULT_DIR)/4_1_global.odb
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)

# The flow leaves scan_en free, so that its net gets a buffer tree and shift
# paths get hold repair. Sign-off holds it by case analysis in each mode.
# test_mode is freed only for electrical repair, which skips nets under case
# analysis.
unset_case_analysis [get_ports scan_en]
set static_ports [get_ports -quiet test_mode]
source $::env(PLATFORM_DIR)/setRC.tcl

# ELECTRICAL REPAIR
estimate_parasitics -placement
if {$static_ports ne ""} {
  unset_case_analysis $static_ports
}
repair_design_legal
if {$static_ports ne ""} {
  set_case_analysis 0 $static_ports
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# TIMING
# Setup is worst at the slow corner and hold at the fast one.
set reports $::env(RESULT_DIR)/reports
estimate_parasitics -placement
report_wns -max -digits 1 > $reports/place_wns.txt
report_tns -max -digits 1 >> $reports/place_wns.txt
report_worst_slack -max -digits 1 >> $reports/place_wns.txt
report_worst_slack -min -digits 1 >> $reports/place_wns.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area

source $::env(FLOW_DIR)/scripts/spares_eco.tcl
write_spares $reports/spares.csv

write_db $::env(RESULT_DIR)/4_place.odb
write_def $::env(RESULT_DIR)/4_place.def
write_verilog $::env(RESULT_DIR)/4_place.v

# PICTURE
save_image -resolution 0.1 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png
