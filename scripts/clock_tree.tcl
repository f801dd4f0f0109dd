# Where the clock insertion delay of a level goes, stage by stage.
# Usage: TREE_DB=FILE.odb [TREE_SPEF=FILE.spef] TREE_CORNER=slow|fast LEVEL=NAME
#   FLOW_DIR=flow ... openroad -no_init -exit scripts/clock_tree.tcl
# Every register clock pin of clk is traced back to the clock port. Each cell
# on the way counts as one level, with its own delay (input to output) and
# the wire delay into the next pin.
# One corner a session, since an arrival property reads the worst of every
# corner that is loaded
source $::env(FLOW_DIR)/scripts/procs.tcl
set corner $::env(TREE_CORNER)
define_corners $corner
set libs [expr {$corner eq "slow" ? $::env(LIBS_SLOW) : $::env(LIBS_FAST)}]
read_corner_liberty $corner $libs [expr {[info exists ::env(EARLY_VIEWS)] ? $::env(EARLY_VIEWS) : ""}]
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)]} {
  read_spef $::env(TREE_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc pin_name {pin} {
  return [get_full_name $pin]
}

# DRIVER OF A PIN
proc driver_of {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  if {$net eq ""} { return "" }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return $driver
  }
  return ""
}

proc input_of {driver} {
  set cell [get_cells -of_objects $driver]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {$name in {A CLK}} { return $pin }
  }
  return ""
}

# TRACE
# Per sink: a list of {master cell_delay wire_delay} from the root down
set sinks [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins]
set rows {}
set totals {cell 0.0 wire 0.0 port 0.0}
set count 0
set depth_histogram {}
set by_master {}
set examples {}
foreach sink $sinks {
  set path {}
  set pin $sink
  set port_delay 0.0
  while {1} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      # Reached the clock port
      set port_delay [arrival $pin]
      break
    }
    set wire [expr {[arrival $pin] - [arrival $driver]}]
    set input [input_of $driver]
    if {$input eq ""} {
      set port_delay [arrival $driver]
      lappend path [list port 0.0 $wire]
      break
    }
    set cell [expr {[arrival $driver] - [arrival $input]}]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    lappend path [list $master $cell $wire [get_full_name [get_cells -of_objects $driver]]]
    set pin $input
  }
  set levels [llength $path]
  if {![dict exists $depth_histogram $levels]} {
    dict set examples $levels [list [get_full_name $sink] [lreverse $path]]
  }
  dict incr depth_histogram $levels
  dict set totals port [expr {[dict get $totals port] + $port_delay}]
  foreach stage $path {
    lassign $stage master cell wire
    dict set totals cell [expr {[dict get $totals cell] + $cell}]
    dict set totals wire [expr {[dict get $totals wire] + $wire}]
    if {![dict exists $by_master $master]} { dict set by_master $master {0 0.0 0.0} }
    lassign [dict get $by_master $master] used cell_sum wire_sum
    dict set by_master $master [list [incr used] [expr {$cell_sum + $cell}] [expr {$wire_sum + $wire}]]
  }
  incr count
}

# REPORT
puts [format "Clock tree of %s at %s: %d register clock pins" $::env(LEVEL) $corner $count]
set cell_mean [expr {[dict get $totals cell] / $count}]
set wire_mean [expr {[dict get $totals wire] / $count}]
set port_mean [expr {[dict get $totals port] / $count}]
puts [format "Mean insertion %.1f ps: cells %.1f ps, wires %.1f ps, port %.1f ps" \
  [expr {$cell_mean + $wire_mean + $port_mean}] $cell_mean $wire_mean $port_mean]
puts "Levels per sink (cells from the port):"
foreach levels [lsort -integer [dict keys $depth_histogram]] {
  puts [format "  %2d levels: %6d sinks" $levels [dict get $depth_histogram $levels]]
}
puts "Delay by master, summed over all sink paths and divided by the sinks:"
puts [format "  %-28s %10s %10s %10s" master "per sink" "cell ps" "wire ps"]
foreach master [lsort [dict keys $by_master]] {
  lassign [dict get $by_master $master] used cell_sum wire_sum
  puts [format "  %-28s %10.2f %10.1f %10.1f" $master [expr {double($used) / $count}] \
    [expr {$cell_sum / $count}] [expr {$wire_sum / $count}]]
}
puts "One sink of each depth, from the port down (cell ps + wire ps):"
foreach levels [lsort -integer [dict keys $examples]] {
  lassign [dict get $examples $levels] sink path
  puts "  $sink"
  foreach stage $path {
    lassign $stage master cell wire name
    puts [format "    %-22s %6.1f + %5.1f  %s" $master $cell $wire $name]
  }
}
