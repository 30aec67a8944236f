#!/usr/bin/env python3
# Liberty views against flat timing

import argparse
import concurrent.futures
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, help="folder of one revision's built views")
parser.add_argument("--odb", required=True)
parser.add_argument("--wrapper", required=True)
parser.add_argument("--corners", default="slow typical fast")
parser.add_argument("--modes", default="func shift")
parser.add_argument("--limit", type=float, default=0.001, help="largest optimism allowed, ns")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
script = os.path.join(root, "flow", "scripts", "port_timing.tcl")
UNTIMED = 1e20

# Drives at which each pair is compared: transitions a quarter of the way between the tables'
# own, the far corner of the tables, and each buffer of the kit as the driver of every input
CONDITIONS = ("0.0125:0.0375 0.0375:0.0125 0.1625:0.325 0.325:0.1625 0.625:0.7750 0.775:0.625 "
              "1.3:1.9 1.9:1.3 2.5:2.5 sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16")
NOMINAL = "sg13g2_buf_4"

# Clock ports carry the block's internal paths, and the mode ports are static
STATIC = {"func": {"clk", "axi_aclk", "scan_en", "test_mode", "VDD", "VSS"},
          "shift": {"clk", "axi_aclk", "test_mode", "VDD", "VSS"}}
CHECKS = [("setup", "rise"), ("setup", "fall"), ("hold", "rise"), ("hold", "fall")]


def fail(message):
    print(f"compare: FAIL {message}")
    sys.exit(1)


for name in ["TECH_LEF", "SC_LEF", "VIEWS_THREADS"] + [f"{corner.upper()}_LIB_FILES" for corner in
                                                        arguments.corners.split()]:
    if name not in os.environ:
        fail(f"{name} is not set, run this through make views-compare")


def run(source, mode, corner):
    path = os.path.join(arguments.out, f"{source}_{mode}_{corner}.txt")
    environment = dict(os.environ, SOURCE=source, MODE=mode, CORNER=corner, CONDITIONS=CONDITIONS,
                       CORNER_LIBS=os.environ[f"{corner.upper()}_LIB_FILES"], SLACK_OUT=path)
    if source == "flat":
        environment.update(VIEWS_ODB=arguments.odb,
                           CORNER_SPEF=os.path.join(arguments.views, f"aldabra_usx_{corner}.spef"))
    else:
        environment.update(VIEW_LIB=os.path.join(arguments.views, f"aldabra_usx_{mode}_{corner}_max.lib"),
                           VIEW_MIN_LIB=os.path.join(arguments.views, f"aldabra_usx_{mode}_{corner}_min.lib"),
                           VIEW_LEFS=" ".join([os.environ["TECH_LEF"], os.environ["SC_LEF"],
                                               os.path.join(arguments.views, "aldabra_usx.lef")]),
                           WRAPPER=arguments.wrapper)
        for name in ["VIEW_LIB", "VIEW_MIN_LIB"]:
            if not os.path.exists(environment[name]):
                return None, f"no view {environment[name]}"
    if os.path.exists(path):
        os.remove(path)
    result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", os.environ["VIEWS_THREADS"], script],
                            env=environment, capture_output=True, text=True)
    with open(os.path.join(arguments.out, f"{source}_{mode}_{corner}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode or not os.path.exists(path):
        return None, f"{source} {mode} at the {corner} corner failed, see its log in {arguments.out}"
    figures = {}
    for line in open(path):
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            return None, f"unparsed line in {path}: {line.strip()}"
        figures[(fields[0], fields[1])] = [float(value) for value in fields[2:]]
    expected = len(CONDITIONS.split())
    if len({condition for condition, _ in figures}) != expected:
        return None, f"{path} lacks some of the {expected} conditions"
    return figures, None


# Time both sides of every corner and mode, a few sessions at a time
pairs = [(mode, corner) for mode in arguments.modes.split() for corner in arguments.corners.split()]
jobs = [(source, mode, corner) for mode, corner in pairs for source in ("flat", "view")]
print(f"compare: {len(jobs)} timing sessions, {arguments.jobs} at a time")
with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    results = dict(zip(jobs, pool.map(lambda job: run(*job), jobs)))
errors = [error for _, error in results.values() if error]
if errors:
    fail("; ".join(errors))

# Compare each port, view less flat, so that a positive figure is optimism in the view
directions = {}
with open(arguments.wrapper) as wrapper:
    for line in wrapper:
        fields = line.replace(";", " ").split()
        if fields and fields[0] in ("input", "output"):
            directions[fields[-1]] = fields[0]
problems, summary = [], []
print(f"{'mode':6s} {'corner':8s} {'pairs':>6s} {'optimism':>9s} {'pessimism':>10s} {'at driver':>10s}  worst port")
for mode, corner in pairs:
    flat, view = results[("flat", mode, corner)][0], results[("view", mode, corner)][0]
    optimism, pessimism, nominal, compared = -1.0, 0.0, 0.0, 0
    worst = ("", "")
    for (condition, port), flat_figures in flat.items():
        if port.split("[")[0] in STATIC[mode]:
            continue
        view_figures = view.get((condition, port))
        if view_figures is None:
            problems.append(f"{port} is missing from the {mode} view at {corner}")
            continue
        for index, (check, edge) in enumerate(CHECKS):
            flat_timed = abs(flat_figures[index]) < UNTIMED
            view_timed = abs(view_figures[index]) < UNTIMED
            if flat_timed != view_timed:
                problems.append(f"{port} {check} {edge} in {mode} at {corner} ({condition}) is timed "
                                f"{'flat only' if flat_timed else 'in the view only'}")
                continue
            if not flat_timed:
                continue
            excess = view_figures[index] - flat_figures[index]
            compared += 1
            if excess > optimism:
                optimism, worst = excess, (port, f"{check} {edge} at {condition}")
            pessimism = max(pessimism, -excess)
            if condition == NOMINAL:
                nominal = max(nominal, -excess)
            if excess > arguments.limit:
                problems.append(f"{port} {check} {edge} in {mode} at {corner} ({condition}) is "
                                f"{excess * 1000:.1f} ps optimistic")
    if not compared:
        problems.append(f"nothing compared in {mode} at {corner}")
    print(f"{mode:6s} {corner:8s} {compared:6d} {optimism:+9.4f} {pessimism:10.4f} {nominal:10.4f}  "
          f"{worst[0]} {worst[1]}")
    summary.append({"mode": mode, "corner": corner, "compared": compared, "optimism_ns": round(optimism, 5),
                    "pessimism_ns": round(pessimism, 5), "pessimism_at_driver_ns": round(nominal, 5),
                    "worst": " ".join(worst)})
with open(os.path.join(arguments.out, "summary.json"), "w") as handle:
    json.dump(summary, handle, indent=1)

# Check the abstract's antenna data
lef = os.path.join(arguments.views, "aldabra_usx.lef")
antenna = subprocess.run([sys.executable, os.path.join(root, "scripts", "check_lef_antenna.py"), lef],
                         capture_output=True, text=True)
print(antenna.stdout.strip())
if antenna.returncode:
    problems.append(f"antenna data incomplete in {lef}: {antenna.stdout.strip()[-300:]}")

if problems:
    for problem in problems[:20]:
        print(f"compare: {problem}")
    fail(f"{len(problems)} problems, {len(problems) - min(len(problems), 20)} not printed")
print(f"compare: every port of every mode and corner timed on both sides, none optimistic by more "
      f"than {arguments.limit * 1000:.0f} ps, and every signal pin of the abstract carries antenna data")
