# =============================================================================
# extract.tcl
# Parasitics of a routed database, in a session of its own
# =============================================================================

# Extraction drops the router's patches from the database in memory, so a
# stage that goes on to route runs it here and reads the SPEF back.
source flow/common/kit.tcl
set_thread_count $::env(THREADS)
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [kit_dir]/rcx_patterns.rules
write_spef $::env(SPEF)
