# SPARE LIST
proc write_spares {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $path w]
  puts $file "group,kind,instance,master,x_um,y_um"
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^(spare_\d+)_([a-z0-9]+)(_\d+)?$} [$inst getName] -> group kind]} continue
    lassign [$inst getLocation] x y
    puts $file [format "%s,%s,%s,%s,%.3f,%.3f" $group $kind [$inst getName] \
      [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  close $file
}

proc read_spares {path} {
  set file [open $path]
  gets $file
  set spares {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] group kind instance master x y
    lappend spares [dict create group $group kind $kind instance $instance master $master x $x y $y]
  }
  close $file
  return $spares
}

# A gate is free while its output is open, the flop while its D is still on
# the group's tie net.
proc spare_free {inst kind} {
  if {$kind eq "flop"} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [string match spare_*_tie [$net getName]]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# NEAREST FREE SPARE
# The distance is taken from the spare's place in the database, which the
# list may predate. A gate found here is still dont_touch, and must be
# released with unset_dont_touch before its pins are connected.
proc nearest_spare {path kind x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set best ""
  set best_distance 1e12
  foreach spare [read_spares $path] {
    if {[dict get $spare kind] ne $kind} continue
    set inst [$block findInst [dict get $spare instance]]
    if {$inst eq "NULL" || ![spare_free $inst $kind]} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx / double($dbu) - $x) + abs($sy / double($dbu) - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $kind"
  }
  puts [format "Spare %s at %.1f um from (%.1f, %.1f)" [$best getName] $best_distance $x $y]
  return $best
}
