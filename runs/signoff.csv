name,figure,value
comacchio_lb,bench_latency_cycles,11
comacchio_lb,bench_throughput_mpps,1190.48
comacchio_lb,cell_area_um2,2854.4
comacchio_lb,core_area_um2,121390
comacchio_lb,die_area_um2,124851
comacchio_lb,excepted_endpoints,11445
comacchio_lb,exceptions,21
comacchio_lb,hold_slack_ns,0.00766
comacchio_lb,max_delays_ns,14.055
comacchio_lb,period_ns,0.84
comacchio_lb,power_mw,141.708
comacchio_lb,setup_slack_ns,0.007068
comacchio_lb,synth_cells,12523
comacchio_lb,timed_endpoints,19436
comacchio_lb,wire_length_um,303878
lb_slice,bench_latency_cycles,11
lb_slice,bench_throughput_mpps,1190.48
lb_slice,cell_area_um2,4264.62
lb_slice,core_area_um2,18517.8
lb_slice,die_area_um2,19712.2
lb_slice,excepted_endpoints,0
lb_slice,exceptions,1
lb_slice,hold_slack_ns,0.002912
lb_slice,period_ns,0.84
lb_slice,power_mw,28.9918
lb_slice,setup_slack_ns,0.002031
lb_slice,synth_cells,24655
lb_slice,timed_endpoints,27035
lb_slice,wire_length_um,338643
