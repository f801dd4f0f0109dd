package require json
source $::env(FLOW_DIR)/scripts/procs.tcl

# SESSION AT SS
suppress_message STA 1212
suppress_message STA 1111
define_corners slow
read_corner_liberty slow $::env(SLACK_LIBS) $::env(SLACK_EARLY)
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
if {[info exists ::env(SLACK_SPEF)]} {
  read_spef $::env(SLACK_SPEF)
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  # set_load in the SDC does not reach nets that are already annotated
  read_spef $::env(SLACK_SPEF)
} elseif {[info exists ::env(SLACK_PLACEMENT)]} {
  # The tree stage's own estimate, with its clock wires on M5
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  # The stages' own estimate on the stored global routes
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  # Routed again where the database does not bring its global routes back
  if {[catch {estimate_parasitics -global_routing} error]} {
    puts "No stored global routes ($error), routing again"
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
  }
}
puts "SESSION SLACK"
report_wns -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 3 -format end -digits 1

# CLOCK ARRIVALS
# Midway between early and late, as flat timing splits its port paths
set middle {}
set total 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set name [get_full_name $pin]
  set time [expr {[lindex $corners 1] * 1e12}]
  dict set middle $name $time
  if {![string match u_slice* $name]} {
    set total [expr {$total + $time}]
    incr count
  }
}
set top_mean [expr {$total / $count}]

proc arrival {point} { expr {[dict get $point arrival] * 1e12} }

# A clock gate's enable is no register pin of the measure
proc middle_of {name} {
  if {[dict exists $::middle $name]} { return [dict get $::middle $name] }
  set pin [get_pins $name]
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

# SLICE PORT PATHS
set out [open $::env(SLACK_OUT) w]
puts $out "slice,pin,direction,slack_ps,launch_late_ps,launch_mid_ps,capture_early_ps,capture_mid_ps,crpr_ps,top_mean_ps,startpoint,endpoint"
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set clock_pin [get_pins $slice/clk]
  set pin_mid [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
  foreach pin [get_pins $slice/*] {
    set name [get_full_name $pin]
    if {$name in [list $slice/clk $slice/VDD $slice/VSS] || [string match $slice/scan_* $name]} continue
    set direction [get_property $pin direction]
    sta::redirect_string_begin
    if {$direction eq "input"} {
      report_checks -to $pin -path_delay max -format json
    } else {
      report_checks -through $pin -path_delay max -format json
    }
    set report [json::json2dict [sta::redirect_string_end]]
    set checks [dict get $report checks]
    if {![llength $checks]} {
      puts $out "$slice,$name,$direction,,,,,,,,,"
      continue
    }
    set worst [lindex $checks 0]
    set launch [lindex [dict get $worst source_clock_path] end]
    set capture [lindex [dict get $worst target_clock_path] end]
    set launch_mid [expr {$direction eq "input" ? [middle_of [dict get $launch pin]] : $pin_mid}]
    set capture_mid [expr {$direction eq "input" ? $pin_mid : [middle_of [dict get $capture pin]]}]
    puts $out [join [list $slice $name $direction \
      [format %.2f [expr {[dict get $worst slack] * 1e12}]] \
      [format %.2f [arrival $launch]] [format %.2f $launch_mid] \
      [format %.2f [arrival $capture]] [format %.2f $capture_mid] \
      [format %.2f [expr {[dict get $worst crpr] * 1e12}]] [format %.2f $top_mean] \
      [dict get $worst startpoint] [dict get $worst endpoint]] ,]
  }
}
close $out
