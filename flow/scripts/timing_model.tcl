# Liberty view of one corner

set_thread_count $::env(VIEWS_THREADS)
set corner $::env(CORNER)
set name $::env(DESIGN_NAME)

# Load this corner alone. With several loaded, every view gets the slow corner's clock to output.
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(VIEWS_ODB)

# Read the SDC before the parasitics, or its output loads are timed without them
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
read_spef -corner $corner $::env(CORNER_SPEF)
puts [format "views: %s corner, setup WNS %.3f ns, hold WNS %.3f ns" $corner \
    [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name ${name}_$corner $::env(VIEWS_OUT)
puts "views: $::env(VIEWS_OUT) written"
