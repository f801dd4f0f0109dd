# SLOW WIRES OF THE ROUTED TOP
# After the ECO rounds, a few long nets still run on M2 and M3, whose
# resistance is about twice that of M4 to M7: each full reroute puts some of
# the nets that repair has just made, with estimated wires and so no
# timing weight in the resistance-aware global route, on the lowest layers.
# This stage changes no cell. It unroutes the nets that drive a pin over the
# slew limit, and those with more than 50 ps of wire on a path that misses
# setup (found by eco_wires_nets.tcl in a session of its own), routes them
# again globally on M4 to M7 only, and in detail around the wires of every
# other net, which stay as they are.
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_procs.tcl
read_db $::env(RESULT_DIR)/6_eco_unfilled.odb
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set block [ord::get_db_block]
set reports $::env(RESULT_DIR)/reports
set slow {}
set in [open $reports/wires_nets.txt]
foreach line [split [string trim [read $in]] "\n"] { dict set slow {*}$line }
close $in

set unrouted {}
dict for {name why} $slow {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  puts "WIRES: $name ($why)"
  odb::dbWire_destroy [$net getWire]
  lappend unrouted $net
}
puts "WIRES: [llength $unrouted] nets to route again on M4 to M7"

# Global route of those nets alone (the router takes only nets without
# wires), then the detailed route around the others
set_routing_layers -signal M4-M7 -clock $clock_layers
global_route -congestion_iterations 50 -congestion_report_file $reports/wires_congestion.rpt -verbose
foreach net $unrouted { puts "WIRES: [$net getName] guides [guide_lengths $net]" }
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/wires_drc.rpt -droute_end_iter 64 -verbose 1
foreach net $unrouted {
  if {[$net getWire] eq "NULL"} { error "[$net getName] has no wire after detailed routing" }
}
write_db $::env(RESULT_DIR)/6_wires_unfilled.odb

# FILL
fill_and_connect
write_db $::env(RESULT_DIR)/6_wires.odb
