suppress_message STA 1212
suppress_message STA 1111
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS AND AREAS
# Fill, decap and taps are left out of the cell count, and taps stay in the area
set cells 0
set flavors {SL 0 L 0 R 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
    error "cell $name has no threshold flavor"
  }
  dict incr flavors $flavor
  incr cells
}
set core [$block getCoreArea]
puts [format "FIGURE core_area_um2 %.2f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]
puts [format "FIGURE cell_area_um2 %.2f" $cell_area]
puts [format "FIGURE macro_area_um2 %.2f" $macro_area]
puts "FIGURE cells $cells"
dict for {flavor count} $flavors {
  puts "FIGURE cells_$flavor $count"
}

# PARASITICS
# A routed database without SPEF is extracted in a session of its own, and
# every measurement reads the written file. A placed one gets estimates.
if {$::env(CHECK_EXTRACT) ne ""} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {!$routed} {
    puts "FIGURE unrouted"
    puts "FIGURE done"
    exit
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(CHECK_EXTRACT)
  puts "FIGURE done"
  exit
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts "FIGURE parasitics spef"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "FIGURE parasitics estimated"
}

# REGISTER CLOCK PINS
# Macro clock pins are left out, because the SRAM clocks are taken early on
# purpose. A register without a rising arrival is counted, and only its
# slew is read.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set count 0
  set total 0.0
  set earliest 1e9
  set latest -1e9
  set slew 0.0
  set slew_pin ""
  set no_rise 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[dict exists $macros [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set slew_pin [get_full_name $pin]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      incr no_rise
      continue
    }
    set total [expr {$total + $arrival}]
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
    incr count
  }
  if {$count == 0} {
    error "no register clock pin of $name has a rising arrival"
  }
  puts [format "FIGURE clock %s pins %d no_rise %d min_ps %.1f max_ps %.1f mean_ps %.1f slew_ps %.1f at %s" \
    $name $count $no_rise $earliest $latest [expr {$total / $count}] $slew $slew_pin]
}

# HARDENED SLICE CLOCK PINS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lb_slice"} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "FIGURE slice_clock %s arrival_ps %.1f" [$inst getName] [get_property $pin arrival_max_rise]]
  }
}
puts "FIGURE done"
