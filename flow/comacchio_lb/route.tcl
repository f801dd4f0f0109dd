# The top routes its signals on M2 to M7, with the clock above the cells' pins
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
# Setup repair margin at global route that covers what top_r1 lost from
# there to the extracted routed top (repair.tcl). Hold keeps the stage's own
# 10 ps: at 20 ps, global route added 3,366 hold buffers, packed 77 to 85%
# of the 10 um bins beside the header pins, and detailed routing stood at
# 17,411 violations after three iterations and 68 minutes (runs/top_r2.rst).
set ::setup_margin_floor 40
source $::env(FLOW_DIR)/$::env(LEVEL)/repair.tcl
