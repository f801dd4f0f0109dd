source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(RESULT_DIR)/6_route_unfilled.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set spef_file $::env(RESULT_DIR)/6_route.spef
source $::env(FLOW_DIR)/scripts/extraction.tcl

# The wires before the constraints, as sign-off reads them: the port budgets
# hang from the register whose clock arrives nearest the mean
# (at_mean_arrival), which moves with the clock wires.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
# Shift mode times scan_en from the clock, so its hold at the scan enables
# is repaired here with the scan paths
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]

# INPUT HOLD BUFFERS
# The port registers sit ahead of the reference register, so the inputs
# carry six or seven hold buffers and miss setup at SS, while hold at FF has
# 20 to 35 ps left. Hold cells are taken off each failing input path while
# a cell's delay at SS is needed and its delay at FF can be spared: 30 and
# 12 ps for a BUFx2, 70 and 30 ps for the HB2xp67 delay cell.
set margin 5.0
set hold_cell_delays {HB2xp67 {70.0 30.0} BUFx2 {30.0 12.0}}
proc hold_cell_delay {name} {
  set master [get_property [get_cells $name] ref_name]
  dict for {prefix delays} $::hold_cell_delays {
    if {[string match ${prefix}_* $master]} { return $delays }
  }
  return {30.0 12.0}
}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
  lappend failing [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set removed {}
foreach {end setup} $failing {
  set end [get_pins $end]
  set hold [get_property $end slack_min]
  set chain {}
  set pin $end
  while {1} {
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} break
    set inst [get_cells -of_objects $driver]
    set name [get_full_name $inst]
    if {[string match "hold*" $name]} {
      if {[llength [get_pins -of_objects [get_nets -of_objects $driver]]] == 2} {
        lappend chain $name
      }
    } elseif {![string match "input*" $name]} {
      break
    }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  set gained 0.0
  set spent 0.0
  foreach name $chain {
    if {$gained >= $margin - $setup} break
    lassign [hold_cell_delay $name] slow fast
    if {$spent + $fast > $hold - $margin} break
    set gained [expr {$gained + $slow}]
    set spent [expr {$spent + $fast}]
    if {$name ni $removed} {
      lappend removed $name
    }
  }
}
puts "ECO: removing [llength $removed] hold buffers"
if {[llength $removed]} {
  remove_buffers {*}$removed
  # remove_buffers leaves stale vertices in OpenSTA's graph: on the slice of
  # 73f3b3a the setup repair after it stopped with STA-2300 ("vertex
  # wire4782/A level 221 != bfs level 80") and, run first, the required-time
  # search crashed (signal 11). The graph is built again with the
  # constraints kept, which drops the parasitics, and the wires are
  # extracted again.
  sta::network_changed_non_sdc
  source $::env(FLOW_DIR)/scripts/extraction.tcl
}

# PORT REGISTER CLOCKS ON THE EXTRACTED WIRES
# Sign-off holds the registers on port paths within 42 ps (5% of the
# period) of the registers' mean clock arrival, at every corner. The tree
# stage sets the input registers' leaves on estimated wires, where the slice
# of 73f3b3a had them 3 ps before the mean on average; extracted, they came
# 32 to 47 ps before it at SS, and sign-off failed 12 of 176 port registers,
# the worst 43.0 ps early (bucket1_s1[5]). Each leaf of the tree stage's
# input registers (input_clock_*) whose earliest register is more than
# port_early before the mean here gets delay cells ahead of its buffer, for
# port_aim before the mean.
set port_early 25.0
set port_aim 12.0
source $::env(FLOW_DIR)/scripts/cts_gates.tcl
proc leaf_registers {buffer} {
  set pins {}
  foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$pin isInputSignal]} { lappend pins $pin }
  }
  return $pins
}
set mean [register_clock_mean max]
set delayed 0
set leaf_cells {}
foreach buffer [$block getInsts] {
  if {![string match input_clock_* [$buffer getName]] || [string match *_delay* [$buffer getName]]} continue
  set pins [leaf_registers $buffer]
  if {![llength $pins]} continue
  set earliest [tcl::mathfunc::min {*}[lmap pin $pins {pin_arrival $pin}]]
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {pin_arrival $pin}]]
  if {$earliest >= $mean - $port_early} continue
  set need [expr {min($mean - $port_aim - $earliest, $mean + $port_aim - $latest)}]
  set cells [delay_pin [$buffer findITerm A] $need [$buffer getName]_eco_delay]
  lappend leaf_cells [$buffer getName] [$buffer getName]_eco_delay_*
  puts [format "ECO: %s registers %.1f to %.1f ps against a mean of %.1f ps, %d delay cells for %.1f ps" \
    [$buffer getName] $earliest $latest $mean $cells $need]
  incr delayed
}
puts "ECO: $delayed input leaves delayed"
# The repairs below leave the leaves' buffers and delay cells alone. Their
# supplies are connected first, since global_connect skips dont_touch cells:
# connected later, the delay cells reached sign-off with VDD and VSS on no
# net, and the grid and IR checks failed.
if {$delayed} {
  global_connect
  set_dont_touch [get_cells $leaf_cells]
}
# The changed clock nets lose their extracted wires and take estimates for
# the repairs below; the vt stage reads the routed result.
if {$delayed} {
  estimate_parasitics -placement
  read_extracted_wires $spef_file
}

# REPAIR ON EXTRACTED WIRES
repair_design_legal -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_hold -hold_margin 5
detailed_placement
check_placement

# REROUTE
# Routed again in full on the new guides. Rerouting only the changed nets
# around the old wires gave 657,000 violations in the router's first pass.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: $rerouted nets to route again"

# A new global route of the whole slice. With the router's incremental mode
# around the repairs, the repairs stopped with GRT-0703 (no segment connects
# to the pin position) once the input leaves had delay cells, whether the
# cells went in before or after the mode was started.
global_route -congestion_iterations 50
set reports $::env(RESULT_DIR)/reports
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $::env(RESULT_DIR)/6_eco_unfilled.odb

# FILL
fill_and_connect
write_db $::env(RESULT_DIR)/6_eco.odb
