# The technology LEF gives the cuts no resistance. The values are the
# platform's via resistances in ohms, with V9 taken as V8.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Timing does not see the extracted wires until they are read back, and
# without them the slice's clock latency read 106 ps short.
write_spef $spef_file
read_extracted_wires $spef_file
