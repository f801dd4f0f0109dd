# SLOW WIRES OF THE ROUTED TOP: the nets
# First of the two sessions of the slow-wire stage (eco_wires.tcl): the
# extracted top, and the nets to route again written to
# reports/wires_nets.txt. Extraction drops the detailed router's patches
# from the wires, after which the router finds nets that it does not route
# broken (checkConnectivity), so the routing is a session of its own.
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_procs.tcl
read_db $::env(RESULT_DIR)/6_eco_unfilled.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set block [ord::get_db_block]
set reports $::env(RESULT_DIR)/reports
set spef_file $::env(RESULT_DIR)/6_wires_before.spef
source $::env(FLOW_DIR)/scripts/extraction.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The nets
set slow {}
foreach name [slew_violators] {
  set pin [sta::find_pin $name]
  if {$pin eq ""} { error "no pin $name" }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} { dict set slow [$net getName] slew }
}
# Every net with more than 25 ps of wire on a path within 5 ps of missing
# setup. With the first bound at 50 ps and only failing paths, the top of
# 33015d9 moved three nets (98 to 150 um each) and went from -59.1 to
# -24.8 ps; its worst path, u_map_path.map_cur_blade[5] to u_slice0, still
# ran through five more buffered nets below that bound.
dict for {name delay} [slow_wires 5.0 25.0 200] { dict set slow $name setup }

set out [open $reports/wires_nets.txt w]
dict for {name why} $slow { puts $out [list $name $why] }
close $out
puts "WIRES: [dict size $slow] nets"
