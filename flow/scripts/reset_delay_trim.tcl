# Reset delay trim on the routed database

set ::clock_tree_built 1
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/incremental_route.tcl
read_db $results/5_6_route_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Find the delay cells between each reset port and the cells that its repeaters drive
proc reset_delay_cells {port} {
    set found {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} continue
            if {[string match sg13g2_dlygate* $master]} {
                lappend found $inst
            }
            lappend nets [[$inst findITerm X] getNet]
        }
    }
    return $found
}

# The shift hold repair on the routed design put the longest delay cell in front of each
# reset synchronizer, where the func bound of 3.0 ns from the port then failed by 0.094 ns
# at axi_aresetn (run r09). Shift hold at the fast corner kept over 0.2 ns through those
# cells, so each is replaced by the shortest delay cell, and sign-off times both bounds.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set before [net_pins]
global_route -start_incremental
set shortest [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
set swapped 0
foreach port {rst_n axi_aresetn} {
    foreach inst [reset_delay_cells $port] {
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_dlygate4sd1_1"} continue
        $inst swapMaster $shortest
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "reset_delay_trim: $port, [$inst getName] from $master to sg13g2_dlygate4sd1_1"
        incr swapped
    }
}
if {!$swapped} {
    error "reset_delay_trim: no delay cell found behind the reset ports"
}
check_placement -verbose
reroute_changed_nets $before reset_delay_trim

save_stage 5_7_reset_delay_trim
