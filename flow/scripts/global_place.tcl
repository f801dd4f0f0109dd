source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(RESULT_DIR)/3_pdn.odb
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)

# The flow leaves scan_en free, so that its net gets a buffer tree and shift
# paths get hold repair. Sign-off holds it by case analysis in each mode.
# test_mode is freed only while ports are buffered, because a port under case
# analysis gets no buffer.
unset_case_analysis [get_ports scan_en]
set static_ports [get_ports -quiet test_mode]
if {$static_ports ne ""} {
  unset_case_analysis $static_ports
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/place.tcl

# TIE CELLS AND PORT BUFFERS
# Synthesis leaves one tie cell of each kind for the whole netlist.
repair_tie_fanout -separation 0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
buffer_ports
if {$static_ports ne ""} {
  set_case_analysis 0 $static_ports
}

# PINS FROM A FIRST PLACEMENT
global_placement -skip_io -density $place_density
source $::env(FLOW_DIR)/$::env(LEVEL)/pins.tcl
place_pins -hor_layers M4 -ver_layers M5

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# SPARE GATES
source $::env(FLOW_DIR)/scripts/spares.tcl

# SCAN CHAINS
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

# SUPPLY CONNECTIONS OF NEW CELLS
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max

write_db $::env(RESULT_DIR)/4_1_global.odb
