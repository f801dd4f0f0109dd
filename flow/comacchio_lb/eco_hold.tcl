# HOLD ON THE EXTRACTED TOP
# Hold repair in the functional mode on the extracted wires of the last
# routed database, with every existing cell locked. The slices are timed by
# their early views in min analysis (libraries.tcl), so hold on their outputs
# reads as flat timing does. The new buffers are legalized and their nets
# routed around the other wires.
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_procs.tcl
read_db $::env(RESULT_DIR)/6_ports_unfilled.odb
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set block [ord::get_db_block]

# Estimated wires for nets made here, extracted ones for the rest, then the
# constraints after the wires, as the sign-off reads them
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_extracted_wires $::env(RESULT_DIR)/6_hold_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Flat timing read hold on the slices' request inputs 8.5 to 10.5 ps worse
# than the slices' views did in the trial of 5190de9 (u_slice2/req_key[52]
# +6.3 ps here, -2.8 ps flat at FF), so the slices' clock pins take 12 ps
# more hold uncertainty in this stage
# An uncertainty set on a pin replaces the clock's at that pin for both
# checks, so the pins keep the clock's 25 ps of setup uncertainty: with only
# -hold given, paths into the slices read setup 25 ps better than sign-off
# (+0.3 ps here against -24.7 ps in the top of 33015d9).
set_clock_uncertainty -setup 25 [get_pins u_slice*/clk]
set_clock_uncertainty -hold 20 [get_pins u_slice*/clk]

# Hold at the scan enables and on the shift paths is repaired here too, with
# scan_en timed from both clocks as the shift constraints time it. The
# shift-mode repair of the wires stage left +10.0 ps on its estimates, and
# after the later stages' routes sign-off read -5.7 ps at FF from scan_en to
# 25 scan enables in the trial of 543bd53.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival hclk] -min 0 -add_delay [get_ports scan_en]

puts "HOLD: before repair"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

# HOLD BUFFERS ON PATHS THAT MISS SETUP
# Hold buffers placed in earlier stages can stand on paths whose clocks have
# moved since. In the trial of 4536938 res_valid missed its output budget by
# 4.5 ps at SS behind two HB2xp67 that an earlier stage had put on it, once
# the channel repeater on the east strip's clock branch had made its
# register late. On each path that misses setup by the margin, hold cells
# next to the endpoint, ahead of the output buffer or behind the input
# buffer, are taken out while setup needs their delay at SS and hold at FF
# can spare it: 70 and 30 ps for an HB2xp67, 30 and 12 for a BUFx2.
set hold_cell_delays {HB2xp67 {70.0 30.0} BUFx2 {30.0 12.0}}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 3.0] {
  lappend failing [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
set removed {}
foreach {name setup} $failing {
  set end [get_pins -quiet $name]
  set port [expr {$end eq ""}]
  if {$port} { set end [get_ports $name] }
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $end] 0] slack]
  set chain {}
  set pin $end
  while {1} {
    set net [expr {$port && $pin eq $end ? [get_nets $name] : [get_nets -of_objects $pin]}]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} break
    set inst [get_cells -of_objects $driver]
    set cell [get_full_name $inst]
    if {[string match hold* $cell]} {
      if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 2} { lappend chain $cell }
    } elseif {![string match input* $cell] && ![string match output* $cell]} {
      break
    }
    set pin [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
  }
  set gained 0.0
  set spent 0.0
  foreach cell $chain {
    if {$gained >= 3.0 - $setup} break
    set delays {30.0 12.0}
    dict for {prefix values} $hold_cell_delays {
      if {[string match ${prefix}_* [get_property [get_cells $cell] ref_name]]} { set delays $values }
    }
    lassign $delays slow fast
    if {$spent + $fast > $hold - 6.0} break
    set gained [expr {$gained + $slow}]
    set spent [expr {$spent + $fast}]
    if {$cell ni $removed} { lappend removed $cell }
  }
  puts [format "HOLD: %s has %.1f ps of setup and %.1f ps of hold, %d hold cells next to it" $name $setup $hold [llength $chain]]
}
set removed_nets {}
foreach name $removed {
  set inst [$block findInst $name]
  foreach it [$inst getITerms] {
    if {[$it getNet] ne "NULL" && [[$it getNet] getSigType] eq "SIGNAL"} { lappend removed_nets [[$it getNet] getName] }
  }
}
puts "HOLD: [llength $removed] hold cells taken off paths that miss setup: $removed"
if {[llength $removed]} {
  remove_buffers {*}$removed
  foreach name $removed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  # A new timing graph with the constraints kept, since remove_buffers
  # leaves stale vertices (flow/scripts/eco.tcl); the parasitics are read
  # again
  sta::network_changed_non_sdc
  estimate_parasitics -placement
  read_extracted_wires $::env(RESULT_DIR)/6_hold_before.spef
}
report_worst_slack -max -digits 1

set statuses [lock_placement]
# A 6 ps hold margin with an 8 ps setup margin, so that no buffer lands on a
# path with less setup slack than the routed wires of its nets can take. At
# a 5 ps hold margin alone, buffers on slice inputs with 2 ps of setup to
# spare left setup at -4.2 ps after routing.
repair_hold -hold_margin 6 -setup_margin 8
puts "HOLD: after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set added [place_new_cells $statuses]

# A new hold buffer joins the net that fed its loads, whose wires then miss
# the new pin: in the trial of 543bd53 all 36 such nets reached sign-off
# with partial parasitics. Those nets lose their wires too.
foreach inst $added {
  foreach it [$inst getITerms] {
    set net [$it getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}

# The new buffers' nets, and any net whose wires the repair destroyed
set unrouted [nets_without_wires]
foreach inst $added {
  set box [$inst getBBox]
  puts "HOLD: [$inst getName] [[$inst getMaster] getName] at ([format %.1f [expr {[$box xMin] / 1000.0}]], [format %.1f [expr {[$box yMin] / 1000.0}]])"
}
puts "HOLD: [llength $added] hold buffers, [llength $unrouted] nets to route"
if {[llength $unrouted] > 4 * ([llength $added] + [llength $removed]) + 10} { error "more nets without wires than the new and removed buffers explain" }
if {[llength $unrouted]} { route_around $unrouted hold $signal_layers $clock_layers }
write_db $::env(RESULT_DIR)/6_hold_unfilled.odb

# FILL
fill_and_connect
write_db $::env(RESULT_DIR)/6_hold.odb
