# Repairs of the top, over the shared stages' own settings:
# - Hold repair needs more buffers than the resizer's default cap of 20% of
#   the instances: with the registers 650 ps down the tree, each of the 529
#   header inputs takes 60 to 120 ps of hold buffering against the reference
#   register, whose common clock path gets no pessimism removal.
# - The margins are raised to at least setup_margin_floor and
#   hold_margin_floor, which the stage sets before sourcing this file. From
#   global route to the extracted routed top, top_r1 lost 38 ps of setup
#   (-49.0 to -87.1 ps) and 17 ps of hold (+10.0 to -7.4 ps at FF).
if {![info exists ::setup_margin_floor]} { set ::setup_margin_floor 0 }
if {![info exists ::hold_margin_floor]} { set ::hold_margin_floor 0 }

proc raise_option {arguments option floor} {
  set at [lsearch -exact $arguments $option]
  if {$at < 0} {
    return [concat $arguments [list $option $floor]]
  }
  set value [lindex $arguments [expr {$at + 1}]]
  return [lreplace $arguments [expr {$at + 1}] [expr {$at + 1}] [expr {max($value, $floor)}]]
}

if {[info commands repair_timing_capped] eq ""} {
  rename repair_timing repair_timing_capped
  proc repair_timing {args} {
    if {"-hold" in $args} {
      lappend args -max_buffer_percent 60
      set args [raise_option $args -hold_margin $::hold_margin_floor]
    }
    if {"-setup" in $args} {
      set args [raise_option $args -setup_margin $::setup_margin_floor]
    }
    puts "repair_timing $args"
    repair_timing_capped {*}$args
  }
}
