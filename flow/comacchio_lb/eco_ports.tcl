# PORT REGISTERS BEHIND CLOCK GATES OF THE ROUTED TOP
# The tree stage brings port registers to the mean leaf net by leaf net, and
# can hang a late leaf only from buffers below its clock gate. In the clean
# build of b3273f8 the tree builder had put a 41 ps delay buffer in front of
# the gate of header quarter 0, and the handle registers' gate hung on a
# late leaf. Routed, their 144 registers came 46 to 55 ps after the mean at
# SS, against 42 in sign-off (runs/clean_b3273f8.rst).
# Here a clock gate whose port registers lie outside the window on average
# has its clock pin moved onto the net above it, through buffers only, whose
# arrival brings them nearest the mean, when that lowers their worst offset.
# The two nets of each move lose their wires and are routed again around
# the others. Port registers behind no gate that come early get delay
# buffers. Hold is repaired by the next stage.
source $::env(FLOW_DIR)/scripts/libraries.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/eco_procs.tcl
read_db $::env(RESULT_DIR)/6_repeat_unfilled.odb
read_extracted_wires $::env(RESULT_DIR)/6_ports_before.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
set block [ord::get_db_block]
set port_window 20.0

proc arrival_of {inst pin} {
  set found [sta_pin $inst $pin]
  if {$found eq ""} { error "no pin [$inst getName]/$pin" }
  return [get_property $found arrival_max_rise]
}

# Nets above a clock net, through buffers only, each with the arrival at
# its driver's output
proc nets_above {net} {
  set found {}
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
    set above [net_driver $net]
    if {$above eq "NULL"} break
    lappend found [list $net [arrival_of [$above getInst] Y]]
  }
  return $found
}

# The clock gate above a register, through buffers only, or ""
proc gate_above {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return "" }
    set driver [$driver getInst]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![string match BUF* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc port_report {registers label} {
  set mean [register_clock_mean max]
  set worst 0.0
  set outside 0
  foreach inst $registers {
    set offset [expr {[arrival_of $inst CLK] - $mean}]
    if {abs($offset) > abs($worst)} { set worst $offset }
    if {abs($offset) > 42.0} { incr outside }
  }
  puts [format "PORTS: %s: mean %.1f ps, worst port register %.1f ps from it, %d of %d over 42 ps" \
    $label $mean $worst $outside [llength $registers]]
}

# THE GATES
set registers [port_registers {INPUT OUTPUT} {clk hclk rst_n hresetn test_mode scan_en scan_* ahb_*}]
port_report $registers before
set mean [register_clock_mean max]
set groups {}
foreach inst $registers {
  set gate [gate_above $inst]
  if {$gate eq ""} continue
  dict lappend groups [$gate getName] [expr {[arrival_of $inst CLK] - $mean}]
}

set changed {}
dict for {name offsets} $groups {
  set gate [$block findInst $name]
  set total 0.0
  foreach offset $offsets { set total [expr {$total + $offset}] }
  set average [expr {$total / [llength $offsets]}]
  if {abs($average) <= $port_window} continue
  set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]

  # Nets above the gate's clock net, through buffers, at their drivers' output
  set here [arrival_of $gate CLK]
  set net [[$gate findITerm CLK] getNet]
  set best ""
  set best_worst $worst
  foreach pair [nets_above $net] {
    lassign $pair net arrival
    set shift [expr {$here - $arrival}]
    set candidate [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset - $shift)} }]]
    if {$candidate < $best_worst - 1.0} {
      set best $net
      set best_worst $candidate
    }
  }
  if {$best eq ""} {
    puts [format "PORTS: %s, %d port registers %.1f ps from the mean on average, no net above it serves" \
      $name [llength $offsets] $average]
    continue
  }
  set pin [$gate findITerm CLK]
  set former [$pin getNet]
  $pin disconnect
  $pin connect $best
  puts [format "PORTS: %s, %d port registers %.1f ps from the mean on average (worst %.1f), moved from %s to %s, worst about %.1f ps" \
    $name [llength $offsets] $average $worst [$former getName] [$best getName] $best_worst]
  dict set changed [$former getName] 1
  dict set changed [$best getName] 1
}

# EARLY PORT REGISTERS ON THEIR OWN
# A port register behind no gate that comes more than 35 ps before the mean
# gets delay buffers in front of it, one at a time beside it, until it is
# within 30 ps. In the trial of 5190de9 the first ECO stage fed a long clock
# wire from further up the tree, and the rerouted wire brought
# u_return.res_hit, on a leaf of its own, 62.6 ps before the mean at SS,
# against 42 in sign-off. Its scan input had 35 ps of shift-mode hold at
# FF, and each buffer takes about 12 ps of it, so the register is not
# brought nearer than needed.
set delay_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set statuses [lock_placement]
set delays 0
foreach inst $registers {
  if {[gate_above $inst] ne ""} continue
  set pin [$inst findITerm CLK]
  for {set count 0} {$count < 5} {incr count} {
    set offset [expr {[arrival_of $inst CLK] - [register_clock_mean max]}]
    if {$offset >= ($count ? -30.0 : -35.0)} break
    set feed [$pin getNet]
    set buffer [new_clock_buffer $delay_master port_register_delay_$delays [list $pin] $feed {*}[$inst getLocation]]
    puts [format "PORTS: %s %.1f ps before the mean, %s put in front of it" [$inst getName] [expr {-$offset}] [$buffer getName]]
    dict set changed [$feed getName] 1
    dict set changed [[[$buffer findITerm Y] getNet] getName] 1
    incr delays
  }
}
puts "PORTS: $delays delay buffers in front of early port registers"

# LATE PORT REGISTERS ON THEIR OWN
# Late port registers behind no gate, more than 35 ps after the mean, leave
# their leaf net by leaf net for a new buffer beside them, fed from the net
# above whose arrival, with about 25 ps for the buffer, brings them nearest
# the mean. In the trial of 4536938 the result registers behind the
# channel repeater on the east strip's clock branch came 50 ps after the
# mean, and res_valid missed its output budget by 4.5 ps at sign-off. A
# move stays only if it brings its registers nearer the mean.
set late {}
set mean [register_clock_mean max]
foreach inst $registers {
  if {[gate_above $inst] ne ""} continue
  set offset [expr {[arrival_of $inst CLK] - $mean}]
  if {$offset > 35.0} { dict lappend late [[[$inst findITerm CLK] getNet] getId] [list $inst $offset] }
}
set pulls 0
dict for {net_id members} $late {
  set net [odb::dbNet_getNet $block $net_id]
  set insts [lmap member $members { lindex $member 0 }]
  set offsets [lmap member $members { lindex $member 1 }]
  set average [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set before [tcl::mathfunc::max {*}$offsets]
  set driver [net_driver $net]
  if {$driver eq "NULL"} continue
  set wanted [expr {[arrival_of [$driver getInst] Y] - $average - 25.0}]
  set feed ""
  set feed_error 1e9
  foreach pair [nets_above $net] {
    lassign $pair above arrival
    set error [expr {abs($arrival - $wanted)}]
    if {$error < $feed_error} { set feed $above; set feed_error $error }
  }
  if {$feed eq ""} {
    puts [format "PORTS: %d late port registers on %s, %.1f ps after the mean on average, have no buffer above them" [llength $insts] [$net getName] $average]
    continue
  }
  set xs [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 0 }]]
  set ys [lsort -integer [lmap inst $insts { lindex [$inst getLocation] 1 }]]
  set pins [lmap inst $insts { $inst findITerm CLK }]
  set buffer [new_clock_buffer $delay_master port_register_pull_$pulls $pins $feed \
    [lindex $xs [expr {[llength $xs] / 2}]] [lindex $ys [expr {[llength $ys] / 2}]]]
  set name [$buffer getName]
  set new_net [[$buffer findITerm Y] getNet]
  set mean [register_clock_mean max]
  set after [tcl::mathfunc::max {*}[lmap inst $insts { expr {abs([arrival_of $inst CLK] - $mean)} }]]
  if {$after >= $before - 5.0} {
    puts [format "PORTS: %d late port registers on %s stay, %.1f ps after the mean at worst, %.1f fed from %s" [llength $insts] [$net getName] $before $after [$feed getName]]
    foreach inst $insts {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
    continue
  }
  puts [format "PORTS: %d late port registers on %s, %.1f ps after the mean at worst, to %s fed from %s, worst %.1f ps" \
    [llength $insts] [$net getName] $before $name [$feed getName] $after]
  dict set changed [$net getName] 1
  dict set changed [$feed getName] 1
  dict set changed [$new_net getName] 1
  incr pulls
}
puts "PORTS: $pulls late port register groups moved"
place_new_cells $statuses

# BUFFERS LEFT WITHOUT LOADS
# A gate that was the only load of its former net leaves that net's buffer
# driving nothing, and the router stops on its unguided output (DRT-0222).
# Such buffers are taken out, up the chain to a net that still has loads.
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    puts "PORTS: [$buffer getName] drives nothing after the moves and is taken out"
    dict unset changed [$net getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    dict set changed [$input getName] 1
    set net $input
  }
}

# ROUTING
# The changed clock nets routed again on the top's own layers
if {[dict size $changed]} {
  foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  set unrouted [nets_without_wires]
  puts "PORTS: nets to route again: [lmap net $unrouted {$net getName}]"
  route_around $unrouted ports $::signal_layers $::clock_layers
}
write_db $::env(RESULT_DIR)/6_ports_unfilled.odb

# FILL
fill_and_connect
write_db $::env(RESULT_DIR)/6_ports.odb

# The offsets on the new wires, after the databases are written, since
# extraction drops the router's patches from the wires in memory
set spef_file $::env(RESULT_DIR)/6_ports_after.spef
source $::env(FLOW_DIR)/scripts/extraction.tcl
port_report $registers after
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
