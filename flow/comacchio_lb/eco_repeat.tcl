# CHANNEL REPEATERS OF THE ROUTED TOP
# A net from one column of top logic to the other (west and east of the
# slices) can cross only through the 10 um channels between the slices,
# which have no rows, and must reach a channel first. After the slow-wire
# stage, which put such nets on M6 and M7, two single-load nets of 250 and
# 268 um (167 um across a channel) still broke the 320 ps slew limit
# (346 ps at SS). Their sinks stand 50 to 60 um from the channel's mouth.
# For each net that breaks the slew limit on the wires extracted by
# flow/scripts/eco_spef.tcl, the loads in the column opposite the driver
# get a repeater at the mouth of the channel on their side (the channel that
# adds least vertical length between driver and loads), every other cell
# locked. The changed nets are routed again on M6 and M7 around the other
# wires, as in the slow-wire stage.
# Scan and scan enable pins of the slices lie on their bottom edges, inside
# the channels. In the clean build of b3273f8 three such nets of u_slice1
# reached the slice's pins at up to 85.9 ps at SS (limit 60 ps in the
# slice's views): the map SRAMs fill the west column up to the slice, so
# their drivers stand 23 um from the channel's mouth and drive about 95 um
# of M6 (15 fF). A net whose only far loads are slice pins gets a repeater
# at the mouth on the driver's side, or at the nearest free row. A BUFx6f
# there still left 70.8 ps, so the repeaters are BUFx12f.
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_procs.tcl
read_db $::env(RESULT_DIR)/6_wires_unfilled.odb
read_extracted_wires $::env(RESULT_DIR)/6_repeat_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# The slices' outline: columns west and east of it, channels between them
set west 1e12
set east -1e12
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lb_slice"} continue
  set box [$inst getBBox]
  set west [expr {min($west, [$box xMin])}]
  set east [expr {max($east, [$box xMax])}]
  lappend spans [list [$box yMin] [$box yMax]]
}
set spans [lsort -integer -index 0 $spans]
set channels {}
for {set i 1} {$i < [llength $spans]} {incr i} {
  set below [lindex $spans [expr {$i - 1}] 1]
  set above [lindex $spans $i 0]
  if {$above > $below} { lappend channels [expr {($below + $above) / 2}] }
}
puts "REPEAT: slices from x [expr {$west / double($dbu)}] to [expr {$east / double($dbu)}] um, channels at y [lmap c $channels {expr {$c / double($dbu)}}] um"
if {![llength $channels]} { error "no channel between the slices" }

proc column {x} {
  if {$x < $::west} { return west }
  if {$x > $::east} { return east }
  return over
}
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

puts "REPEAT: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
set nets {}
foreach name [slew_violators] {
  set pin [sta::find_pin $name]
  if {$pin eq ""} { error "no pin $name" }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net ne "NULL"} { dict set nets [$net getName] $net }
}

# Repeaters
set statuses [lock_placement]
set changed {}
set count 0
dict for {name net} $nets {
  set driver ""
  set far {}
  set slice_pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} { puts "REPEAT: $name has no cell driver, left"; continue }
  # A slice's clock line is left to the tree: in the trial of 5190de9 a
  # repeater here took the pin of u_slice2 from 54.8 to 56.5 ps of slew
  set clock_line 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "lb_slice" && [[$iterm getMTerm] getName] eq "clk"} { set clock_line 1 }
  }
  if {$clock_line} { puts "REPEAT: $name drives a slice's clock pin, left"; continue }
  lassign [centre $driver] dx dy
  set side [column $dx]
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    lassign [centre $iterm] x y
    if {[column $x] ne $side && [column $x] ne "over"} { lappend far $iterm }
    if {[[[$iterm getInst] getMaster] getName] eq "lb_slice"} { lappend slice_pins $iterm }
  }
  if {[llength $far]} {
    set far_side [column [lindex [centre [lindex $far 0]] 0]]
    set ys [lmap iterm $far { lindex [centre $iterm] 1 }]
    set xs {}
  } elseif {[llength $slice_pins] && $side ne "over"} {
    set far $slice_pins
    set far_side $side
    set ys [lmap iterm $far { lindex [$iterm getAvgXY] 2 }]
    set xs [lmap iterm $far { lindex [$iterm getAvgXY] 1 }]
  } else {
    puts "REPEAT: $name does not cross and drives no slice pin, left"
    continue
  }
  set sink_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set best ""
  foreach channel $channels {
    set cost [expr {abs($dy - $channel) + abs($sink_y - $channel)}]
    if {$best eq "" || $cost < $best_cost} { set best $channel; set best_cost $cost }
  }
  # Pins on the slices' west or east edge take the repeater beside them
  set edge [expr {[llength $xs] > 0}]
  foreach pin_x $xs {
    if {abs($pin_x - $west) > $dbu && abs($pin_x - $east) > $dbu} { set edge 0 }
  }
  if {$edge} { set best $sink_y }
  set x [expr {$far_side eq "east" ? $east + 2 * $dbu : $west - 4 * $dbu}]
  incr count
  set inst_name channel_repeater_$count
  set net_name channel_repeater_${count}_net
  # Edited in the database, which the timer follows: the timer's own
  # make_net gave the database a net of another name, and connect_pin then
  # left the repeater's output open
  set inst [odb::dbInst_create $block $repeater_master $inst_name]
  set new_net [odb::dbNet_create $block $net_name]
  if {$inst eq "NULL" || $new_net eq "NULL"} { error "cannot make $inst_name or $net_name" }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $inst setLocation $x $best
  $inst setPlacementStatus PLACED
  puts "REPEAT: $name from [[$driver getInst] getName] ([format %.1f [expr {$dx / double($dbu)}]], [format %.1f [expr {$dy / double($dbu)}]]): [llength $far] loads on the $far_side side through $inst_name at y [format %.1f [expr {$best / double($dbu)}]]"
  dict set changed $name 1
  dict set changed $net_name 1
}
puts "REPEAT: $count repeaters"
if {$count} {
  foreach inst [place_new_cells $statuses] {
    set box [$inst getBBox]
    puts "REPEAT: [$inst getName] [[$inst getMaster] getName] placed at ([format %.1f [expr {[$box xMin] / double($dbu)}]], [format %.1f [expr {[$box yMin] / double($dbu)}]])"
  }
  # The changed nets routed again on M6 and M7, around the others (the
  # clock's range narrowed as well; no clock net is routed here)
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set unrouted [nets_without_wires]
  puts "REPEAT: nets to route again: [lmap net $unrouted {$net getName}]"
  route_around $unrouted repeat M6-M7 M6-M7
} else {
  restore_placement $statuses
}
write_db $::env(RESULT_DIR)/6_repeat_unfilled.odb

# FILL
fill_and_connect
write_db $::env(RESULT_DIR)/6_repeat.odb
