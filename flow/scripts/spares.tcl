set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# LVT, like the buffers that repair inserts
set spare_cells {
  inv   INVx2_ASAP7_75t_L   4
  buf   BUFx2_ASAP7_75t_L   3
  nand2 NAND2x1_ASAP7_75t_L 3
  nor2  NOR2x1_ASAP7_75t_L  3
  aoi22 AOI22x1_ASAP7_75t_L 2
  flop  SDFHx1_ASAP7_75t_L  2
}
set tie_low_master  [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L]
set tie_high_master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_L]

# REGISTERS AND SHIFT NETS
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
set clock_net [[$block findBTerm clk] getNet]
set scan_enable_net ""
foreach inst $registers {
  if {[[$inst findITerm CLK] getNet] eq $clock_net} {
    set scan_enable_net [[$inst findITerm SE] getNet]
    break
  }
}
if {$scan_enable_net eq ""} {
  error "no scan flop on the ungated clock net [$clock_net getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GROUP SITES
# The core is cut into square tiles of spare_tile. A tile with registers
# gets one group, at the register nearest their mean, so that every group
# lands in a row of logic and never under a macro or its halo.
set pitch [expr {round($spare_tile * $dbu)}]
set by_tile {}
foreach inst $registers {
  lassign [center $inst] x y
  set tile [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict lappend by_tile $tile [list $x $y]
}
set sites {}
dict for {tile points} $by_tile {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set mean_x [expr {$sum_x / [llength $points]}]
  set mean_y [expr {$sum_y / [llength $points]}]
  set best ""
  set best_distance inf
  foreach point $points {
    set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
    if {$distance < $best_distance} {
      set best $point
      set best_distance $distance
    }
  }
  lappend sites [list {*}$tile {*}$best]
}

# GROUPS
# The cells of a group are laid side by side on one row, and the place
# stage legalizes them with the rest.
set row_site [[lindex [$block getRows] 0] getSite]
set row_height [$row_site getHeight]
set site_width [$row_site getWidth]
set spares {}
set group_index 0
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
  lassign $site column row x y
  set group spare_$group_index
  incr group_index
  set x [expr {$x - ($x - [$core xMin]) % $site_width}]
  set y [expr {$y - ($y - [$core yMin]) % $row_height}]

  set tie_low [odb::dbInst_create $block $tie_low_master ${group}_tielo]
  set tie_high [odb::dbInst_create $block $tie_high_master ${group}_tiehi]
  set low_net [odb::dbNet_create $block ${group}_tie]
  set high_net [odb::dbNet_create $block ${group}_tie_high]
  [$tie_low findITerm L] connect $low_net
  [$tie_high findITerm H] connect $high_net
  set members [list $tie_low $tie_high]

  foreach {kind master_name count} $spare_cells {
    set master [[ord::get_db] findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${group}_${kind}_$index]
      lappend members $inst
      if {$kind eq "flop"} {
        [$inst findITerm D] connect $low_net
        [$inst findITerm SE] connect $scan_enable_net
        [$inst findITerm CLK] connect $clock_net
        continue
      }
      # NAND and AOI inputs go high and the rest low, so each tie drives half
      set tie_net [expr {$kind in {nand2 aoi22} ? $high_net : $low_net}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
    }
  }

  set left $x
  foreach inst $members {
    $inst setLocation $left $y
    $inst setPlacementStatus PLACED
    set left [expr {$left + [[$inst getMaster] getWidth]}]
    lappend spares $inst
  }
}

# REACH
set worst 0.0
foreach inst $registers {
  lassign [center $inst] x y
  set nearest inf
  foreach site $sites {
    set nearest [expr {min($nearest, hypot($x - [lindex $site 2], $y - [lindex $site 3]))}]
  }
  set worst [expr {max($worst, $nearest / $dbu)}]
}

# AREA
set spare_area 0.0
foreach inst $spares {
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
}
puts [format "Spares: %d groups, %d cells, %.1f um2 (%.2f%% of %.1f um2 of cells), farthest register %.1f um from a group" \
  [llength $sites] [llength $spares] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area $worst]
if {$worst > $spare_reach} {
  error [format "a register is %.1f um from the nearest spare group, more than %.1f um" $worst $spare_reach]
}

# LIST FOR ECOS
source $::env(FLOW_DIR)/scripts/spares_eco.tcl
write_spares $::env(RESULT_DIR)/reports/spares.csv

# Supplies are connected first, because global_connect skips dont_touch
# cells. The flops stay free of dont_touch, since odb refuses to move a
# dont_touch instance's pins and the clock tree and the scan chains must
# reconnect them.
global_connect
foreach inst $spares {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
