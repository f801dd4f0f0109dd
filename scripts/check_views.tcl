# INPUTS
foreach name {LEVEL VIEW_CORNER VIEW_LIBS VIEW_DB VIEW_SPEF SDC VIEW_MEASURED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEWS FAIL: $name is not set"
    exit 1
  }
}
set early_views [expr {[info exists ::env(VIEW_EARLY_LIBS)] ? $::env(VIEW_EARLY_LIBS) : ""}]
foreach file [concat $::env(VIEW_LIBS) $early_views [list $::env(VIEW_DB) $::env(VIEW_SPEF) $::env(SDC)]] {
  if {![file readable $file]} {
    puts "VIEWS FAIL: missing input $file"
    exit 1
  }
}

# LIBRARIES AND DATABASE
# A block view with an early twin in VIEW_EARLY_LIBS times the late paths,
# and the twin the early ones, as the flow's stages read them.
suppress_message STA 1212
suppress_message STA 1111
foreach lib $::env(VIEW_LIBS) {
  set twin [file rootname $lib]_early.lib
  if {$twin in $early_views} {
    read_liberty -max $lib
    read_liberty -min $twin
  } else {
    read_liberty $lib
  }
}
read_db $::env(VIEW_DB)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Loads and derates are cleared before the parasitics are read. A net keeps
# the port load that its parasitics were first reduced with, and a later
# set_load does not reach it.
unset_timing_derate
set_load 0 [all_outputs]
read_spef $::env(VIEW_SPEF)

set out [open $::env(VIEW_MEASURED) w]
puts $out "kind,port,clock,transition,side,value_ps,detail"

# CLOCK TO OUTPUT
# The latest and earliest arrival at each output from every clock edge, taken
# from the port's own paths as write_timing_model takes them, so that a path
# cut by an exception is still seen. The port's paths exist only once the
# whole design has been timed.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
foreach port [get_ports -filter "direction == output"] {
  set name [get_name $port]
  set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
  foreach transition {rise fall} {
    foreach side {max min} {
      set found {}
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[string match "*(clock*" $tag]} continue
        # A tag that does not parse is written out, and the comparison fails on it
        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^])} $tag -> clock mark]} {
          puts $out "tag,$name,,$transition,$side,,[string map {, { }} $tag]"
          continue
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e12}]
        set launch [expr {[regexp {crpr_pin (\S+)} $tag -> register] ? $register : "$clock $edge"}]
        set key [list $clock $edge]
        set best [expr {[dict exists $found $key] ? [lindex [dict get $found $key] 0] : ""}]
        if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
          dict set found $key [list $time $launch]
        }
      }
      $paths finish
      dict for {key figures} $found {
        lassign $key clock edge
        if {$edge eq "fall"} { set clock $clock:fall }
        puts $out [format "output,%s,%s,%s,%s,%.4f,%s" $name $clock $transition $side {*}$figures]
      }
    }
  }
}

# SETUP AND HOLD
# The value of an input is its worst register check: data delay from the
# port, less the capture clock's latency, plus the check's own margin. The
# input delay that the SDC adds is the arrival at the port, and is taken out.
# A register bounded by set_max_delay counts as well, since the view keeps
# its setup.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  set name [get_name $port]
  if {$name in $clock_ports} continue
  foreach clock [all_clocks] {
    foreach transition {rise fall} {
      foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths -path_delay $side -${transition}_from $port -to $clock \
                       -group_path_count 20 -endpoint_path_count 1] {
          if {!([$end is_check] || [$end is_path_delay]) || [$end target_clk] eq "NULL"} continue
          set start [lindex [get_property $end points] 0]
          set data [expr {[$end data_arrival_time] - [$start arrival]}]
          if {$side eq "max"} {
            set value [expr {($data - [$end target_clk_delay] + [$end margin]) * 1e12}]
          } else {
            set value [expr {([$end target_clk_delay] - $data + [$end margin]) * 1e12}]
          }
          if {$worst eq "" || $value > [lindex $worst 0]} {
            set worst [list $value [get_full_name [get_property $end endpoint]]]
          }
        }
        if {$worst ne ""} {
          puts $out [format "input,%s,%s,%s,%s,%.4f,%s" $name [get_name $clock] $transition $side {*}$worst]
        }
      }
    }
  }
}

puts $out "end"
close $out
puts "Views measured at $::env(VIEW_CORNER): $::env(VIEW_MEASURED)"
