# Scan flops

source [file dirname [info script]]/common.tcl
load_stage 2_3_pins

# Swap every flop for its scan twin. This must come before the power grid, after which
# scan_replace crashes on this kit.
scan_replace

set flops 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        if {[$inst findITerm SCD] eq "NULL"} {
            error "scan: [$inst getName] is still a plain flop"
        }
        incr flops
    }
}
puts "scan: $flops scan flops"

save_stage 2_4_scan_replace
