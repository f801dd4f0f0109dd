# WIRES OF A ROUTED DATABASE
# First session of the stages that judge a routed database on its extracted
# wires (flow/lb_slice/eco_vt.tcl and the top's repeater, port register and
# hold stages): the database ECO_INPUT extracted as the sign-off extracts it,
# into ECO_SPEF.
# The stage's own session reads that file and never extracts: extraction
# drops the detailed router's patches from the wires in memory, after which
# the router finds the nets that it does not route broken.
source $::env(FLOW_DIR)/scripts/libraries.tcl
read_db $::env(RESULT_DIR)/$::env(ECO_INPUT)
set spef_file $::env(RESULT_DIR)/$::env(ECO_SPEF)
source $::env(FLOW_DIR)/scripts/extraction.tcl
# The constraints after the wires, as the sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators
