# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The map SRAMs have only a typical view, so they take twice the on-chip variation
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
# scan_en is timed as an input and not held at 1: OpenSTA passes no clock
# through an ICG whose test enable is constant, which would leave every gated
# register unclocked in this mode.
set_case_analysis 1 [get_ports test_mode] ;# the reset pins drive the logic directly, past their synchronizers

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival hclk]

# Scan chains 0 to 19 run on clk, chain 20 on hclk
set core_inputs [get_ports {rst_n hdr_*}]
set core_outputs [get_ports res_*]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set bus_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready scan_in[20]}]
set bus_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[20]}]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$bus -max 4000 $bus_inputs
set_input_delay {*}$bus -min 0 $bus_inputs
set_output_delay {*}$bus -max 4000 $bus_outputs
set_output_delay {*}$bus -min 0 $bus_outputs

# scan_en reaches the registers and clock gates of both domains, so it is timed
# from each clock, and the bound below replaces the crossing bound for it.
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$bus -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$bus -min 0 -add_delay [get_ports scan_en]

# CLOCK DOMAIN CROSSINGS
# No chain crosses between clk and hclk, so the only paths between them are the
# functional crossings. They keep the bounds of functional mode, and hold
# between the two trees is cut as there.
set_max_delay 840 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay 840 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# scan_en against the other domain's clock: as slow as against its own, one
# shift period (10 ns) from the launching edge with the 4 ns input delay
# included. The bound covers scan_en's paths into its own domain as well.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks clk]
