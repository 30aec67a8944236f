# Chip-level antenna test of the abstract

set_thread_count 2
set out $::env(ANTENNA_OUT)
set expect $::env(ANTENNA_EXPECT)
if {$expect ni {violation clean}} {
  error "antenna-top: ANTENNA_EXPECT must be violation or clean, not '$expect'"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
set here [file dirname [info script]]
file mkdir $out

# Read the kit and the abstract
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_lef $::env(ANTENNA_LEF)
read_verilog $here/antenna_top.v
link_design antenna_top
puts "antenna-top: $::env(ANTENNA_LEF) read, expecting $expect on u_block/dl_in\[34\]"

# Place the block on a multiple of 3.36 um, so that its pins stay on the chip's tracks, and
# the driver 400 um west of dl_in[34]
initialize_floorplan -die_area {0 0 1880 2060} -core_area {10 10 1870 2050} -site CoreSite
make_tracks
place_inst -name u_block -location {500.64 20.16} -orientation R0 -status FIRM
place_inst -name driver -location {96 62.92} -orientation R0 -status FIRM
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc obstruct {layers x1 y1 x2 y2} {
  global block dbu
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  }
}

# Block Metal1 to Metal4 around the driver and Metal4 and Metal5 over the last 300 um before
# the block. A wire that reaches the driver on Metal3 or below picks up the driver's diffusion
# (1.41 um2), which raises the kit's limit to 28,272 and hides the block's gate, so the wire
# must leave the driver on Metal5 and come down to reach the pin on Metal3.
set lower {Metal1 Metal2 Metal3 Metal4}
obstruct $lower 60 0 140 50
obstruct $lower 60 80 140 2060
obstruct $lower 60 50 90 80
obstruct $lower 110 50 140 80
obstruct {Metal4 Metal5} 200 0 500 2060

# Route the one net
set_routing_layers -signal Metal2-Metal5
global_route -critical_nets_percentage 0
detailed_route -droute_end_iter 10 -output_drc $out/route_drc.rpt -verbose 0
if {[[$block findNet {downlink[34]}] getWire] eq "NULL"} {
  error "antenna-top: FAIL net downlink\[34\] was not routed"
}
report_wire_length -net {downlink[34]} -detailed_route -verbose
write_def $out/antenna_top.def

# Check the antennas and read the block pin's results from the report
file delete -force $out/antenna.rpt
check_antennas -report_file $out/antenna.rpt -verbose
set net_seen 0
set violations 0
set net ""
set pin ""
set layer ""
set report [open $out/antenna.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {^Net: (\S+)} $line -> net]} {
    set pin ""
    if {$net eq {downlink[34]}} {
      set net_seen 1
    }
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
  } elseif {[regexp {Cumulative area ratio:\s+(\S+)} $line -> ratio]} {
  } elseif {[regexp {Required ratio:\s+(\S+) \(Cumulative area\) \(VIOLATED\)} $line -> limit]} {
    if {$net eq {downlink[34]} && $pin eq {u_block/dl_in[34]}} {
      puts "antenna-top: u_block/dl_in\[34\] $layer cumulative ratio $ratio over $limit"
      incr violations
    }
  } elseif {[string match "*(VIOLATED)*" $line] && $net eq {downlink[34]} && $pin eq {u_block/dl_in[34]}} {
    puts "antenna-top: u_block/dl_in\[34\] $layer [string trim $line]"
    incr violations
  }
}
close $report

# Judge the run
if {!$net_seen} {
  error "antenna-top: FAIL the report has no entry for net downlink\[34\]"
}
if {$expect eq "violation" && $violations == 0} {
  error "antenna-top: FAIL no antenna violation reported on u_block/dl_in\[34\]"
}
if {$expect eq "clean" && $violations > 0} {
  error "antenna-top: FAIL $violations antenna violations reported on u_block/dl_in\[34\]"
}
puts "antenna-top: PASS $violations violations on u_block/dl_in\[34\], as expected ($expect)"
