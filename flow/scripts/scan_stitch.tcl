set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]

# Clock port behind buffers and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Whether a clock net lies behind a clock gate
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return 0
    }
  }
  return 0
}

# Tie cells and buffers left driving nothing once a scan output is cut loose
proc remove_dead_drivers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_drivers $input
  }
}

# A buffer for each scan port, placed at its pin and legalized later
proc port_buffer {name bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# SCAN FLOPS BY CLOCK
set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  dict lappend flops_by_clock $clock [list \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $inst]
}
foreach clock [dict keys $flops_by_clock] {
  if {![dict exists $scan_chains $clock]} {
    error "[llength [dict get $flops_by_clock $clock]] scan flops on $clock, which has no chain"
  }
}

# The scan flops of each clock are cut into vertical stripes of equal count,
# one a chain, west to east. Within its stripe a chain takes the flops of one
# clock gate after another, since each hop between gated branches pays their
# skew in hold buffers (four fifths of the slice's hold buffers sat on scan
# inputs when the chains took their stripes by place alone). It walks each
# group in narrow columns, north and south in turn, so that every group starts
# and ends at the south edge. SDFH has only QN, so each stage inverts.
set column_width 6.0

proc serpentine {flops column_width} {
  set flops [lsort -real -index 0 $flops]
  set west [lindex $flops 0 0]
  set width [expr {[lindex $flops end 0] - $west}]
  set columns [expr {max(1, round($width / $column_width / 2.0)) * 2}]
  set by_column {}
  foreach flop $flops {
    set column [expr {min($columns - 1, int(($columns * ([lindex $flop 0] - $west)) / max($width, 1e-3)))}]
    dict lappend by_column $column $flop
  }
  set order {}
  foreach column [lsort -integer [dict keys $by_column]] {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -real $direction -index 1 [dict get $by_column $column]] {
      lappend order [lindex $flop 2]
    }
  }
  return $order
}

set report [open $::env(RESULT_DIR)/reports/scan_chains.txt w]
dict for {clock chains} $scan_chains {
  set flops [lsort -real -index 0 [dict get $flops_by_clock $clock]]
  set count [llength $flops]

  foreach chain $chains {
    # STRIPE ORDER
    set first [expr {$count * [lsearch $chains $chain] / [llength $chains]}]
    set last [expr {$count * ([lsearch $chains $chain] + 1) / [llength $chains] - 1}]
    set stripe [lrange $flops $first $last]
    set by_gate {}
    foreach flop $stripe {
      dict lappend by_gate [[[[lindex $flop 2] findITerm CLK] getNet] getName] $flop
    }
    # The ungated flops come last, so that the flop driving the scan output,
    # a port register that sign-off holds within 42 ps of the port registers'
    # mean clock arrival, sits on the ungated tree. A chain that ended behind
    # a gate put that flop 67.8 ps after the mean in the layout of 3037165.
    set gates {}
    dict for {gate members} $by_gate {
      set total 0.0
      foreach flop $members { set total [expr {$total + [lindex $flop 0]}] }
      set gated [behind_gate [[[lindex $members 0 2] findITerm CLK] getNet]]
      lappend gates [list [expr {$total / [llength $members]}] $gate [expr {!$gated}]]
    }
    set order {}
    foreach gate [lsort -integer -index 2 [lsort -real -index 0 $gates]] {
      lappend order {*}[serpentine [dict get $by_gate [lindex $gate 1]] $column_width]
    }

    # SCAN INPUT
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $in_net
    }
    set buffer [port_buffer scan_in_buffer_$chain $scan_in]
    [$buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm Y] connect $previous

    # STAGES
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan]
        $output connect $previous
      }
    }

    # SCAN OUTPUT
    # The netlist ties each scan output off, and that tie goes with it.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
      remove_dead_drivers $old
    }
    set out_net [$block findNet "scan_out\[$chain\]"]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    }
    $scan_out connect $out_net
    set buffer [port_buffer scan_out_buffer_$chain $scan_out]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    set end_gated [behind_gate [[[lindex $order end] findITerm CLK] getNet]]
    puts "Scan chain $chain on $clock: [llength $order] flops behind [dict size $by_gate] clock nets, ending on [lindex {{an ungated} {a gated}} $end_gated] flop"
    puts $report "chain $chain clock $clock length [llength $order]"
    foreach flop $order {
      puts $report "  [$flop getName]"
    }
  }
}
close $report
