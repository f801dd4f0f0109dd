# Hold repair of the top needs more buffers than the resizer's default cap
# of 20% of the instances: with the registers 650 ps down the tree, each of
# the 529 header inputs takes 60 to 120 ps of hold buffering against the
# reference register, whose common clock path gets no pessimism removal.
if {[info commands repair_timing_capped] eq ""} {
  rename repair_timing repair_timing_capped
  proc repair_timing {args} {
    if {"-hold" in $args} {
      lappend args -max_buffer_percent 60
    }
    repair_timing_capped {*}$args
  }
}
