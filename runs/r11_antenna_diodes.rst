r11, a diode of its own beside every SRAM input and input port
===============================================================

The kit's antenna deck, run on the GDS with the wiring and gates inside the
SRAMs and with a diode or driver protecting a gate only from the metal that
joins them, put a gate behind ``g_input[1]``'s SRAM input ``A_ADDR[6]`` at a
cumulative ratio of 251 on Metal4 against the kit's 200, on the layouts of
revision A, ECO A and revision B of release 1.3 (record *r10, the SRAM output
load and the clock pin slew*, section *Antenna probe*, gives the same gate at
249.9). Sign-off's antenna check and OpenROAD's ``check_antennas`` do not see
the SRAM's own wiring or gates, so the flow's antenna repair left the net. Run
r11 builds revision A from synthesis with the flow of commit fb3e1a1, in which
every SRAM input, every input port and every cell that an input port drives
gets a diode of its own beside it; ECO A and revision B follow from it by
their unchanged scripts and patches. RTL fe443a2.

Change
------

At global route, after the last repair and before the antenna repair, the
flow adds one ``sg13g2_antennanp`` for each such pin and legalizes them with
every other cell locked, first the diodes of the SRAM inputs and of the cells
behind the ports, then those of the ports::

    diodes: 2248 added, 1232 beside SRAM inputs, 504 beside input ports, 512 beside the cells they drive
    global route, repaired: slow corner, setup WNS -0.545 ns, TNS -35.640 ns, hold WNS 0.053 ns, TNS 0.000 ns
    global route, diodes added: slow corner, setup WNS -0.545 ns, TNS -35.640 ns, hold WNS 0.029 ns, TNS 0.000 ns

Each diode names the pin that it guards. The incremental routes of the later
stages moved 147 diodes with their pins onto new nets, where a repair had put
a buffer in front of the pin, and the route repair and the shift hold repair
gave 121 and 2 new cells behind ports a diode each. The final stage found every
pin guarded::

    diodes: each of 2248 pins has its own diode on its net, at most 32.4 um from an SRAM input, 82.0 um from a port and 58.8 um from a cell that a port drives

The ports and the cells behind them lie where the input cells crowd the pin
edges, so their nearest free sites are up to 82 um and 58.8 um away; the own
check ``make check-diodes`` holds them to 100 um and 80 um and the SRAM
inputs to 40 um.

Route
-----

Global route ended with no overflow (picture ``r11_congestion.png``, the
usage of each 7 um routing cell; the SRAM channels and the band west of the
SRAM column are the fullest, as in run r08's picture, with no cell over
100%). The detailed router left no violation. The route repair and the route
ECO then had more to mend than in run r10: the clock trim's database failed
setup at 154 endpoints, worst -1.373 ns, against 15 in run r10. The worst
paths ran through weak gates on long nets, such as an ``sg13g2_o21ai_1`` in
``u_power_est`` driving 168 fF to loads 270 um away at a slew of 2.49 ns, and
through SRAM address and data inputs. The route ECO took all four rounds
(6,359 s)::

    route_eco round0: 154 violations in all
    route_eco round1, func, both corners in one session: slow corner, setup WNS -0.536 ns, TNS -16.192 ns
    route_eco round2, func, both corners in one session: slow corner, setup WNS -0.306 ns, TNS -7.529 ns
    route_eco round3, func, both corners in one session: slow corner, setup WNS -0.230 ns, TNS -0.897 ns
    route_eco round4, func, both corners in one session: slow corner, setup WNS -0.230 ns, TNS -0.377 ns
    route_eco round4: 2 violations in all

The two left were the reset synchronizers' inputs, which the reset delay trim
mends, as in runs r09 and r10::

    final, extracted: slow corner, setup WNS 0.005 ns, TNS 0.000 ns, hold WNS 0.175 ns, TNS 0.000 ns
    final, extracted: fast corner, setup WNS 1.755 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns

Which share of the extra repair comes from the diodes' cells and wires in the
SRAM channels, and which from a detailed route that differs anywhere once
any net changes, was not traced. Revision A's flow took about 220 minutes from synthesis to GDS at 8 threads,
the route ECO's four rounds 106 minutes of it, on a machine with nothing else
running until its GDS.

Antenna measure
---------------

An early run of ``scripts/antenna_strict.py`` on a GDS streamed from the
detailed route's database (not a flow product; deck 869 s) found no gate
polygon over the rule. ``make antenna-strict`` on each final GDS, now one of
the own checks:

Revision A (deck 1,344 s) and ECO A (deck 1,387 s), each run with
``OWN_GDS`` and ``OWN_DIR`` set to its own folders beside the sign-off runs::

    antenna-strict: 0 gate polygons over the rule, worst ratio 0.0, bound 220.0
    antenna-strict: PASS

No gate of either layout reaches the kit's ratio of 200, so the report holds
no item and the worst ratio reads 0.0; the gate behind ``A_ADDR[6]`` and the
delay cell behind ``dl_in[158]`` that run r10 showed are gone with the rest.
Revision B's GDS (deck 1,122 s) gave the same two lines: no gate polygon at
the rule.

``make check-diodes`` passed on the final databases of revision A, ECO A and
revision B, and in the same runs reported the bad input as it must::

    check-diodes: bad input reported as expected: diodes: 1 of 2248 pins unguarded, first {g_input\[0\].u_buffer/u_sram/u_macro A_DIN[16]: antenna_guard_0 is on another net}
    check-diodes: PASS

Its first version stopped on an OpenDB call that does not exist
(``getClassName``) before the check of the bad input; it was mended before
revision A's own checks reached it, and every figure above is from the
mended script.

``make test-antenna-top`` with the abstract of this run passes: no violation
with the abstract, whose ``dl_in[34]`` carries 4.0308 um2 of diffusion from
its two diodes, and a cumulative ratio of 659.63 on Metal3 with the copy
stripped of its diffusion figures. With release 1.3's abstract, which gives
``dl_in[34]`` no diffusion, the same test fails, as it must::

    antenna-top: FAIL 2 antenna violations reported on u_block/dl_in[34]

Sign-off
--------

Revision A's views were built and copied into ``views/`` as soon as its
layout was ready, and then ``make signoff-a SIGNOFF_FLAGS=--record`` ran: the
target that ``make signoff`` runs, which builds the views, runs the
``signoff`` command and then the own checks::

    SIGNOFF PASS aldabra_usx: 30 passed; not applicable: frozen, levels, faults, record
    slack setup/func/slow_1p08V_125C : 0.004778 ns (at least 0), u_power_est/previous[50]$_DFF_PN0_/Q to u_power_est/input_power[253]$_DFFE_PN0P_/D
    antenna nets : 0 nets break an antenna rule
    mutants : 27 of 30 caught (1 others proved equivalent, 1 set aside); 19 of 20 caught

The recorded figures in ``runs/signoff.csv`` changed in the cell area
(1.10652e+06 to 1.11865e+06 um2), the excepted endpoints (8 to 24), hold
(+0.050616 to +0.05146 ns), power (83.713 to 83.7315 mW), setup (+0.043267 to
+0.004778 ns), the timed endpoints (41,236 to 41,244) and the wire length
(3.88104e+06 to 3.91273e+06 um); why the excepted endpoints rose was not
traced. The placed instances are 77,444 without fill: 2,589 antenna diodes,
of which 2,371 guard a named pin (2,248 that need one, 123 more that a repair
moved behind a new buffer) and 218 come from OpenROAD's antenna repair. The own
checks passed: four-state reset, feed points, floorplan, scan shift through 8
chains of 6,751 flops, 80 random-start runs of the final netlist, clock
measurements (SRAM lead 0.312 to 0.457 ns, ``clk`` to ``axi_aclk`` offset
-0.073 ns slow and +0.037 ns fast, ECO A margins at least 3.904 ns on the
clear path and 3.855 ns at E18), TopMetal2 and the antenna diodes.
The own checks of the layout ended with status 0, the antenna measure among
them giving the same lines as above (deck 1,102 s). The views against flat
timing passed::

    func   slow      46480   +0.0010     0.0365     0.0346  ul_in_data[31] setup fall at 1.3:1.9
    shift  slow      47040   +0.0010     0.0466     0.0466  ul_in_data[31] setup fall at 1.3:1.9
    check_lef_antenna: 845 signal pins of 1 macro(s) carry gate, diffusion and metal areas, 504 with gate area (largest 1.8538 um2), 845 with diffusion area (largest 20.1540 um2)
    signoff-a: command and own checks ended with status 0

The largest optimism, 0.997 ps (``func``) and 0.999 ps (``shift``) at
``ul_in_data[31]``, sits just under the bound of 1 ps that the check allows
(0.2 ps in release 1.3). Why the diodes' layout moved it was not traced; ECO
A and revision B exceed the bound at the same condition (section *Own checks of
ECO A and revision B*).

ECO A's layout script took 37 minutes (18:11 to 18:48) with the sign-off run
of revision A beside it. It moved no diode, added none, gave one spare
``nand2`` as an antenna load, left no router violation and ended with every
pin guarded. Its views were built and copied into ``views/``, and then
``make signoff-eco-a SIGNOFF_FLAGS=--record`` ran::

    SIGNOFF PASS aldabra_usx-eco_a: 31 passed; not applicable: levels, faults, record
    frozen: placement, base layers, clock tree, pins, pin order and outline, 0 changes each
    slack setup/func/slow_1p08V_125C : 0.004778 ns (at least 0)
    mutants : 27 of 30 caught; 19 of 20 caught

Its recorded setup, hold (+0.051632 ns), power (83.8009 mW), cell area, wire
length and endpoint counts replace release 1.3's in ``runs/signoff.csv``.

Revision B's layout (ECO B's script, the route ECO, fill and final stages)
reached GDS with setup +0.007 ns and hold +0.043 ns in the flow's own
extraction and every pin guarded. Its views were copied into ``views/``, and
then ``make signoff-rev-b SIGNOFF_FLAGS=--record`` ran, which built the views
again from the same layout (equal to the copies, byte for byte)::

    SIGNOFF PASS aldabra_usx-rev_b: 31 passed; not applicable: levels, faults, record
    slack setup/func/slow_1p08V_125C : 0.007209 ns (at least 0), u_power_est/cross_i[32]$_DFF_PN0_/Q to u_power_est/input_power[124]$_DFFE_PN0P_/D
    mutants : 27 of 30 caught; 19 of 20 caught

Against revision A, the frozen check found no change to the clock tree, pins,
pin order or outline, with 248 cells added, 77 removed, 43 resized and 20
moved, and 1,104 nets routed again. ECO B's own step against ECO A's database
gave the same cell counts and 851 nets routed again. The
changed paths kept at least 0.253 ns of setup (squelch state) and 0.281 ns of
hold (``FASTRET_STATUS``, fast corner), and the pin list equals revision A's.
Revision B's recorded setup, hold (+0.042816 ns), power (83.8485 mW), cell
area, excepted endpoints (8 to 24, as in revision A), timed endpoints (41,276)
and wire length (3.99151e+06 um) replace release 1.3's in
``runs/signoff.csv``.

Own checks of ECO A and revision B
----------------------------------

``make eco-a-own-checks`` and the own checks inside ``make signoff-rev-b``
ran on the final databases of this run. On both layouts the feed points, the
floorplan, scan shift through 8 chains of 6,751 flops, 80 random-start runs of
the final netlist, the clock measurements, TopMetal2, the antenna diodes and
the antenna measure passed (deck 1,208 s on ECO A's GDS, 912 s on revision
B's). The views against flat timing failed on both, by a few thousandths of a
picosecond over the bound of 1 ps, at the slow corner with 1.3 ns on the data
input and 1.9 ns on the clock. ECO A::

    func   slow      46480   +0.0010     0.0365     0.0346  ul_in_data[66] setup fall at 1.3:1.9
    shift  slow      47040   +0.0010     0.0466     0.0466  ul_in_data[66] setup fall at 1.3:1.9
    compare: ul_in_data[66] setup fall in func at slow (1.3:1.9) is 1.0 ps optimistic
    compare: ul_in_data[31] setup fall in func at slow (1.3:1.9) is 1.0 ps optimistic
    compare: ul_in_data[66] setup fall in shift at slow (1.3:1.9) is 1.0 ps optimistic
    compare: FAIL 3 problems, 0 not printed

Revision B::

    func   slow      46480   +0.0010     0.0366     0.0347  ul_in_data[66] setup fall at 1.3:1.9
    shift  slow      47040   +0.0010     0.0466     0.0466  ul_in_data[31] setup fall at 1.3:1.9
    compare: ul_in_data[66] setup fall in func at slow (1.3:1.9) is 1.0 ps optimistic
    compare: ul_in_data[31] setup fall in func at slow (1.3:1.9) is 1.0 ps optimistic
    compare: ul_in_data[31] setup fall in shift at slow (1.3:1.9) is 1.0 ps optimistic
    compare: FAIL 3 problems, 0 not printed

Every other mode and corner stayed within the bound (at most +0.0003 ns at
the typical corner and -0.0005 ns at the fast one).

Read from the compare's slack tables, the worst figures are:

.. list-table:: Largest optimism of the views, slow corner, setup of a falling
   data input at 1.3 ns against a 1.9 ns clock transition (ps)
   :header-rows: 1

   * - Revision
     - ``func``
     - ``shift``
     - Result
   * - A
     - 0.997 (``ul_in_data[31]``)
     - 0.999 (``ul_in_data[31]``)
     - pass
   * - ECO A
     - 1.003 (``ul_in_data[66]``)
     - 1.007 (``ul_in_data[66]``)
     - fail
   * - B
     - 1.006 (``ul_in_data[66]``)
     - 1.003 (``ul_in_data[31]``)
     - fail

Every optimistic entry of the three revisions, about 570 in each mode, sits at
that one condition, and 11 or 12 of them exceed 0.5 ps. The condition lies a
third of the way between the table transitions of 1.1 and 1.7 ns on the data
side and a quarter of the way between 1.7 and 2.5 ns on the clock side, away
from the points at which the fit holds each table at least 2 ps pessimistic
(the table transitions and the points halfway between them). Release 1.3's
views gave 0.2 ps at most there. The miss stays listed, so ``make signoff`` on
this layout ends with status 1 from ECO A's and revision B's own checks.
