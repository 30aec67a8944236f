# Liberty view of one corner and mode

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
puts [format "views: %s %s, setup WNS %.3f ns, hold WNS %.3f ns" $::env(MODE) $corner \
    [worst_slack -max] [worst_slack -min]]

write_timing_model -library_name ${name}_$::env(MODE)_$corner $::env(VIEWS_OUT)
puts "views: $::env(VIEWS_OUT) written"

# Record the leakage of the corner, for the view's cell
set leakage [lindex [sta::design_power [sta::cmd_scene]] 2]
set out [open $::env(LEAKAGE_OUT) w]
puts $out "leakage_w $leakage"
close $out
puts [format "views: %s leakage %.4g mW" $corner [expr {$leakage * 1e3}]]
