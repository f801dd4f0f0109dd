package require json

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FLAT FAIL: $message"
}

# Loading faults end the session at once, since nothing after them can be trusted
proc stop {message} {
  fail $message
  set out [open $::reports/summary.txt w]
  puts $out "mode $::mode corner $::corner"
  foreach line $::failures { puts $out "FAIL $line" }
  puts $out "FLAT FAIL"
  close $out
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_PORT_DELAY FLAT_SDC FLAT_LIBS FLAT_REPORTS
              TOP_NETLIST SLICE_NETLIST TOP_SPEF SLICE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FLAT FAIL: $name is not set"
    exit 1
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set port_delay $::env(FLAT_PORT_DELAY)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

set slices {u_slice0 u_slice1 u_slice2 u_slice3}

# INPUT FILES
set libs [regexp -all -inline {\S+} $::env(FLAT_LIBS)]
foreach file [concat $libs [list $::env(FLAT_SDC) $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(TOP_SPEF) $::env(SLICE_SPEF)]] {
  if {![file readable $file]} { stop "missing input $file" }
}

# LIBRARIES AND NETLISTS
# The kit's Liberty puts timing groups on output pins, which are ignored
suppress_msg 1212

foreach lib $libs {
  if {[catch {read_liberty $lib} error]} { stop "read_liberty $lib: $error" }
}
if {[catch {read_verilog $::env(SLICE_NETLIST)} error]} { stop "read_verilog $::env(SLICE_NETLIST): $error" }
if {[catch {read_verilog $::env(TOP_NETLIST)} error]} { stop "read_verilog $::env(TOP_NETLIST): $error" }
if {[catch {link_design comacchio_lb} error] || ![sta::network_is_linked]} { stop "link_design comacchio_lb: $error" }

foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {![llength $cell]} { stop "no instance $slice in the top netlist" }
  if {[get_property $cell ref_name] ne "lb_slice" || ![llength [get_cells -quiet $slice/*]]} {
    stop "$slice is not an expanded lb_slice"
  }
}

# Tap, fill and decap cells have no Liberty and no timing. Any other cell
# without a model would silently drop its paths.
set unmodelled {}
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf] || [$cell liberty_cell] ne "NULL"} continue
  set master [get_property $cell ref_name]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} continue
  lappend unmodelled "[get_full_name $cell] ($master)"
}
if {[llength $unmodelled]} {
  stop "[llength $unmodelled] instances without a timing model, first [lindex $unmodelled 0]"
}

# PARASITICS
# The top's SPEF ends every boundary net at the slice pin, and each slice's
# SPEF continues it from its port, so the two halves join into one net.
if {[catch {read_spef $::env(TOP_SPEF)} error]} { stop "read_spef $::env(TOP_SPEF): $error" }
foreach slice $slices {
  if {[catch {read_spef -path $slice $::env(SLICE_SPEF)} error]} { stop "read_spef -path $slice: $error" }
}

# Report text of a command run in the caller's scope
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} { stop "[string trim $script]: $result" }
  return $text
}

# Wire edges leaving a driver; zero for a driver that no net connects to a load
proc wire_loads {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { return -1 }
  set count 0
  foreach vertex [$pin vertices] {
    if {$vertex eq "NULL"} continue
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr count }
    }
    $edges finish
  }
  return $count
}

# Drivers without loads (clock tree dummy loads, unused input ports) are left out of the count
set annotation [capture { report_parasitic_annotation -report_unannotated }]
set unannotated {}
set section ""
set sections 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} { set section full; incr sections; continue }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line]} { set section partial; incr sections; continue }
  if {[string trim $line] eq ""} continue
  if {[regexp {^ (\S.*)$} $line -> name]} {
    if {$section eq ""} { stop "unparsed line in report_parasitic_annotation: $line" }
    if {[wire_loads $name] != 0} { lappend unannotated "$section $name" }
    continue
  }
  if {$section eq "partial" && [regexp {^  \S} $line]} continue
  stop "unparsed line in report_parasitic_annotation: $line"
}
if {$sections != 2} { stop "report_parasitic_annotation gave no counts" }

set max_unannotated 10
if {[info exists ::env(FLAT_MAX_UNANNOTATED)]} { set max_unannotated $::env(FLAT_MAX_UNANNOTATED) }
set out [open $reports/unannotated.txt w]
foreach item $unannotated { puts $out $item }
close $out
if {[llength $unannotated] > $max_unannotated} {
  stop "[llength $unannotated] loaded drivers without parasitics (limit $max_unannotated), first [lindex $unannotated 0]"
}

# CONSTRAINTS
# The SDC places its port delays at the mean register clock arrival, which it
# measures only once the tree is declared built.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} error]} { stop "read_sdc $::env(FLAT_SDC): $error" }
set_propagated_clock [all_clocks]

# set_load in the SDC is not seen on nets already annotated, so the top's
# SPEF, which holds every port net, is read again. The slices' SPEF follow
# it again, since the top's alone drops the slice's half of every boundary net
# (a slice's clock input read 18 ps early at FF).
if {[catch {read_spef $::env(TOP_SPEF)} error]} { stop "read_spef $::env(TOP_SPEF) again: $error" }
foreach slice $slices {
  if {[catch {read_spef -path $slice $::env(SLICE_SPEF)} error]} { stop "read_spef -path $slice again: $error" }
}

# SESSION SLACK
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {$setup_wns < 0} { fail "setup WNS [format %.1f $setup_wns] ps" }
if {$hold_wns < 0} { fail "hold WNS [format %.1f $hold_wns] ps" }

report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pin} -digits 1 > $reports/paths_max.txt
report_checks -path_delay min -group_path_count 20 -fields {slew cap input_pin} -digits 1 > $reports/paths_min.txt
# Unclocked registers, unconstrained endpoints, missing port delays and loops
# fail the session: a register that the mode leaves unclocked is timed nowhere.
set setup_text [capture { check_setup -verbose }]
set out [open $reports/check_setup.txt w]
puts -nonewline $out $setup_text
close $out
set setup_lines [lsearch -all -inline -not [split $setup_text \n] {}]
if {[llength $setup_lines]} {
  fail "check_setup: [llength $setup_lines] lines, first: [lindex $setup_lines 0]"
}

# CLOCK ARRIVALS
# Mean clk arrival at the top's own registers and at each slice's, with the
# measure that the SDC uses for its port budgets
if {[info commands ::clock_arrival::latencies] eq ""} { stop "the SDC did not load the clock arrival measure" }
set registers [::clock_arrival::latencies]
if {![dict exists $registers clk]} { stop "no register is clocked by clk" }
set groups [concat top $slices]
foreach group $groups { set sum($group) 0.0; set count($group) 0 }
dict for {pin corners} [dict get $registers clk] {
  if {[dict size $corners] != 1} { stop "clock arrival of [get_full_name $pin] has [dict size $corners] corners" }
  set name [get_full_name $pin]
  set middle($name) [expr {[lindex $corners 1] * 1e12}]
  set group top
  foreach slice $slices {
    if {[string match $slice/* $name]} { set group $slice }
  }
  set sum($group) [expr {$sum($group) + $middle($name)}]
  incr count($group)
}
foreach group $groups {
  if {!$count($group)} { stop "no clk register in $group" }
  set mean($group) [expr {$sum($group) / $count($group)}]
}

# SLICE PORT PATHS
# The boundary net is counted outside the slice, so an input path splits at
# the first cell inside the slice and an output path at the slice's driver.
# Inside and outside times are taken from the mean clock arrival of their own
# level, as each level times its half. The launch and capture registers are
# taken at their clock arrival midway between early and late, so that the
# variation on the clock paths and the difference of the two means stay in the
# clock margin.
set outside_budget 440.0
set inside_budget 250.0
set check_budgets [expr {$mode eq "func" && $port_delay eq "max"}]

proc arrival {point} { expr {[dict get $point arrival] * 1e12} }

# Early or late clock arrival at a register against its midway arrival; zero
# for a port or a clock gate, which the measure leaves out
proc variation {clock_path} {
  if {![llength $clock_path]} { return 0.0 }
  set point [lindex $clock_path end]
  set name [dict get $point pin]
  if {![info exists ::middle($name)]} { incr ::unmeasured; return 0.0 }
  expr {[arrival $point] - $::middle($name)}
}

set unmeasured 0
set csv [open $reports/ports.csv w]
puts $csv "slice,pin,direction,type,slack_ps,outside_ps,inside_ps,startpoint,endpoint"
set timed 0
foreach slice $slices {
  foreach pin [get_pins $slice/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    # The clock pin is a point of the clock paths, not a port path
    if {$name eq "$slice/clk"} continue

    set text [capture { report_checks -through $pin -path_delay $port_delay -format json }]
    if {[catch {json::json2dict $text} report] || ![dict exists $report checks]} {
      stop "unparsed path report through $name"
    }
    set worst {}
    foreach check [dict get $report checks] {
      if {![llength $worst] || [dict get $check slack] < [dict get $worst slack]} { set worst $check }
    }
    if {![llength $worst]} {
      puts $csv "$slice,$name,$direction,none,,,,,"
      # Every functional port is registered on both sides, so only scan ports may be untimed
      if {$mode eq "func" && ![string match $slice/scan_* $name]} { fail "$name has no timed path" }
      continue
    }
    incr timed

    set type [dict get $worst type]
    set slack [expr {[dict get $worst slack] * 1e12}]
    set outside ""
    set inside ""
    if {$type eq "check"} {
      set points [dict get $worst source_path]
      set crossing -1
      for {set index 0} {$index < [llength $points]} {incr index} {
        set point [lindex $points $index]
        if {[dict exists $point hier_pins] && $name in [dict get $point hier_pins]} { set crossing $index; break }
      }
      if {$crossing < 1} { stop "path through $name does not show the crossing" }
      set launch_variation 0.0
      if {[dict exists $worst source_clock_path]} { set launch_variation [variation [dict get $worst source_clock_path]] }
      set capture_path [dict get $worst target_clock_path]
      set capture_clock [expr {[arrival [lindex $capture_path end]] - [variation $capture_path]}]
      set end [expr {[dict get $worst data_arrival_time] * 1e12 + [dict get $worst margin] * 1e12}]
      if {$direction eq "input"} {
        set boundary [arrival [lindex $points $crossing]]
        set outside [expr {$boundary - $launch_variation - $mean(top)}]
        set inside [expr {$end - $boundary - ($capture_clock - $mean($slice))}]
      } else {
        set boundary [arrival [lindex $points [expr {$crossing - 1}]]]
        set inside [expr {$boundary - $launch_variation - $mean($slice)}]
        set outside [expr {$end - $boundary - ($capture_clock - $mean(top))}]
      }
      set outside [format %.0f $outside]
      set inside [format %.0f $inside]
    }
    puts $csv [join [list $slice $name $direction $type [format %.1f $slack] $outside $inside \
      [dict get $worst startpoint] [dict get $worst endpoint]] ,]

    if {!$check_budgets} continue
    # In func mode a scan port's only bound is the shift period on scan_in
    # (a path delay); it carries no functional path and has no budget
    if {[string match $slice/scan_* $name]} continue
    if {$type ne "check"} {
      fail "$name: the worst path is a $type, not a register to register check"
    } elseif {$outside > $outside_budget} {
      fail "$name: $outside ps outside the slice, budget $outside_budget"
    } elseif {$inside > $inside_budget} {
      fail "$name: $inside ps inside the slice, budget $inside_budget"
    }
  }
}
close $csv
if {!$timed} { fail "no slice port has a timed path" }

# SUMMARY
set out [open $reports/summary.txt w]
puts $out "mode $mode corner $corner"
puts $out "setup_wns_ps [format %.1f $setup_wns]"
puts $out "setup_tns_ps [format %.1f $setup_tns]"
puts $out "hold_wns_ps [format %.1f $hold_wns]"
puts $out "hold_tns_ps [format %.1f $hold_tns]"
puts $out "unannotated_drivers [llength $unannotated]"
puts $out "timed_port_pins $timed"
puts $out "unmeasured_clock_pins $unmeasured"
foreach group $groups {
  puts $out "clock_mean_ps $group [format %.1f $mean($group)] registers $count($group)"
}
foreach line $failures { puts $out "FAIL $line" }
puts $out [expr {[llength $failures] ? "FLAT FAIL" : "FLAT PASS"}]
close $out

exit [expr {[llength $failures] ? 1 : 0}]
