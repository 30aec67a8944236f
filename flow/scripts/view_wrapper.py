#!/usr/bin/env python3
# Wrapper around the block's Liberty view

import re
import sys

netlist, target = sys.argv[1], sys.argv[2]

# Take the ports from the netlist's module header
with open(netlist) as source:
    header = source.read(1 << 20).split("\n wire", 1)[0]
ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)
if not ports:
    sys.exit(f"view_wrapper: FAIL no ports in {netlist}")

# Instantiate the block with every port brought out under its own name
with open(target, "w") as verilog:
    verilog.write("module wrapper (" + ", ".join(name for _, _, name in ports) + ");\n")
    for direction, width, name in ports:
        verilog.write(f"  {direction} {width} {name};\n")
    verilog.write("  aldabra_usx u_block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");\n")
    verilog.write("endmodule\n")
print(f"view_wrapper: {len(ports)} ports written to {target}")
