#!/usr/bin/env python3
# Random-start reset runs

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]
CLOCK_GATE_MODEL = ROOT / "tests" / "scan" / "sg13g2_slgcp_1.v"
SEEDS = list(range(1, 41))
LONG_FILE_BYTES = 8_000_000
FAULT_FLOP = "u_route_seq/g_slot[0].g_lane[0].active_enable_q$_DFF_PN0_"
ERROR_PATTERN = re.compile(r"BENCH FAIL|ERROR|%Error|%Fatal|Assertion failed")


def log_path(work, name):
    return work / f"{name}.log"


def build_step(command, log, what, timeout):
    began = time.monotonic()
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                                  timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"random start: FAIL, {what} timed out after {timeout} s, see {log}")
    if done.returncode != 0:
        print(Path(log).read_text()[-3000:])
        sys.exit(f"random start: FAIL, {what} stopped with code {done.returncode}, see {log}")
    return time.monotonic() - began


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


# Tie the reset pin of one flop high, so that it keeps its start value through every reset
def tie_reset(netlist, instance):
    text = netlist.read_text()
    start = text.find(verilog_name(instance) + " (")
    if start < 0:
        sys.exit(f"random start: {instance} is not in the netlist")
    end = text.find(");", start)
    match = re.compile(r"\.RESET_B\((\\\S+ |[^)\s]+)\s*\)").search(text, start, end)
    if match is None:
        sys.exit(f"random start: {instance} has no RESET_B connection")
    text = text[:match.start()] + ".RESET_B(1'b1)" + text[match.end():]
    netlist.write_text(text)
    print(f"random start: fault planted, RESET_B of {instance} tied high (was {match.group(1).strip()})")


# Verilator ends with report lines of its own, each starting with a dash
def check_run(lines, returncode):
    lines = [line for line in lines if not line.startswith("- ")]
    errors = [line for line in lines if ERROR_PATTERN.search(line)]
    last = lines[-1].strip() if lines else ""
    passed = returncode == 0 and last == "BENCH PASS" and not errors
    return passed, errors, last


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", type=Path, default=ROOT / "design.json")
    parser.add_argument("--netlist", type=Path, help="final netlist without supplies, in place of the RTL")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "random_start")
    parser.add_argument("--seeds", default=",".join(str(seed) for seed in SEEDS))
    parser.add_argument("--tests", default="resets", help="bench runs, comma separated")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600, help="seconds for one run")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--fault", nargs="?", const=FAULT_FLOP, metavar="INSTANCE",
                        help="tie the reset pin of one flop high in a copy of the netlist")
    args = parser.parse_args()
    if args.fault and not args.netlist:
        sys.exit("random start: --fault needs --netlist")
    seeds = [int(seed) for seed in args.seeds.split(",") if seed]
    tests = [test for test in args.tests.split(",") if test]
    if not seeds or not tests:
        sys.exit("random start: FAIL, no seed or no test to run")
    work = args.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()

    # Read the design file
    design_path = args.design if args.design.is_absolute() else ROOT / args.design
    if not design_path.is_file():
        sys.exit(f"random start: FAIL, no design file at {design_path}")
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    defines = (design.get("defines") or []) + (bench.get("defines") or [])
    include_dirs = (design.get("inc") or []) + (bench.get("inc") or [])
    period_ns = design["clocks"][0]["period_ns"]
    timescale = bench.get("timescale") or "1ns/1ps"
    bench_files = [ROOT / name for name in bench["files"]]
    kind = f"netlist {args.netlist}" if args.netlist else "RTL"
    print(f"random start: {os.path.relpath(design_path, ROOT)} on the {kind}, defines {' '.join(defines) or 'none'}")

    # Take the design's files, or the netlist with cell models from the Liberty
    if args.netlist:
        netlist = args.netlist if args.netlist.is_absolute() else ROOT / args.netlist
        if not netlist.is_file():
            sys.exit(f"random start: FAIL, no netlist at {netlist}")
        if args.fault:
            copy = work / "aldabra_usx.v"
            shutil.copyfile(netlist, copy)
            tie_reset(copy, args.fault)
            netlist = copy
        cells = work / "cells.v"
        print("random start: writing cell models from the Liberty")
        build_step(["yosys", "-q", "-p",
                    f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; write_verilog -noattr {cells}"],
                   log_path(work, "cells"), "yosys", args.build_timeout)
        design_files = [cells, netlist]
    else:
        design_files = [ROOT / name for name in design["files"]]
    sources = SRAM_MODELS + [CLOCK_GATE_MODEL] + design_files + bench_files
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        sys.exit(f"random start: FAIL, missing files: {' '.join(missing)}")

    # Write the bench's C++ with Verilator, every variable starting unknown
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(args.jobs), "--output-groups", str(args.jobs), "--output-split-cfuncs", "1000",
               "--top-module", bench["top"], "--prefix", "Vbench", "--Mdir", str(objects), "-o", "bench"]
    command += [f"-D{define}" for define in defines]
    command += [f"-I{ROOT / name}" for name in include_dirs]
    command += [str(path) for path in sources]
    print(f"random start: writing the bench with Verilator, {args.jobs} threads")
    build_seconds = build_step(command, log_path(work, "verilator"), "verilator", args.build_timeout)

    # Compile the bench's long initial blocks without optimization. At -O1 the C++ compiler
    # takes about 20 minutes on their one file of over 30 MB, and they run only once.
    classes = objects / "Vbench_classes.mk"
    text = classes.read_text()
    fast = re.search(r"^VM_CLASSES_FAST \+= \\\n((?:  \S+ \\\n)*)", text, re.MULTILINE)
    for name in fast.group(1).split()[::2]:
        if (objects / f"{name}.cpp").stat().st_size > LONG_FILE_BYTES:
            text = text.replace(f"  {name} \\\n", "", 1) + f"VM_CLASSES_SLOW += {name}\n"
            print(f"random start: {name}.cpp compiled without optimization")
    classes.write_text(text)

    # Compile
    print(f"random start: compiling on {args.jobs} jobs")
    build_seconds += build_step(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", str(args.jobs),
                                 "OPT_FAST=-O1", "OPT_GLOBAL=-O1"],
                                log_path(work, "compile"), "the C++ compiler", args.build_timeout)
    print(f"random start: built in {build_seconds:.0f} s")

    # Run every test from every seed
    def run_one(test, seed):
        name = f"{test}.seed{seed}"
        log = log_path(work, name)
        plusargs = [f"+test={test}", f"+period_ns={period_ns}", "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
        started = time.monotonic()
        try:
            done = subprocess.run([str(objects / "bench")] + plusargs, capture_output=True, text=True, cwd=ROOT,
                                  timeout=args.timeout)
            output, returncode = done.stdout + done.stderr, done.returncode
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout or b""
            output = output.decode(errors="replace") if isinstance(output, bytes) else output
            output += f"\nrandom start: timed out after {args.timeout} s\n"
            returncode = -1
        seconds = time.monotonic() - started
        log.write_text(output)
        lines = [line for line in output.splitlines() if line.strip()]
        passed, errors, last = check_run(lines, returncode)
        if returncode == -1:
            errors.append(f"timed out after {args.timeout} s")
        return test, seed, passed, errors, last, returncode, seconds

    results = []
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, test, seed) for test in tests for seed in seeds]
        for future in futures:
            test, seed, passed, errors, last, returncode, seconds = future.result()
            results.append((test, seed, passed, errors, last, returncode, seconds))
            verdict = "pass" if passed else "FAIL"
            print(f"random start: {test} seed {seed:3d}  {verdict}  {seconds:6.1f} s")
            if not passed:
                for line in (errors or [f"last line: {last or '(none)'}, exit code {returncode}"])[:4]:
                    print(f"random start:     {line.strip()}")

    # Summary
    failed = [(test, seed) for test, seed, passed, *_ in results if not passed]
    summary = [f"design {os.path.relpath(design_path, ROOT)}", f"source {kind}",
               f"fault {args.fault or 'none'}", f"build_seconds {build_seconds:.0f}",
               "test seed result seconds first_error"]
    for test, seed, passed, errors, last, returncode, seconds in results:
        first = errors[0].strip() if errors else ("" if passed else f"last line: {last}")
        summary.append(f"{test} {seed} {'pass' if passed else 'FAIL'} {seconds:.1f} {first}")
    (work / "summary.txt").write_text("\n".join(summary) + "\n")
    print(f"random start: summary in {work / 'summary.txt'}, {time.monotonic() - began:.0f} s in all")
    if failed:
        shown = ", ".join(f"{test} seed {seed}" for test, seed in failed)
        sys.exit(f"random start: FAIL, {len(failed)} of {len(results)} runs: {shown}")
    print(f"random start: PASS, {len(results)} runs, tests {','.join(tests)}, seeds {args.seeds}")


if __name__ == "__main__":
    main()
