# THRESHOLD SWAPS ON THE ROUTED SLICE
# After the ECO stage the slice misses by a few picoseconds: setup on the
# inputs into the port registers at SS (slice_r7: -11.5 ps on 32 endpoints,
# with 16 to 24 ps of hold left at FF on the same endpoints), hold on one
# scan shift path at FF (-1.0 ps), and slew on the far pins of one 22-load
# net (348 ps against 320). The ECO stage judged its repairs before it
# routed the whole slice again, and the new wires moved slack by up to
# 16 ps. A hold buffer (30 ps at SS, 12 at FF) is too coarse for a window
# of a few picoseconds.
# This stage swaps cells between the kit's three threshold flavors (SLVT,
# LVT, RVT), whose layouts share one footprint and pin shapes, so that no
# cell moves and no wire changes, and then routes the nets that still break
# the slew limit again. Each swap is timed on the extracted wires
# of flow/scripts/eco_spef.tcl (a session of its own, as the sign-off extracts) and
# kept only if it mends its endpoint without taking the other check's
# worst slack below its floor:
# - hold misses first: cells on the worst path to a slower flavor;
# - setup misses: cells on the worst path to a faster flavor;
# - slew misses: the driver of the net to a faster flavor.
# A swap is undone if it takes the other check (setup for a slower cell,
# hold for a faster one) below its floor at any endpoint that the cell
# reaches, or at the design's worst endpoint.
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(RESULT_DIR)/6_eco_unfilled.odb
# The wires first: the constraints time the ports from the register whose
# clock arrives nearest the mean (at_mean_arrival), which the sign-off picks
# on the extracted wires. Read before them, the choice moved the slice's
# worst setup slack by 5.7 ps.
read_extracted_wires $::env(RESULT_DIR)/6_vt_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
# Shift paths are repaired in the functional session, as in the ECO stage
unset_case_analysis [get_ports scan_en]
# Shift mode times scan_en from the clock, so its hold at the scan enables
# is repaired here with the scan paths
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_propagated_clock [all_clocks]

# Targets in ps over the limits, and floors that a swap may not break. The
# hold floor leaves room for the 4 to 6 ps by which flat timing of the
# assembly read hold inside a block worse than the block alone.
set setup_target 5.0
set hold_target 3.0
set hold_floor 8.0
set setup_floor 3.0
set passes 4

# Times in the constraints' unit, ps
proc worst {kind} { return [sta::time_sta_ui [sta::worst_slack_cmd $kind]] }

# Flavors, slowest first
set flavors {R L SL}
proc flavor_of {cell} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavor]} { return [list $stem $flavor] }
  return {}
}
proc swap_to {inst step} {
  set cell [get_full_name [get_lib_cells -of_objects $inst]]
  set cell [lindex [split $cell /] end]
  set parsed [flavor_of $cell]
  if {$parsed eq ""} { return "" }
  lassign $parsed stem flavor
  set at [expr {[lsearch -exact $::flavors $flavor] + $step}]
  if {$at < 0 || $at >= [llength $::flavors]} { return "" }
  set target "$stem[lindex $::flavors $at]"
  set lib_cell [get_lib_cells */$target]
  if {$lib_cell eq ""} { return "" }
  return [list $cell $target]
}

# Cells that drive a pin on the worst path to the endpoint, most delay first
proc path_cells {endpoint kind} {
  set path [lindex [find_timing_paths -path_delay $kind -to $endpoint -group_path_count 1] 0]
  if {$path eq ""} { return {} }
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    # A register's output opens the path, with no point before it
    if {$previous eq ""} { set previous $arrival }
    if {[get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[regexp {^(clkbuf|delaybuf|clkload|cts)} $name] || [string match "*icg*" $name]} {
        set previous $arrival
        continue
      }
      if {![regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [get_property $inst ref_name]] || $kind eq "min"} {
        lappend cells [list $inst [expr {$arrival - $previous}]]
      }
    }
    set previous $arrival
  }
  return [lsort -real -decreasing -index 1 $cells]
}

proc endpoints {kind target} {
  set found {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 5000 -endpoint_path_count 1 -slack_max $target] {
    lappend found [get_property $path endpoint]
  }
  return $found
}

proc endpoint_slack {endpoint kind} {
  return [get_property $endpoint slack_$kind]
}

# Worst slack of the given kind of the paths through the cell's outputs
proc through_slack {inst kind} {
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set path [lindex [find_timing_paths -through $outputs -path_delay $kind -group_path_count 1] 0]
  if {$path eq ""} { return 1e9 }
  return [get_property $path slack]
}

# A swap is kept if neither the worst path of the other check through the
# cell nor the design's worst endpoint falls below that check's floor, or
# below its own slack where that was already under the floor.
set swaps {}
proc try_swap {inst step check floor} {
  set name [get_full_name $inst]
  set change [swap_to $inst $step]
  if {$change eq ""} { return 0 }
  lassign $change from to
  set through_before [through_slack $inst $check]
  set worst_before [worst $check]
  replace_cell $inst [lindex [get_lib_cells */$to] 0]
  if {[through_slack $inst $check] < min($floor, $through_before) || [worst $check] < min($floor, $worst_before)} {
    replace_cell $inst [lindex [get_lib_cells */$from] 0]
    return 0
  }
  lappend ::swaps [list $name $from $to]
  return 1
}

puts "VT: before: setup [format %.1f [worst max]] ps, hold [format %.1f [worst min]] ps"
report_check_types -max_slew -violators

for {set pass 1} {$pass <= $passes} {incr pass} {
  set count [llength $swaps]
  # Hold misses: slower flavors along the worst path
  foreach endpoint [endpoints min $hold_target] {
    foreach item [path_cells $endpoint min] {
      if {[endpoint_slack $endpoint min] >= $hold_target} break
      try_swap [lindex $item 0] -1 max $setup_floor
    }
  }
  # Setup misses: faster flavors along the worst path
  foreach endpoint [endpoints max $setup_target] {
    foreach item [path_cells $endpoint max] {
      if {[endpoint_slack $endpoint max] >= $setup_target} break
      try_swap [lindex $item 0] 1 min $hold_floor
    }
  }
  puts "VT: pass $pass: [expr {[llength $swaps] - $count}] swaps, setup [format %.1f [worst max]] ps, hold [format %.1f [worst min]] ps"
  if {[llength $swaps] == $count} break
}

# Slew misses: the driver to a faster flavor, as far as it goes
set drivers {}
foreach name [slew_violators] {
  set pin [sta::find_pin $name]
  if {$pin eq ""} { error "no pin $name" }
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    dict set drivers [get_full_name $inst] $inst
  }
}
dict for {name inst} $drivers {
  while {[try_swap $inst 1 min $hold_floor]} {}
}

# HOLD BUFFERS
# An endpoint still under the hold target after the swaps (3 ps, for the
# flat timing's reading of hold inside a block), every cell on its
# worst path already at the slowest flavor, gets one BUFx2 (about 12 ps at
# FF, 30 at SS) in front of its pin, where its setup slack can carry that
# much and more. In the slice of 904d631 two such misses were left
# (map_prev_blade[6] to prev_s4[6], -0.8 ps at FF in both modes, through
# three RVT cells) with 58 ps of setup at SS. The buffer stands beside the
# pin, is legalized with every other cell locked, and both nets are routed
# again with the slew nets below.
set hold_buffer_cell BUFx2_ASAP7_75t_R
set hold_buffer_setup 40.0
set block [ord::get_db_block]
set new_nets {}
set hold_buffers {}
set index 0
foreach endpoint [endpoints min $hold_target] {
  set name [get_full_name $endpoint]
  set setup [endpoint_slack $endpoint max]
  set hold [endpoint_slack $endpoint min]
  if {$setup < $hold_buffer_setup} {
    puts [format "VT: %s hold %.1f ps left, setup %.1f ps too small for a buffer" $name $hold $setup]
    continue
  }
  set db_pin [sta::sta_to_db_pin $endpoint]
  set net [$db_pin getNet]
  lappend new_nets [$net getName]
  set buffer_name vt_hold_$index
  insert_buffer -buffer_cell $hold_buffer_cell -net [get_nets -of_objects $endpoint] -load_pins [list $endpoint] \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  # The new buffer is the driver of the endpoint's net now, whatever name
  # the resizer gave it
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $endpoint] -filter "direction == output"] 0]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  lappend new_nets [[$db_pin getNet] getName]
  lappend hold_buffers [$inst getName]
  lassign [$db_pin getAvgXY] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr index
}
if {[llength $hold_buffers]} {
  set statuses {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $hold_buffers} continue
    set status [$inst getPlacementStatus]
    if {$status in {PLACED LEGAL}} {
      lappend statuses $inst $status
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach {inst status} $statuses { $inst setPlacementStatus $status }
  global_connect
  estimate_parasitics -placement
  read_extracted_wires $::env(RESULT_DIR)/6_vt_before.spef
  foreach name $hold_buffers {
    set pin [get_pins $name/Y]
    set sink [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] 0]
    puts [format "VT: hold buffer %s before %s: hold %.1f ps, setup %.1f ps" $name [get_full_name $sink] \
      [get_property $sink slack_min] [get_property $sink slack_max]]
  }
}
puts "VT: [llength $hold_buffers] hold buffers"

foreach swap $swaps { puts "VT: swap [join $swap { }]" }
puts "VT: [llength $swaps] swaps"
puts "VT: after: setup [format %.1f [worst max]] ps, hold [format %.1f [worst min]] ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Nets still over the slew limit: routed again around the other wires, by
# the resistance-aware global route. Held to M3 to M6 or M4 to M6, the
# detailed router found no way to the loads' M1 pins (DRT-0255); on M2 to
# M6 the one such net of slice_r7 (22 loads) came out at 303 ps, in a trial
# on the same database.
report_check_types -max_slew -violators
set unrouted {}
foreach name $new_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name" }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  if {$name ni $unrouted} { lappend unrouted $name }
}
foreach name [slew_violators] {
  set net [[sta::sta_to_db_pin [sta::find_pin $name]] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getName] in $unrouted} continue
  odb::dbWire_destroy [$net getWire]
  lappend unrouted [$net getName]
}
puts "VT: [llength $unrouted] nets to route again: $unrouted"
if {[llength $unrouted]} {
  source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
  set reports $::env(RESULT_DIR)/reports
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -verbose -resistance_aware
  detailed_route -output_drc $reports/vt_drc.rpt -droute_end_iter 64 -verbose 1
  foreach name $unrouted {
    if {[[$block findNet $name] getWire] eq "NULL"} { error "$name has no wire after detailed routing" }
  }
}
check_placement
write_db $::env(RESULT_DIR)/6_vt_unfilled.odb

# FILL
fill_and_connect
write_db $::env(RESULT_DIR)/6_vt.odb
