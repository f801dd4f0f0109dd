source $::env(FLOW_DIR)/scripts/procs.tcl

# SESSION
suppress_message STA 1212
define_corners slow
read_corner_liberty slow $::env(LIBS_SLOW) {}
read_db $::env(FIGURES_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FIGURES_SPEF)

# MEAN REGISTER CLOCK ARRIVAL
# Midway between early and late at every register, from the undriven clock
# pin, as flat timing measures each level's mean
set total 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set total [expr {$total + [lindex $corners 1] * 1e12}]
  incr count
}
set out [open $::env(FIGURES) w]
puts $out [format "insertion_ps %.2f registers %d" [expr {$total / $count}] $count]

# BOUNDARY PIECES INSIDE THE SLICE
# Flat timing counts outside the slice the wire from an input port to its
# first cell, and an output's driver with the wire after it.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "port $name has no net" }
  return [get_nets [[$bterm getNet] getName]]
}

proc late_arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} { error "no late $edge arrival at [get_full_name $pin]" }
  return $value
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in $clock_ports || [string match scan_* $name]} continue
  set start [sta::find_pin $name]
  set worst 0.0
  foreach load [get_pins -of_objects [port_net $name] -filter "direction == input"] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [late_arrival $load $edge] - [late_arrival $start $edge])}]
    }
  }
  puts $out [format "input %s %.2f" $name $worst]
}

# An output's figure is the arrival at its driver's input, without derates
# as write_timing_model measures its arcs. Only a buffer may drive an
# output, so that a rise at the port comes from a rise at that input.
unset_timing_derate
foreach port [get_ports -filter "direction == output"] {
  set name [get_name $port]
  if {[string match scan_* $name]} continue
  set driver [get_pins -of_objects [port_net $name] -filter "direction == output"]
  if {[llength $driver] != 1} { error "$name has [llength $driver] drivers" }
  set cell [get_cells -of_objects $driver]
  if {![string match BUF* [get_property $cell ref_name]]} { error "$name is driven by [get_property $cell ref_name], not a buffer" }
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] != 1} { error "driver of $name has [llength $inputs] inputs" }
  puts $out [format "output %s %.2f %.2f" $name [late_arrival $inputs rise] [late_arrival $inputs fall]]
}
close $out
puts "Budget figures: mean register clock arrival [format %.2f [expr {$total / $count}]] ps over $count registers"
