# The top routes its signals on M2 to M7, with the clock above the cells' pins
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
# Repair margins at global route that cover what top_r1 lost from there to
# the extracted routed top (repair.tcl)
set ::setup_margin_floor 40
set ::hold_margin_floor 20
source $::env(FLOW_DIR)/$::env(LEVEL)/repair.tcl
