set tapped_macros {fakeram_*}

# INPUT REGISTERS ON LEAVES OF THEIR OWN
# The west inputs' minimum delay counts from the registers' mean clock
# arrival, and their registers hung on loaded leaves of the ungated tree
# after it, so each request bit took three to six hold buffers. The
# registers that these inputs feed go on leaves of their own, placed by the
# registers and fed from the ungated tree where they come input_lead before
# the mean at SS. A leaf that no tap brings later than input_earliest
# before the mean takes one delay buffer, since sign-off holds port
# registers within 42 ps of the mean, and a 25 ps lead without that limit
# left 19 of them up to 48 ps early.
set input_lead 20.0
set input_earliest 30.0
set input_leaf_size 12

proc input_registers {} {
  set block [ord::get_db_block]
  set found {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in {clk rst_n scan_en} || [string match scan_* [$bterm getName]]} continue
    if {[$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
  }
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} continue
      if {[$inst findITerm CLK] ne "NULL"} {
        if {[[$pin getMTerm] getName] ni {CLK SE SI}} { dict set found [$inst getName] $inst }
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal] && [$next getNet] ne "NULL"} { lappend queue [$next getNet] }
      }
    }
  }
  return [dict values $found]
}

proc leaf_arrival {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [pin_arrival [$inst findITerm CLK]]}]
  }
  return [expr {$total / [llength $insts]}]
}

proc trim_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [input_registers]
  set members [lmap inst $registers { concat [list $inst] [pin_location [$inst findITerm CLK]] }]
  set clusters [split_by_place $members $::input_leaf_size]

  # Taps of the ungated tree, with their arrivals
  set taps {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match "clkbuf*_clk_regs" $name] && ![string match "delaybuf_*" $name]} continue
    lappend taps [list $inst [pin_arrival [$inst findITerm Y]]]
  }

  set target [expr {[register_mean] - $::input_lead}]
  set index 0
  foreach cluster $clusters {
    set insts [lmap member $cluster {lindex $member 0}]
    lassign [centroid $cluster] x y
    set buffer_name input_clock_$index
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::gate_leaf_buffer] $buffer_name]
    [$buffer findITerm Y] connect $net
    foreach inst $insts {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # As for the SRAM taps: the first try measures what the leaf adds, and
    # each later one picks the tap that this offset calls for
    set offset 40.0
    set best ""
    set best_error 1e9
    set tried {}
    for {set try 0} {$try < 5} {incr try} {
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
      set arrival [leaf_arrival $insts]
      set offset [expr {$arrival - $tap_arrival}]
      set error [expr {abs($arrival - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $tap_net
      }
      [$buffer findITerm A] disconnect
      if {$error < 6.0} break
    }
    [$buffer findITerm A] connect $best
    estimate_parasitics -placement
    if {[leaf_arrival $insts] < [register_mean] - $::input_earliest} {
      delay_pin [$buffer findITerm A] 1 ${buffer_name}_delay
    }
    incr index
  }
  estimate_parasitics -placement
  set mean [register_mean]
  set earliest 1e9
  foreach inst $registers {
    set earliest [expr {min($earliest, [pin_arrival [$inst findITerm CLK]])}]
  }
  puts [format "Input registers: %d on %d leaves, %.1f ps against a mean of %.1f ps, earliest %.1f ps" \
    [llength $registers] $index [leaf_arrival $registers] $mean $earliest]
}
