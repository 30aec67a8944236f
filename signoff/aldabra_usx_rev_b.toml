# Aldabra-USX sign-off configuration, revision B (ECO A and ECO B)

# Revision A's limits, unchanged, and its IR-drop feed points
include = ["signoff/aldabra_usx.limits.toml", "signoff/power_sources.toml"]
name = "aldabra_usx-rev_b"
design = "eco/rev_b/design.json"
patience = 4

related_clocks = [["clk", "axi_aclk"]]

# The frozen start is revision A's routed database, so that the counts cover the whole
# revision. make rev-b-step passes ECO A's database instead, for ECO B's own step.
[vars]
final = "build/rev_b/final"
views = "build/views/rev_b"
start = "build/flow/final/aldabra_usx.odb"

# The RTL with both patches, resynthesized with revision A's settings, and the layout
[files]
synth = "build/rev_b/synth/aldabra_usx.v"
odb = "$final/aldabra_usx.odb"
gds = "$final/aldabra_usx.gds"

# Revision B is the next stepping, so base layers may change. The clock tree, the pins and
# the outline stay. The SRAM places are checked by the floorplan check among the own checks.
[frozen]
start = "$start"
keep = ["clock_tree", "pins", "pin_order", "outline"]
except = ["spare_squelch_*", "u_regs/fastret_seen*"]
reason = "the eight spare flops that hold FASTRET_STATUS keep their clock leaves, places and scan positions, and are renamed after the registers of the changed RTL"

# At most 1% of revision A's 70,179 placed instances may move
[[goal]]
figure = "cells_moved"
max = 701

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Reset ports
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "each reset port enters its own two-stage synchronizer, which asserts and releases at its clock's edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the reset ports control every reset during scan"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the ports exist in the RTL, outputs tied low"

# Lockup latches where a scan chain passes from clk to axi_aclk flops
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each lockup latch holds a chain's data for half a cycle where the chain changes clock, so that shift has hold margin"

# AXI responses are OKAY or SLVERR only
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (00) or SLVERR (10) and never EXOKAY or DECERR, so bit 0 of each response is always 0"

# Hand-off views of revision B, committed and rebuilt by make rev-b-views
[[rebuilt]]
committed = "views/aldabra_usx_rev_b/aldabra_usx.lef"
built = "$views/aldabra_usx.lef"

[[rebuilt]]
committed = "views/aldabra_usx_rev_b/aldabra_usx_pins.csv"
built = "$views/aldabra_usx_pins.csv"

[[rebuilt]]
committed = "views/aldabra_usx_rev_b/aldabra_usx_*.sdc"
built = "$views/aldabra_usx_*.sdc"

[[rebuilt]]
committed = "views/aldabra_usx_rev_b/aldabra_usx_*.lib"
built = "$views/aldabra_usx_*.lib"
