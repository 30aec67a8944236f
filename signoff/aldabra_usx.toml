# Aldabra-USX sign-off configuration, revision A

include = "signoff/aldabra_usx.limits.toml"
design = "design.json"
patience = 4

# axi_aclk is divided from clk outside the block, rising edges aligned
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/flow/synth/aldabra_usx.v"
odb = "build/flow/final/aldabra_usx.odb"
gds = "build/flow/final/aldabra_usx.gds"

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
