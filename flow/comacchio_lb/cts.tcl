set tapped_macros {fakeram_*}

# SLICES OFF THE MAIN TREE
# Balanced by the tree builder on the main tree, the slices pulled the top
# registers to 751 ps, and the clock gates' enables lost 300 ps. They get a
# tree of their own from the clock port instead.
set slice_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "lb_slice"} continue
  set pin [$inst findITerm clk]
  $pin disconnect
  lappend slice_pins $pin
}

# SLICE TREE AND BALANCE
# The slices' registers sit SLICE_CLOCK_LATENCY after their clock pins.
# Buffers go at the root of the main tree while the slices' registers come
# later than the top registers' mean, and in front of a slice's pin while
# they come earlier, until each is within 15 ps.
proc insert_buffer_before {block master name sinks feed x y} {
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach pin $sinks {
    $pin disconnect
    $pin connect $net
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc slice_offsets {} {
  estimate_parasitics -placement
  set mean [register_mean]
  set offsets {}
  foreach pin $::slice_pins {
    set name [[$pin getInst] getName]
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    dict set offsets $name [expr {$mean - $arrival - $::slice_offset}]
  }
  return $offsets
}

# CLOCK LEAVES BESIDE THEIR SINKS
# The tree builder leaves some leaf buffers of the gated trees at the branch
# points, up to 100 um from the registers that they drive: behind the
# dispatcher's gates that gave 194 ps of clock pin slew against 60
# (runs/top_r1.rst). Each buffer that drives only registers and clock gates
# goes to the median of
# its sinks when they lie more than 12 um away on average, unless that point
# falls on a macro; the wire from its parent, into one buffer input, carries
# the length instead.
proc relocate_clock_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set out [$inst findITerm Y]
    set net [$out getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    set registers 0
    set tap 0
    foreach sink [$net getITerms] {
      if {[$sink isOutputSignal]} continue
      if {[string match sram_clock_buffer_* [[$sink getInst] getName]]} { set tap 1 }
      set master [[$sink getInst] getMaster]
      if {[$master isBlock]} continue
      if {[[$sink getMTerm] getName] eq "CLK"} { incr registers } else { set tap 1 }
      lassign [$sink getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    # Only a true leaf moves: a net that feeds other buffers, an SRAM's tap
    # among them, keeps its buffer, since the taps were chosen by arrival
    if {$registers == 0 || $tap} continue
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr {[llength $xs] / 2}]
    set cx [lindex $xs $middle]
    set cy [lindex $ys $middle]
    lassign [$out getAvgXY] found bx by
    set spread 0.0
    foreach x $xs y $ys { set spread [expr {$spread + abs($x - $bx) + abs($y - $by)}] }
    set spread [expr {$spread / [llength $xs] / double($dbu)}]
    if {$spread < 12.0} continue
    set blocked 0
    foreach box $macros {
      if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} { set blocked 1 }
    }
    if {$blocked} continue
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "Clock leaf buffers moved to their sinks: $moved"

  # A register that the tree builder hung on an upper net far from its
  # driver, like the synchronizer's first stage in the north or a slice's
  # reset copy beside the slice, had 130 to 154 ps of clock pin slew behind
  # the wire buffer that repair put on the net. Each such register gets a
  # buffer of its own beside it.
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set isolated 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal] || [[$pin getMTerm] getName] ne "CLK"} continue
      if {[[[$pin getInst] getMaster] isBlock]} continue
      lassign [$pin getAvgXY] found x y
      if {(abs($x - $dx) + abs($y - $dy)) / double($dbu) < 40.0} continue
      insert_buffer_before $block $master clock_local_$isolated [list $pin] $net $x $y
      incr isolated
    }
  }
  puts "Registers far from their clock driver given a buffer of their own: $isolated"
}

# PORT REGISTERS AT THE MEAN
# Sign-off holds the registers on port paths within 5% of the period (42 ps)
# of the mean register arrival, and the plan within 30 ps. After the stock
# tree, 16 handle input registers came 39 ps late, 27 result registers 42 to
# 51 ps late (behind deeper branches) and the valid input register 71 ps
# early (runs/top_r1.rst). Registers outside port_window are moved, leaf net
# by leaf net: late ones onto a new buffer fed from the ancestor net that
# should bring them to the mean, early ones behind one more buffer, measured
# again after each round.
set port_window 20.0

proc sta_pin {inst pin} {
  return [sta::find_pin "[string map {\\ {}} [$inst getName]]/$pin"]
}

proc net_arrival {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [get_property [sta_pin [$pin getInst] [[$pin getMTerm] getName]] arrival_max_rise]
    }
  }
  return ""
}

# Nets above a clock net, through buffers only, with their arrivals
proc clock_ancestors {net} {
  set found {}
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend found [list $net [net_arrival $net]]
  }
  return $found
}

proc port_offsets {registers} {
  estimate_parasitics -placement
  set mean [register_mean]
  set offsets {}
  foreach inst $registers {
    dict set offsets $inst [expr {[get_property [sta_pin $inst CLK] arrival_max_rise] - $mean}]
  }
  return $offsets
}

proc worst_offset {offsets {insts {}}} {
  set worst 0.0
  dict for {inst offset} $offsets {
    if {[llength $insts] && [lsearch -exact $insts $inst] < 0} continue
    if {abs($offset) > abs($worst)} { set worst $offset }
  }
  return $worst
}

# Moves sinks back onto their former net and removes the buffer
proc undo_insert {buffer sinks former} {
  set net [[$buffer findITerm Y] getNet]
  foreach pin $sinks {
    $pin disconnect
    $pin connect $former
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

proc align_port_registers {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set registers [port_registers {INPUT OUTPUT} {clk hclk rst_n hresetn test_mode scan_en scan_* ahb_*}]
  set offsets [port_offsets $registers]
  set index 0
  for {set round 0} {$round < 6} {incr round} {
    set late {}
    set early {}
    dict for {inst offset} $offsets {
      set net [[$inst findITerm CLK] getNet]
      if {$offset > $::port_window} { dict lappend late [$net getId] $inst }
      if {$offset < -$::port_window} { dict lappend early [$net getId] $inst }
    }
    set outside [expr {[llength [concat {*}[dict values $late]]] + [llength [concat {*}[dict values $early]]]}]
    puts [format "Port registers, round %d: %d of %d outside %.0f ps of the mean, worst %.1f ps" $round       $outside [llength $registers] $::port_window [worst_offset $offsets]]
    if {$outside == 0} break

    # One change for each leaf net with registers outside the window
    set actions {}
    foreach {kind groups} [list late $late early $early] {
      dict for {net_id insts} $groups {
        set net [odb::dbNet_getNet $block $net_id]
        set sinks {}
        set sum_x 0
        set sum_y 0
        set sum_offset 0.0
        foreach inst $insts {
          set pin [$inst findITerm CLK]
          lappend sinks $pin
          lassign [$pin getAvgXY] found x y
          incr sum_x $x
          incr sum_y $y
          set sum_offset [expr {$sum_offset + [dict get $offsets $inst]}]
        }
        set count [llength $sinks]
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set offset [expr {$sum_offset / $count}]
        if {$kind eq "early"} {
          set feed $net
          set name port_clock_delay_$index
        } else {
          # A new buffer adds about 25 ps to the arrival of the net it hangs
          # on; the ancestor nearest the wanted arrival feeds it
          set wanted [expr {[net_arrival $net] - $offset - 25.0}]
          set feed ""
          set feed_error 1e9
          foreach ancestor [clock_ancestors $net] {
            lassign $ancestor candidate candidate_arrival
            set error [expr {abs($candidate_arrival - $wanted)}]
            if {$error < $feed_error} {
              set feed $candidate
              set feed_error $error
            }
          }
          if {$feed eq ""} {
            puts "  $count late port registers on [$net getName] have no buffer above them"
            continue
          }
          set name port_clock_pull_$index
        }
        set buffer [insert_buffer_before $block $master $name $sinks $feed $x $y]
        lappend actions [list $buffer $sinks $net $insts [worst_offset $offsets $insts]]
        incr index
      }
    }

    # Each change stays only if it brought its registers nearer the mean
    set new_offsets [port_offsets $registers]
    set kept 0
    foreach action $actions {
      lassign $action buffer sinks former insts before
      set after [worst_offset $new_offsets $insts]
      if {abs($after) < abs($before) - 1.0} {
        incr kept
      } else {
        puts [format "  %s undone: %.1f ps before, %.1f ps after" [$buffer getName] $before $after]
        undo_insert $buffer $sinks $former
      }
    }
    set offsets [port_offsets $registers]
    if {$kept == 0} break
  }
  puts [format "Port registers: worst %.1f ps from the mean" [worst_offset $offsets]]
}

proc trim_tree {} {
  relocate_clock_leaves
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set port_net [[$block findBTerm clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_x [expr {[$port_box xMax] + 5 * $dbu}]
  set root_y [$port_box yMin]

  # One repeated line from a root buffer beside the port to each slice's
  # clock pin, since an unbuffered 300 um line on M5 took 270 ps. With a
  # BUFx12f every 70 um the farthest slice was 248 ps from the root at SS;
  # the line now takes an SLVT BUFx16f every 90 um.
  set line_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set slice_root [insert_buffer_before $block $line_master slice_clock $::slice_pins $port_net $root_x $root_y]
  set root_net [[$slice_root findITerm Y] getNet]
  set line_ends {}
  foreach pin $::slice_pins {
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found pin_x pin_y
    set end_x [expr {$pin_x - 3 * $dbu}]
    set length [expr {(abs($end_x - $root_x) + abs($pin_y - $root_y)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($length / 90.0)))}]
    set feed $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {round($root_x + ($end_x - $root_x) * $stage / double($stages))}]
      set y [expr {round($root_y + ($pin_y - $root_y) * $stage / double($stages))}]
      set buffer [insert_buffer_before $block $line_master ${name}_clock_line_$stage [list $pin] $feed $x $y]
      set feed [[$buffer findITerm Y] getNet]
    }
    dict set line_ends $name $buffer
  }
  estimate_parasitics -placement

  # Root delay while the slices are late
  set count 0
  set feed $port_net
  while {$count < 24} {
    set offsets [slice_offsets]
    set latest [tcl::mathfunc::min {*}[dict values $offsets]]
    puts [format "Slices: %s ps before the mean after %d root buffers" [lmap value [dict values $offsets] {format %.1f $value}] $count]
    if {$latest > -15.0} break
    set sinks [lmap pin [$feed getITerms] {
      if {[$pin getInst] eq $slice_root || [$pin isOutputSignal]} continue
      set pin
    }]
    set buffer [insert_buffer_before $block $master top_clock_delay_$count $sinks $feed $root_x $root_y]
    set feed [[$buffer findITerm Y] getNet]
    incr count
  }

  # Trim buffers on slices that come early, in front of the line's last
  # repeater. Put in front of the pin, five RVT trim buffers left the pin of
  # u_slice2 at 56.5 ps of slew at SS, against 50, in the trial of 5190de9.
  foreach pin $::slice_pins {
    set name [[$pin getInst] getName]
    set line_end [dict get $line_ends $name]
    for {set trim 0} {$trim < 12} {incr trim} {
      set early [dict get [slice_offsets] $name]
      puts [format "%s registers %.1f ps before the mean after %d trim buffers" $name $early $trim]
      if {$early < 15.0} break
      set input [$line_end findITerm A]
      insert_buffer_before $block $master ${name}_clock_trim_$trim [list $input] [$input getNet] {*}[$line_end getLocation]
    }
  }

  align_port_registers
  scan_enable_tree
}

# SCAN ENABLE TREE
# Electrical repair at placement buffers the scan enable's net, which
# reaches every scan enable and clock gate test enable of the top and the
# four slices' scan_en pins, as one chain of placed buffers: in the top of
# 33015d9 about 60 deep (place6096 down to place60xx), each driving 20 to
# 57 pins, and 4.1 ns at SS from the port's buffer to u_slice0/scan_en.
# With the 4 ns input delay and the slice's own 1.9 ns, flat timing missed
# the 10 ns shift period by 535 ps. The chain is replaced by a tree: the
# pins are split by recursive bisection at the median of the longer side
# into groups of at most scan_leaf_fanout, each driven by a buffer at the
# group's centroid, and those buffers again in groups of at most
# scan_branch_fanout, up to the net of the port's input buffer. A centroid
# over the slice column or an SRAM moves out of it sideways, since the
# channels between the slices hold no rows.
set scan_leaf_fanout 16
set scan_branch_fanout 6

proc bisect {items limit} {
  if {[llength $items] <= $limit} { return [list $items] }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

# A point moved out of the slice column (to its nearer side) and out of the
# SRAMs (to their west side), 2 um clear
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] eq "lb_slice"} {
      if {![llength $column]} { set column $edges }
      lassign $column x0 y0 x1 y1
      set column [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      lappend boxes $edges
    }
  }
  set clear [expr {2 * $dbu}]
  lassign $column x0 y0 x1 y1
  if {$x > $x0 - $clear && $x < $x1 + $clear && $y > $y0 - $clear && $y < $y1 + $clear} {
    set x [expr {$x1 - $x < $x - $x0 ? $x1 + $clear : $x0 - $clear}]
  }
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $clear && $x < $x1 + $clear && $y > $y0 - $clear && $y < $y1 + $clear} {
      set x [expr {$x0 - $clear}]
    }
  }
  return [list $x $y]
}

proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm scan_en] getNet]
  # The tree hangs from the port's input buffer
  set root $port_net
  set loads [lmap it [$port_net getITerms] { if {[$it isOutputSignal]} continue; set it }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set root [[[lindex $loads 0] getInst] findITerm Y]
    set root [$root getNet]
  }
  # The placed buffers below it and the pins that they reach
  set sinks {}
  set buffers {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach it [$net getITerms] {
      if {[$it isOutputSignal]} continue
      set inst [$it getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend queue [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $it
      }
    }
  }
  set nets {}
  foreach inst $buffers { lappend nets [[$inst findITerm Y] getNet] }
  foreach it $sinks { $it disconnect }
  foreach inst $buffers { odb::dbInst_destroy $inst }
  foreach net $nets { odb::dbNet_destroy $net }
  puts "Scan enable: [llength $buffers] placed buffers removed, [llength $sinks] pins"

  set items {}
  foreach it $sinks {
    lassign [$it getAvgXY] found x y
    lappend items [list $x $y $it]
  }
  set db [ord::get_db]
  set level 0
  while {1} {
    set limit [expr {$level == 0 ? $::scan_leaf_fanout : $::scan_branch_fanout}]
    if {$level > 0 && [llength $items] <= $limit} break
    set master [$db findMaster [expr {$level == 0 ? "BUFx4_ASAP7_75t_R" : "BUFx8_ASAP7_75t_R"}]]
    set next {}
    set index 0
    foreach group [bisect $items $limit] {
      set name scan_enable_${level}_$index
      set net [odb::dbNet_create $block ${name}_net]
      set buffer [odb::dbInst_create $block $master $name]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach item $group {
        lassign $item x y pin
        $pin connect $net
        incr sum_x $x
        incr sum_y $y
      }
      lassign [clear_of_macros [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
    }
    puts "Scan enable: level $level, $index buffers ([$master getName]) for [llength $items] pins"
    set items $next
    incr level
  }
  foreach item $items { [lindex $item 2] connect $root }
  puts "Scan enable: [llength $items] buffers on [$root getName], $level levels"
}

source $::env(FLOW_DIR)/$::env(LEVEL)/repair.tcl
