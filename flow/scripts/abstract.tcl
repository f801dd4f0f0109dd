source $::env(FLOW_DIR)/scripts/procs.tcl

# One corner a session. With both loaded, the fast view takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
suppress_message STA 1212
define_corners $corner
# A block's view with an early twin in VIEW_EARLY_LIBS times the late paths,
# and the twin the early ones. Read late alone, the top's early view took
# the slices' late clock-to-output, 8 to 15 ps late on its scan outputs.
set early_views [expr {[info exists ::env(VIEW_EARLY_LIBS)] ? $::env(VIEW_EARLY_LIBS) : ""}]
read_corner_liberty $corner $::env(VIEW_LIBS) $early_views
# The views come from the routed slice, with its tree and extracted wires
read_db $::env(RESULT_DIR)/final.odb
set ::clock_tree_built 1

# The SDC leaves every port undriven while LB_TIMING_VIEWS is set,
# because write_timing_model would fold a driver into the arcs.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
# The outputs go unloaded before the first timing. OpenSTA keeps each port
# net's parasitics reduced with the load that it first saw, and later
# changes, write_timing_model's included, do not reach them: with the SDC's
# 4 fF every clock-to-output arc came 3 to 20 ps late.
set_load 0 [all_outputs]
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
# Arrivals at the port, which also reach the outputs that the constraints
# leave untimed (the top's scan outputs in the functional mode)
set shifts {}
foreach port [get_ports -filter "direction == output"] {
  set pin [sta::find_pin [get_name $port]]
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
      dict set shifts [get_name $port] $edge untimed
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

# INPUTS WITHOUT HOLD
# write_timing_model gives every input a hold arc, also an asynchronous
# reset whose hold the constraints cut (the top's rst_n read 363 ps at SS).
# Those arcs are left out of both views.
set no_hold {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] in $clock_ports} continue
  if {![llength [find_timing_paths -path_delay min -from $port]]} { lappend no_hold [get_name $port] }
}
puts "Views at $corner: no hold arc on [llength $no_hold] inputs: $no_hold"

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
set dropped 0
set depth 0
foreach line $lines {
  if {$depth == 0 && [regexp {^\s*timing\(\)} $line]} {
    set block_late {}
    set block_early {}
    set depth 0
    set in_block 1
  } elseif {$depth == 0} {
    set in_block 0
  }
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
  if {$in_block} {
    lappend block_late $line
    lappend block_early $early_line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      if {$arc in {hold_rising hold_falling} && $pin in $no_hold} {
        incr dropped
      } else {
        lappend late {*}$block_late
        lappend early {*}$block_early
      }
    }
    continue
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
puts "Views at $corner: slew limits on $limited input pins, $dropped hold arcs left out"
if {$depth != 0} { error "unbalanced braces in $model" }
