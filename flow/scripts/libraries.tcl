source $::env(FLOW_DIR)/scripts/procs.tcl

# LIBERTY BY CORNER
# The kit's fast and slow views of a few RVT cells disagree on arcs (STA-1111).
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
set early_views [expr {[info exists ::env(EARLY_VIEWS)] ? $::env(EARLY_VIEWS) : ""}]
read_corner_liberty slow $::env(LIBS_SLOW) $early_views
read_corner_liberty fast $::env(LIBS_FAST) $early_views
