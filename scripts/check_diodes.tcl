# Own check of the antenna diodes on a final database: every SRAM input, input port and cell
# that a port drives has a diode of its own on its net, within reach (check_diodes in
# flow/scripts/diodes.tcl). The check is then shown to fail on a bad input in the same run:
# one guarded SRAM input is moved to a new net, which must be reported, and follow_diodes must
# take the diode along so that the check passes again. The database is not written.

read_db $::env(ODB)
source [file dirname [info script]]/../flow/scripts/diodes.tcl
check_diodes

set block [ord::get_db_block]
set probe ""
foreach inst [$block getInsts] {
    if {![is_diode $inst]} continue
    set property [odb::dbStringProperty_find $inst $::diode_property]
    if {$property eq "NULL" || [string match "port *" [$property getValue]]} continue
    set term [diode_target_term $inst]
    if {$term ne "" && $term ne "NULL" && [[[$term getInst] getMaster] isBlock]} {
        set probe $inst
        break
    }
}
if {$probe eq ""} {
    error "check-diodes: FAIL no diode guards an SRAM input"
}
set term [diode_target_term $probe]
$term disconnect
$term connect [odb::dbNet_create $block check_diodes_probe]
if {![catch {check_diodes} message]} {
    error "check-diodes: FAIL the check passed with [$probe getName]'s pin moved to a new net"
}
puts "check-diodes: bad input reported as expected: $message"
if {[follow_diodes] != 1} {
    error "check-diodes: FAIL follow_diodes did not move exactly one diode"
}
check_diodes
puts "check-diodes: PASS"
