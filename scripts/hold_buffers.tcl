# Hold buffers of a routed level by the endpoint class that they delay.
# Usage: HOLD_DB=FILE.odb openroad -no_init -exit scripts/hold_buffers.tcl
# A chain of hold buffers is followed forward to the pins that it feeds and
# back to the pin that drives it; the class comes from the sink first and
# the driver second.
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc hold_buffer {inst} {
  expr {$inst ne "NULL" && [string match "hold*" [$inst getName]] && [[$inst getMaster] getType] eq "CORE"}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return [$iterm getNet] }
  }
  return "NULL"
}

# SINKS AND DRIVER
proc sinks {inst} {
  set found {}
  set pending [list $inst]
  set seen {}
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set net [output_net $current]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[hold_buffer $load]} {
        if {![dict exists $seen [$load getName]]} {
          dict set seen [$load getName] 1
          lappend pending $load
        }
      } else {
        lappend found [list [[$load getMaster] getName] [$iterm getMTerm] [$load getName]]
      }
    }
    foreach bterm [$net getBTerms] { lappend found [list PORT [$bterm getName] ""] }
  }
  return $found
}

proc driver {inst} {
  set current $inst
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [input_net $current]
    if {$net eq "NULL"} { return [list NONE ""] }
    foreach bterm [$net getBTerms] { return [list PORT [$bterm getName]] }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq ""} { return [list NONE ""] }
    set driving [$source getInst]
    if {![hold_buffer $driving]} {
      if {[string match "input*" [$driving getName]]} {
        set port_net [input_net $driving]
        foreach bterm [$port_net getBTerms] { return [list PORT [$bterm getName]] }
      }
      return [list [[$driving getMaster] getName] [[$source getMTerm] getName]]
    }
    set current $driving
  }
  return [list NONE ""]
}

# CLASSES
proc classify {inst} {
  foreach sink [sinks $inst] {
    lassign $sink master mterm name
    if {$master eq "PORT"} continue
    set pin [$mterm getName]
    if {[string match "fakeram*" $master]} {
      if {[string match "addr_in*" $pin]} { return "SRAM address" }
      if {[string match "wd_in*" $pin]} { return "SRAM write data" }
      return "SRAM control"
    }
    if {$pin eq "SI"} { return "scan path" }
    if {$master eq "lb_slice"} { return "slice inputs" }
  }
  lassign [driver $inst] master pin
  if {$master eq "PORT"} {
    regsub {\[.*} $pin "" port
    regsub {_.*} $port "" group
    return "input port $group"
  }
  if {[string match "fakeram*" $master]} { return "from SRAM outputs" }
  if {$master eq "lb_slice"} { return "from slice outputs" }
  return "other register inputs"
}

set counts {}
set areas {}
set total 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} continue
  set class [classify $inst]
  set master [$inst getMaster]
  dict incr counts $class
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + $area}]
  incr total
}

# REPORT
puts [format "HOLD %-28s %7s %10s" class buffers area_um2]
foreach class [lsort [dict keys $counts]] {
  puts [format "HOLD %-28s %7d %10.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
set area 0.0
dict for {class value} $areas { set area [expr {$area + $value}] }
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
}
puts [format "HOLD %-28s %7d %10.1f" total $total $area]
puts "HOLD core cells $cells"
