# Aldabra-USX

Aldabra-USX is the uplink summing crossbar of one band of an in-building
public-safety DAS head-end. It takes complex samples from eight remote units at
15.36 Msps, scales each by a squelch factor, holds the last 256 samples of each
in an SRAM, and sums delayed, gain-weighted copies into four sectors under a
route table that software programs over AXI4-Lite. A 160-bit downlink bus
crosses the block through two pipeline stages. The block is one flat hardened
level in IHP SG13G2 at 138.24 MHz with eight 256x32 SRAMs.

<img src="runs/r03_placed.png" width="240" alt="Placed aldabra_usx, run r03">

Placed design of run r03: the SRAM column in four mirrored pairs near the east
edge, the downlink band along the south edge.

## Targets and results

The design is **not signed off**. No routed database exists yet.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Clock | 138.24 MHz (7.2338 ns) | WNS +0.008 ns placed, slow corner, before the clock tree | r03, e57d886 |
| Latency, input to sector output | 22 cycles plus 9 x delay | 20 cycles plus 9 x delay | testbench, all nine runs, 1c56f91 |
| Throughput | 9 cycles per sample | 9.0 | testbench workload run, 1c56f91 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff run --only mutants`, 1c56f91 |
| RTL coverage by the bench | 90% of lines and branches | 100% of lines, 99.5% of branches | `signoff run --only coverage`, 1c56f91 |
| Placed instances | about 33,000 | 68,689 (open) | r03, e57d886 |
| Synthesized logic cells | at most 99,000 (1.5 x 66,000) | 61,227 without buffers | r03, e57d886 |
| Utilization at floorplan | 46% | 46.0% | r03, e57d886 |
| Outline | east and west edges 1.5 x north and south | core 1336.32 x 2003.40 um | r03, e57d886 |
| Static IR drop | 3% per rail | not measured (open) | |
| Setup and hold, both modes, slow and fast corners | no violation | not routed (open) | |
| DRC, LVS | clean | not routed (open) | |

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and its cases; the whole RTL at full size with `LANES = 2`; the testbench,
whose nine runs all pass, with mutants; the four-state reset check; the scan
shift simulation through all eight chains of the placed design; constraints
for `func` and `shift`; the flow through detailed placement with scan
stitching and the floorplan check.

Open: the clock tree, routing, GDS and the full sign-off run; the ECOs; the
placed instance count, which is twice the planned 33,000 (run r01 gives the
cause). The power unit gained a third squarer pair and the capture units a copy
of the squelch factor after run r02 (review rows C1 to C6). Every open sign-off
item is listed in `signoff/pending`.

Four mutants survive the bench: the missing resets of two data registers whose
value is not observed (`u_regs.write_data_q`, `u_power_est.part_slot`), an
inverted lane-count constant in the register file whose writes the route
sequencer masks again, and a stuck commit-wait flag in the register file. They
are within the bars. Per-cycle traces of every output port over all nine runs
do not change with any of them, and no stimulus that the specification allows
was found to reach them (the commit-wait path needs a write during a pending
commit, which the one outstanding write forbids). The one branch that the bench
does not reach is the reset synchronizer's `test_mode` bypass, which scan uses.

## Using the repository

The test command, which CI runs:

    make test

It runs the model's self-test, checks that the committed test cases equal the
generator's output, runs the four-state reset check in Icarus, runs
`signoff run signoff/aldabra_usx.toml --only lock,design,bench,mutants,coverage`,
takes the flow through global placement with its constraint, macro, supply and
floorplan checks, and runs `signoff run --early` on the placed database.

Other targets: `make synth`, `make floorplan`, `make place`, `make dplace`,
`make flow-image`, `make check-floorplan`, `make scan-sim`.

`build/` holds every generated file. It can be a link to a cache folder, and it
is never committed.

## Tools

The flow needs the installed OpenROAD, Yosys (with `read_slang`), OpenROAD
flow scripts in `$FLOW_HOME`, KLayout with its Python module in
`$PYTHON_EXE`, Verilator, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. The
`signoff` command is the project's sign-off tool. Only its `SIGNOFF PASS` is a
sign-off.

## Documents

The documents in doc/ are *Aldabra-USX specification*, *Aldabra-USX
interface* and *Aldabra-USX design review*. The runs and their records are in
runs/, under *Aldabra-USX runs*.
