#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
BENCH = ROOT / "tests" / "scan"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = KIT / "sg13g2_sram" / "lib" / "RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
CHAINS = 8
LEAD_IN = 64
WALKING_ONE = 31


def run(command, log, **options):
    with open(log, "w") as stream:
        done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, text=True, **options)
    if done.returncode != 0:
        print(Path(log).read_text()[-3000:])
        sys.exit(f"scan: FAIL, {command[0]} stopped with code {done.returncode}, see {log}")


def read_chains(path):
    members = {chain: [] for chain in range(CHAINS)}
    lengths = {}
    faults = []
    for line in Path(path).read_text().splitlines():
        fields = line.split(" ", 4)
        if fields[0] == "flop":
            members[int(fields[1])].append(fields[4])
        elif fields[0] == "chain":
            lengths[int(fields[1])] = (int(fields[2]), int(fields[3]), int(fields[4]))
        elif fields[0] == "fault":
            faults.append(line)
    return members, lengths, faults


def verilog_name(name):
    return "\\" + name.replace("\\", "") + " "


# Swap the scan inputs of two neighbouring flops in the middle of a chain. The first
# then loops on itself and the chain loses one stage.
def break_chain(netlist, members, chain):
    text = netlist.read_text()
    position = len(members[chain]) // 2
    first, second = members[chain][position], members[chain][position + 1]
    connections = []
    for name in (first, second):
        start = text.find(verilog_name(name) + " (")
        if start < 0:
            sys.exit(f"scan: {name} is not in the netlist")
        end = text.find(");", start)
        match = re.compile(r"\.SCD\((\\\S+ |[^)\s]+)\s*\)").search(text, start, end)
        if match is None:
            sys.exit(f"scan: {name} has no SCD connection")
        connections.append(match)

    # Replace from the end of the file so that the first offsets stay valid
    first_net, second_net = connections[0].group(1), connections[1].group(1)
    for match, net in sorted(zip(connections, (second_net, first_net)), key=lambda pair: -pair[0].start()):
        text = text[:match.start()] + f".SCD({net})" + text[match.end():]
    netlist.write_text(text)
    print(f"scan: chain {chain} broken, scan inputs of flops {position} and {position + 1} swapped")
    print(f"scan:   {first.replace(chr(92), '')}")
    print(f"scan:   {second.replace(chr(92), '')}")


# Delays at which the output repeats the input to the end of the run
def find_length(sent, seen, inverted):
    expected = [bit ^ inverted for bit in sent]
    return [delay for delay in range(1, len(sent) - LEAD_IN)
            if seen[delay:] == expected[:len(sent) - delay]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=ROOT / "build" / "flow" / "db" / "3_2_scan_chains.odb")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan")
    parser.add_argument("--break-chain", type=int, metavar="K",
                        help="swap two scan inputs of chain K in a copy of the netlist")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    work = args.out / ("broken" if args.break_chain is not None else "real")
    work.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()

    # Trace the chains and write the netlist, reading the database only
    netlist = work / "aldabra_usx.v"
    chain_file = work / "chains.txt"
    print(f"scan: reading {args.odb}")
    environment = dict(os.environ, SCAN_ODB=str(args.odb.resolve()), SCAN_NETLIST=str(netlist),
                       SCAN_CHAIN_FILE=str(chain_file))
    run(["openroad", "-exit", "-no_init", "-threads", "1", str(BENCH / "export_chains.tcl")],
        work / "export.log", env=environment)
    print("".join(line + "\n" for line in (work / "export.log").read_text().splitlines()
                  if line.startswith("scan:")), end="")
    members, lengths, faults = read_chains(chain_file)
    if sorted(lengths) != list(range(CHAINS)):
        sys.exit(f"scan: FAIL, {len(lengths)} chains traced, {CHAINS} expected")

    if args.break_chain is not None:
        break_chain(netlist, members, args.break_chain)

    # Cell models from the Liberty, the SRAM as an empty shell since it is not scanned
    cells = work / "cells.v"
    sram = work / "sram.v"
    print("scan: writing cell models from the Liberty")
    run(["yosys", "-q", "-p",
         f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; write_verilog -noattr {cells}; "
         f"design -reset; read_liberty -lib {SRAM_LIBERTY}; write_verilog -noattr -blackboxes {sram}"],
        work / "cells.log")

    # Stimulus, a walking one and then a random word longer than the longest chain
    longest = max(length for length, _, _ in lengths.values())
    cycles = LEAD_IN + longest + LEAD_IN + longest
    generator = random.Random(args.seed)
    sent = {}
    for chain in range(CHAINS):
        bits = [0] * LEAD_IN + [generator.getrandbits(1) for _ in range(longest + LEAD_IN)] + [0] * longest
        bits[WALKING_ONE] = 1
        sent[chain] = bits
    stimulus = work / "stimulus.hex"
    stimulus.write_text("".join(f"{sum(sent[chain][cycle] << chain for chain in range(CHAINS)):02x}\n"
                                for cycle in range(cycles)))

    # Build with Verilator on at most the given number of jobs
    print(f"scan: building with Verilator, {cycles} cycles")
    objects = work / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    run(["verilator", "--binary", "--timing", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "-j", str(args.jobs), "--build-jobs", str(args.jobs),
         "--top-module", "scan_shift_tb", f"-GCYCLES={cycles}", "--Mdir", str(objects),
         "-o", "scan_shift_tb", str(cells), str(sram), str(BENCH / "sg13g2_slgcp_1.v"),
         str(netlist), str(BENCH / "scan_shift_tb.sv")],
        work / "verilator.log")
    print(f"scan: built in {time.monotonic() - began:.0f} s")

    # Shift every chain at once
    response = work / "response.hex"
    response.unlink(missing_ok=True)
    simulated = subprocess.run([str(objects / "scan_shift_tb"), f"+stimulus={stimulus}", f"+response={response}"],
                               capture_output=True, text=True, timeout=600)
    print("".join(line + "\n" for line in simulated.stdout.splitlines() if line.startswith("scan:")), end="")
    if simulated.returncode != 0 or not response.exists():
        print(simulated.stdout[-2000:] + simulated.stderr[-2000:])
        sys.exit("scan: FAIL, the simulation did not finish")
    words = [line.split("//")[0].strip() for line in response.read_text().splitlines()]
    words = [word for word in words if word]
    if len(words) != cycles or any("x" in word.lower() for word in words):
        sys.exit(f"scan: FAIL, {len(words)} response words, {cycles} expected, or unknown bits")
    values = [int(word, 16) for word in words]

    # Compare each chain with its traced length
    for line in faults:
        print(f"scan: {line}")
    failed = len(faults)
    print("scan: chain  flops  latches  found  result")
    for chain in range(CHAINS):
        traced, latches, inverted = lengths[chain]
        seen = [(value >> chain) & 1 for value in values]
        found = find_length(sent[chain], seen, inverted)
        walking = [cycle for cycle in range(LEAD_IN + traced) if seen[cycle] ^ inverted]
        passed = found == [traced]
        failed += not passed
        shown = ",".join(str(delay) for delay in found) or "none"
        print(f"scan: {chain:5d}  {traced:5d}  {latches:7d}  {shown:>5}  {'pass' if passed else 'FAIL'}")
        if not passed:
            print(f"scan: chain {chain}, ones seen by cycle {LEAD_IN + traced} at {walking[:8]}, "
                  f"the walking one was due at {WALKING_ONE + traced}")

    print(f"scan: {time.monotonic() - began:.0f} s in all")
    if failed:
        sys.exit(f"scan: FAIL, {failed} misses")
    print(f"scan: PASS, {CHAINS} chains, {sum(length for length, _, _ in lengths.values())} flops")


if __name__ == "__main__":
    main()
