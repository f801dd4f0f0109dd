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

proc trim_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set port_net [[$block findBTerm clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_x [expr {[$port_box xMax] + 5 * $dbu}]
  set root_y [$port_box yMin]

  # One repeated line from a root buffer beside the port to each slice's
  # clock pin, with a buffer at least every 70 um, since an unbuffered
  # 300 um line on M5 took 270 ps.
  set slice_root [insert_buffer_before $block $master slice_clock $::slice_pins $port_net $root_x $root_y]
  set root_net [[$slice_root findITerm Y] getNet]
  foreach pin $::slice_pins {
    set name [[$pin getInst] getName]
    lassign [$pin getAvgXY] found pin_x pin_y
    set end_x [expr {$pin_x - 3 * $dbu}]
    set length [expr {(abs($end_x - $root_x) + abs($pin_y - $root_y)) / double($dbu)}]
    set stages [expr {max(1, int(ceil($length / 70.0)))}]
    set feed $root_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {round($root_x + ($end_x - $root_x) * $stage / double($stages))}]
      set y [expr {round($root_y + ($pin_y - $root_y) * $stage / double($stages))}]
      set buffer [insert_buffer_before $block $master ${name}_clock_line_$stage [list $pin] $feed $x $y]
      set feed [[$buffer findITerm Y] getNet]
    }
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

  # Trim buffers on slices that come early
  foreach pin $::slice_pins {
    set name [[$pin getInst] getName]
    for {set trim 0} {$trim < 12} {incr trim} {
      set early [dict get [slice_offsets] $name]
      puts [format "%s registers %.1f ps before the mean after %d trim buffers" $name $early $trim]
      if {$early < 15.0} break
      lassign [$pin getAvgXY] found x y
      insert_buffer_before $block $master ${name}_clock_trim_$trim [list $pin] [$pin getNet] [expr {$x - 3 * $dbu}] $y
    }
  }
}

source $::env(FLOW_DIR)/$::env(LEVEL)/repair.tcl
