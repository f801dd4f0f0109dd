source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(RESULT_DIR)/4_place.odb
read_sdc $::env(SDC)
set_dont_use $::env(DONT_USE_CELLS)
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform takes clock wires at 51 ohm/um, but the tree is routed on M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on a macro tree of their own, far from
# the registers' arrival. The macros that the level lists in tapped_macros
# are hung on the register tree afterwards.
source $::env(FLOW_DIR)/$::env(LEVEL)/cts.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set srams {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set tapped 0
  foreach pattern $tapped_macros {
    if {[string match $pattern $master_name]} { set tapped 1 }
  }
  if {[[$inst getMaster] isBlock] && $tapped} {
    set iterm [$inst findITerm clk]
    lappend srams [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}

# TREE
set buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# A leaf of 7 sinks behind a gate reached 60.5 ps of slew at TT with the
# automatic 50 um clusters (runs/signoff_r4.rst); 40 um keeps leaf wires shorter.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list $buffers \
  -sink_clustering_enable -sink_clustering_max_diameter 40 -apply_ndr none
set_propagated_clock [all_clocks]

# GATED TREES AND BALANCE
# The wire repair runs on the rebuilt tree. Run inside the tree builder, with
# some of its buffers then removed by the rebuild, it left repair_design
# stopping with ORD-2018.
source $::env(FLOW_DIR)/scripts/cts_gates.tcl
rebuild_gated_trees clk
remove_delay_buffers clk
fast_upper_levels clk
balance_branches clk [[[ord::get_db_block] findInst clkbuf_regs_0_clk] findITerm A]
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# MEAN ARRIVAL AT THE REGISTERS
# Over the registers of clk, the clock of the table path and of the slices
proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  puts [format "Register clock arrival: mean %.1f ps over %d pins" [expr {$total / $count}] $count]
  return [expr {$total / $count}]
}
set mean [register_mean]

# A hardened slice's registers sit SLICE_CLOCK_LATENCY after its clock pin.
# The level's own trim_tree places the slices against the mean.
set slice_offset [expr {[info exists ::env(SLICE_CLOCK_LATENCY)] ? $::env(SLICE_CLOCK_LATENCY) : 0.0}]
set reports $::env(RESULT_DIR)/reports
file mkdir $reports
set mean_file [open $reports/clock_mean.txt w]
puts $mean_file [format "%.1f" $mean]
close $mean_file

# SRAM CLOCK TAPS
# Each SRAM gets a buffer of its own beside its clock pin, fed from the
# ungated register tree at the level that makes it arrive about sram_offset
# before the registers' mean. This meets most of the SRAM's 50 ps input hold
# and gives its read path the same time.
set sram_offset 60.0
set taps [ungated_taps]

set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set index 0
foreach entry $srams {
  set inst [lindex $entry 0]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  set target [expr {$mean - $sram_offset}]
  set buffer [odb::dbInst_create $block $tap_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set side [expr {[$inst getOrient] eq "R0" ? -1 : 1}]
  $buffer setLocation [expr {$x + $side * 2 * $dbu}] $y
  $buffer setPlacementStatus PLACED

  connect_to_tap $buffer $x $y $taps $target 60.0 6 10.0 \
    [list get_property [get_pins [$inst getName]/clk] arrival_max_rise] [$inst getName]
  incr index
}

# Level steps on the finished tree, such as trimming the slices' arrival
if {[info procs trim_tree] ne ""} {
  trim_tree
}

estimate_parasitics -placement
set mean [register_mean]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  set inside [expr {[string match "fakeram*" [[$inst getMaster] getName]] ? 0.0 : $slice_offset}]
  puts [format "%s clock arrival %.1f ps, inside %.1f ps, %.1f ps before the registers' mean" [$inst getName] \
    $arrival $inside [expr {$mean - $arrival - $inside}]]
}

# REPAIR AFTER THE TREE
# Port budgets follow the tree, so the SDC is read again with the tree built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_legal
repair_timing -setup -setup_margin 10
repair_hold -hold_margin 10
detailed_placement
check_placement
global_connect

# TIMING
# The reports go to the stage's log.
estimate_parasitics -placement
puts "CTS SKEW"
report_clock_skew -setup
puts "CTS SLACK"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "CTS SETUP PATHS"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1
puts "CTS HOLD PATHS"
report_checks -path_delay min -group_path_count 10 -digits 1
report_design_area

write_db $::env(RESULT_DIR)/5_cts.odb
