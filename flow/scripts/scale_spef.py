#!/usr/bin/env python3
# SPEF capacitance scaling

import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Scale the net totals and every ground and coupling capacitance
section = None
nets = 0
with open(source) as spef, open(target, "w") as scaled:
    for line in spef:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            section = fields[0]
            if section == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                nets += 1
        elif section == "*CAP" and len(fields) in (3, 4):
            line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"]) + "\n"
        scaled.write(line)

if not nets:
    sys.exit(f"scale_spef: no nets in {source}")
print(f"scale_spef: {nets} nets, capacitance times {factor}, written {target}")
