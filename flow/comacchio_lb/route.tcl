# The top routes its signals on M2 to M7, with the clock above the cells' pins
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
source $::env(FLOW_DIR)/$::env(LEVEL)/repair.tcl
