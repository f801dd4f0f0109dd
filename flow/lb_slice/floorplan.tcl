set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SIZES FROM THE NETLIST
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 4} {
  error "expected four table SRAMs, found [llength $srams]"
}

# OUTLINE
# A square core at 52% utilization once scan, taps and repair have added
# 15% to the synthesized cell area, rounded to the nearest 1.08 um step. The
# next step up, 137.16 um for the 24,276-cell netlist, stopped detailed
# routing with DRT-0255 on the east pins of way 1 bank 1 with the SRAM at
# either of two places; the 136.08 um core routes.
set utilization 0.52
set growth 1.15
set side [expr {sqrt(($cell_area * $growth + $sram_area) / $utilization)}]
set side [expr {round($side / 1.08) * 1.08}]
set margin 2.16
set die [expr {$side + 2 * $margin}]
puts [format "Cell area %.1f um2, SRAM area %.1f um2, core %.2f um square" $cell_area $sram_area $side]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $side}] [expr {$margin + $side}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# SRAM BAND
# Two back-to-back pairs along the north edge. Way 0 sits west and way 1 east.
# Bank 0 of each way has its pins on the west edge (R0) and bank 1 on the east
# edge (MY), so the middle logic column serves two SRAMs and gets half the
# free width.
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
set column [expr {($side - 4 * $sram_width) / 4}]
set site 0.054
set sram_y [expr {$margin + $side - $sram_height}]
set sram_halo 2.0

# Row segments under about 14 um beside a macro get no taps
if {$column - $sram_halo < 14.0} {
  error [format "logic columns of %.2f um beside the SRAMs are too narrow for taps" [expr {$column - $sram_halo}]]
}

foreach inst $srams {
  set name [$inst getName]
  if {![regexp {way[^0-9]{0,2}([01])} $name -> way] || ![regexp {bank[^0-9]{0,2}([01])} $name -> bank]} {
    error "no way and bank in SRAM instance $name"
  }
  set slot [expr {2 * $way + $bank}]
  set x [expr {$margin + $column * (1 + 2 * $way) + $slot * $sram_width}]
  set x [expr {round($x / $site) * $site}]
  set orient [expr {$bank == 0 ? "R0" : "MY"}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($sram_y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f %s" $name $x $sram_y $orient]
}

# KEEP-OUTS AND WELL TAPS
# The keep-out is made by cutting the rows within the halo. An instance halo
# as well makes global placement diverge (GPL-0305). Every row segment left
# beside an SRAM is a logic column wide and gets taps.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo
