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
