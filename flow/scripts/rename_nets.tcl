read_db $::env(RESULT_DIR)/6_route.odb

# A net named like an instance makes OpenSTA's SPEF reader take the net's
# nodes for that instance's pins, and the net loses its parasitics.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Renamed $renamed nets"
write_db $::env(RESULT_DIR)/6_eco.odb
