# Aldabra-USX

Aldabra-USX is the uplink summing crossbar of one band of an in-building
public-safety DAS head-end, one flat hardened level in IHP SG13G2 at 138.24 MHz
with eight 256x32 SRAMs. It scales the samples of eight remote units (15.36
Msps) by squelch factors, keeps the last 256 of each in an SRAM, and sums
delayed, gain-weighted copies into four sectors under a route table programmed
over AXI4-Lite. A 160-bit downlink bus crosses it through two pipeline stages.

<img src="runs/r08_routed.png" width="240" alt="Routed aldabra_usx, revision A (run r08)">

*Revision A as routed in run r08, Metal2 to Metal5.*

## Targets and results

The figures are revision A's, on run r08's layout (RTL 13550bd, flow 5deadc8)
signed off from a clean checkout at 37757df (`SIGNOFF PASS aldabra_usx: 31
passed`, every own check passed). Releases 1.1 and 1.2 rebuilt the same layout
and gave the same figures, apart from the rows that name them. They are of the
RTL before the AXI handshake and commit-response mend (fe443a2). The mended RTL
is laid out again in run r09 and is not signed off yet (*Closed and open*).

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
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 (release 1.2); 28 of 30 in release 1.1; 27 of 30, 19 of 20 in the release 1.0 runs | r08 sign-off |
| RTL coverage by the bench | 90% of lines and branches | 100% of lines, 99.5% of branches | r08 sign-off |
| Synthesized cells (sign-off's size check) | at most 1.5 x 66,000 | 66,082, 62,295 without buffers and ties | r08, 13550bd |
| Die area, frozen outline | 2,701,000 to 2,742,000 um2 | 2,728,393 um2 (1351.68 x 2018.52 um) | r08, 37757df |
| Utilization | 46% at floorplan | 46.4% at floorplan, 56.0% routed | r08, 37757df |
| Outline | east and west edges 1.5 x north and south | core 1336.32 x 2003.40 um | r08, 37757df |
| Placed instances | about 33,000 | missed: 75,203 routed, without fill (75,219 in run r09), because the kit has no full-adder cell and the squelch loop's comparators and threshold registers were outside the estimate, at `LANES = 2` | r08, 37757df; r09, 824f334 |
| SRAM clock lead, slow corner | 0.25 to 0.55 ns | 0.374 to 0.449 ns (releases 1.1 and 1.2; run r08's record gives 0.373 for the same layout) | `make measure-clocks`, r08 |
| `clk` to `axi_aclk` insertion offset | within 0.15 ns | +0.008 ns slow, +0.064 ns fast | `make measure-clocks`, r08 |
| ECO A margins, slow corner | 0.5 ns on the clear path, 2 ns at E18 | 3.598 ns, 3.566 ns | `make measure-clocks`, r08 |
| Scan shift through every chain | 8 chains flushed | pass, 6,751 flops, final netlist | `make scan-sim-final`, r08 |
| TopMetal2 spacing (TM2.bR) | no violation | nothing drawn on TopMetal2 | `make check-topmetal2`, r08 |
| Liberty views against flat timing, every port, mode and corner | at most 1 ps optimistic | +0.4 ps at most; pessimism at most 0.022 ns (`func`) and 0.048 ns (`shift`), slow corner | `make views-compare`, release 1.2 |
| Antenna data in the abstract | every signal pin | 845 of 845, read by a chip-level antenna check | `make views-compare`, release 1.2; `make test-antenna-top` |

## Revisions

| Revision | Change | Release 1.2 sign-off | Added, removed, resized, moved against A | Nets routed again | Setup slow, hold fast | Worst changed path | Mutants caught | Views against flat timing |
|---|---|---|---|---|---|---|---|---|
| A | base design, RTL 13550bd, layout of run r08 | `SIGNOFF PASS aldabra_usx: 31 passed`, own checks pass | | | +0.0038 ns, +0.0400 ns | | 27 of 30 and 20 of 20 in release 1.2; 27 to 28 of 30 and 19 to 20 of 20 over all runs | `views/aldabra_usx`, optimism +0.4 ps at most, pessimism 0.022 ns (`func`) and 0.048 ns (`shift`) at slow |
| ECO A | sector outputs rounded half to even, metal-only from 56 spares beside the summers | `SIGNOFF PASS aldabra_usx-eco_a: 32 passed`, own checks pass | 0, 0, 0, 0 | 251 | +0.0039 ns, +0.0402 ns | +2.960 ns setup (E18), +2.973 ns (clear) | 27 of 30 and 20 of 20 in release 1.2; 27 of 30 and 19 to 20 of 20 in every run | `views/aldabra_usx_eco_a`, as A |
| B | ECO A, then the fast return of a strong input and `FASTRET_STATUS` | `SIGNOFF PASS aldabra_usx-rev_b: 32 passed`, own checks pass | 246, 76, 49, 28 (0.037% of 75,203, bound 701), the same in ECO B's own step against ECO A | 1,059 (811 in ECO B's step) | +0.0258 ns, +0.0333 ns | +0.259 ns setup (read data), +0.292 ns hold | 27 of 30 and 20 of 20 in release 1.2; 27 to 28 of 30 and 20 of 20 over all runs | `views/aldabra_usx_rev_b`, as A within 0.1 ps |

Each views folder holds the abstract with the antenna data of every signal pin,
the pin list, the SDC of each mode and late and early Liberty views of `func`
and `shift` at three corners, fitted to flat timing of that revision's layout.
ECO A can go out alone as a metal revision. Release 1.2 signed off all three
in one `make signoff SIGNOFF_FLAGS=--release` from a clean clone of bb6ff2c,
with layouts equal to release 1.1's (record *Release 1.2, sign-off from a clean
checkout*). The survivors of each run are named under the weaknesses; which
are drawn varies (record *Bench from random starts and the surviving
mutants*). Earlier releases have records of their own.

## Closed and open

Release 1.2 signed off all three revisions of the RTL before the mend, with
every own check, and handed them over as committed views, fitted to flat timing
in both modes and with antenna data in the abstract. Review rows B1 to B4 are
covered.

The RTL now mends two faults that `axi_aresetn` alone could cause: a write or
read abandoned before its handshake acted, and a commit acting at the edge of a
pending commit's copy was answered by that copy and copied again a frame
later, taking in shadow writes made after its response. The slave passes a request on only at its handshake, and a
commit waits from the cycle in which the route sequencer sees it. The `resets`
run tests both, and both tests fail on the RTL before the mend (commit
336ecda). Open:

- Sign-off of the mended RTL. Revision A is routed again in run r09, with four
  faults of the routed-design stages mended on the way (record *r09, revision
  A again after the AXI handshake mend*). A sign-off run of that layout alone
  passed 28 checks (setup +0.029 ns, hold +0.051 ns, DRC and LVS clean) and
  failed three: `rebuilt`, since the committed views are still release
  1.2's; `electrical`, with one SRAM output at 64.9 fF against 64; and
  `clocks`, with one register clock pin at 207.8 ps of slew against 150 at
  the typical corner. ECO A's layout script stopped on it at its own fanout
  check, at a net of 5 loads and 4 antenna diodes, which OpenSTA counts and
  sign-off does not. Revision B is not made again yet, so neither ECO layout
  and no `make signoff` of the mended RTL exists (row
  `handshake_mend_signoff` in `signoff/pending`).
- The size target: the block has 75,219 placed instances (run r09) against
  about 33,000, 2.3 times the size that the chip was planned around (row
  `placed_instances`, and *Aldabra-USX specification*, *Planned size*).

## Known weaknesses

Two mutants survive in every recent draw and a third, `u_regs.write_data_q`, in
some, so counts vary within the bars (record *Bench from random starts and the
surviving mutants*). No stimulus the interface allows reaches them. An inverted
lane count in `u_regs.lane_present` passes shadow writes to lane 2, which the
route sequencer does not build. `u_power_est.part_slot` loads the reset
`operand_slot` at every edge, and at the first edge after reset every value it
selects is still zero. `write_data_q` loads `wr_data` at every edge after reset
and is read only once `write_go`, itself reset, has been set at an edge at which
`write_data_q` also loaded, so its reset value never reaches a register.
Since the handshake mend a control mutant that holds the handshake condition
of `u_axil_slave.wr_data` at 1 survives too: it loads `wr_data` without a
handshake, but the `clk` domain reads it only after a toggle, and a toggle
changes only at a handshake, which loads `wr_data` at the same edge.

The `resets` run catches the stuck commit-wait flag at only 3 of 13 boundary
positions, and the bench never reaches the reset synchronizer's `test_mode`
bypass. The random-start runs give both resets an edge, so they check the reset
wiring, not a reset that acts on its level alone.

Slow-corner setup margins are 3.8 ps (A), 3.9 ps (ECO A) and 25.8 ps (B), and
B's hold margin is 33.3 ps at the fast corner, so any layout change must be
timed again. The RTL comparison is not a full proof: 480 of about 21,850 compare
points rest on 20,000 random cycles, while each revision's equivalence check
passed in full.

The Liberty views are fitted at 20 fF on each output and one transition on
every data input at a time, up to 2.5 ns, and assume that the chip derates the
block's arcs by 5% (record *Liberty views fitted to flat timing, and antenna
data in the abstract*). The IR-drop figure rests on the assumed TopMetal2
straps. The integration notes cover both.

A probe that credits no diode (record *Antenna probe with no diode counted*)
finds gates behind `dl_in[34]` and `dl_in[57]` at ratios of 202.8 and 201.1
against 200, and two more inside (three in B), though sign-off's check passes.
The chip now has the gate, diffusion and metal area behind every pin in the
abstract, and OpenROAD's check at the chip reads the gate and diffusion areas.

The route ECO stage and ECO A's layout script count antenna diodes as loads in
their fanout checks, as OpenSTA does and sign-off does not. That added seven
buffers in an earlier ECO B run, and it stopped ECO A on run r09. Until
commit 0118979 the route ECO did not read fanout violations at all, since
their report leaves the slack column empty. Three sign-off runs side by side once ran the 47 GB machine out of
memory, so they take turns on a lock.

## Using the repository

CI runs `make test`: the model's self-test, the four-state reset check, the
random-start runs (about 2 minutes), a chip-level antenna check of the
committed abstract, `signoff run --only
lock,design,bench,mutants,coverage`, and the flow through global placement with
its checks and `signoff run --early`. `make signoff SIGNOFF_FLAGS=--release`
signs off all three revisions outside CI, in 289 minutes from a clean clone in
release 1.2.

You need OpenROAD, Yosys with `read_slang`, OpenROAD flow scripts
(`$FLOW_HOME`), KLayout's Python module (`$PYTHON_EXE`), Verilator, Icarus
Verilog, Python 3, the IHP SG13G2 kit (`$PDK_ROOT`) and the machine's `signoff`
command, whose `SIGNOFF PASS` alone is a sign-off.

The documents are *Aldabra-USX specification*, *Aldabra-USX interface*,
*Aldabra-USX floorplan and clocking*, *Aldabra-USX integration notes*,
*Aldabra-USX build and sign-off* and *Aldabra-USX design review*, in `doc/`. The
run table and records are in `runs/`, under *Aldabra-USX runs*.
