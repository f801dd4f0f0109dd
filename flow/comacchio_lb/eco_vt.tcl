# THRESHOLD SWAPS ON THE ROUTED TOP
# After the hold stage the top can miss by a few picoseconds where the
# routes of the stages before it moved slack: in the top of 33015d9,
# setup from u_map_path.map_cur_blade[5] to u_slice0 at -24.7 ps, through
# a line of BUFx2 and BUFx3 cells that repair had sized on estimated wires.
# This stage swaps cells between the kit's three threshold flavors (SLVT,
# LVT, RVT), whose layouts share one footprint and pin shapes, so that no
# cell moves and no wire changes. Each swap is timed on the extracted wires
# of flow/scripts/eco_spef.tcl (a session of its own, as the sign-off
# extracts) and kept only if it mends its endpoint without taking the
# other check's worst slack below its floor, with the procedures of the
# slice's threshold stage (flow/lb_slice/eco_vt.tcl):
# - hold misses first: cells on the worst path to a slower flavor;
# - setup misses: cells on the worst path to a faster flavor;
# - slice inputs and outputs over the top's share of their paths: the same.
# Hold is timed as in the hold stage: the slices by their early views, their
# clock pins with 12 ps more hold uncertainty, and scan_en from both clocks.
# Clock cells and the slices stay as they are.
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(RESULT_DIR)/6_hold_unfilled.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_extracted_wires $::env(RESULT_DIR)/6_vt_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# An uncertainty set on a pin replaces the clock's at that pin for both
# checks, so the pins keep the clock's 25 ps of setup uncertainty: with only
# -hold given, paths into the slices read setup 25 ps better than sign-off
# (+0.3 ps here against -24.7 ps in the top of 33015d9).
set_clock_uncertainty -setup 25 [get_pins u_slice*/clk]
set_clock_uncertainty -hold 20 [get_pins u_slice*/clk]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival hclk] -min 0 -add_delay [get_ports scan_en]

# Targets in ps over the limits, and floors that a swap may not break
set setup_target 5.0
set hold_target 3.0
set hold_floor 5.0
set setup_floor 3.0
set passes 6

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

# Cells that drive a pin on the worst path to the endpoint (or through the
# pin, with how -through), most delay first
proc path_cells {endpoint kind {how -to}} {
  set path [lindex [find_timing_paths -path_delay $kind $how $endpoint -group_path_count 1] 0]
  if {$path eq ""} { return {} }
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    # A register's output opens the path, with no point before it
    if {$previous eq ""} { set previous $arrival }
    if {[get_property $pin direction] eq "output"} {
      # A top-level port has no cell to swap
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "" || $db_pin eq "NULL"} {
        set previous $arrival
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      set net [$db_pin getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [string match "*icg*" $name]} {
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

# SLICE INPUT BUDGET
# The plan gives the top 440 ps of each path into a slice, from the top's
# mean register clock arrival to the slice's pin, and only flat timing
# judges that share: the SDC's 715 ps bound, with the slices' views, holds
# the whole path. In the assembly of 33015d9 flat timing read up to 532 ps
# outside on map_cur_blade and map_prev_blade into u_slice0, whose pins lie
# 300 um from the map registers, and up to 472 ps on cfg_* into u_slice3.
# Here a pin's share is its late arrival at SS less the mean late clock
# arrival at the top's registers. Flat timing takes the launching register
# and the mean midway between early and late, and on the top of 33015d9 it
# read 26.6 ps more than this measure (map_cur_blade[2] of u_slice0: 532
# against 505.4 ps), so the target is 405 ps. Cells on the worst path to
# each slice input over it, the launching register last, go to faster
# flavors under the hold floor, as for setup.
set outside_target 405.0
set clock_mean [register_clock_mean max]
proc outside_share {pin} {
  set late -1e9
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { set late [expr {max($late, $arrival)}] }
  }
  return [expr {$late - $::clock_mean}]
}
proc worst_outside {pins} {
  set worst -1e9
  set name ""
  foreach pin $pins {
    set share [outside_share $pin]
    if {$share > $worst} {
      set worst $share
      set name [get_full_name $pin]
    }
  }
  return [list $worst $name]
}
set slice_inputs [get_pins {u_slice*/rst_n u_slice*/req_* u_slice*/map_* u_slice*/cfg_*}]
puts [format "VT: slice inputs: mean clock %.1f ps, worst outside %.1f ps at %s" $clock_mean {*}[worst_outside $slice_inputs]]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set count [llength $swaps]
  foreach pin $slice_inputs {
    if {[outside_share $pin] <= $outside_target} continue
    foreach item [path_cells $pin max] {
      if {[outside_share $pin] <= $outside_target} break
      try_swap [lindex $item 0] 1 min $hold_floor
    }
    if {[outside_share $pin] <= $outside_target} continue
    set path [lindex [find_timing_paths -path_delay max -to $pin -group_path_count 1] 0]
    if {$path eq ""} continue
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    try_swap [get_cells -of_objects $start] 1 min $hold_floor
  }
  set over 0
  foreach pin $slice_inputs {
    if {[outside_share $pin] > $outside_target} { incr over }
  }
  puts [format "VT: slice inputs, pass %d: %d swaps, %d pins over %.0f ps, worst %.1f ps at %s" $pass \
    [expr {[llength $swaps] - $count}] $over $outside_target {*}[worst_outside $slice_inputs]]
  if {[llength $swaps] == $count} break
}

# SLICE OUTPUT BUDGET
# The same share holds on each path out of a slice, from the slice's output
# pin to the top's capturing register. The SDC bounds the whole path by
# 715 ps, and the slices' views carry their real output times (60 to 95 ps
# inside at SS, not the 250 ps budget), so the top's sign-off lets the top's
# half grow past 440 ps: in the top of 3ae60a7 flat timing read up to 496 ps
# on rsp_* of u_slice3, whose paths to u_return pass two hold buffers that
# the early repair left and that now have 90 ps of hold slack at FF.
# Here a pin's share is the SDC's 690 ps (715 ps less the 25 ps of
# uncertainty) less the path's setup slack and the pin's late arrival, plus
# the mean late register clock arrival: the capturing register's D arrival
# and setup time against its clock's offset from the mean. On the top of
# 3ae60a7 flat timing read at most 2.2 ps more than this measure on any
# slice output (u_slice2/rsp_valid: 396 against 393.8 ps), and up to 44 ps
# less, so the target is 430 ps. Cells on the worst path from each slice
# output over it go to faster flavors under the hold floor, the capturing
# register last.
set output_target 430.0
set boundary_bound 690.0
proc output_share {pin} {
  set late -1e9
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} { set late [expr {max($late, $arrival)}] }
  }
  return [expr {$::boundary_bound - [get_property $pin slack_max] - $late + $::clock_mean}]
}
proc worst_output {pins} {
  set worst -1e9
  set name ""
  foreach pin $pins {
    set share [output_share $pin]
    if {$share > $worst} {
      set worst $share
      set name [get_full_name $pin]
    }
  }
  return [list $worst $name]
}
# Each pass moves a cell one flavor, and the paths out of u_slice3 still
# gained 2 to 3 ps a pass at the sixth on the top of 3ae60a7
set output_passes 12
set slice_outputs [get_pins {u_slice*/rsp_* u_slice*/evt_*}]
puts [format "VT: slice outputs: worst share %.1f ps at %s" {*}[worst_output $slice_outputs]]
for {set pass 1} {$pass <= $output_passes} {incr pass} {
  set count [llength $swaps]
  foreach pin $slice_outputs {
    if {[output_share $pin] <= $output_target} continue
    foreach item [path_cells $pin max -through] {
      if {[output_share $pin] <= $output_target} break
      try_swap [lindex $item 0] 1 min $hold_floor
    }
    if {[output_share $pin] <= $output_target} continue
    set path [lindex [find_timing_paths -path_delay max -through $pin -group_path_count 1] 0]
    if {$path eq ""} continue
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    try_swap [get_cells -of_objects $end] 1 min $hold_floor
  }
  set over 0
  foreach pin $slice_outputs {
    if {[output_share $pin] > $output_target} { incr over }
  }
  puts [format "VT: slice outputs, pass %d: %d swaps, %d pins over %.0f ps, worst %.1f ps at %s" $pass \
    [expr {[llength $swaps] - $count}] $over $output_target {*}[worst_output $slice_outputs]]
  if {[llength $swaps] == $count} break
}

foreach swap $swaps { puts "VT: swap [join $swap { }]" }
puts "VT: [llength $swaps] swaps"
puts "VT: after: setup [format %.1f [worst max]] ps, hold [format %.1f [worst min]] ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

check_placement
write_db $::env(RESULT_DIR)/6_vt_unfilled.odb

# FILL
fill_and_connect
write_db $::env(RESULT_DIR)/6_vt.odb
