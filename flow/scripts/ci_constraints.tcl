source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(RESULT_DIR)/4_1_global.odb
read_sdc $::env(SDC)

# Unconstrained endpoints, unclocked registers, missing port delays, loops
if {![check_setup -verbose]} {
  error "check_setup is not clean in $::env(MODE) mode"
}
report_checks -path_delay max -format end -group_path_count 5
puts "Constraints of $::env(MODE) mode: clean"
