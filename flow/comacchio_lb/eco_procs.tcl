# Procedures shared by the top's ECO stages (eco.tcl, eco_wires_nets.tcl,
# eco_wires.tcl). The shared stages' scripts (flow/scripts/detail_route.tcl,
# flow/scripts/eco.tcl) keep their own copy of the fill step, since an edit
# there would make both levels route again.

# Nets with more than min_wire ps from a driver to a load on the worst path
# of each endpoint that has less than slack_max ps of setup slack, as a dict
# of database net name and that wire's delay in ps.
proc slow_wires {slack_max min_wire path_count} {
  set found {}
  foreach path [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -slack_max $slack_max] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "input" && $arrival - $previous > $min_wire} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} { dict set found [$net getName] [format %.1f [expr {$arrival - $previous}]] }
      }
      if {[get_property $pin direction] eq "output"} { set previous $arrival }
    }
  }
  return $found
}

# Length of a net's global route guides on each layer, in um
proc guide_lengths {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set length [expr {max([$box dx], [$box dy]) / double($dbu)}]
    dict set lengths $layer [format %.1f [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]]
  }
  return $lengths
}

# Fill cells of every threshold flavor, since the implant layers differ, and
# the supplies joined again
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
