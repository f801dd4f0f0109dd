# GATED TREES OF TWO LEVELS
# The tree builder gives each gated net an H-tree down to 15 registers a leaf
# (three or four levels behind the larger gates) and then pads the other
# branches with delay buffers to match the deepest. Here each gate drives one
# buffer beside it, that buffer the leaves, with a middle level only where a
# gate has more than gate_fanout leaves, and the branches are balanced again
# at the gates' clock inputs and at the root of the ungated tree.
set gate_leaf_size 20
set gate_leaf_span 40.0
set gate_fanout 6
set gate_leaf_buffer BUFx12f_ASAP7_75t_R
set gate_root_buffer BUFx12f_ASAP7_75t_SL
# Cells of the balance chains, with their delay at SS in place (ps). The
# chains toggle on every edge ahead of the gates, so their bulk is the kit's
# delay cells, about 2 uW each at SS where a BUFx12f of 25 ps takes 6.7; a
# BUFx12f ends each chain of more than delay_tail_delay + 9 ps, since its
# output is a tap that an SRAM or an input leaf can load.
set delay_cells {HB4xp67_ASAP7_75t_R 114 HB3xp67_ASAP7_75t_R 93 HB2xp67_ASAP7_75t_R 74
  HB1xp67_ASAP7_75t_R 55 BUFx2_ASAP7_75t_R 35 BUFx2_ASAP7_75t_SL 17}
set delay_tail BUFx12f_ASAP7_75t_R
set delay_tail_delay 25

proc clock_output {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getNet] }
  }
  return "NULL"
}

# Buffers below a clock net, and the pins that they end on
proc clock_subtree {net} {
  set buffers {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach pin [$current getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set next [clock_output $inst]
        if {$next ne "NULL"} { lappend queue $next }
      } else {
        lappend sinks $pin
      }
    }
  }
  return [list $buffers $sinks]
}

# Name of the clock port that a clock pin is fed from, through buffers and
# gates
proc clock_source {pin} {
  set net [$pin getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc pin_location {pin} {
  lassign [$pin getAvgXY] found x y
  return [list $x $y]
}

proc pin_arrival {pin} {
  set name "[string map {\\ {}} [[$pin getInst] getName]]/[[$pin getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

# Splits a list of {item x y} on its longer side until each part has at
# most size members and spans at most span um (width plus height)
proc split_by_place {members size {span 1e9}} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $members] <= $size && $width + $height <= $span * $dbu} { return [list $members] }
  if {[llength $members] < 2} { return [list $members] }
  set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $size $span] [split_by_place [lrange $sorted $half end] $size $span]]
}

proc centroid {members} {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc new_clock_buffer {name master feed x y} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# TAPS OF THE UNGATED TREE
# Outputs of the register tree's buffers and of the balance chains' tail
# buffers (at the gates and at the tree's root), with their arrivals. A
# tap's new load slows every register below it, so the trunk of the
# register tree (more than tap_sinks registers below) is no tap.
set tap_sinks 200
proc ungated_taps {} {
  set taps {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf*_clk_regs" $name] && !([string match "delaybuf_*" $name] && [[$inst getMaster] getName] eq $::delay_tail)} continue
    lassign [clock_subtree [clock_output $inst]] buffers sinks
    if {[llength $sinks] > $::tap_sinks} continue
    lappend taps [list $inst [pin_arrival [$inst findITerm Y]]]
  }
  return $taps
}

# Feeds a new buffer at x y from the tap that brings measure (a command that
# returns the arrival it serves) nearest target. The first try takes the tap
# that offset, a guess of what the buffer and its wires add, calls for and
# measures that offset; each later try uses the offset measured.
proc connect_to_tap {buffer x y taps target offset tries good measure label} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_error 1e9
  set tried {}
  for {set try 0} {$try < $tries} {incr try} {
    set choice ""
    set choice_cost 1e9
    foreach tap $taps {
      lassign $tap tap_inst arrival
      if {[lsearch -exact $tried $tap_inst] >= 0} continue
      lassign [$tap_inst getLocation] tap_x tap_y
      set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival + $offset - $target) + 0.1 * $distance}]
      if {$cost < $choice_cost} {
        set choice_cost $cost
        set choice $tap
      }
    }
    if {$choice eq ""} break
    lassign $choice tap_inst tap_arrival
    lappend tried $tap_inst
    set tap_net [[$tap_inst findITerm Y] getNet]
    [$buffer findITerm A] connect $tap_net
    estimate_parasitics -placement
    set arrival [{*}$measure]
    set offset [expr {$arrival - $tap_arrival}]
    puts [format "%s try %d: tap %s at %.1f ps gives %.1f ps" $label $try [$tap_inst getName] $tap_arrival $arrival]
    set error [expr {abs($arrival - $target)}]
    if {$error < $best_error} {
      set best_error $error
      set best $tap_net
    }
    [$buffer findITerm A] disconnect
    if {$error < $good} break
  }
  [$buffer findITerm A] connect $best
}

# REBUILD
# Buffers are destroyed before their nets. The other order stopped the
# repair that follows with ORD-2018.
proc rebuild_gated_trees {port} {
  set block [ord::get_db_block]
  set removed 0
  set added 0
  set index 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[clock_source [$gate findITerm CLK]] ne $port} continue
    set gclk [clock_output $gate]
    if {$gclk eq "NULL"} continue
    lassign [clock_subtree $gclk] buffers sinks
    if {![llength $sinks]} continue
    foreach pin $sinks { $pin disconnect }
    set nets {}
    foreach buffer $buffers {
      set net [clock_output $buffer]
      if {$net ne "NULL" && $net ne $gclk} { lappend nets $net }
      odb::dbInst_destroy $buffer
      incr removed
    }
    foreach net $nets { odb::dbNet_destroy $net }

    # The gate drives only a short wire into its root buffer
    lassign [pin_location [$gate findITerm GCLK]] x y
    set root_net [new_clock_buffer clock_gate_$index $::gate_root_buffer $gclk $x $y]
    incr added
    set members [lmap pin $sinks { concat [list $pin] [pin_location $pin] }]
    set leaves [lmap cluster [split_by_place $members $::gate_leaf_size $::gate_leaf_span] { concat [list $cluster] [centroid $cluster] }]
    set branches [expr {[llength $leaves] <= $::gate_fanout ? [list $leaves] : [split_by_place $leaves $::gate_fanout]}]
    set leaf 0
    set middle 0
    foreach branch $branches {
      set feed $root_net
      if {[llength $branches] > 1} {
        lassign [centroid $branch] x y
        set feed [new_clock_buffer clock_gate_${index}_middle_$middle $::gate_root_buffer $root_net $x $y]
        incr middle
        incr added
      }
      foreach entry $branch {
        lassign $entry cluster x y
        set net [new_clock_buffer clock_gate_${index}_leaf_$leaf $::gate_leaf_buffer $feed $x $y]
        foreach member $cluster { [lindex $member 0] connect $net }
        incr leaf
        incr added
      }
    }
    incr index
  }
  puts "Gated trees rebuilt: $index gates, $removed buffers removed, $added placed"
}

# The tree builder's delay buffers come out, and their loads move up
proc remove_delay_buffers {port} {
  set removed 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    if {[clock_source [$inst findITerm A]] ne $port} continue
    set feed [[$inst findITerm A] getNet]
    set net [clock_output $inst]
    set loads {}
    foreach pin [$net getITerms] {
      if {![$pin isOutputSignal]} { lappend loads $pin }
    }
    odb::dbInst_destroy $inst
    foreach pin $loads {
      $pin disconnect
      $pin connect $feed
    }
    odb::dbNet_destroy $net
    incr removed
  }
  puts "Delay buffers removed: $removed"
}

# UPPER LEVELS IN SLVT
# Buffers that drive no register take the SLVT flavor. They are a few dozen
# on every path, where the leaves are hundreds, so the insertion delay falls
# by about a quarter for little leakage and internal power.
proc fast_upper_levels {port} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF*_ASAP7_75t_R $master]} continue
    set net [clock_output $inst]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    if {[clock_source [$inst findITerm A]] ne $port} continue
    set leaf 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set sink_master [[$pin getInst] getMaster]
      if {[$sink_master isBlock] || ([[$pin getMTerm] getName] eq "CLK" && ![string match ICG* [$sink_master getName]])} { set leaf 1 }
    }
    if {$leaf} continue
    $inst swapMaster [[ord::get_db] findMaster [string map {_75t_R _75t_SL} $master]]
    incr swapped
  }
  puts "Upper clock buffers in SLVT: $swapped"
}

# BALANCE
# Mean late arrival of each gate's registers and of the ungated registers
proc branch_arrivals {port} {
  set block [ord::get_db_block]
  set arrivals {}
  set gated {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[clock_source [$inst findITerm CLK]] ne $port} continue
    lassign [clock_subtree [clock_output $inst]] buffers sinks
    if {![llength $sinks]} continue
    set total 0.0
    foreach pin $sinks {
      set total [expr {$total + [pin_arrival $pin]}]
      dict set gated [$pin getInst] 1
    }
    dict set arrivals [$inst findITerm CLK] [expr {$total / [llength $sinks]}]
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $port] -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[dict exists $gated $inst] || [[$inst getMaster] isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count} { dict set arrivals ungated [expr {$total / $count}] }
  return $arrivals
}

# Delay buffers in front of a pin, placed beside it
proc delay_pin {pin need name} {
  lassign [pin_location $pin] x y
  # The delay cells go in first, so that the tail buffer drives the pin
  set cells {}
  if {$need > 9.0 + $::delay_tail_delay} {
    set need [expr {$need - $::delay_tail_delay}]
    set tail 1
  } else {
    set tail 0
  }
  while {$need > 9.0 && [llength $cells] < 4} {
    set chosen ""
    foreach {master delay} $::delay_cells {
      if {$delay <= $need + 8.0} { set chosen $master; break }
    }
    if {$chosen eq ""} break
    lappend cells $chosen
    set need [expr {$need - [dict get $::delay_cells $chosen]}]
  }
  if {$tail} { lappend cells $::delay_tail }
  set step 0
  foreach master $cells {
    set feed [$pin getNet]
    $pin disconnect
    $pin connect [new_clock_buffer ${name}_$step $master $feed $x $y]
    incr step
  }
  return $step
}

# Each branch earlier than the latest takes a delay chain at its input, and
# later rounds add to the chains that fell short. The target stays at the
# first round's latest branch. A gate's own buffers in RVT in place of SLVT
# (a former fine step) added 15 to 45 ps on the extracted estimate, past the
# target, so the chains alone balance.
proc balance_branches {port ungated_pin} {
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set arrivals [branch_arrivals $port]
    if {$round == 0} { set latest [tcl::mathfunc::max {*}[dict values $arrivals]] }
    puts [format "Clock branches, round %d: %d from %.1f to %.1f ps" $round [dict size $arrivals] \
      [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
    if {$round == 0} {
      foreach {pin arrival} [lrange [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0 9] {
        set name [expr {$pin eq "ungated" ? "ungated registers" : [[$pin getInst] getName]}]
        puts [format "  %s: %.1f ps" $name $arrival]
      }
    }
    set changed 0
    dict for {pin arrival} $arrivals {
      if {$pin eq "ungated"} { set pin $ungated_pin }
      if {[delay_pin $pin [expr {$latest - $arrival}] delaybuf_${round}_[incr ::delay_index]]} { incr changed }
    }
    if {!$changed} break
  }

  estimate_parasitics -placement
  set arrivals [branch_arrivals $port]
  puts [format "Clock branches, balanced: from %.1f to %.1f ps" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
}
set delay_index 0
