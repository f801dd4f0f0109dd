set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Sizes and positions are kept on a 0.432 um grid in x and 0.048 um in y, so
# that cell sites and the slices' M4 and M5 pin tracks line up with the top's.
proc on_grid {value step} {
  return [expr {round($value / $step) * $step}]
}

# MACROS BY ROLE
set slices {}
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lb_slice"} {
    regexp {u_slice(\d)} [$inst getName] -> index
    dict set slices $index $inst
  } elseif {$master eq "fakeram_256x128"} {
    regexp {g_map\D{0,3}(\d)} [$inst getName] -> index
    dict set srams $index $inst
  }
}
if {[dict size $slices] != 4 || [dict size $srams] != 3} {
  error "expected four slices and three map SRAMs, found [dict size $slices] and [dict size $srams]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set sram_master [[dict get $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]

# OUTLINE
# A west strip for the header pipeline, parser, dispatch, map SRAMs and AHB
# slave, the column of four slices with plain channels between them, and an
# east strip for the return merge, the output registers and the counters.
set west_strip [on_grid 45.0 0.432]
set east_strip [on_grid 20.0 0.432]
set channel [on_grid 10.0 0.048]
set margin 2.16
set core_width [expr {$west_strip + $slice_width + $east_strip}]
# The core is a whole number of rows, so the top slice can end a fraction of
# a row below its edge, where no row fits.
set core_height [expr {round(ceil((4 * $slice_height + 3 * $channel) / 0.27) * 270) / 1000.0}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "Core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# SLICE COLUMN
# All four in R0, u_slice0 at the north end, so each faces the west strip with
# its request edge and the east strip with its response edge.
set slice_x [expr {$margin + $west_strip}]
foreach index {0 1 2 3} {
  set inst [dict get $slices $index]
  set y [expr {$margin + (3 - $index) * ($slice_height + $channel)}]
  $inst setOrient R0
  $inst setLocation [expr {round($slice_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f R0" [$inst getName] $slice_x $y]
}

# MAP SRAMS
# One column beside the slices at mid-height, level with the dispatch, pins
# west towards the parser. The gap to the slices carries the request wires
# down from M6 to the slices' M4 pins. It is narrower than the two halos, so
# no sliver of row is left in it.
set sram_gap [on_grid 3.456 0.432]
set sram_x [expr {$slice_x - $sram_gap - $sram_width}]
# The SRAMs stand 1.152 um apart (24 M4 pitches): abutting, each one's rdata[0] pin at its
# bottom edge broke M4 spacing to the SRAM below (runs/top_r1.rst).
set sram_stack_gap 1.152
set column_height [expr {3 * $sram_height + 2 * $sram_stack_gap}]
set column_bottom [on_grid [expr {$margin + ($core_height - $column_height) / 2}] 0.048]
foreach index {0 1 2} {
  set inst [dict get $srams $index]
  set y [expr {$column_bottom + (2 - $index) * ($sram_height + $sram_stack_gap)}]
  $inst setOrient R0
  $inst setLocation [expr {round($sram_x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f R0" [$inst getName] $sram_x $y]
}

# KEEP-OUTS AND WELL TAPS
# Rows are cut within 2 um of every macro beside it and 5.04 um above and
# below, which clears the channels between the slices of rows entirely.
set macro_halo_x 2.0
set macro_halo_y [expr {$channel / 2}]
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo_x \
  -halo_width_y $macro_halo_y
