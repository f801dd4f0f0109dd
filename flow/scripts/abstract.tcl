# One corner a session. With both loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
# The views come from the routed slice, with its tree and extracted wires
read_db $::env(RESULT_DIR)/final.odb
set ::clock_tree_built 1

# The SDC leaves the clock port undriven while LB_TIMING_VIEWS is set,
# because write_timing_model would fold that driver into every arc.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set spef_file $::env(RESULT_DIR)/abstract/$::env(LEVEL)_$corner.spef
file mkdir $::env(RESULT_DIR)/abstract
source $::env(FLOW_DIR)/scripts/extraction.tcl

# The slice's mean register clock arrival from its clock pin, undriven. The
# top hangs each slice's clock pin this much before its own registers' mean.
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set latency [open $::env(RESULT_DIR)/abstract/$::env(LEVEL)_latency_$corner.txt w]
puts $latency [format "%.1f" [expr {$total / $count}]]
close $latency
puts [format "Register clock arrival at %s: mean %.1f ps over %d pins" $corner [expr {$total / $count}] $count]

write_timing_model -library_name $::env(LEVEL)_$corner -cell_name $::env(LEVEL) \
  $::env(RESULT_DIR)/abstract/$::env(LEVEL)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULT_DIR)/abstract/$::env(LEVEL).lef
}

# EARLY VIEW
# write_timing_model keeps one clock-to-output delay an arc, from the latest
# path, so a top timed by it reads hold on the block's outputs optimistic.
# The early view is the same model with each of those arcs moved to the
# earliest path, measured as the model is, without derates or loads. The top
# reads it for hold (-min) and the first view for setup (-max).
unset_timing_derate
set_load 0 [all_outputs]
# A path is read before the next search, which frees it
proc port_arrival {port edge delay} {
  set path [lindex [find_timing_paths -path_delay $delay -${edge}_to $port] 0]
  if {$path eq ""} { return "" }
  get_property [lindex [get_property $path points] end] arrival
}
set shifts {}
foreach port [get_ports -filter "direction == output"] {
  foreach edge {rise fall} {
    set late [port_arrival $port $edge max]
    set early [port_arrival $port $edge min]
    if {$late eq "" && $early eq ""} {
      dict set shifts [get_name $port] $edge untimed
    } elseif {$late eq "" || $early eq ""} {
      error "[get_name $port] ($edge) has a path in one analysis only"
    } else {
      dict set shifts [get_name $port] $edge [expr {$early - $late}]
    }
  }
}

# INPUT SLEW LIMITS
# The block's port budgets hold for the sharp edges of its own constraints'
# drivers, and neither view limits the slew at an input pin by itself. Both
# views get a limit, so that the top buffers a long net before the pin: in
# the first signed-off top, map and configuration nets reached the slices at
# up to 750 ps and pushed paths past the slices' inside budget.
set data_slew_limit 60.0
set clock_slew_limit 50.0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

set model $::env(RESULT_DIR)/abstract/$::env(LEVEL)_$corner.lib
set in [open $model]
set lines [split [read $in] "\n"]
close $in
set late {}
set early {}
set pin ""
set arc ""
set table ""
set moved 0
set limited 0
foreach line $lines {
  set early_line $line
  if {[regexp {^library \(([^)]+)\)} $line -> name]} {
    set early_line "library (${name}_early) \{"
  }
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} { set arc "" }
  if {[regexp {^\s*timing\(\)} $line]} { set arc "" }
  regexp {timing_type : (\w+)} $line -> arc
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)} $line -> table]} {}
  if {$arc eq "rising_edge" && $table in {cell_rise cell_fall} && [regexp {^\s*values\(} $line]} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {![dict exists $shifts $pin $edge]} { error "no paths to $pin ($edge) for the early view" }
    if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head values tail]} {
      error "unexpected table in $model: $line"
    }
    set shift [dict get $shifts $pin $edge]
    if {$shift eq "untimed"} {
      # A port that the constraints leave untimed (a false path) keeps its delay
      puts "Early view: $pin $edge kept, no timed path"
    } else {
      set values [join [lmap value [split $values ,] {format %.5f [expr {$value + $shift}]}] ,]
      set early_line "$head$values$tail"
      incr moved
      puts [format "Early view: %s %s moved %.1f ps" $pin $edge $shift]
    }
  }
  lappend late $line
  lappend early $early_line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && $pin ni {VDD VSS}} {
    set limit [expr {$pin in $clock_ports ? $clock_slew_limit : $data_slew_limit}]
    lappend late "${indent}max_transition : $limit;"
    lappend early "${indent}max_transition : $limit;"
    incr limited
  }
}
foreach {file text} [list $model $late [file rootname $model]_early.lib $early] {
  set out [open $file w]
  puts -nonewline $out [join $text "\n"]
  close $out
}
if {$moved == 0} { error "the early view moved no arc" }
puts "Early view at $corner: $moved clock-to-output tables moved"
puts "Views at $corner: slew limits on $limited input pins"
