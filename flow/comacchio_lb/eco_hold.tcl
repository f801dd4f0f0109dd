# HOLD ON THE SLICES' OUTPUTS
# Flat timing of the assembly (flat_r4) missed hold at FF by up to 10.1 ps
# on five paths from slice outputs into the top's return registers, which
# the top's own timing, through the slices' timing views, passed with
# 31.4 ps to spare. The view's clock-to-output arc is the slice's latest
# path (write_timing_model takes one delay per arc): u_slice1 to rsp_valid
# read 231.4 ps at FF through the view and 206.3 ps flat, from the slice's
# clock pin; the return register's clock read 10 ps later flat.
# This stage times the slices' cell arcs 20% early in min analysis (an
# early derate of 0.80 on the slice instances, in this session only, against
# 0.95 in the constraints), which brings those arcs to about 195 ps, and
# repairs hold in the functional mode, at a 2 ps margin, with every existing
# cell locked. The
# new buffers are legalized and their nets routed around the other wires.
# The derate also moves setup at the slices' inputs in this session (worst
# -4.2 ps into u_slice3/cfg_aging_interval[10], +2.0 ps without it, in a
# trial); the sign-off, which reads no such derate, judges setup.
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_procs.tcl
read_db $::env(RESULT_DIR)/6_repeat_unfilled.odb
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set block [ord::get_db_block]

# Estimated wires for nets made here, extracted ones for the rest, then the
# constraints after the wires, as the sign-off reads them
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
read_spef $::env(RESULT_DIR)/6_hold_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

puts "HOLD: before, with the constraints' derates"
report_worst_slack -min -digits 1
set_timing_derate -early -cell_delay 0.80 [get_cells u_slice*]
puts "HOLD: before, slices' arcs early at 0.80"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 1

set statuses [lock_placement]
# A margin of 2 ps takes only the paths that the derate moves: without it
# the design's worst hold is +2.5 ps (into u_slice0/req_key[28], whose setup
# has 2 ps to spare), and a trial at 5 ps put buffers there too and left
# setup at -4.2 ps.
repair_timing -hold -hold_margin 2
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
