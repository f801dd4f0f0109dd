# ECO ON THE ROUTED TOP
# Repair on the extracted wires of the routed top, with only the changed nets
# routed again:
# - nets that share an instance's name are renamed first, since OpenSTA's
#   SPEF reader takes such a net's nodes for the instance's pins;
# - the slices' registers are brought to the top registers' mean at SS by
#   whole root delay and trim buffers;
# - the one clock wire longer than 150 um is fed from further up the tree,
#   and clock leaves whose register clock pins see more than 75 ps of slew
#   are split;
# - slew, setup and hold repair on the extracted wires, where new and changed
#   nets take estimated wires;
# - unchanged cells are locked while the new and resized ones are legalized;
# - the top is routed again in full, globally with resistance-aware layer
#   assignment (the incremental router rerouted every net of a read
#   database and took 28 minutes in runs/top_r1.rst), then in detail.
#
# The stage runs twice (Makefile): ECO_INPUT names the routed database
# without fill, ECO_OUTPUT the stem of the databases written.
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_procs.tcl
set eco_output $::env(RESULT_DIR)/$::env(ECO_OUTPUT)
read_db $::env(RESULT_DIR)/$::env(ECO_INPUT)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
# The ECO repairs with its own margins, not the global route's floors
set ::setup_margin_floor 0
set ::hold_margin_floor 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(RESULT_DIR)/reports

# NET NAMES
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "ECO: renamed $renamed nets that shared an instance's name"

# EXTRACTED WIRES
# The routed top as it stands, for the clock edits' measures
set spef_file ${eco_output}_before.spef
source $::env(FLOW_DIR)/scripts/extraction.tcl

# The constraints after the wires, as sign-off reads them, so that the port
# budgets hang from the same register (at_mean_arrival)
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

proc report_state {title} {
  puts "ECO $title"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -violators
}
report_state "before repair"

# STATE BEFORE THE EDITS
# Each signal net's pins, and each instance's master and location
proc net_pins {net} {
  set pins {}
  foreach it [$net getITerms] {
    lappend pins [[$it getInst] getName]/[[$it getMTerm] getName]
  }
  foreach bt [$net getBTerms] { lappend pins [$bt getName] }
  return [lsort $pins]
}
proc routable {net} {
  return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}
set pins_before {}
foreach net [$block getNets] {
  if {[routable $net]} { dict set pins_before [$net getName] [net_pins $net] }
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CLOCK NETS
# Every net from a register's or a macro's clock pin back through buffers,
# inverters and clock gates to the clock port
proc clock_nets {} {
  set found {}
  set queue {}
  foreach inst [$::block getInsts] {
    foreach it [$inst getITerms] {
      if {[[$it getMTerm] getName] in {CLK clk} && [$it getNet] ne "NULL"} { lappend queue [$it getNet] }
    }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $found [$net getName]]} continue
    dict set found [$net getName] $net
    foreach it [$net getITerms] {
      if {![$it isOutputSignal]} continue
      set inst [$it getInst]
      set master [[$inst getMaster] getName]
      set input ""
      if {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]} {
        set input A
      } elseif {[string match ICG* $master]} {
        set input CLK
      }
      if {$input ne "" && [[$inst findITerm $input] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm $input] getNet]
      }
    }
  }
  return [dict values $found]
}


set clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]

# SLICES AGAINST THE MEAN
# The tree stage balances the slices against the top registers' mean at SS
# on estimated wires. Routed and extracted, the top's tree came out 75 ps
# shorter and the slices' lines 30 to 55 ps shorter: in the trial of 5190de9
# the slices' registers stood 21 to 58 ps after the mean at SS. Flat timing
# hangs the header's input budget from the mean of every register, slices'
# included, and missed setup by 25.6 ps at a header clock gate. Here each
# slice's offset is measured on the extracted wires, and whole buffers are
# added to the root delay chain and taken from or added to each slice's trim
# chain, each worth the delay that such a buffer shows now, so that the
# worst slice at SS comes nearest the mean. The top's mean grows by at most
# 50 ps at SS (its insertion was 419 ps at sign-off in that trial, against
# 480). At FF the slices stand later still (the top's RVT buffers take 2.3
# times as long at SS as at FF, the slices' trees 1.5 times), and a root
# buffer added or a trim buffer taken out brings them nearer there too.
set slice_latency [dict create max $::env(SLICE_LATENCY_SLOW) min $::env(SLICE_LATENCY_FAST)]
proc buffer_delay {inst side} {
  return [expr {[get_property [sta_pin $inst Y] arrival_${side}_rise] - [get_property [sta_pin $inst A] arrival_${side}_rise]}]
}
proc numbered {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp "^${pattern}(\\d+)\$" [$inst getName] -> index]} { lappend found [list $index $inst] }
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}
proc remove_chain_buffer {inst} {
  set feed [[$inst findITerm A] getNet]
  set out [[$inst findITerm Y] getNet]
  foreach it [$out getITerms] {
    if {[$it getInst] eq $inst} continue
    $it disconnect
    $it connect $feed
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}
set means [dict create max [register_clock_mean max] min [register_clock_mean min]]
set root_chain [numbered top_clock_delay_]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lb_slice"} { lappend slices [$inst getName] }
}
set slices [lsort $slices]
set root_delay {}
foreach side {max min} {
  set values [lmap inst $root_chain { buffer_delay $inst $side }]
  dict set root_delay $side [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : 0.0}]
}
set slice_state {}
foreach name $slices {
  set trims [numbered ${name}_clock_trim_]
  set state [dict create trims $trims]
  foreach side {max min} {
    set arrival [get_property [sta::find_pin $name/clk] arrival_${side}_rise]
    dict set state offset_$side [expr {$arrival + [dict get $slice_latency $side] - [dict get $means $side]}]
    set values [lmap inst $trims { buffer_delay $inst $side }]
    dict set state trim_$side [expr {[llength $values] ? [tcl::mathfunc::max {*}$values] : [dict get $root_delay $side]}]
  }
  dict set slice_state $name $state
  puts [format "ECO: %s %.1f ps after the mean at SS, %.1f at FF, %d trim buffers" $name \
    [dict get $state offset_max] [dict get $state offset_min] [llength $trims]]
}
puts [format "ECO: top mean %.1f ps at SS, %.1f at FF; %d root delay buffers of %.1f / %.1f ps" \
  [dict get $means max] [dict get $means min] [llength $root_chain] [dict get $root_delay max] [dict get $root_delay min]]

# Root change r and trim change t for each slice, by whole buffers
proc slice_error {state r t} {
  return [expr {abs([dict get $state offset_max] - $r * [dict get $::root_delay max] + $t * [dict get $state trim_max])}]
}
set now 0.0
dict for {name state} $slice_state { set now [expr {max($now, [slice_error $state 0 0])}] }
set best_r 0
set best_score $now
set best_trims [dict create]
for {set r 0} {$r <= 4} {incr r} {
  if {$r * [dict get $root_delay max] > 50.0} break
  set score 0.0
  set trims {}
  dict for {name state} $slice_state {
    set best_t 0
    set best_error [slice_error $state $r 0]
    for {set t [expr {-[llength [dict get $state trims]]}]} {$t <= 6} {incr t} {
      set error [slice_error $state $r $t]
      if {$error < $best_error - 0.5} { set best_t $t; set best_error $error }
    }
    dict set trims $name $best_t
    set score [expr {max($score, $best_error)}]
  }
  if {$score < $best_score - 2.0} {
    set best_r $r
    set best_score $score
    set best_trims $trims
  }
}
puts [format "ECO: worst slice %.1f ps from the mean at SS now, %.1f ps with %d more root delay buffers and trims %s" \
  $now $best_score $best_r $best_trims]

# The edits: root buffers behind the chain's last, beside it; trim buffers
# in front of the slice line's last repeater, which keeps driving the pin
set root_feed [expr {[llength $root_chain] ? [[[lindex $root_chain end] findITerm Y] getNet] : [[$block findBTerm clk] getNet]}]
set anchor [expr {[llength $root_chain] ? [lindex $root_chain end] : [$block findInst slice_clock]}]
set root_place [$anchor getLocation]
for {set added 0} {$added < $best_r} {incr added} {
  set sinks [lmap it [$root_feed getITerms] {
    if {[$it isOutputSignal] || [[$it getInst] getName] eq "slice_clock"} continue
    set it
  }]
  set name top_clock_delay_[expr {[llength $root_chain] + $added}]
  set buffer [new_clock_buffer $clock_master $name $sinks $root_feed {*}$root_place]
  set root_feed [[$buffer findITerm Y] getNet]
  puts "ECO: $name added at the root"
}
dict for {name change} $best_trims {
  set trims [dict get $slice_state $name trims]
  for {set index 0} {$index < -$change} {incr index} {
    set inst [lindex $trims end-$index]
    puts "ECO: [$inst getName] taken out"
    remove_chain_buffer $inst
  }
  if {$change <= 0} continue
  set line_end [lindex [numbered ${name}_clock_line_] end]
  set next [expr {[llength $trims] ? [regsub {.*_} [[lindex $trims end] getName] {}] + 1 : 0}]
  for {set index 0} {$index < $change} {incr index} {
    set pin [$line_end findITerm A]
    new_clock_buffer $clock_master ${name}_clock_trim_[expr {$next + $index}] [list $pin] [$pin getNet] {*}[$line_end getLocation]
    puts "ECO: ${name}_clock_trim_[expr {$next + $index}] added"
  }
}

# LONG CLOCK WIRES
# The tree stage timed its wires as M5. Routed, the net from the main tree's
# west branch point to the leaves of the east strip had to cross the slices,
# whose obstructions reach M6, through a channel, on M4 and M5: 238 um of
# wire, 113 ps at FF and 358 ps of slew at its far end. It put the result
# registers 70 to 84 ps after the mean, against 42 (top_r2), with 24 ps (SS)
# of that from the delay buffers that the tree stage had put in front of
# some of them for its estimated wires. The channels have no rows for
# repeaters. The resistance-aware global route below puts that wire on M6
# and M7 (169 and 94 um), a third less resistance, and the buffers upstream
# take 1.8 times as long at SS as at FF. So a clock load more than 150 um
# from its driver loses the port registers' delay buffers below it, and is
# fed one buffer further up the tree (12 to 15 ps at FF, 24 to 27 at SS), by
# a driver of its own beside the old one, if that brings the registers
# below it nearer the mean at the worse of the two corners. One such move
# in each round: after the first, these registers stood on average 3 ps
# after the mean at SS and 46 ps after it at FF.
proc sta_of {it} {
  return [sta_pin [$it getInst] [[$it getMTerm] getName]]
}
proc net_arrival {net side} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return 0.0 }
  return [get_property [sta_of $driver] arrival_${side}_rise]
}
proc tree_below {net} {
  set insts {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} continue
      set inst [$it getInst]
      lappend insts $inst
      set out [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [$out getNet]
      }
    }
  }
  return $insts
}
set port_set {}
foreach inst [port_registers {INPUT OUTPUT} {clk hclk rst_n hresetn test_mode scan_en scan_* ahb_*}] {
  dict set port_set [$inst getName] 1
}
set long_loads {}
foreach net [clock_nets] {
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found dx dy
  foreach load [$net getITerms] {
    if {$load eq $driver} continue
    lassign [$load getAvgXY] found lx ly
    set length [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($::dbu)}]
    if {$length > 150.0} { lappend long_loads [list $net $load $length $dx $dy] }
  }
}
set retapped 0
foreach item $long_loads {
  lassign $item net load length dx dy
  # A register or macro far from its driver has no tree below it
  set output [[$load getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    puts [format "ECO: %s to %s, %.1f um: no buffer, left" [$net getName] [[$load getInst] getName] $length]
    continue
  }
  set below [$output getNet]
  # Its driver and the driver above must be buffers
  set driver [net_driver $net]
  set upper [expr {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL" ? "NULL" : [net_driver [[[$driver getInst] findITerm A] getNet]]}]
  if {$upper eq "NULL" || [[$upper getInst] findITerm A] eq "NULL"} {
    puts [format "ECO: %s to %s, %.1f um: no buffer above its driver, left" [$net getName] [[$load getInst] getName] $length]
    continue
  }
  set delays 0
  foreach inst [tree_below $below] {
    if {![string match port_clock_delay_* [$inst getName]]} continue
    set feed [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    foreach it [$out getITerms] {
      if {[$it getInst] eq $inst} continue
      $it disconnect
      $it connect $feed
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr delays
  }
  # Each register's offset from the mean, late at SS and early at FF
  set means [dict create max [register_clock_mean max] min [register_clock_mean min]]
  set offsets {}
  set port_offsets {}
  foreach inst [tree_below $below] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set pin [sta_of $clock]
    set late [expr {[get_property $pin arrival_max_rise] - [dict get $means max]}]
    lappend offsets [list $late [expr {[get_property $pin arrival_min_rise] - [dict get $means min]}]]
    if {[dict exists $port_set [$inst getName]]} { lappend port_offsets $late }
  }
  set driver [[net_driver $net] getInst]
  set input [[$driver findITerm A] getNet]
  set best [[[[net_driver $input] getInst] findITerm A] getNet]
  set gain_late [expr {[net_arrival $input max] - [net_arrival $best max]}]
  set gain_early [expr {[net_arrival $input min] - [net_arrival $best min]}]
  set worst 0.0
  set worst_moved 0.0
  foreach pair $offsets {
    lassign $pair late early
    set worst [expr {max($worst, abs($late), abs($early))}]
    set worst_moved [expr {max($worst_moved, abs($late - $gain_late), abs($early - $gain_early))}]
  }
  puts [format "ECO: %s to %s, %.1f um: %d port delay buffers out; %d registers below, worst %.1f ps from the mean, %.1f if fed from %s" \
    [$net getName] [[$load getInst] getName] $length $delays [llength $offsets] $worst $worst_moved [$best getName]]
  # One buffer further up if that brings the registers below nearer the
  # mean at the worse of the two corners. A driver of this load alone, from
  # an earlier round, takes the new feed itself.
  if {$worst_moved >= $worst} continue
  # Port registers below must stay within the plan's 30 ps of the mean at
  # SS: in the trial of 5190de9 such a move took u_return.res_hit from the
  # window to 62.6 ps before the mean, against sign-off's 42
  set port_worst 0.0
  set port_moved 0.0
  foreach late $port_offsets {
    set port_worst [expr {max($port_worst, abs($late))}]
    set port_moved [expr {max($port_moved, abs($late - $gain_late))}]
  }
  if {$port_moved > 30.0 && $port_moved > $port_worst} {
    puts [format "ECO: left, since a port register below would stand %.1f ps from the mean at SS" $port_moved]
    continue
  }
  puts [format "ECO: fed from %s, %.1f ps earlier at SS and %.1f at FF before the new route" [$best getName] $gain_late $gain_early]
  if {[llength [$net getITerms]] == 2} {
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $best
  } else {
    new_clock_buffer $clock_master clock_branch_$retapped [list $load] $best $dx $dy
  }
  incr retapped
}
puts "ECO: $retapped long clock wires fed from upstream"

# CLOCK LEAVES WITH SLOW EDGES
# One leaf of 30 registers had 136 ps at its input and gave 88 to 93 ps of
# clock pin slew at FF and TT, against 60, and 114 ps at SS (top_r2). A leaf
# whose register clock pins see more than 75 ps at the slowest corner (the
# other leaves stayed under 60 ps at TT with up to 72 ps at SS) is split in
# two along its longer side, and both halves are driven by a BUFx12f, the
# new one at its sinks' median.
proc pin_slew {it} {
  set pin [sta_of $it]
  if {$pin eq ""} { return 0.0 }
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set split 0
foreach net [clock_nets] {
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set sinks {}
  set worst 0.0
  foreach it [$net getITerms] {
    if {$it eq $driver} continue
    set master [[$it getInst] getMaster]
    if {[$master isBlock] || [[$it getMTerm] getName] ne "CLK"} continue
    lappend sinks $it
    set worst [expr {max($worst, [pin_slew $it])}]
  }
  if {[llength $sinks] < 4 || $worst <= 75.0} continue
  set xs [lmap it $sinks { lindex [$it getAvgXY] 1 }]
  set ys [lmap it $sinks { lindex [$it getAvgXY] 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set ordered [lsort -real -index 1 [lmap it $sinks { list $it [lindex [$it getAvgXY] $axis] }]]
  set half [expr {[llength $ordered] / 2}]
  set moved [lmap pair [lrange $ordered $half end] { lindex $pair 0 }]
  set mx [lsort -integer [lmap it $moved { lindex [$it getAvgXY] 1 }]]
  set my [lsort -integer [lmap it $moved { lindex [$it getAvgXY] 2 }]]
  set x [lindex $mx [expr {[llength $mx] / 2}]]
  set y [lindex $my [expr {[llength $my] / 2}]]
  set leaf [$driver getInst]
  set feed [[$leaf findITerm A] getNet]
  $leaf swapMaster $clock_master
  new_clock_buffer $clock_master clock_split_$split $moved $feed $x $y
  puts [format "ECO: %s split, %.1f ps of clock pin slew, %d of %d sinks to clock_split_%d" \
    [$net getName] $worst [llength $moved] [llength $sinks] $split]
  incr split
}
puts "ECO: $split clock leaves split"

# The clock nets that these edits changed lose their wires, and the top is
# extracted again. Estimated wires go on every net first and the extracted
# ones over them, so that the changed clock nets, and the nets that the
# repairs below create or change, carry estimates.
set clock_edits 0
foreach net [$block getNets] {
  if {![routable $net] || [$net getWire] eq "NULL"} continue
  if {[dict exists $pins_before [$net getName]] && [dict get $pins_before [$net getName]] eq [net_pins $net]} continue
  odb::dbWire_destroy [$net getWire]
  incr clock_edits
}
puts "ECO: $clock_edits clock nets unrouted"
set spef_file ${eco_output}_clock.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef_file
estimate_parasitics -placement
read_extracted_wires $spef_file
report_state "after the clock edits"

# REPAIR
# Setup repair takes buffers out of long nets, so slew is repaired again
# after it. It clones no gates, since a cloned gate can be a clock gate: one
# that an earlier stage's repair had cloned in the return lines had 607 ps
# of slew at its test enable after the first round.
repair_design_legal -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_gate_cloning
repair_design_legal -slew_margin 10 -cap_margin 10
repair_hold -hold_margin 10
report_state "after repair"

# SLOW WIRES ON FAILING PATHS
# The core reset crossed the die twice, through the channels between the
# slices, on 143 um of M2 at a time: 207 and 232 ps of wire at SS (top_r2).
# The channels have no rows for repeaters. The global router's
# resistance-aware layer assignment below is to move such wires to the
# upper layers: each net on a path that still misses setup by less than
# 10 ps of margin, with more than 30 ps from its driver to a load, is
# listed here, and with the layers of its new global route after it.
set slow_wires [slow_wires 10.0 30.0 200]
dict for {name delay} $slow_wires { puts "ECO: slow wire $name, $delay ps" }
puts "ECO: [dict size $slow_wires] slow wires on failing paths"

# LEGALIZATION
# Only new and resized cells move. A threshold-voltage swap keeps the
# footprint and the pins, so its cell stays where it is.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  lassign [dict get $cells_before $name] master location
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  if {[footprint [[$inst getMaster] getName]] ne [footprint $master]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# A new cell that finds no free site within reach among the locked cells
# (DPL-0036 on one of 50 slew buffers in a round of the top's ECO) is
# placed again with every cell free to move; all wires are routed again
# below in any case.
if {[catch {detailed_placement} message]} {
  puts "ECO: detailed placement among locked cells failed ($message); placing again with all cells free"
  foreach inst $locked { $inst setPlacementStatus PLACED }
  detailed_placement
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# WIRES TO ROUTE AGAIN
# The top is routed again in full on new global routes. Routing only the
# changed nets around the old wires (1,256 nets here) started at 843,050
# violations in the detailed router's first pass and stopped in its
# connectivity check on nets that it had not touched.
set changed_cells {}
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    dict set changed_cells $name 1
    incr new_cells
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {[footprint [[$inst getMaster] getName]] ne [footprint $master] || [$inst getLocation] ne $location} {
    dict set changed_cells $name 1
  }
}
set changed_nets 0
set rerouted 0
foreach net [$block getNets] {
  if {![routable $net]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    incr changed_nets
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO: [dict size $changed_cells] cells new, moved or resized ($new_cells new), $changed_nets nets changed, $rerouted nets to route again"

# ROUTE
global_route -congestion_iterations 50 -congestion_report_file $reports/$::env(ECO_OUTPUT)_congestion.rpt \
  -resistance_aware -verbose
# The layers that the slow wires' guides now take
dict for {name delay} $slow_wires {
  puts "ECO: $name guides [guide_lengths [$block findNet $name]]"
}
detailed_route -output_drc $reports/$::env(ECO_OUTPUT)_drc.rpt -droute_end_iter 64 -verbose 1
write_db ${eco_output}_unfilled.odb

# FILL
fill_and_connect

# Names again: the repairs may have named a net like an instance
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} { $net rename [$net getName]_net }
}
write_db ${eco_output}.odb
