set tapped_macros {fakeram_*}

# INPUT REGISTERS ON LEAVES OF THEIR OWN
# The west inputs' minimum delay counts from the registers' mean clock
# arrival, and their registers hung on loaded leaves of the ungated tree
# after it, so each request bit took three to six hold buffers. The
# registers that these inputs feed go on leaves of their own, placed by the
# registers and fed from the ungated tree where they come input_lead before
# the mean at SS. A leaf that no tap brings later than input_earliest
# before the mean takes a delay cell of about 30 ps, since sign-off holds port
# registers within 42 ps of the mean, and a 25 ps lead without that limit
# left 19 of them up to 48 ps early.
set input_lead 20.0
set input_earliest 30.0
set input_leaf_size 12

proc leaf_arrival {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [pin_arrival [$inst findITerm CLK]]}]
  }
  return [expr {$total / [llength $insts]}]
}

proc trim_tree {} {
  set block [ord::get_db_block]
  set registers [port_registers INPUT {clk rst_n scan_en scan_*}]
  set members [lmap inst $registers { concat [list $inst] [pin_location [$inst findITerm CLK]] }]
  set clusters [split_by_place $members $::input_leaf_size]

  set taps [ungated_taps]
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

    connect_to_tap $buffer $x $y $taps $target 40.0 5 6.0 [list leaf_arrival $insts] $buffer_name
    estimate_parasitics -placement
    if {[leaf_arrival $insts] < [register_mean] - $::input_earliest} {
      delay_pin [$buffer findITerm A] 30.0 ${buffer_name}_delay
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
