# CLOCK
create_clock -name clk -period 840 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The table SRAM has only a typical view, so it takes twice the on-chip variation
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# MODE
set_case_analysis 0 [get_ports scan_en] ;# scan shift is off, so every flip-flop takes its functional input

# DRIVERS AND LOADS
# write_timing_model folds a port's driver into the arcs of the view: the
# clock's into every arc, an input's into its setup and hold. The top then
# times its own drivers again, so the views are written without any. The flow
# sets LB_TIMING_VIEWS while it writes them, and sign-off never does.
if {![info exists ::env(LB_TIMING_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4.0 [all_outputs]

# PORT BUDGETS
# Each slice port path has 840 ps. The top takes 440 ps outside the slice and
# the slice 250 ps inside, which leaves 125 ps for the clock paths that only
# flat timing sees. The slice therefore times its ports with 565 ps outside
# (840 - 25 - 250), so that its own half can never grow into that margin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

set west_inputs [get_ports {rst_n req_* map_* cfg_*}]
set east_outputs [get_ports {rsp_* evt_*}]

set_input_delay {*}$core -max 565 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs
set_output_delay {*}$core -max 565 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# Scan ports keep the same budget, so that the views carry arcs for the top's shift mode
set_input_delay {*}$core -max 565 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 565 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
