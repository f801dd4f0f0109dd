# LIBERTY OF ONE CORNER
# A block's view with an early twin (NAME_early.lib in early_views) times
# setup, and the twin hold.
proc read_corner_liberty {corner libs early_views} {
  foreach lib $libs {
    set twin [file rootname $lib]_early.lib
    if {$twin in $early_views} {
      read_liberty -corner $corner -max $lib
      read_liberty -corner $corner -min $twin
    } else {
      read_liberty -corner $corner $lib
    }
  }
}

# EXTRACTED WIRES
# The SPEF is read once for each corner of the session. Read once without
# -corner, it reached the slow corner alone: at FF a slice net showed no
# wire capacitance, and a top register's capture clock came 11.7 ps earlier
# than in flat timing.
proc read_extracted_wires {spef_file} {
  foreach corner [get_scenes] {
    read_spef -corner $corner $spef_file
  }
}

# MEAN CLOCK ARRIVAL
# Late (max) or early (min) arrival at the clock pins of the level's own
# registers of clk, without blocks and clock gates. It must not be named
# mean_clock_arrival: the SDC sources the sign-off's procedure of that name,
# which would replace it at read_sdc.
proc register_clock_mean {side} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set total [expr {$total + [get_property $pin arrival_${side}_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# SLEW VIOLATIONS
# Pins over their slew limit, by name
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} { lappend pins $name }
  }
  return $pins
}

# FILL
# Fill cells go in after routing, since only their supply rails carry metal.
# Every threshold flavor needs its own fill, since the implant layers differ.
proc fill_and_connect {} {
  set fill_cells {}
  foreach flavor {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fill_cells ${cell}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fill_cells
  global_connect
  check_placement
}

# PORT REGISTERS
# Registers that the level's ports reach through logic alone, in the given
# directions, leaving out the ports whose names match skip
proc port_registers {directions skip} {
  set block [ord::get_db_block]
  set found {}
  foreach direction $directions {
    set queue {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] ne $direction} continue
      set skipped 0
      foreach pattern $skip {
        if {[string match $pattern $name]} { set skipped 1 }
      }
      if {$skipped} continue
      if {[$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
    }
    set seen {}
    while {[llength $queue]} {
      set net [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach pin [$net getITerms] {
        if {$direction eq "INPUT" ? ![$pin isInputSignal] : ![$pin isOutputSignal]} continue
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[string match ICG* [$master getName]]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$pin getMTerm] getName] ni {CLK SE SI}} { dict set found [$inst getName] $inst }
          continue
        }
        foreach next [$inst getITerms] {
          if {$direction eq "INPUT" ? ![$next isOutputSignal] : ![$next isInputSignal]} continue
          if {[$next getNet] ne "NULL" && [[$next getNet] getSigType] ni {POWER GROUND}} { lappend queue [$next getNet] }
        }
      }
    }
  }
  return [dict values $found]
}

# HOLD REPAIR IN TWO PASSES
# The first pass may take the kit's HB2xp67 delay cell, which gives about
# twice a BUFx2's delay at FF (34 against 17 ps, 74 against 35 at SS) in the
# same area, so a path needs half the cells. The second pass, with buffers
# only, mends what the coarser cell could not take within the setup margin.
# repair_timing takes one hold cell a pass, the best delay for its area.
set ::hold_delay_cells {*/HB2xp67_ASAP7_75t_R}
# A wire repeater that lands in a channel between the slices, where there are
# no rows, can lie beyond the resizer's legalizing search of 500 sites from the
# nearest row (DPL-0036). The placement is then legalized again with a search
# over the whole die (the displacement is in microns), which moves the
# repeater to the nearest row at the channel's mouth.
proc repair_design_legal {args} {
  if {[catch {repair_design {*}$args} message]} {
    if {![string match "*DPL-0036*" $message]} { error $message }
    puts "repair_design: legalizing again after DPL-0036"
    detailed_placement -max_displacement {2700 200}
    check_placement
  }
}

proc repair_hold {args} {
  unset_dont_use [get_lib_cells $::hold_delay_cells]
  repair_timing -hold {*}$args
  set_dont_use $::env(DONT_USE_CELLS)
  repair_timing -hold {*}$args
}
