source [file join [file dirname [info script]] comacchio_lb_func.sdc]

# SLICE BOUNDARY
# The top's 715 ps bounds on slice port paths hold only the top's half, while
# the slice is a macro whose Liberty view carries the other half. With the
# slices expanded the first bound names pins that end no path, and the second
# would take 125 ps from whole register to register paths. Both are removed,
# so every slice port path is timed against the clock period.
unset_path_exceptions -from [get_clocks clk] -to [get_pins {u_slice*/rst_n u_slice*/req_* u_slice*/map_* u_slice*/cfg_*}]
unset_path_exceptions -through [get_pins {u_slice*/rsp_* u_slice*/evt_*}] -to [get_clocks clk]
