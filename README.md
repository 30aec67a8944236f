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

## Revisions

The block has three revisions, each with its own sign-off configuration that
includes the same locked limits. ECO A is a metal-only change of revision A's
routed database and can go out alone as a metal revision of A. Revision B is
ECO B applied on ECO A's routed database, so it carries both changes.

| Revision | Change | Sign-off | Cells added, removed, resized, moved | Equivalence, RTL comparison | Worst changed-path slack | Setup, hold (whole design) | Views | Build and sign-off |
|---|---|---|---|---|---|---|---|---|
| A | base design, RTL 13550bd, layout of run r08 | `SIGNOFF PASS`, own checks pass | | pass, pass | | +0.004 ns slow, +0.040 ns fast | `views/aldabra_usx` | `make signoff-a` |
| ECO A | sector outputs rounded half to even, metal-only from 56 spares beside the summers | `SIGNOFF PASS`, own checks pass | 0, 0, 0, 0 against A (251 nets routed again) | pass, pass | +2.960 ns setup (E18), +2.973 ns (clear) | +0.004 ns slow, +0.040 ns fast | `views/aldabra_usx_eco_a` | `make eco-a signoff-eco-a` |
| B | ECO A, then the fast return of a strong input and `FASTRET_STATUS` | `SIGNOFF PASS`, own checks pass | 246, 76, 49, 28 against A (0.037% of 75,203, bound 701); ECO B's step against ECO A the same, 811 nets routed again | pass, pass | +0.259 ns setup (read data), +0.301 ns (squelch state D), +3.121 ns (`FASTRET_STATUS`); +0.292 ns hold | +0.026 ns slow, +0.033 ns fast | `views/aldabra_usx_rev_b` | `make rev-b signoff-rev-b` |

These figures come from the release 1.1 run, one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit 8f70fcf (record *Release
1.1, sign-off from a clean checkout* in *Aldabra-USX runs*). They equal those
of the working tree's runs at commit ec83dbe with `--record` (records
*Revision B, ECO B on ECO A* and *ECO A on revision A's routed database*).
ECO A's layout, rebuilt with the summers-only spare rule, is equal to release
1.0's, and revision A's layout is release 1.0's.

### Release 1.1

Release 1.1 holds revision A, ECO A and revision B, built to GDS and signed off
by one `make signoff SIGNOFF_FLAGS=--release` from a clean clone of commit
8f70fcf, with an empty build folder outside the checkout and an empty `HOME`.
The run took 225 minutes and ended with status 0. Commits after 8f70fcf add
the antenna probe and documents only, and change no input of the flows or of
sign-off.

| Revision | Release run | Own checks | Cells added, removed, resized, moved | Equivalence, RTL comparison | Worst changed-path slack | Setup, hold (whole design) | Mutants | Views |
|---|---|---|---|---|---|---|---|---|
| A | `SIGNOFF PASS aldabra_usx: 31 passed` | pass | | pass, pass (480 of 21,833 points on random cycles) | | +0.0038 ns slow, +0.0400 ns fast | 28 of 30, 20 of 20 | `views/aldabra_usx`, rebuilt 7 of 7 |
| ECO A | `SIGNOFF PASS aldabra_usx-eco_a: 32 passed` | pass | 0, 0, 0, 0 against A; 251 nets routed again | pass, pass (480 of 21,833) | +2.973 ns setup (clear), +2.960 ns (E18) | +0.0039 ns slow, +0.0402 ns fast | 27 of 30, 20 of 20 | `views/aldabra_usx_eco_a`, rebuilt 7 of 7 |
| B | `SIGNOFF PASS aldabra_usx-rev_b: 32 passed` | pass, pin list equal to A's (845 pins) | 246, 76, 49, 28 against A (0.037% of 75,203, bound 701), 1,059 nets; ECO B's step against ECO A: 246, 76, 49, 28, 811 nets | pass, pass (480 of 21,857) | +0.259 ns setup (read data), +0.292 ns hold | +0.0258 ns slow, +0.0333 ns fast | 28 of 30, 20 of 20 | `views/aldabra_usx_rev_b`, rebuilt 7 of 7 |

Closed in release 1.1: revision B (both ECOs in one routed database), its
sign-off, ECO B's own step, its views and the review findings B1 to B4.
Open: nothing in sign-off (`signoff/pending` is empty); the weaknesses below
stand.

### Release 1.0

Release 1.0 holds revision A, ECO A on revision A and ECO B on revision A, each
signed off with `--release` from a clean checkout at commit 37757df (record
*Release 1.0, sign-off from a clean checkout*). ECO B on revision A is retired:
`make signoff` and the views now carry ECO B only in revision B, and its
records stay in `runs/`. Tried later as one `make signoff` invocation from a
clean clone of e72ea40, release 1.0 ran 307 minutes and gave the same verdicts
and figures, except the mutants: 27 of 30 caught in every revision (survivors
`write_data_q`, `lane_present`, `part_slot`) and 19 of 20 in control.

## Targets and results, revision A

Figures are those of run r08 (RTL 13550bd, flow 5deadc8), rebuilt from a clean
checkout and judged there at commit 37757df by `make signoff-a
SIGNOFF_FLAGS=--release` (`SIGNOFF PASS aldabra_usx: 31 passed; not
applicable: frozen, levels, faults`) and the own checks, which all passed. The
release 1.1 run rebuilt the same layout from a clean clone of 8f70fcf and
judged it again with the changed testbench (reset edge after a random start,
the commit cut by `axi_aresetn`): `SIGNOFF PASS aldabra_usx: 31 passed`, every
own check passed, and every figure below equal except where a row gives two.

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
| Power, workload run, typical corner | reported | 85.0 mW (37757df), 84.9 mW (release 1.1, new reset sequence) | r08 |
| Static IR drop | 3% per rail | 0.19% VDD and VSS, fed at the assumed TopMetal2 straps | r08, 37757df |
| Latency, input to sector output | 22 cycles plus 9 x delay | 20 cycles plus 9 x delay | testbench, r08 sign-off |
| Throughput | 9 cycles per sample | 9.0 | testbench workload run, r08 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 (release 1.1); 27 of 30, 19 of 20 in the release 1.0 runs | r08 sign-off |
| RTL coverage by the bench | 90% of lines and branches | 100% of lines, 99.5% of branches | r08 sign-off |
| Synthesized cells (sign-off's size check) | at most 1.5 x 66,000 | 66,082, 62,295 without buffers and ties | r08, 13550bd |
| Die area, frozen outline | 2,701,000 to 2,742,000 um2 | 2,728,393 um2 (1351.68 x 2018.52 um) | r08, 37757df |
| Utilization | 46% at floorplan | 46.4% at floorplan, 56.0% routed | r08, 37757df |
| Outline | east and west edges 1.5 x north and south | core 1336.32 x 2003.40 um | r08, 37757df |
| Placed instances | about 70,000 (corrected plan) | 75,203 routed, without fill | r08, 37757df |
| SRAM clock lead, slow corner | 0.25 to 0.55 ns | 0.374 to 0.449 ns (release 1.1; run r08's record gives 0.373 for the same layout) | `make measure-clocks`, r08 |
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
live; the testbench, whose ten runs all pass, also from 40 random start
states at RTL and on every final netlist; mutants and coverage in CI; the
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

Closed for ECO A and revision B: the layout scripts (ECO A takes only the
summers' spares, and both apply one spare freeness test), the patched and
resynthesized RTL, the bench with both changes (review rows B1 to B4 in
*Aldabra-USX design review*), the sign-off of each with every own check, in
the working tree and in the release 1.1 run, ECO B's own step against ECO A, and the committed views. The
revision B chain first missed setup by 13 ps on a power unit path that its
reroute had loaded, and the route ECO stage now unloads the slowest shared
stage of such a path (record *Revision B, ECO B on ECO A*).

All three revisions were signed off together in the release 1.1 run.

Open:

- Nothing is open in sign-off itself: `signoff/pending` is empty.
- The weaknesses below.

## Known weaknesses

Two mutants survive in every recent draw: an inverted lane-count constant in
the register file, whose writes the route sequencer masks again, and the
missing reset of `u_power_est.part_slot`, whose value is not observed. The
missing reset of `u_regs.write_data_q` survived in ECO A's runs at ec83dbe and
in release 1.1 and in the release 1.0 runs, and was set aside by sign-off's
rule in the runs of revision A and revision B at ec83dbe and in release 1.1,
so the count varies between runs (27 or 28 of 30, 19 or 20 of 20 in control),
within the bars. The stuck commit-wait
flag, which had survived, is now caught: the `resets` run cuts a commit with
`axi_aresetn` and checks the response of the first write after it. That test
catches the mutant only where the commit is decided while that write waits
for its response (3 of its 13 boundary positions), and the refused-commit half
of the sweep was not seen against the mutant, since the run stops at ten
errors. The one branch that the bench does not reach is the reset
synchronizer's `test_mode` bypass, which scan uses.

The bench holds `rst_n` and `axi_aresetn` high for four `clk` cycles and then
asserts them for 12, so that a random start state still gives every
asynchronous reset an edge, also behind the gated route-table clocks, which do
not run during reset. Before that change, seeds 13, 22, 30, 38 and 40 of the
`resets` run failed on every revision's RTL and seeds 10, 18 and 31 on
revision A's final netlist. Now the `resets` and `workload` runs pass from 40
random starts on the RTL (`make test`) and on the final netlist of every
revision (own checks). The netlist models take their resets on the pin's edge
as the RTL does, so these runs check the bench's reset sequence and the reset
wiring, not a reset that acts on the level alone.

Revision A meets setup with 3.8 ps at the slow corner, ECO A with 3.9 ps and
revision B with 25.8 ps. The margin comes from the route ECO stage, which mends
weak drivers of long routed wires in the squelch loop, the alignment buffers'
address logic and the power unit. ECO B's reroute took eight paths of the
power unit to as low as -0.043 ns in revision B, which the same stage then
mended. Any change to the layout must be timed again. Revision B's hold margin
is 33.3 ps at the fast corner, against 40.0 ps in revision A.

The route ECO stage counts antenna diodes as loads in its fanout check, as
OpenSTA's fanout report does. On ECO B on revision A it added seven buffers to
three force nets whose fanout was over 8 only through the diodes that the
ECO's antenna repair had placed on them. In revision B it added none.
Sign-off's electrical check passed in both.

The RTL comparison of each revision is not a full proof: 480 of about 21,850
compare points, all in the capture multipliers, rest on 20,000 random cycles.
The equivalence check of each revision passed in full.

The Liberty views are optimistic at the inputs by up to 0.16 ns of setup and
0.23 ns of hold at the slow corner against flat timing on r08, because
`write_timing_model` ignores derates. The integration notes say how to allow
for it.

The IR-drop figure rests on the chip's TopMetal2 straps as the integration
notes assume them.

Sign-off's antenna check passes on every revision. A stricter probe that
credits no diode to any gate (`make antenna-strict`, record *Antenna probe
with no diode counted*) finds four gates in revision A and ECO A and five in
revision B at ratios of 200.1 to 202.8 against the rule's 200, each credited
with a diode by the kit's own deck. Two of them sit behind the inputs
`dl_in[34]` and `dl_in[57]`, whose nets the chip's wiring will lengthen, and
the integration notes ask the chip to check them.

Three whole sign-off runs side by side once ran the 47 GB machine out of
memory, so `make signoff` lets one `signoff run` at a time hold its lock while
the layouts build beside it. In the release 1.1 run no `signoff run` had to
wait for it.

## Using the repository

The test command, which CI runs:

    make test

It runs the model's self-test, checks that the committed test cases equal the
generator's output, runs the four-state reset check in Icarus, runs the
testbench's `resets` and `workload` runs on revision A's RTL from 40 fixed
random start states in Verilator (`make test-random-start`, about 2 minutes),
runs `signoff run signoff/aldabra_usx.toml --only lock,design,bench,mutants,coverage`,
takes the flow through global placement with its constraint, macro, supply and
floorplan checks, and runs `signoff run --early` on the placed database.

The whole sign-off of every revision runs outside CI:

    make signoff SIGNOFF_FLAGS=--release

It runs `make signoff-a`, `make signoff-eco-a` and `make signoff-rev-b` side by
side (`make -k -j3`), so that ECO A and revision B are built while revision A
is judged, and goes on with the others when one fails. A sign-off run needs
about 8 GB and three at once ran the 47 GB machine out of memory, so each
`signoff run` waits for a lock file (`build/signoff.lock`) and they run one at
a time. `SIGNOFF_FLAGS=--record` writes each run's figures to
`runs/signoff.csv` instead (the two flags cannot be combined). From a clean
clone it took 225 minutes in the release 1.1 run: 111 for revision A's flow at
8 threads, then ECO A's layout (40 minutes) and revision B's (about 50)
beside the sign-off runs.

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

ECO A is built from revision A's final database and revision B from ECO A's.
`make eco-a` runs ECO A's metal-only layout script at 2 threads (about 20
minutes) and writes its final views and GDS to `build/eco_a/final`.
`make signoff-eco-a` then applies the patch in `eco/eco_a/` to a copy of the
RTL in `build/eco_a/rtl`, synthesizes it with revision A's settings, builds the
hand-off views, runs `signoff run signoff/aldabra_usx_eco_a.toml` and runs the
own checks of the layout on it (`make eco-a-own-checks`). `make rev-b` builds
ECO A first if needed, runs ECO B's layout script on ECO A's final database
at 4 threads and then the main flow's route ECO, fill and final stages (about
an hour), and writes `build/rev_b/final`. `make signoff-rev-b` applies ECO A's
patch and then ECO B's to a copy of the RTL, synthesizes it, builds the views,
runs `signoff run signoff/aldabra_usx_rev_b.toml` (frozen start: revision A's
final database), runs ECO B's own step (`make rev-b-step`: the same
configuration's frozen table against ECO A's final database) and the own
checks (`make rev-b-own-checks`: those of every layout, the changed-path slack
of `make rev-b-paths` and the pin list against revision A's). The own checks
of every layout are the feed points, the floorplan with the SRAM places, the
scan shift through all 8 chains, the random-start runs on the final netlist
(`make random-start-final`), the clock measurements and TopMetal2.
`make eco-a-image` and `make rev-b-image` draw each change against revision A.
The specification's section *ECO revisions* gives each rule, what counts as an
instance for the 1% bound and which spare cells each ECO uses.

Hand-off views: `make views` writes GDS, DEF, the final netlist with and
without supply pins, SPEF at the slow, typical and fast corners, the SDC of
each mode, an abstract LEF, Liberty views at three corners (each written in a
session of its own) and the pin list to `build/views/A` in about 4 minutes.
`make views-update` copies the small views into `views/aldabra_usx`, where
sign-off's `rebuilt` check compares them with the built ones. `make
eco-a-views`, `make rev-b-views` and their `-update` targets do the same for
ECO A and revision B, into `views/aldabra_usx_eco_a` and
`views/aldabra_usx_rev_b`. They are
described in *Aldabra-USX integration notes*, section *Hand-off views*.

Other targets: `make synth`, `make floorplan`, `make place`, `make dplace`,
`make cts`, `make route`, `make gds`, `make flow-image`, `make congestion-image`,
`make check-floorplan`, `make scan-sim`, `make views-compare`, and `make
antenna-strict`, the antenna probe above (about 14 minutes a GDS; `OWN_GDS`
and `OWN_DIR` select another revision's GDS).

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
