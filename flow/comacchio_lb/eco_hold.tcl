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
set_clock_uncertainty -hold 20 [get_pins u_slice*/clk]

puts "HOLD: before repair"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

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

# The new buffers' nets, and any net whose wires the repair destroyed
set unrouted [nets_without_wires]
foreach inst $added {
  set box [$inst getBBox]
  puts "HOLD: [$inst getName] [[$inst getMaster] getName] at ([format %.1f [expr {[$box xMin] / 1000.0}]], [format %.1f [expr {[$box yMin] / 1000.0}]])"
}
puts "HOLD: [llength $added] hold buffers, [llength $unrouted] nets to route"
if {[llength $unrouted] > 4 * [llength $added] + 10} { error "more nets without wires than the new buffers explain" }
if {[llength $unrouted]} { route_around $unrouted hold $signal_layers $clock_layers }
write_db $::env(RESULT_DIR)/6_hold_unfilled.odb

# FILL
fill_and_connect
write_db $::env(RESULT_DIR)/6_hold.odb
