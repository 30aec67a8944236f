# Aldabra-USX

Aldabra-USX is the uplink summing crossbar of one band of an in-building
public-safety DAS head-end, one flat hardened level in IHP SG13G2 at 138.24 MHz
with eight 256x32 SRAMs. It scales the samples of eight remote units (15.36
Msps) by squelch factors, keeps the last 256 of each in an SRAM, and sums
delayed, gain-weighted copies into four sectors under a route table programmed
over AXI4-Lite. A 160-bit downlink bus crosses it through two pipeline stages.

<img src="runs/r10_routed.png" width="240" alt="Routed aldabra_usx, revision A (run r10)">

*Revision A as routed in run r10, Metal2 to Metal5.*

## Targets and results

The figures are revision A's, on run r10's layout of the RTL with the AXI
handshake and commit-response mend (RTL fe443a2, flow 61bd3e1), signed off in
the working tree at 145435f by `make signoff-a SIGNOFF_FLAGS=--record`, one of
the three targets that `make signoff` runs (`SIGNOFF PASS aldabra_usx: 30
passed`, the record check not applicable under `--record`; every own check
passed). Release 1.2's figures, of the RTL before the mend, are in its record.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup, `func`, slow corner | no violation | WNS +0.043 ns, TNS 0 | r10, 145435f |
| Setup, `shift`; hold, `func` and `shift` | no violation | met, hold WNS +0.051 ns (fast) | r10, 145435f |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, SRAM outputs at their load tables' 64 fF, a buffer at every switching port | met (worst SRAM output 41.2 fF, typical) | r10, 145435f |
| Clock pin slew, port register skew | 150 ps at the typical corner; sign-off's skew limits | met (60.8 ps typical clock pin slew) | r10, 145435f |
| Global route overflow, router violations | none | 0, 0 | r10, 145435f |
| DRC, LVS | clean | DRC clean (extra rules included, no density check), LVS clean | r10, 145435f |
| Equivalence, RTL comparison, crossings, structure | pass | pass | r10, 145435f |
| Gate-level simulation | every run from every start | pass, synthesized and final netlists | r10, 145435f |
| Power, workload run, typical corner | reported | 83.7 mW | r10, 145435f |
| Static IR drop | 3% per rail | 0.20% VDD, 0.22% VSS, fed at the assumed TopMetal2 straps | r10, 145435f |
| Latency, input to sector output | 22 cycles plus 9 x delay | 20 cycles plus 9 x delay | testbench, r10 sign-off |
| Throughput | 9 cycles per sample | 9.0 | testbench workload run, r10 sign-off |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | r10 sign-off |
| RTL coverage by the bench | 90% of lines and branches | 100% of lines, 99.5% of branches | r10 sign-off |
| Synthesized cells (sign-off's size check) | at most 1.5 x 66,000 | 66,085, 62,282 without buffers and ties | r10, fe443a2 |
| Die area, frozen outline | 2,701,000 to 2,742,000 um2 | 2,728,393 um2 (1351.68 x 2018.52 um) | r10, 145435f |
| Utilization | 46% at floorplan | 46.4% at floorplan, 56.1% routed | r10, 145435f |
| Outline | east and west edges 1.5 x north and south | core 1336.32 x 2003.40 um | r10, 145435f |
| Placed instances | about 33,000 | missed: 75,216 routed, without fill (75,203 in run r08), because the kit has no full-adder cell and the squelch loop's comparators and threshold registers were outside the estimate, at `LANES = 2` | r10, 145435f |
| SRAM clock lead, slow corner | 0.25 to 0.55 ns | 0.304 to 0.479 ns | `make measure-clocks`, r10 |
| `clk` to `axi_aclk` insertion offset | within 0.15 ns | -0.095 ns slow, +0.021 ns fast | `make measure-clocks`, r10 |
| ECO A margins, slow corner | 0.5 ns on the clear path, 2 ns at E18 | 3.957 ns, 3.871 ns | `make measure-clocks`, r10 |
| Scan shift through every chain | 8 chains flushed | pass, 6,751 flops, final netlist | `make scan-sim-final`, r10 |
| TopMetal2 spacing (TM2.bR) | no violation | nothing drawn on TopMetal2 | `make check-topmetal2`, r10 |
| Liberty views against flat timing, every port, mode and corner | at most 1 ps optimistic | +0.2 ps at most; pessimism at most 0.033 ns (`func`) and 0.047 ns (`shift`), slow corner | `make views-compare`, r10 |
| Antenna data in the abstract | every signal pin | 845 of 845, read by a chip-level antenna check | `make views-compare`, r10; `make test-antenna-top` |

## Revisions

| Revision | Change | Sign-off, working tree at 145435f | Added, removed, resized, moved against A | Nets routed again | Setup slow, hold fast | Worst changed path | Mutants caught | Views against flat timing |
|---|---|---|---|---|---|---|---|---|
| A | base design, RTL fe443a2, layout of run r10 | `SIGNOFF PASS aldabra_usx: 30 passed`, own checks pass | | | +0.0433 ns, +0.0506 ns | | 28 of 30, 19 of 20 | `views/aldabra_usx`, optimism +0.2 ps at most, pessimism 0.033 ns (`func`) and 0.047 ns (`shift`) at slow |
| ECO A | sector outputs rounded half to even, metal-only from 56 spares beside the summers | `SIGNOFF PASS aldabra_usx-eco_a: 31 passed`, own checks pass | 0, 0, 0, 0 | 252 | +0.0432 ns, +0.0506 ns | +2.575 ns setup (E18), +3.566 ns (clear) | 28 of 30, 19 of 20 | `views/aldabra_usx_eco_a`, as A within 0.1 ps |
| B | ECO A, then the fast return of a strong input and `FASTRET_STATUS` | `SIGNOFF PASS aldabra_usx-rev_b: 31 passed`, ECO B's step and own checks pass | 244, 77, 36, 17 (17 moved of 75,216, bound 701), the same in ECO B's own step against ECO A | 1,028 (783 in ECO B's step) | +0.0202 ns, +0.0446 ns | +0.075 ns setup (read data), +0.280 ns hold | 28 of 30, 19 of 20 | `views/aldabra_usx_rev_b`, as A within 0.4 ps |

Each views folder holds the abstract with the antenna data of every signal pin,
the pin list, the SDC of each mode and late and early Liberty views of `func`
and `shift` at three corners, fitted to flat timing of that revision's layout.
ECO A can go out alone as a metal revision. The three sign-off runs are the
targets that `make signoff` runs (`make signoff-a`, `signoff-eco-a`,
`signoff-rev-b`, with `SIGNOFF_FLAGS=--record`), started one after another
as each layout was ready, on layouts built from flow commit 61bd3e1 (record
*r10, the SRAM output load and the clock pin slew*). No release has been run
from a clean checkout on this RTL; release 1.2 signed off the RTL before the
mend (record *Release 1.2, sign-off from a clean checkout*). The survivors of
each run are named under the weaknesses; which are drawn varies (record
*Bench from random starts and the surviving mutants*).

## Closed and open

Each of the three revisions of the RTL with the AXI handshake and
commit-response mend gives `SIGNOFF PASS` in the working tree, with every own
check, and is handed over as committed views, fitted to flat timing in both
modes and with antenna data in the abstract. Review rows B1 to B4 are covered.
The design counts as signed off once one `make signoff` from a clean checkout
passes, which is open below.

The mend closes two faults that `axi_aresetn` alone could cause: a write or
read abandoned before its handshake acted, and a commit acting at the edge of
a pending commit's copy was answered by that copy and copied again a frame
later, taking in shadow writes made after its response. The slave passes a
request on only at its handshake, and a commit waits from the cycle in which
the route sequencer sees it. The `resets` run tests both, and both tests fail
on the RTL before the mend (commit 336ecda). The route ECO now also holds
every SRAM output to its load limit and every register clock pin to the
clock slew limit, which run r09's layout broke while the flow's reports did
not show it (record *r10, the SRAM output load and the clock pin slew*).

Open:

- A release of the mended RTL from a clean checkout (`make signoff
  SIGNOFF_FLAGS=--release`, about five hours) has not been run.
- The size target: the block has 75,216 placed instances (run r10) against
  about 33,000, 2.3 times the size that the chip was planned around (row
  `placed_instances` in `signoff/pending`, and *Aldabra-USX specification*,
  *Planned size*).
- The stricter antenna probe fails on run r10's revision A: a gate inside the
  SRAM of `g_input[1]`, beside its pins `A_ADDR[6]` and `A_ADDR[7]`, reads a
  ratio of 249.9 against the probe's bound of 220, while sign-off's antenna
  check passes. ECO A and revision B give the same four gate polygons.

## Known weaknesses

Mutant survivors vary by draw within the bars (record *Bench from random
starts and the surviving mutants*): in run r10, an inverted lane count in
`u_regs.lane_present` (its shadow writes reach lane 2, which the route
sequencer does not build), `u_power_est.part_slot` without its reset (every
value it selects is still zero at the first edge), and in control the
handshake condition of `u_axil_slave.wr_data` held at 1 (the `clk` domain
reads `wr_data` only after a toggle, which comes only with a handshake that
loads it). Earlier draws also left `u_regs.write_data_q`, whose reset value
never reaches a register. No stimulus the interface allows reaches them.

The `resets` run catches the stuck commit-wait flag at only 3 of 13 boundary
positions, and the bench never reaches the reset synchronizer's `test_mode`
bypass. The random-start runs give both resets an edge, so they check the
reset wiring, not a reset that acts on its level alone. The RTL comparison is
not a full proof: 480 of about 21,830 compare points rest on 64 random runs of
20,000 cycles, while each revision's equivalence check passed in full.

Slow-corner setup margins are 43.3 ps (A), 43.2 ps (ECO A) and 20.2 ps (B),
and B's hold margin is 44.6 ps at the fast corner, so any layout change must
be timed again. The Liberty views are fitted at 20 fF on each output and one
transition on every data input at a time, up to 2.5 ns, and assume that the
chip derates the block's arcs by 5%; the IR-drop figure rests on the assumed
TopMetal2 straps (integration notes, *Hand-off views* and *Power*).

The probe that credits no diode (record *Antenna probe with no diode
counted*) also finds the delay cell behind `dl_in[158]` at 200.8 against 200
on run r10's revision A (`dl_in[34]` and `dl_in[57]` at 202.8 and 201.1 on run
r08's). The abstract gives the chip the gate, diffusion and metal area behind
every pin.

The route ECO and ECO A's layout script count antenna diodes as loads in their
fanout checks, as OpenSTA does and sign-off does not; that stopped ECO A on
run r09. With congestion allowed, the incremental global routes of the
routed-design stages write a congestion report under a one-character control
name into the folder that the flow runs from (six times so far; deleted, the
call not traced). Naming `-congestion_report_file` in their wrapper is the
likely mend; it would build every routed stage again, so it waits for the next
layout change. Sign-off runs take turns on a lock, since three side by side
once ran the 47 GB machine out of memory.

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
