# Liberty views against flat timing

import argparse
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder of one revision's built views")
parser.add_argument("--odb", required=True)
parser.add_argument("--corners", default="slow typical fast")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_views.tcl")
UNTIMED = 1e20

# Clock ports carry the block's internal paths, and the mode ports are held by case analysis
SKIPPED = {"clk", "axi_aclk", "scan_en", "test_mode"}


def fail(message):
    print(f"compare: FAIL {message}")
    sys.exit(1)


# Wrap the view in a top module with the block's own ports
netlist = os.path.join(arguments.views, "aldabra_usx.v")
with open(netlist) as source:
    header = source.read(1 << 20)
ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.split("\n wire", 1)[0], re.M)
if not ports:
    fail(f"no ports in {netlist}")
wrapper = os.path.join(arguments.out, "wrapper.v")
with open(wrapper, "w") as verilog:
    verilog.write("module wrapper (" + ", ".join(name for _, _, name in ports) + ");\n")
    for direction, width, name in ports:
        verilog.write(f"  {direction} {width} {name};\n")
    verilog.write("  aldabra_usx u_block (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");\n")
    verilog.write("endmodule\n")
print(f"compare: wrapper with {len(ports)} ports written")


def slack(mode, corner):
    path = os.path.join(arguments.out, f"{mode}_{corner}.txt")
    for name in [f"{corner.upper()}_LIB_FILES", "TECH_LEF", "SC_LEF"]:
        if name not in os.environ:
            fail(f"{name} is not set, run this through make views-compare")
    environment = dict(os.environ, MODE=mode, CORNER=corner,
                       CORNER_LIBS=os.environ[f"{corner.upper()}_LIB_FILES"],
                       VIEWS_ODB=arguments.odb, CORNER_SPEF=os.path.join(arguments.views, f"aldabra_usx_{corner}.spef"),
                       VIEW_LIB=os.path.join(arguments.views, f"aldabra_usx_{corner}.lib"),
                       VIEW_LEFS=" ".join([os.environ["TECH_LEF"], os.environ["SC_LEF"],
                                           os.path.join(arguments.views, "aldabra_usx.lef")]),
                       WRAPPER=wrapper, WRAPPER_TOP="wrapper", SLACK_OUT=path)
    run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", script], env=environment,
                         capture_output=True, text=True)
    with open(os.path.join(arguments.out, f"{mode}_{corner}.log"), "w") as log:
        log.write(run.stdout + run.stderr)
    if run.returncode or not os.path.exists(path):
        fail(f"{mode} run at the {corner} corner failed, see its log in {arguments.out}")
    figures = {}
    for line in open(path):
        name, setup, hold = line.split()
        figures[name] = (float(setup), float(hold))
    return figures


# Compare each port's slack, view less flat
directions = {name: direction for direction, _, name in ports}
problems = []
print(f"{'corner':8s} {'check':6s} {'ports':7s} {'view less flat, inputs':>24s} {'outputs':>18s}")
for corner in arguments.corners.split():
    flat, view = slack("flat", corner), slack("view", corner)
    for index, check in enumerate(["setup", "hold"]):
        ranges = {"input": [], "output": []}
        for name, figures in flat.items():
            base = name.split("[")[0]
            if base in SKIPPED:
                continue
            flat_timed = abs(figures[index]) < UNTIMED
            view_timed = name in view and abs(view[name][index]) < UNTIMED
            if flat_timed != view_timed:
                problems.append(f"{name} {check} at {corner} is timed {'flat only' if flat_timed else 'in the view only'}")
            elif flat_timed:
                ranges[directions.get(base, "input")].append(view[name][index] - figures[index])
        cells = [f"{min(values):+.3f} to {max(values):+.3f}" if values else "none" for values in ranges.values()]
        count = sum(len(values) for values in ranges.values())
        print(f"{corner:8s} {check:6s} {count:<7d} {cells[0]:>24s} {cells[1]:>18s}")

if problems:
    fail(f"{len(problems)} port checks differ in kind, first {problems[:5]}")
print("compare: every port timed flat is timed in the views, and no other")
