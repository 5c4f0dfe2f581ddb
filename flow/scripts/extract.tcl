# Extraction of a routed database into a SPEF, in a session of its own
# Extraction drops the router's patches from the database that it runs on,
# so a stage that goes on to edit and route a database reads its
# parasitics from a SPEF written here.
source flow/scripts/load.tcl
source flow/scripts/net_names.tcl
read_db $::env(EXTRACT_DB)
escape_stray_slashes [ord::get_db_block]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
