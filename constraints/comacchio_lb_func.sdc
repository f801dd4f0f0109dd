# CLOCKS
create_clock -name clk -period 840 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The map SRAMs have only a typical view, so they take twice the on-chip variation
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
set_case_analysis 0 [get_ports scan_en] ;# scan shift is off, so every flip-flop takes its functional input
set_case_analysis 0 [get_ports test_mode] ;# the reset synchronizers, not the raw reset pins, drive the logic

# DRIVERS AND LOADS
# Left out while the flow writes the top's timing views (LB_TIMING_VIEWS),
# since write_timing_model would fold each driver into the arcs
if {![info exists ::env(LB_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Header in and result out on clk
set_input_delay {*}$core -max 336 [get_ports hdr_*]
set_input_delay {*}$core -min 0 [get_ports hdr_*]
set_output_delay {*}$core -max 546 [get_ports res_*]
set_output_delay {*}$core -min 0 [get_ports res_*]

# AHB-Lite on hclk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

set_input_delay {*}$bus -max 1250 $ahb_inputs
set_input_delay {*}$bus -min 0 $ahb_inputs
set_output_delay {*}$bus -max 1250 $ahb_outputs
set_output_delay {*}$bus -min 0 $ahb_outputs

# Scan chains 0 to 19 run on clk, chain 20 on hclk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_out {*}[get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core -max 420 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 420 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$bus -max 1250 [get_ports {scan_in[20]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$bus -max 1250 [get_ports {scan_out[20]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[20]}]

# With scan_en held low nothing samples scan_in, and scan_out only shows a
# functional flip-flop that the tester ignores; both are timed in shift mode.
# Here scan_in is bounded at one shift period, so that the chains' first
# scan inputs stay constrained endpoints (cut, they were the 21 unconstrained
# endpoints that flat timing's check_setup found), and its hold is cut.
# scan_out is cut. The delays above give the ports their clock.
set_max_delay 10000 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# RESETS
# rst_n and hresetn are asynchronous and reach only the first stage of their
# reset synchronizers. Each wire is bounded at one period of its own clock,
# from an input delay of 0 on that clock: without one the bound timed
# nothing, and check_setup found both ports and both first stages
# unconstrained. Hold has no meaning for an asynchronous input sampled by a
# synchronizer and is cut.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay 840 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# CLOCK DOMAIN CROSSINGS
# Every path between clk and hclk ends on the first stage of an lb_sync or on a
# register that takes handshake payload held stable meanwhile. Each is bounded
# at one clk period without clock latency, so the payload settles before its
# synchronized request or acknowledge selects it. Hold has no meaning between
# the two clocks and is cut.
set_max_delay 840 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# SLICE BOUNDARY
# Paths into and out of the slices are held 125 ps short of the period
# (840 - 125 = 715). The slice's views carry its own half, so the two halves
# together stay within 690 ps, and with the slice at its 250 ps budget the top's
# half is held to 440 ps. Flat timing keeps the 125 ps for the clock paths that
# neither level sees alone.
set_max_delay 715 -from [get_clocks clk] -to [get_pins {u_slice*/rst_n u_slice*/req_* u_slice*/map_* u_slice*/cfg_*}]
set_max_delay 715 -through [get_pins {u_slice*/rsp_* u_slice*/evt_*}] -to [get_clocks clk]
