#!/usr/bin/env python3
# Antenna data of an abstract

import math
import re
import sys

STATEMENT = re.compile(r"^\s*(ANTENNA\w+)\s+(.*?)\s*;\s*$")
VALUE = re.compile(r"^(\S+)(?:\s+LAYER\s+(\S+))?$")
MODELS = ("OXIDE1", "OXIDE2", "OXIDE3", "OXIDE4")

if len(sys.argv) != 2:
    sys.exit("usage: check_lef_antenna.py LEF")
path = sys.argv[1]
try:
    with open(path) as lef:
        text = lef.read()
except OSError as error:
    print(f"check_lef_antenna: FAIL cannot read {path}: {error.strerror}")
    sys.exit(1)

macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
if not macros:
    print(f"check_lef_antenna: FAIL no MACRO in {path}")
    sys.exit(1)

# Read the antenna statements of every signal pin
faults = []
signal_pins = 0
gate_areas = []
diffusion_areas = []
for macro, body in macros:
    pins = re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M)
    for name, pin in pins:
        use = re.search(r"^\s*USE (\w+)\s*;", pin, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        found = {"ANTENNAGATEAREA": [], "ANTENNADIFFAREA": [], "ANTENNAPARTIALMETALAREA": []}
        problems = []
        for line in pin.splitlines():
            if "ANTENNA" not in line:
                continue
            statement = STATEMENT.match(line)
            if not statement:
                problems.append(f"unreadable line '{line.strip()}'")
                continue
            keyword, argument = statement.groups()
            if keyword == "ANTENNAMODEL":
                if argument not in MODELS:
                    problems.append(f"unknown model '{argument}'")
                continue
            value = VALUE.match(argument)
            try:
                number = float(value.group(1)) if value else None
            except ValueError:
                number = None
            if number is None or not math.isfinite(number) or number < 0:
                problems.append(f"{keyword} value '{argument}' is not a number of zero or more")
                continue
            if keyword == "ANTENNAPARTIALMETALAREA" and not value.group(2):
                problems.append("ANTENNAPARTIALMETALAREA without a LAYER")
                continue
            if keyword in found:
                found[keyword].append(number)
        for keyword, values in found.items():
            if not values:
                problems.append(f"no {keyword}")
        if problems:
            faults.append(f"{macro} {name}: {', '.join(problems)}")
            continue
        gate_areas.append(sum(found["ANTENNAGATEAREA"]))
        diffusion_areas.append(sum(found["ANTENNADIFFAREA"]))

# Report
if signal_pins == 0:
    print(f"check_lef_antenna: FAIL no signal pin in {path}")
    sys.exit(1)
for fault in faults:
    print(f"check_lef_antenna: {fault}")
if faults:
    print(f"check_lef_antenna: FAIL {len(faults)} of {signal_pins} signal pins in {path} have missing or unreadable antenna data")
    sys.exit(1)
print(f"check_lef_antenna: {signal_pins} signal pins of {len(macros)} macro(s) carry gate, diffusion and metal areas, "
      f"{sum(area > 0 for area in gate_areas)} with gate area (largest {max(gate_areas):.4f} um2), "
      f"{sum(area > 0 for area in diffusion_areas)} with diffusion area (largest {max(diffusion_areas):.4f} um2)")
print(f"check_lef_antenna: PASS {path}")
