# LIBERTY BY CORNER
# The kit's fast and slow views of a few RVT cells disagree on arcs (STA-1111).
suppress_message STA 1212
suppress_message STA 1111
# A block's view with an early twin (NAME_early.lib in EARLY_VIEWS) times
# setup, and the twin hold.
define_corners slow fast
set early_views [expr {[info exists ::env(EARLY_VIEWS)] ? $::env(EARLY_VIEWS) : ""}]
foreach corner {slow fast} libs [list $::env(LIBS_SLOW) $::env(LIBS_FAST)] {
  foreach lib $libs {
    set twin [file rootname $lib]_early.lib
    if {$twin in $early_views} {
      read_liberty -corner $corner -max $lib
      read_liberty -corner $corner -min $twin
    } else {
      read_liberty -corner $corner $lib
    }
  }
}
