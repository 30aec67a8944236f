# Timing of one mode at one corner

# Time each corner alone, as sign-off does. With both corners in one session, a generated
# latency can mix them.
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $::env(ECO_ODB)

# Read the parasitics before the constraints, since the port delays refer to the registers'
# mean clock arrival, and again after them, since the timer keeps the reduced nets that
# it built before the constraints set the port loads
set spef [file rootname $::env(ECO_SPEF)]_$corner.spef
read_spef -corner $corner $spef
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
read_spef -corner $corner $spef
puts [format "route_eco %s %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $mode $corner \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]

# Write each failing endpoint and each pin over a design rule limit, with its slack
set rows {}
foreach {check delay} {setup max hold min} {
    foreach path [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000 \
        -endpoint_path_count 1] {
        lappend rows [list $check [get_full_name [get_property $path endpoint]] [get_property $path slack]]
    }
}
foreach check {max_slew max_capacitance max_fanout} {
    utl::redirectStringBegin
    report_check_types -$check -violators -digits 4
    foreach line [split [utl::redirectStringEnd] \n] {
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)?\s*\(VIOLATED\)} $line -> pin limit value slack]} {
            # The fanout report leaves the slack column empty, so the limit less the fanout stands in
            if {$slack eq ""} {
                set slack [expr {$limit - $value}]
            }
            lappend rows [list $check $pin $slack]
        }
    }
}
# Rules that the violator report leaves out
source [file dirname [info script]]/eco_rules.tcl
foreach {check violators} {macro_load macro_load_violators clock_slew clock_slew_violators} {
    foreach row [$violators] {
        lappend rows [list $check {*}$row]
    }
}
set file [open $::env(ECO_ROWS) w]
foreach row $rows {
    puts $file $row
}
close $file
puts "route_eco $mode $corner: [llength $rows] violations"
