#!/usr/bin/env python3
# Four-state reset check in Icarus

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "xprop")
    parser.add_argument("--fault", action="store_true",
                        help="drop the reset of the sector output valid in a copy of the RTL")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Collect the RTL, as design.json lists it
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]

    # Plant the fault in a copy, to show that the check can fail
    if args.fault:
        copied = []
        for source in sources:
            target = args.out / source.name
            text = source.read_text()
            if source.name == "usx_sector_sum.sv":
                text, count = re.subn(r"(\n\s*)out_valid(\s*)<= 1'b0;", r"\1out_valid\2<= out_valid;", text, count=1)
                if count != 1:
                    sys.exit("xprop: the fault found no reset of out_valid to drop")
                print("xprop: fault planted, out_valid keeps its unknown power-up value")
            target.write_text(text)
            copied.append(target)
        sources = copied

    # Build with the kit's SRAM and cell models
    models = [
        KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    ]
    binary = args.out / "xprop.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary), "-s", "xprop_tb",
               str(ROOT / "tests" / "xprop" / "xprop_tb.sv")] + [str(path) for path in sources + models]
    print("xprop: building with Icarus")
    built = subprocess.run(command, capture_output=True, text=True)
    if built.returncode != 0:
        print(built.stdout + built.stderr)
        sys.exit("xprop: FAIL, the build failed")

    # Run and read the verdict
    print("xprop: running")
    ran = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=600)
    print(ran.stdout, end="")
    if ran.returncode != 0 or "xprop: PASS" not in ran.stdout:
        sys.exit("xprop: FAIL")


if __name__ == "__main__":
    main()
