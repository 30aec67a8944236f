# Extraction of a routed database

source [file dirname [info script]]/common.tcl
set_thread_count 4

# Extract in a session of its own, because extraction drops the router's patches from the
# database in memory
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
foreach {corner factor} $::env(RC_SCALE) {
    puts [exec python3 $scripts/scale_spef.py $::env(ECO_SPEF) [file rootname $::env(ECO_SPEF)]_$corner.spef $factor]
}
