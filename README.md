# Aldabra-USX

Aldabra-USX is the uplink summing crossbar of one band of an in-building
public-safety DAS head-end. It takes complex samples from eight remote units at
15.36 Msps, scales each by a squelch factor, holds the last 256 samples of each
in an SRAM, and sums delayed, gain-weighted copies into four sectors under a
route table that software programs over AXI4-Lite. A 160-bit downlink bus
crosses the block through two pipeline stages. The block is one flat hardened
level in IHP SG13G2 at 138.24 MHz with eight 256x32 SRAMs.

<img src="runs/r08_routed.png" width="240" alt="Routed aldabra_usx, run r08">

Routed design of run r08, Metal2 to Metal5: the SRAM column in four mirrored
pairs with the 220 um capture strip east of it, the downlink band along the
south edge.

## Release 1.0

Release 1.0 holds revision A, the base design, and two ECO revisions made on
its routed database. Each revision has its own sign-off configuration, which
includes the same locked limits, and each is signed off.

| Revision | Change | Sign-off | Moved instances | Equivalence | Worst changed-path slack | Build and sign-off |
|---|---|---|---|---|---|---|
| A | base design, RTL 13550bd, layout of run r08 | `SIGNOFF PASS` with `--release`, own checks pass | | pass (synthesized and final netlists) | | `make signoff-a` |
| ECO A | sector rounding from truncation to round half to even, metal-only from 56 spares | `SIGNOFF PASS` with `--release`, own checks pass | 0 of 75,203 (0%) | pass against the resynthesized changed RTL | +2.960 ns setup (slow), +0.347 ns hold (fast) | `make eco-a signoff-eco-a` |
| ECO B | fast return of a strong input, new cells beside the squelch loop | `SIGNOFF PASS` with `--release`, own checks pass | 28 of 75,203 (0.037%) | pass against the resynthesized changed RTL | +0.259 ns setup (slow), +0.291 ns hold (fast) | `make eco-b signoff-eco-b` |

`make signoff` runs the three sign-off targets in turn. The figures of this
release come from the release runs on a clean checkout: revision A rebuilt
from synthesis in 113 minutes of stages at 8 threads, with a final DEF,
netlist and SPEF equal to those of run r08 apart from their date lines, then
each ECO rebuilt from it, equal in the same way to the layouts that the
working tree signed off. The last of these runs were made at commit 37757df:
`make signoff-a`, `make signoff-eco-a` and `make signoff-eco-b`, each with
`SIGNOFF_FLAGS=--release` and started one by one rather than by one `make
signoff`, ended in `SIGNOFF PASS aldabra_usx: 31 passed`,
`SIGNOFF PASS aldabra_usx-eco_a: 32 passed` and `SIGNOFF PASS
aldabra_usx-eco_b: 32 passed`, with every own check passed. *Aldabra-USX runs*,
record *Release 1.0, sign-off from a clean checkout*, gives what each run
printed. The two ECO revisions each start from revision A. Combining both in
one database is not part of this release.

## Targets and results, revision A

Figures are those of run r08 (RTL 13550bd, flow 5deadc8), rebuilt from a clean
checkout and judged there at commit 37757df by `make signoff-a
SIGNOFF_FLAGS=--release`: `signoff run signoff/aldabra_usx.toml --release`
(`SIGNOFF PASS aldabra_usx: 31 passed; not applicable: frozen, levels,
faults`) and the own checks, which all passed.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup, `func`, slow corner | no violation | WNS +0.004 ns, TNS 0 | r08, 37757df |
| Setup, `shift`; hold, `func` and `shift` | no violation | met, hold WNS +0.040 ns (fast) | r08, 37757df |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at every switching port | met | r08, 37757df |
| Clock pin slew, port register skew | sign-off's limits | met (65 ps typical clock pin slew) | r08, 37757df |
| Global route overflow, router violations | none | 0, 0 | r08, 37757df |
| DRC, LVS | clean | DRC clean (extra rules included, no density check), LVS clean | r08, 37757df |
| Equivalence, RTL comparison, crossings, structure | pass | pass | r08, 37757df |
| Gate-level simulation | every run from every start | pass, synthesized and final netlists | r08, 37757df |
| Power, workload run, typical corner | reported | 85.0 mW | r08, 37757df |
| Static IR drop | 3% per rail | 0.19% VDD and VSS, fed at the assumed TopMetal2 straps | r08, 37757df |
| Latency, input to sector output | 22 cycles plus 9 x delay | 20 cycles plus 9 x delay | testbench, r08 sign-off |
| Throughput | 9 cycles per sample | 9.0 | testbench workload run, r08 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r08 sign-off |
| RTL coverage by the bench | 90% of lines and branches | 100% of lines, 99.5% of branches | r08 sign-off |
| Synthesized cells (sign-off's size check) | at most 1.5 x 66,000 | 66,082, 62,295 without buffers and ties | r08, 13550bd |
| Die area, frozen outline | 2,701,000 to 2,742,000 um2 | 2,728,393 um2 (1351.68 x 2018.52 um) | r08, 37757df |
| Utilization | 46% at floorplan | 46.4% at floorplan, 56.0% routed | r08, 37757df |
| Outline | east and west edges 1.5 x north and south | core 1336.32 x 2003.40 um | r08, 37757df |
| Placed instances | about 70,000 (corrected plan) | 75,203 routed, without fill | r08, 37757df |
| SRAM clock lead, slow corner | 0.25 to 0.55 ns | 0.373 to 0.449 ns | `make measure-clocks`, r08 |
| `clk` to `axi_aclk` insertion offset | within 0.15 ns | +0.008 ns slow, +0.064 ns fast | `make measure-clocks`, r08 |
| ECO A margins, slow corner | 0.5 ns on the clear path, 2 ns at E18 | 3.598 ns, 3.566 ns | `make measure-clocks`, r08 |
| Scan shift through every chain | 8 chains flushed | pass, 6,751 flops, final netlist | `make scan-sim-final`, r08 |
| TopMetal2 spacing (TM2.bR) | no violation | nothing drawn on TopMetal2 | `make check-topmetal2`, r08 |

The planned size was corrected from the first estimate of about 33,000 placed
instances to about 66,000 synthesized cells and 70,000 placed instances, at
`LANES = 2`, the smallest allowed. The kit has no full-adder cell, so the
multipliers and squarers map to about three times the cells that the estimate
allowed, and the squelch loop's comparators and threshold registers were not
in it. The function was neither cut nor padded to move the count.

## What is closed and what is open

Closed for revision A: the specification, interface, floorplan and review
table; the reference model and its cases; the RTL with the ECO B comparison
live; the testbench, whose ten runs all pass; mutants and coverage in CI; the
constraints for `func` and `shift`; the flow from synthesis to GDS with scan,
clock trees, spare cells for both ECOs, routing, repair on extracted routes, the
clock trim, the route ECO stage, fill and GDS; the hand-off views, committed in
`views/aldabra_usx`; and the whole sign-off with every own check. Every class
that run r06 left open was fixed at its cause in run r08, which `runs/` records
with the attempts that failed (r07).

| Class open in r06 | Cause | Fix | Run |
|---|---|---|---|
| setup, `func`, -0.500 ns | capture units spread beyond their pair's height in a 130 um strip, and weak gates on long routed wires | east strip widened to 220 um (review row C8), route ECO stage on extracted routes | r07, r08 |
| SRAM data input slews | hold buffers added after the design-rule repair | design rules repaired again after the hold repair, route ECO | r08 |
| hold, `shift`, -0.017 ns | hold repaired in `shift` on placement estimates only | `shift` hold repaired again on the extracted routes | r08 |
| `scan_out` without a port buffer | the AND gate drove the port | a `sg13g2_buf_4` behind each gate | r08 |
| SRAM lead, `clk` to `axi_aclk` offset | taps and delay chain chosen on placement estimates | clock trim on the extracted clock trees | r08 |
| E18 margin 1.695 ns | the check read the reset tree's recovery paths | the check reads the data inputs that ECO A changes (3.566 ns) | r08 |
| no ECO stage on the routed database | | clock trim and route ECO stages, GRT-0703 traced to `remove_buffers` inside an incremental route | r06, r08 |

ECO A and ECO B are closed:

| Figure | ECO A | ECO B |
|---|---|---|
| Layout | metal-only (`base_layers` frozen) from 56 spare gates beside the sector summers | 236 new cells and 35 spares beside the squelch loop, 68 `nand2` replaced by `a21oi` force gates, 49 gates resized, then the main flow's route ECO stage |
| Cells added, removed, resized, moved (sign-off) | 0, 0, 0, 0 | 251, 76, 49, 28 |
| Moved share of 75,203 instances (bound 701) | 0% | 0.037% |
| Nets routed again (sign-off) | 251 | 855 |
| Equivalence, RTL comparison | pass, pass | pass, pass |
| Worst changed-path slack, slow setup | +2.960 ns (E18 and clear paths) | +0.259 ns (squelch state D), +0.290 ns (read data), +3.289 ns (`FASTRET_STATUS`), `make eco-b-paths` |
| Setup WNS, hold WNS, whole design | +0.004 ns slow, +0.040 ns fast | +0.005 ns slow, +0.032 ns fast |
| Own checks on the ECO layout | feed points, floorplan, scan shift (8 chains), clock measurements, TopMetal2: pass | feed points, floorplan, scan shift (8 chains), clock measurements, TopMetal2: pass |
| Hand-off views | committed in `views/aldabra_usx_eco_a` | committed in `views/aldabra_usx_eco_b` |
| Record in *Aldabra-USX runs* | *ECO A on revision A's routed database* | *ECO B, fast return on revision A* |

ECO A's figures are those of its `--record` run on the layout of commit
51bd168 and of its release run at 37757df on the same layout, rebuilt from
the clean checkout. ECO B's are those of its `--record` run at commit 37757df
and of its release run on the same layout, rebuilt from the clean checkout. The ECO A clock
measurements had stopped on 11 spare tie nets: those nets lost every load to
the ECO and carry no wire, and the measurement script now leaves out nets with
no load (a loaded net without parasitics still fails it).

Open: nothing is open in any revision. The weaknesses below stay listed.

## Known weaknesses

Four mutants are known to survive the bench: the missing resets of two data
registers whose value is not observed (`u_regs.write_data_q`,
`u_power_est.part_slot`), an inverted lane-count constant in the register file
whose writes the route sequencer masks again, and a stuck commit-wait flag in
the register file. They are within the bars. The release run drew three of
them (`lane_present`, `part_slot`, `commit_wait`), and an earlier function run
drew `write_data_q` as well. Per-cycle traces of every output port over the
bench runs did not change with any of them when they were studied, and no
stimulus that the specification allows was found to reach them. The one branch that the bench
does not reach is the reset synchronizer's `test_mode` bypass, which scan uses.

An RTL simulation that starts from random register values with `rst_n`
already low never applies the asynchronous resets of the registers behind the
gated route-table clocks, because no reset edge occurs and their clock does not
run during reset. Some bench seeds then fail early at RTL level. The hardware
resets on the level, so this is taken as a simulation effect, and it was not
run on the netlists beyond sign-off's starts.

Revision A meets setup with 3.8 ps at the slow corner, ECO A with 3.9 ps and
ECO B with 5.1 ps. The margin comes from the route ECO stage, which mends weak
drivers of long routed wires in the squelch loop, the alignment buffers'
address logic and the power unit. ECO B's reroute alone took four paths of
the power unit to -0.020 ns, which the same stage then mended. Any change to
the layout must be timed again. ECO B's hold margin is 31.9 ps at the fast
corner, against 40.0 ps in revision A.

The route ECO stage counts antenna diodes as loads in its fanout check, as
OpenSTA's fanout report does. On ECO B it added seven buffers to three force
nets whose fanout was over 8 only through the diodes that the ECO's antenna
repair had placed on them. Sign-off's electrical check passed before and after.

The RTL comparison of each revision is not a full proof: 480 of about 21,850
compare points, all in the capture multipliers, rest on 20,000 random cycles.
The equivalence check of each revision passed in full.

The Liberty views are optimistic at the inputs by up to 0.16 ns of setup and
0.23 ns of hold at the slow corner against flat timing on r08, because
`write_timing_model` ignores derates. The integration notes say how to allow
for it.

The IR-drop figure rests on the chip's TopMetal2 straps as the integration
notes assume them.

Three whole sign-off runs side by side ran the 47 GB machine out of memory in
an earlier session; the targets run the revisions one after another.

## Using the repository

The test command, which CI runs:

    make test

It runs the model's self-test, checks that the committed test cases equal the
generator's output, runs the four-state reset check in Icarus, runs
`signoff run signoff/aldabra_usx.toml --only lock,design,bench,mutants,coverage`,
takes the flow through global placement with its constraint, macro, supply and
floorplan checks, and runs `signoff run --early` on the placed database.

The whole sign-off of every revision runs outside CI:

    make signoff SIGNOFF_FLAGS=--release

It runs `make signoff-a`, `make signoff-eco-a` and `make signoff-eco-b` one
after another, since a sign-off run needs about 8 GB, and goes on to the next
revision when one fails. `SIGNOFF_FLAGS=--record` writes each run's figures to
`runs/signoff.csv` instead (the two flags cannot be combined). On a clean
checkout it takes about five hours.

`make signoff-a` builds every stage of revision A to GDS (about 2 hours at 8
threads, the clock trim and route ECO stages at 4), builds the hand-off views,
runs `signoff run signoff/aldabra_usx.toml` (about 25 minutes) and then the
own checks (`make own-checks`): the four-state reset check, the IR feed points
against the grid, the floorplan check on the final layout, the scan shift
simulation of the final netlist, the clock measurements (insertion delay,
`clk` to `axi_aclk` offset, SRAM clock lead, port register spread, slack of
the ECO A paths) and the TopMetal2 spacing check. Neither SDC limits the slew
on clock paths, so no clock slew measurement of the project's own applies.
The feed points in `signoff/power_sources.toml` are generated by
`make power-sources`.

The flow's stages after detailed routing are the repair on extracted routes,
the hold repair in `shift` on extracted routes, the clock trim (SRAM taps and
the `axi_aclk` delay chain, chosen on the extracted clock trees) and the route
ECO, which mends the last violations on the routed database in rounds that
are each extracted and timed again.

Each ECO revision is built from revision A's final database. `make eco-a`
runs ECO A's metal-only layout script at 2 threads (about 20 minutes) and
writes its final views and GDS to `build/eco_a/final`. `make signoff-eco-a`
then applies the patch in `eco/eco_a/` to a copy of the RTL in
`build/eco_a/rtl`, synthesizes it with revision A's settings, builds the ECO's
hand-off views, runs `signoff run signoff/aldabra_usx_eco_a.toml` and runs the
own checks of the layout on the ECO layout (`make eco-a-own-checks`: feed
points, floorplan, scan shift, clock measurements, TopMetal2). `make eco-b`
runs ECO B's layout script at 4 threads and then the main flow's route ECO,
fill and final stages on its result (about 45 minutes), and
`make signoff-eco-b` does the rest as for ECO A. `make eco-a-image` and
`make eco-b-image` draw each change against revision A. The specification's
section *ECO revisions* gives each rule, what counts as an instance for the
1% bound and which spare cells each ECO uses.

Hand-off views: `make views` writes GDS, DEF, the final netlist with and
without supply pins, SPEF at the slow, typical and fast corners, the SDC of
each mode, an abstract LEF, Liberty views at three corners (each written in a
session of its own) and the pin list to `build/views/A` in about 4 minutes.
`make views-update` copies the small views into `views/aldabra_usx`, where
sign-off's `rebuilt` check compares them with the built ones. `make
eco-a-views`, `make eco-b-views` and their `-update` targets do the same for
the ECO revisions, into `views/aldabra_usx_eco_a` and
`views/aldabra_usx_eco_b`. They are
described in *Aldabra-USX integration notes*, section *Hand-off views*.

Other targets: `make synth`, `make floorplan`, `make place`, `make dplace`,
`make cts`, `make route`, `make gds`, `make flow-image`, `make congestion-image`,
`make check-floorplan`, `make scan-sim`, `make views-compare`.

`build/` holds every generated file. It can be a link to a cache folder, and it
is never committed.

## Tools

The flow needs the installed OpenROAD, Yosys (with `read_slang`), OpenROAD
flow scripts in `$FLOW_HOME`, KLayout with its Python module in
`$PYTHON_EXE`, Verilator, Icarus Verilog, Python 3 and the IHP SG13G2 kit in
`$PDK_ROOT`. The `signoff` command is the project's sign-off tool. Only its
`SIGNOFF PASS` is a sign-off.

## Documents

The documents in doc/ are *Aldabra-USX specification*, *Aldabra-USX
interface*, *Aldabra-USX floorplan and clocking*, *Aldabra-USX integration
notes* and *Aldabra-USX design review*. The runs and their records are in
runs/, under *Aldabra-USX runs*.
