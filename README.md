# Aldabra-USX

Aldabra-USX is the uplink summing crossbar of one band of an in-building
public-safety DAS head-end, one flat hardened level in IHP SG13G2 at 138.24 MHz
with eight 256x32 SRAMs. It scales the samples of eight remote units (15.36
Msps) by squelch factors, keeps the last 256 of each in an SRAM, and sums
delayed, gain-weighted copies into four sectors under a route table programmed
over AXI4-Lite. A 160-bit downlink bus crosses it through two pipeline stages.

<img src="runs/r11_routed.png" width="240" alt="Routed aldabra_usx, revision A (run r11)">

*Revision A as routed in run r11, Metal2 to Metal5.*

## Targets and results

The figures are revision A's, from run r11: the flow of commit fb3e1a1 (RTL
fe443a2), which gives every SRAM input, input port and cell behind a port an
antenna diode of its own, built from synthesis in the working tree with an
empty build folder, then `make signoff-a SIGNOFF_FLAGS=--record` (record *r11,
a diode of its own beside every SRAM input and input port*). Revision A gave
`SIGNOFF PASS aldabra_usx: 30 passed`, and ECO A and revision B, built from it,
passed sign-off too. No clean-checkout release has been run on these layouts
yet.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, `func`, slow corner | no violation | WNS +0.005 ns, TNS 0 | r11 |
| Setup, `shift`; hold, `func` and `shift` | no violation | met, hold WNS +0.051 ns (fast) | r11 |
| Slew, capacitance, fanout, port buffers | Liberty and SDC limits, SRAM outputs at their load tables' 64 fF, a buffer at every switching port | met (worst SRAM output 41.2 fF, typical) | r11 |
| Clock pin slew, port register skew | 150 ps at the typical corner; sign-off's skew limits | met | r11 |
| Global route overflow, router violations | none | 0, 0 | r11 |
| DRC, LVS | clean | DRC clean (extra rules included, no density check), LVS clean | r11 |
| Equivalence, RTL comparison, crossings, structure | pass | pass | r11 |
| Gate-level simulation | every run from every start | pass, synthesized and final netlists | r11 |
| Power, workload run, typical corner | reported | 83.7 mW | r11 |
| Static IR drop | 3% per rail | 0.20% VDD, 0.22% VSS, fed at the assumed TopMetal2 straps | r11 |
| Latency, input to sector output | 22 cycles plus 9 x delay | 20 cycles plus 9 x delay | testbench, r11 |
| Throughput | 9 cycles per sample | 9.0 | testbench workload run, r11 |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | r11 |
| RTL coverage by the bench | 90% of lines and branches | 100% of lines, 99.5% of branches | r11 |
| Synthesized cells (sign-off's size check) | at most 1.5 x 66,000 | 66,085, 62,282 without buffers and ties | r11 |
| Die area, frozen outline | 2,701,000 to 2,742,000 um2 | 2,728,393 um2 (1351.68 x 2018.52 um) | r11 |
| Utilization | 46% at floorplan | 46.4% at floorplan, 56.6% routed | r11 |
| Outline | east and west edges 1.5 x north and south | core 1336.32 x 2003.40 um | r11 |
| Placed instances | about 33,000 | missed: 77,444 routed, without fill (2,589 of them antenna diodes), because the kit has no full-adder cell and the squelch loop's comparators and threshold registers were outside the estimate, at `LANES = 2` | r11 |
| SRAM clock lead, slow corner | 0.25 to 0.55 ns | 0.312 to 0.457 ns | `make measure-clocks`, r11 |
| `clk` to `axi_aclk` insertion offset | within 0.15 ns | -0.073 ns slow, +0.037 ns fast | `make measure-clocks`, r11 |
| ECO A margins, slow corner | 0.5 ns on the clear path, 2 ns at E18 | 3.904 ns, 3.855 ns (worst sector) | `make measure-clocks`, r11 |
| Scan shift through every chain | 8 chains flushed | pass, 6,751 flops, final netlist | `make scan-sim-final`, r11 |
| TopMetal2 spacing (TM2.bR) | no violation | nothing drawn on TopMetal2 | `make check-topmetal2`, r11 |
| Liberty views against flat timing, every port, mode and corner | at most 1 ps optimistic | +0.999 ps at most; pessimism at most 0.037 ns (`func`) and 0.047 ns (`shift`), slow corner. Missed on ECO A (+1.007 ps) and revision B (+1.006 ps) | `make views-compare`, r11 |
| Antenna data in the abstract | every signal pin | 845 of 845, each input pin with its diodes' diffusion, read by a chip-level antenna check | `make views-compare`, r11; `make test-antenna-top` |

## Revisions

| Revision | Change | Sign-off | Added, removed, resized, moved against A | Nets routed again | Setup slow, hold fast | Worst changed path | Mutants caught | Views against flat timing |
|---|---|---|---|---|---|---|---|---|
| A | base design, RTL fe443a2, layout of run r11 | `SIGNOFF PASS aldabra_usx: 30 passed` (r11, `--record`); every own check passes, the antenna measure included | | | +0.0048 ns, +0.0515 ns | | 27 of 30, 19 of 20 | `views/aldabra_usx` (r11), optimism +0.999 ps at most, pessimism 0.037 ns (`func`) and 0.047 ns (`shift`) at slow |
| ECO A | sector outputs rounded half to even, metal-only from 56 spares beside the summers | `SIGNOFF PASS aldabra_usx-eco_a: 31 passed` (r11, `--record`); every own check passes except the views against flat timing | 0, 0, 0, 0 (frozen: 0 changes) | 195 touched by the script | +0.0048 ns, +0.0516 ns | +3.855 ns setup (E18), +3.904 ns (clear), revision A's measure | 27 of 30, 19 of 20 | `views/aldabra_usx_eco_a` (r11), optimism +1.007 ps at most, over the bound of 1 ps |
| B | ECO A, then the fast return of a strong input and `FASTRET_STATUS` | `SIGNOFF PASS aldabra_usx-rev_b: 31 passed` (r11, `--record`); ECO B's step and every own check pass except the views against flat timing | 248, 77, 43, 20, the same in ECO B's own step against ECO A | 1,104 (851 in ECO B's step) | +0.0072 ns, +0.0428 ns | +0.253 ns setup (squelch state), +0.281 ns hold | 27 of 30, 19 of 20 | `views/aldabra_usx_rev_b` (r11), optimism +1.006 ps at most, over the bound of 1 ps |

Each views folder holds the abstract with the antenna data of every signal pin,
the pin list, the SDC of each mode and late and early Liberty views of `func`
and `shift` at three corners, fitted to flat timing of that revision's layout.
ECO A can go out alone as a metal revision. `make signoff` runs `make
signoff-a`, `signoff-eco-a` and `signoff-rev-b`, each of which builds its
revision and its views, runs the `signoff` command on it and then the own
checks. The survivors of each run are named under the weaknesses; which are
drawn varies (record *Bench from random starts and the surviving mutants*).

## Closed and open

Every SRAM input, input port and cell behind an input port has an antenna
diode of its own beside it. The kit's antenna deck run on the GDS with the
wiring and gates inside the SRAMs, a diode or driver protecting a gate only
from the metal that joins them (`make antenna-strict`, now an own check),
finds no gate over the kit's ratio of 200 on the layouts of revision A, ECO A
and revision B of run r11. All three revisions of run r11 pass sign-off with
their figures recorded, and revision A passes every own check (*r11, a diode
of its own beside every SRAM input and input port*).
Review rows B1 to B4 are covered. A write or read that `axi_aresetn` cuts off
before its handshake does not act, and a commit is answered only by the route
table copy that serves it; the `resets` run tests both. The route ECO holds
every SRAM output to its load limit and every register clock pin to the clock
slew limit (*Aldabra-USX build and sign-off*, *Revision A*).

Open:

- The Liberty views of ECO A and revision B miss their own check against
  flat timing: they are up to 1.007 ps and 1.006 ps optimistic against the
  bound of 1 ps, at the slow corner, for the setup of a falling `ul_in_data`
  bit at 1.3 ns of input transition against 1.9 ns on the clock. Revision A's
  views reach 0.999 ps at the same condition. Every other own check passes on
  both, so `make signoff` ends with status 1 on these two checks alone.
- No clean-checkout release has signed off the layouts of run r11: the last,
  release 1.3, signed off the layouts of run r10, which lack the diodes.
- The size target: the block has 77,444 placed instances against about
  33,000, 2.3 times the size that the chip was planned around (row
  `placed_instances` in `signoff/pending`, and *Aldabra-USX specification*,
  *Planned size*).

## Known weaknesses

Mutant survivors vary by draw within the bars (record *Bench from random
starts and the surviving mutants*): in run r11, `u_regs.write_data_q` without
its reset (its reset value never reaches a register), an inverted lane count
in `u_regs.lane_present` (its shadow writes reach lane 2, which the route
sequencer does not build), `u_power_est.part_slot` without its reset (every
value it selects is still zero at the first edge), and in control the
handshake condition of `u_axil_slave.wr_data` held at 1 (the `clk` domain
reads `wr_data` only after a toggle, which comes only with a handshake that
loads it). No stimulus the interface allows reaches them.

The `resets` run catches the stuck commit-wait flag at only 3 of 13 boundary
positions, and the bench never reaches the reset synchronizer's `test_mode`
bypass. The random-start runs give both resets an edge, so they check the
reset wiring, not a reset that acts on its level alone. The RTL comparison is
not a full proof: 480 of about 21,830 compare points rest on 64 random runs of
20,000 cycles, while each revision's equivalence check passed in full.

Revision A's slow-corner setup margin is 4.8 ps in run r11 (43.3 ps in run
r10 without the diodes), so any layout change must be timed again. After the
diodes, the detailed routes left 154 setup violations for the route ECO, which
took all four of its rounds to mend them; which share the diodes' cells and
wires in the SRAM channels cause was not traced (record *r11, a diode of its
own beside every SRAM input and input port*). The diodes of the ports and of
the cells behind them stand up to 82 um and 58.8 um from their pins, where
the input cells crowd the pin edges. The Liberty views are fitted at 20 fF on
each output and one transition on every data input at a time, up to 2.5 ns,
and assume that the chip derates the block's arcs by 5%. The fit holds each
table at least 2 ps pessimistic only at its own transitions and halfway
between them, so elsewhere a view can come within a picosecond of flat timing
or pass it, as at 1.3 ns against 1.9 ns on ECO A and revision B. The IR-drop figure
rests on the assumed TopMetal2 straps (integration notes, *Hand-off views*
and *Power*).

The route ECO and ECO A's layout script count antenna diodes as loads in their
fanout checks, as OpenSTA does and sign-off does not, so they can stop on a
net that sign-off passes. With congestion allowed, the incremental global routes of the
routed-design stages write a congestion report under a one-character control
name into the folder that the flow runs from (they are no result, and the call
was not traced). Naming `-congestion_report_file` in their wrapper is the
likely mend, not yet made. Sign-off runs take turns on a lock, since three side
by side once ran the 47 GB machine out of memory.

## Using the repository

CI runs `make test`: the model's self-test, the four-state reset check, the
random-start runs (about 2 minutes), a chip-level antenna check of the
committed abstract, `signoff run --only
lock,design,bench,mutants,coverage`, and the flow through global placement with
its checks and `signoff run --early`. `make signoff SIGNOFF_FLAGS=--release`
signs off all three revisions outside CI; it took 222 minutes from a clean
clone in release 1.3, and revision A's flow with the diodes took about 220
minutes in run r11.

You need OpenROAD, Yosys with `read_slang`, OpenROAD flow scripts
(`$FLOW_HOME`), KLayout's Python module (`$PYTHON_EXE`), Verilator, Icarus
Verilog, Python 3, the IHP SG13G2 kit (`$PDK_ROOT`) and the machine's `signoff`
command, whose `SIGNOFF PASS` alone is a sign-off.

The documents are *Aldabra-USX specification*, *Aldabra-USX interface*,
*Aldabra-USX floorplan and clocking*, *Aldabra-USX integration notes*,
*Aldabra-USX build and sign-off* and *Aldabra-USX design review*, in `doc/`. The
run table and records are in `runs/`, under *Aldabra-USX runs*.
