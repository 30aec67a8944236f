# Aldabra-USX

Aldabra-USX is the uplink summing crossbar of one band of an in-building
public-safety DAS head-end. It takes complex samples from eight remote units at
15.36 Msps, scales each by a squelch factor, holds the last 256 samples of each
in an SRAM, and sums delayed, gain-weighted copies into four sectors under a
route table that software programs over AXI4-Lite. A 160-bit downlink bus
crosses the block through two pipeline stages. The block is one flat hardened
level in IHP SG13G2 at 138.24 MHz with eight 256x32 SRAMs.

<img src="runs/r06_routed.png" width="240" alt="Routed aldabra_usx, run r06">

Routed design of run r06, Metal2 to Metal5: the SRAM column in four mirrored
pairs near the east edge, the downlink band along the south edge.

## Targets and results

The design is **not signed off**. Run r06 (commit a84e3d7, RTL 99f7898) is
routed to GDS and was judged by a whole `signoff run` in both modes. Its
misses are listed in `signoff/pending` and below.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup, `func`, slow corner | no violation | WNS -0.500 ns, TNS -3.786 ns, 15 endpoints (open) | r06, a84e3d7 |
| Setup, `shift`; hold, `func` | no violation | met | r06, a84e3d7 |
| Hold, `shift`, fast corner | no violation | -0.017 ns on `rst_n` (open) | r06, a84e3d7 |
| Slew, capacitance, fanout | Liberty and SDC limits | 8 SRAM data pins over their slew limit (open) | r06, a84e3d7 |
| A buffer at every port | every switching port | the eight `scan_out` ports are driven by their AND gates (open) | r06, a84e3d7 |
| Clock pin slew, port register skew | sign-off's limits | met | r06, a84e3d7 |
| Global route overflow, router violations | none | 0, 0 | r06, a84e3d7 |
| DRC, LVS | clean | DRC clean (no density check), LVS clean | r06, a84e3d7 |
| Equivalence, RTL comparison, crossings, structure | pass | pass | r06, a84e3d7 |
| Gate-level simulation | every run from every start | pass, synthesized and final netlists | r06, a84e3d7 |
| Power, workload run, typical corner | reported | 84.0 mW | r06, a84e3d7 |
| Static IR drop | 3% per rail | 0.18% VDD, 0.19% VSS, fed at the assumed TopMetal2 straps | r06, a84e3d7 |
| Latency, input to sector output | 22 cycles plus 9 x delay | 20 cycles plus 9 x delay | testbench, r06 sign-off |
| Throughput | 9 cycles per sample | 9.0 | testbench workload run, r06 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | `signoff run --only mutants`, 1c56f91 |
| RTL coverage by the bench | 90% of lines and branches | 100% of lines, 99.5% of branches | `signoff run --only coverage`, 1c56f91 |
| Placed instances | about 33,000 | 70,179 after detailed placement (open) | r06, a84e3d7 |
| Synthesized logic cells | at most 99,000 (1.5 x 66,000) | 61,227 without buffers | r06, 99f7898 |
| Utilization | 46% at floorplan | 46.0% at floorplan, 55.9% routed | r06, a84e3d7 |
| Outline | east and west edges 1.5 x north and south | core 1336.32 x 2003.40 um | r06, a84e3d7 |
| SRAM clock lead, slow corner | about 0.4 ns | 0.109 to 0.394 ns (open) | `make measure-clocks`, r06 |
| `clk` to `axi_aclk` insertion offset | within 0.15 ns | 0.200 ns, slow corner (open) | `make measure-clocks`, r06 |
| ECO A margins, slow corner | 0.5 ns on the clear path, 2 ns at E18 | 3.83 ns, 1.695 ns (open) | `make measure-clocks`, r06 |
| Scan shift through every chain | 8 chains flushed | pass, 6,743 flops, final netlist | `make scan-sim-final`, r06 |

## RTL freeze

The RTL is frozen at commit 99f7898 with `LANES = 2`: 64,961 synthesized cells
(61,227 without buffers), 878,923 um2 of logic and 395,908 um2 of SRAM, a core
of 1336.32 x 2003.40 um and a die of 1351.68 x 2018.52 um at 46% utilization,
and 70,179 instances after detailed placement (runs r05 and r06). An RTL change now
needs a reason from a report, a review row or a failing test.

## What is closed and what is open

Closed: the specification, interface and review table; the reference model
and its cases; the whole RTL; the testbench, whose nine runs all pass,
including the squelch cases for early strobes (review rows C3 to C5); mutants
and coverage in CI; constraints for `func` and `shift`; the flow from
synthesis to GDS with scan, clock trees, spare cells, routing, repair on
parasitics scaled as sign-off scales them, filler cells and GDS; the whole
sign-off run and the own checks behind `make signoff`. On the routed layout,
equivalence, the RTL comparison, crossings, structure, gate-level simulation,
power, IR drop, antenna, routing, LVS and the clock checks pass.

Open: setup in `func`, from long-wire repeaters that the repair at global
route places far outside their nets; one hold path in `shift`, repaired only
before routing; the SRAM data input slews; a buffer behind each `scan_out`
gate; the SRAM clock lead and the clock offset that the tree script sets from
placement estimates; the E18 margin for ECO A; the placed instance count, twice
the planned 33,000 (run r01 gives the cause); the ECOs; and a scripted ECO
stage for the last violations on the routed database. Every open item is
listed in `signoff/pending`, and runs r04 to r06 give the causes.

The block has one level, so no flat timing across a hierarchy applies.

Four mutants survive the bench: the missing resets of two data registers whose
value is not observed (`u_regs.write_data_q`, `u_power_est.part_slot`), an
inverted lane-count constant in the register file whose writes the route
sequencer masks again, and a stuck commit-wait flag in the register file. They
are within the bars. Per-cycle traces of every output port over all nine runs
do not change with any of them, and no stimulus that the specification allows
was found to reach them (the commit-wait path needs a write during a pending
commit, which the one outstanding write forbids). The one branch that the bench
does not reach is the reset synchronizer's `test_mode` bypass, which scan uses.

An RTL simulation that starts from random register values with `rst_n`
already low never applies the asynchronous resets of the registers behind the
gated route-table clocks, because no reset edge occurs and their clock does not
run during reset. Some bench seeds then fail early at RTL level. The hardware
resets on the level, so this is taken as a simulation effect, and it was not
run on the netlists beyond sign-off's three starts.

## Using the repository

The test command, which CI runs:

    make test

It runs the model's self-test, checks that the committed test cases equal the
generator's output, runs the four-state reset check in Icarus, runs
`signoff run signoff/aldabra_usx.toml --only lock,design,bench,mutants,coverage`,
takes the flow through global placement with its constraint, macro, supply and
floorplan checks, and runs `signoff run --early` on the placed database.

The whole sign-off, outside CI, takes about two hours from a clean checkout
(about 80 minutes of flow at 8 threads and 25 of sign-off):

    make signoff

It builds every stage to GDS, runs `signoff run signoff/aldabra_usx.toml`
(`RECORD=--record` writes its figures to `runs/signoff.csv`) and then the own
checks (`make own-checks`): the four-state reset check, the IR feed points
against the grid, the floorplan check on the final layout, the scan shift
simulation of the final netlist, the clock measurements (insertion delay,
`clk` to `axi_aclk` offset, SRAM clock lead, port register spread, slack of the
ECO A paths) and the TopMetal2 spacing check. Neither SDC limits the slew on
clock paths, so no clock slew measurement of the project's own applies. The
feed points in `signoff/power_sources.toml` are generated by
`make power-sources`.

Other targets: `make synth`, `make floorplan`, `make place`, `make dplace`,
`make cts`, `make route`, `make gds`, `make flow-image`, `make check-floorplan`,
`make scan-sim`.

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
