# SLOW WIRES AND SHIFT-MODE HOLD OF THE ROUTED TOP
# After the ECO rounds, a few long nets run slow: the core reset and the
# counters' event nets cross the die twice, from the reset synchronizer and
# the counters in the west column to the slices' event pins on their east
# edge and back, through the 10 um channels between the slices, where no
# cell can stand. In top_r3 those crossings ran on M4 (146 and 167 um, up to
# 167.5 ps of wire at SS). M6 and M7 have about 0.6 times the resistance of
# M4 and M5 in the platform's wire model.
# This stage unroutes the nets that drive a pin over the slew limit, and
# those with more than 25 ps of wire on a path within 5 ps of missing setup (found by
# eco_wires_nets.tcl in a session of its own, which also writes the SPEF
# read here), and routes them again globally on M6 and M7 only, and in
# detail around the wires of every other net, which stay as they are.
# In the same session, hold is repaired in shift mode, which the ECO rounds
# (functional mode) do not see: every existing cell locked, the new hold
# buffers legalized, and their nets routed with the slow ones.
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

# SHIFT-MODE HOLD
# The shift-mode constraints on the extracted wires of eco_wires_nets.tcl;
# new nets get estimated wires. No extraction in this session: it would
# drop the router's patches from the wires (see eco_wires_nets.tcl).
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_extracted_wires $::env(RESULT_DIR)/6_wires_before.spef
puts "WIRES: shift-mode hold before repair"
report_worst_slack -min -digits 1
# Nets ahead of a clock gate's enable take no hold buffer here. In the
# trial of 5190de9 this repair put two HB2xp67 (105 ps at SS) on hdr_valid
# ahead of its input buffer, for the shift-mode hold of
# u_header_in.in_valid, which needed about 14 ps. The same net enables the
# header's clock gates, whose setup in func mode this mode does not see, and
# flat timing missed it there by 25.6 ps.
set enable_nets {}
set queue {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend queue [list [[$inst findITerm ENA] getNet] 0] }
}
while {[llength $queue]} {
  lassign [lindex $queue end] net depth
  set queue [lrange $queue 0 end-1]
  if {$net eq "NULL" || [dict exists $enable_nets [$net getName]] || [$net getSigType] ne "SIGNAL"} continue
  dict set enable_nets [$net getName] $net
  set driver [net_driver $net]
  if {$driver eq "NULL" || $depth >= 8} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"} continue
  foreach it [$inst getITerms] {
    if {[$it isInputSignal] && [$it getNet] ne "NULL"} { lappend queue [list [$it getNet] [expr {$depth + 1}]] }
  }
}
dict for {name net} $enable_nets { $net setDoNotTouch 1 }
puts "WIRES: [dict size $enable_nets] nets ahead of clock gate enables kept free of hold buffers"

set statuses [lock_placement]
repair_hold -hold_margin 10
puts "WIRES: shift-mode hold after repair"
report_worst_slack -min -digits 1

# What the first pass could not reach without those nets, such as hresetn
# through the reset synchronizer's test bypass (-21.3 ps left at the first
# stage in the trial of 4536938), is repaired with them free
dict for {name net} $enable_nets { $net setDoNotTouch 0 }
repair_hold -hold_margin 10
puts "WIRES: shift-mode hold after repair with every net free"
report_worst_slack -min -digits 1
set added [place_new_cells $statuses]
set hold_nets {}
foreach inst $added {
  puts "WIRES: hold buffer [$inst getName] [[$inst getMaster] getName]"
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set hold_nets [$net getName] 1
  }
}
puts "WIRES: [llength $added] hold buffers on [dict size $hold_nets] nets"
foreach name [dict keys $hold_nets] {
  if {![dict exists $slow $name]} { dict set slow $name hold }
}

# SLOW WIRES
set unrouted {}
dict for {name why} $slow {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  if {[$net getWire] eq "NULL" && $why ne "hold"} continue
  puts "WIRES: $name ($why)"
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend unrouted $net
}
puts "WIRES: [llength $unrouted] nets to route again on M6 and M7"

# Global route of those nets alone on M6 and M7, then the detailed route
# around the wires of every other net (eco_procs.tcl)
route_around $unrouted wires M6-M7 M6-M7
write_db $::env(RESULT_DIR)/6_wires_unfilled.odb

# FILL
fill_and_connect
write_db $::env(RESULT_DIR)/6_wires.odb
