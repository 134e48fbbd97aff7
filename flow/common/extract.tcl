# Parasitics of a routed database, written as SPEF in a session of their own, because
# extraction changes the router's patches in the database it runs on
source flow/common/open.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
