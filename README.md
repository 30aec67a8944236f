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

The figures are revision A's, from release 1.3: one `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of commit 5c8277b (RTL fe443a2, flow
61bd3e1), which built revision A, ECO A and revision B to GDS from synthesis
and signed each off with its own checks (record *Release 1.3, sign-off from a
clean checkout*). Revision A gave `SIGNOFF PASS aldabra_usx: 31 passed`, and
every own check passed. The layouts equal those of run r10.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, `func`, slow corner | no violation | WNS +0.043 ns, TNS 0 | release 1.3 |
| Setup, `shift`; hold, `func` and `shift` | no violation | met, hold WNS +0.051 ns (fast) | release 1.3 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, SRAM outputs at their load tables' 64 fF, a buffer at every switching port | met (worst SRAM output 41.2 fF, typical) | release 1.3 |
| Clock pin slew, port register skew | 150 ps at the typical corner; sign-off's skew limits | met (60.8 ps typical clock pin slew) | release 1.3 |
| Global route overflow, router violations | none | 0, 0 | release 1.3 |
| DRC, LVS | clean | DRC clean (extra rules included, no density check), LVS clean | release 1.3 |
| Equivalence, RTL comparison, crossings, structure | pass | pass | release 1.3 |
| Gate-level simulation | every run from every start | pass, synthesized and final netlists | release 1.3 |
| Power, workload run, typical corner | reported | 83.7 mW | release 1.3 |
| Static IR drop | 3% per rail | 0.20% VDD, 0.22% VSS, fed at the assumed TopMetal2 straps | release 1.3 |
| Latency, input to sector output | 22 cycles plus 9 x delay | 20 cycles plus 9 x delay | testbench, release 1.3 |
| Throughput | 9 cycles per sample | 9.0 | testbench workload run, release 1.3 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | release 1.3 |
| RTL coverage by the bench | 90% of lines and branches | 100% of lines, 99.5% of branches | release 1.3 |
| Synthesized cells (sign-off's size check) | at most 1.5 x 66,000 | 66,085, 62,282 without buffers and ties | release 1.3 |
| Die area, frozen outline | 2,701,000 to 2,742,000 um2 | 2,728,393 um2 (1351.68 x 2018.52 um) | release 1.3 |
| Utilization | 46% at floorplan | 46.4% at floorplan, 56.1% routed | release 1.3 |
| Outline | east and west edges 1.5 x north and south | core 1336.32 x 2003.40 um | release 1.3 |
| Placed instances | about 33,000 | missed: 75,216 routed, without fill, because the kit has no full-adder cell and the squelch loop's comparators and threshold registers were outside the estimate, at `LANES = 2` | release 1.3 |
| SRAM clock lead, slow corner | 0.25 to 0.55 ns | 0.304 to 0.479 ns | `make measure-clocks`, release 1.3 |
| `clk` to `axi_aclk` insertion offset | within 0.15 ns | -0.095 ns slow, +0.021 ns fast | `make measure-clocks`, release 1.3 |
| ECO A margins, slow corner | 0.5 ns on the clear path, 2 ns at E18 | 3.957 ns, 3.871 ns | `make measure-clocks`, release 1.3 |
| Scan shift through every chain | 8 chains flushed | pass, 6,751 flops, final netlist | `make scan-sim-final`, release 1.3 |
| TopMetal2 spacing (TM2.bR) | no violation | nothing drawn on TopMetal2 | `make check-topmetal2`, release 1.3 |
| Liberty views against flat timing, every port, mode and corner | at most 1 ps optimistic | +0.2 ps at most; pessimism at most 0.033 ns (`func`) and 0.047 ns (`shift`), slow corner | `make views-compare`, release 1.3 |
| Antenna data in the abstract | every signal pin | 845 of 845, read by a chip-level antenna check | `make views-compare`, release 1.3; `make test-antenna-top` |

## Revisions

| Revision | Change | Sign-off, release 1.3 | Added, removed, resized, moved against A | Nets routed again | Setup slow, hold fast | Worst changed path | Mutants caught | Views against flat timing |
|---|---|---|---|---|---|---|---|---|
| A | base design, RTL fe443a2, layout of run r10 | `SIGNOFF PASS aldabra_usx: 31 passed`, own checks pass | | | +0.0433 ns, +0.0506 ns | | 28 of 30, 19 of 20 | `views/aldabra_usx`, optimism +0.2 ps at most, pessimism 0.033 ns (`func`) and 0.047 ns (`shift`) at slow |
| ECO A | sector outputs rounded half to even, metal-only from 56 spares beside the summers | `SIGNOFF PASS aldabra_usx-eco_a: 32 passed`, own checks pass | 0, 0, 0, 0 | 252 | +0.0432 ns, +0.0506 ns | +2.575 ns setup (E18), +3.566 ns (clear) | 28 of 30, 19 of 20 | `views/aldabra_usx_eco_a`, as A within 0.1 ps |
| B | ECO A, then the fast return of a strong input and `FASTRET_STATUS` | `SIGNOFF PASS aldabra_usx-rev_b: 32 passed`, ECO B's step and own checks pass | 244, 77, 36, 17 (17 moved of 75,216, bound 701), the same in ECO B's own step against ECO A | 1,028 (783 in ECO B's step) | +0.0202 ns, +0.0446 ns | +0.075 ns setup (read data), +0.280 ns hold | 28 of 30, 19 of 20 | `views/aldabra_usx_rev_b`, as A within 0.4 ps |

Each views folder holds the abstract with the antenna data of every signal pin,
the pin list, the SDC of each mode and late and early Liberty views of `func`
and `shift` at three corners, fitted to flat timing of that revision's layout.
ECO A can go out alone as a metal revision. The sign-off column is release
1.3's: `make signoff` runs `make signoff-a`, `signoff-eco-a` and
`signoff-rev-b`, each of which builds its revision and its views, runs the
`signoff` command on it and then the own checks. The survivors of
each run are named under the weaknesses; which are drawn varies (record
*Bench from random starts and the surviving mutants*).

## Closed and open

The design is signed off by the requirements' rule: release 1.3, one `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of 5c8277b, gave
`SIGNOFF PASS` for revision A, ECO A and revision B, and every own check
passed on each. Each revision is handed over as committed views, fitted to
flat timing in both modes and with antenna data in the abstract. Review rows
B1 to B4 are covered. A write or read that `axi_aresetn` cuts off before its
handshake does not act, and a commit is answered only by the route table copy
that serves it; the `resets` run tests both. The route ECO holds every SRAM
output to its load limit and every register clock pin to the clock slew limit
(*Aldabra-USX build and sign-off*, *Revision A*).

Open:

- The size target: the block has 75,216 placed instances against about
  33,000, 2.3 times the size that the chip was planned around (row
  `placed_instances` in `signoff/pending`, and *Aldabra-USX specification*,
  *Planned size*).
- The stricter antenna probe (`make antenna-strict`, not one of the own
  checks) fails on revision A's layout: a gate inside the SRAM of
  `g_input[1]`, beside its pins `A_ADDR[6]` and `A_ADDR[7]`, reads a ratio of
  249.9 against the probe's bound of 220, while sign-off's antenna check
  passes. ECO A and revision B give the same four gate polygons.

## Known weaknesses

Mutant survivors vary by draw within the bars (record *Bench from random
starts and the surviving mutants*): in release 1.3, an inverted lane count in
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
on revision A's layout. The abstract gives the chip the gate, diffusion and metal area behind
every pin.

The route ECO and ECO A's layout script count antenna diodes as loads in their
fanout checks, as OpenSTA does and sign-off does not; that stopped ECO A on
run r09. With congestion allowed, the incremental global routes of the
routed-design stages write a congestion report under a one-character control
name into the folder that the flow runs from (two in release 1.3's clone; they
are no result, and the call was not traced). Naming `-congestion_report_file` in their wrapper is the
likely mend; it would build every routed stage again, so it waits for the next
layout change. Sign-off runs take turns on a lock, since three side by side
once ran the 47 GB machine out of memory.

## Using the repository

CI runs `make test`: the model's self-test, the four-state reset check, the
random-start runs (about 2 minutes), a chip-level antenna check of the
committed abstract, `signoff run --only
lock,design,bench,mutants,coverage`, and the flow through global placement with
its checks and `signoff run --early`. `make signoff SIGNOFF_FLAGS=--release`
signs off all three revisions outside CI, in 222 minutes from a clean clone in
release 1.3.

You need OpenROAD, Yosys with `read_slang`, OpenROAD flow scripts
(`$FLOW_HOME`), KLayout's Python module (`$PYTHON_EXE`), Verilator, Icarus
Verilog, Python 3, the IHP SG13G2 kit (`$PDK_ROOT`) and the machine's `signoff`
command, whose `SIGNOFF PASS` alone is a sign-off.

The documents are *Aldabra-USX specification*, *Aldabra-USX interface*,
*Aldabra-USX floorplan and clocking*, *Aldabra-USX integration notes*,
*Aldabra-USX build and sign-off* and *Aldabra-USX design review*, in `doc/`. The
run table and records are in `runs/`, under *Aldabra-USX runs*.
