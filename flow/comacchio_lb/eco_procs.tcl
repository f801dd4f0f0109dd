# Procedures shared by the top's ECO stages (eco.tcl, eco_wires_nets.tcl,
# eco_wires.tcl, eco_repeat.tcl, eco_ports.tcl, eco_hold.tcl). Those of both
# levels are in flow/scripts/procs.tcl.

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

# The timer's pin of an instance's pin, by name
proc sta_pin {inst pin} {
  return [sta::find_pin "[string map {\\ {}} [$inst getName]]/$pin"]
}

# The output pin that drives a net, or NULL
proc net_driver {net} {
  foreach it [$net getITerms] {
    if {[$it isOutputSignal]} { return $it }
  }
  return NULL
}

# Every cell locked where it stands, so that a legalization moves only the
# cells made after this; returns each cell's placement status
proc lock_placement {} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { $inst setPlacementStatus LOCKED }
  }
  return $statuses
}

proc restore_placement {statuses} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
  }
}

# The cells made since lock_placement legalized around the others, and the
# others' statuses back; returns the new cells
proc place_new_cells {statuses} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $statuses [$inst getName]]} { lappend added $inst }
  }
  if {[llength $added]} { detailed_placement }
  restore_placement $statuses
  check_placement
  return $added
}

# Signal nets between two or more pins that have no wires
proc nets_without_wires {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend nets $net }
  }
  return $nets
}

# The given nets, which have no wires, routed globally on the given signal
# and clock layers (the router takes only nets without wires, and routes
# signals from the lower of the two minimum layers), then in detail around
# the wires of every other net; stage names the reports and log lines
proc route_around {nets stage signal clock} {
  set reports $::env(RESULT_DIR)/reports
  set_routing_layers -signal $signal -clock $clock
  global_route -congestion_iterations 50 -congestion_report_file $reports/${stage}_congestion.rpt -verbose
  foreach net $nets { puts "[string toupper $stage]: [$net getName] guides [guide_lengths $net]" }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
  foreach net $nets {
    if {[$net getWire] eq "NULL"} { error "[$net getName] has no wire after detailed routing" }
  }
}

# A clock buffer of the given master in front of the given sinks, fed from
# feed, with a net of its own (NAME_net)
proc new_clock_buffer {master name sinks feed x y} {
  set block [ord::get_db_block]
  # The second round finds the first round's names taken
  set base $name
  set round 1
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
    set name ${base}_$round
    incr round
  }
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
