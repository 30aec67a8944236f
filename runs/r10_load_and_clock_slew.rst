r10, the SRAM output load and the clock pin slew
================================================

Run r09's revision A layout failed two of sign-off's checks that the flow did
not read: one SRAM output over its load limit and one register clock pin over
the clock slew limit (record *r09, revision A again after the AXI handshake
mend*). Run r10 mends both in the route ECO and builds revision A again from
the clock trim's database, which is unchanged; ECO A and revision B follow
from it by their unchanged scripts and patches. RTL fe443a2, flow 61bd3e1.

Cause
-----

Read in OpenSTA with the flow's own extraction, one corner a session, on
revision A as built again from the route ECO after commit 0118979 (the r09
layout with the route ECO's fanout reading mended, not signed off), both
figures come within 0.5% of sign-off's on the r09 layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Flow's extraction
     - Sign-off
     - Next worst, flow
   * - ``g_input[4].u_buffer/u_sram/u_macro/A_DOUT[28]``, load
     - 64.57 fF slow, 58.25 fF typical
     - 64.9 fF slow, 58.56 fF typical, limit 64
     - 45.60 fF slow (``g_input[5]``, ``A_DOUT[31]``)
   * - ``u_power_est/g_power[1].high_i_part[20]`` clock pin, slew
     - 240.0 ps slow, 207.8 ps typical
     - 207.76 ps typical, limit 150
     - 87.8 ps slow, 60.8 ps typical

The SRAM's Liberty gives its outputs no capacitance limit, and OpenSTA then
takes the top of the load table, 0.064 pF. ``report_check_types
-max_capacitance`` names that pin as violated without ``-violators`` and
leaves it out with ``-violators``, which is the form that the route ECO read.
For the clock pin, no SDC limits clock slew, and ``set_max_transition
-clock_path 0.150`` on every clock did not make OpenSTA report the pin either.

Mend
----

A new script, ``flow/scripts/eco_rules.tcl``, reads both rules pin by pin: the
total load on every SRAM output against 0.060 pF (6% under sign-off's limit,
for the difference in extraction), and the slew at every register clock pin
(``all_registers -clock_pins``, 6,761 pins) against 150 ps at both timed
corners, since the slow corner's slew is the larger. The route ECO's timing
sessions report them beside the other rows, and its rounds put an
``sg13g2_buf_4`` beside an SRAM output over its limit and in front of a clock
pin over its limit. With the limits tightened to 0.040 pF and 85 ps on that
database, the procedures named 8 SRAM outputs and 3 clock pins, so they do
fail on a bad input.

Route ECO
---------

Round 0 read both, and round 1 mended both::

    route_eco round0: clock_slew/func/slow, 1 violations, worst -0.089973 at u_power_est/g_power[1].high_i_part[20]$_DFF_PN0_/CLK
    route_eco round0: macro_load/func/slow, 1 violations, worst -0.004900000000000002 at g_input[4].u_buffer/u_sram/u_macro/A_DOUT[28]
    route_eco: SRAM output load -0.004900000000000002 pF over its limit at g_input[4].u_buffer/u_sram/u_macro/A_DOUT[28], placed g_input[4].u_buffer/u_sram/eco_buffer24563 at the RM_IHPSG13_1P_256x32_c2_bm_bist driver
    route_eco: clock slew -0.089973 ns over its limit at u_power_est/g_power[1].high_i_part[20]$_DFF_PN0_/CLK, u_power_est/eco_clock_buffer24564 placed beside it

With three rounds (131, 60, 39 and 2 violations after rounds 0 to 3), the
route ECO left the reset bound, which the reset delay trim mends, and a setup
miss of 0.065 ns at ``u_power_est/input_power[124]``, whose path launches
0.577 ns later than it captures and has two weak drivers (an ``sg13g2_inv_2``
into 0.277 pF and an ``sg13g2_a21oi_1`` at 1.493 ns of slew). That layout,
with the reset delay trim, passed sign-off's ``electrical`` and ``clocks``
checks alone (``--only``, own ``--out``): worst SRAM load 41.23 fF typical,
worst clock pin slew 60.8 ps typical. The route ECO now allows four rounds
(61bd3e1), and the fourth sized exactly those two drivers::

    route_eco: setup at u_power_est/input_power[124]$_DFFE_PN0P_/D, u_power_est/_20980_/Y takes 0.825 ns at 0.872 ns slew, sized u_power_est/_20980_ from sg13g2_inv_2 to sg13g2_inv_4
    route_eco: setup at u_power_est/input_power[124]$_DFFE_PN0P_/D, u_power_est/_21013_/Y takes 1.280 ns at 1.493 ns slew, sized u_power_est/_21013_ from sg13g2_a21oi_1 to sg13g2_a21oi_2
    route_eco round4: setup/func/slow, 1 violations, worst -0.094153 at u_axi_reset/first_stage_n$_DFF_P_/D
    route_eco: 3617.51 s, 7608700 KB

The route ECO took 60 minutes for four rounds at 4 threads. The reset delay
trim then swapped the same two delay cells as in r09, and the final stage
read::

    final, extracted: slow corner, setup WNS 0.043 ns, TNS 0.000 ns, hold WNS 0.174 ns, TNS 0.000 ns
    final, extracted: fast corner, setup WNS 1.806 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns

The layout has 75,224 cells before fill and a design area of 1,502,424 um2
(56% of the core).

.. image:: r10_routed.png
   :width: 240
   :alt: Routed aldabra_usx, revision A, run r10

With congestion allowed, an incremental global route of the route ECO's first
round again wrote its 1,712-byte congestion report to a file named by one
control character in the checkout's root, and the ECO A and revision B
layouts left two more (all deleted, the call not traced).

ECO A and revision B
--------------------

ECO A's layout script ran on that database at 4 threads in 11 minutes: 56
spare gates used, 195 nets touched, 0 router violations, and its own checks,
fanout included, passed. On the ECO layout the rounding paths read
(``make measure-clocks``, slow corner) at least 2.575 ns of setup slack at
E18 and 3.566 ns on the clear path, against 2 ns and 0.5 ns.

Revision B (ECO B's script on ECO A's final database at 8 threads, then the
route ECO, fill and final) took 41 minutes. ECO B's script upsized 34 gates
on the changed paths and routed 567 nets with 0 violations left; the route
ECO read 15 violations (11 setup misses in ``u_power_est`` of at most 0.049
ns, and one fanout of 9 at ``eco_b_force_high_1_1/Y``), mended them in one
round and left none::

    route_eco round0: 15 violations in all
    route_eco round1: 0 violations in all
    final, extracted: slow corner, setup WNS 0.020 ns, TNS 0.000 ns, hold WNS 0.174 ns, TNS 0.000 ns
    final, extracted: fast corner, setup WNS 1.789 ns, TNS 0.000 ns, hold WNS 0.045 ns, TNS 0.000 ns

Sign-off
--------

Each revision's views were built and copied into ``views/`` as soon as its
layout was ready, and then its ``make signoff-a``, ``signoff-eco-a`` or
``signoff-rev-b`` ran with ``SIGNOFF_FLAGS=--record``: the same targets, in
the same order, that ``make signoff`` runs, each waiting for the others'
``signoff run`` on the lock. The inputs of the three runs equal commit
145435f's RTL, flow, constraints, configurations and views. Every own check
passed on each revision: feed points, floorplan with the SRAM places, scan
shift through 8 chains of 6,751 flops, 80 random-start runs on the final
netlist, clock measurements, TopMetal2, the views against flat timing, and
for revision B the changed-path slack, ECO B's own step and the pin list
(845 pins, equal to revision A's)::

    SIGNOFF PASS aldabra_usx: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS aldabra_usx-eco_a: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS aldabra_usx-rev_b: 31 passed; not applicable: levels, faults, record

``record`` is not applicable under ``--record``, which writes the figures to
``runs/signoff.csv`` instead of comparing them.

.. list-table:: Sign-off figures, slow-corner setup and fast-corner hold
   :header-rows: 1

   * - Revision
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Placed cells
     - Mutants
     - Frozen against A
   * - A
     - +0.043267
     - +0.050616
     - 83.713
     - 75,216
     - 28 of 30, 19 of 20
     -
   * - ECO A
     - +0.043184
     - +0.050616
     - 83.784
     - 75,216
     - 28 of 30, 19 of 20
     - 0 added, removed, resized or moved; 252 nets
   * - B
     - +0.020235
     - +0.044567
     - 83.831
     - 75,401
     - 28 of 30, 19 of 20
     - 244 added, 77 removed, 36 resized, 17 moved; 1,028 nets (ECO B's
       step against ECO A: the same cells, 783 nets)

Revision A's worst SRAM output load is now 41.23 fF (``g_input[5]``,
``A_DOUT[31]``, typical) and its worst clock pin slew 60.81 ps, with 0 of
6,753 pins over 150. Revision B's changed paths read, at the slow corner,
+0.427 ns setup at the squelch state, +0.075 ns at ``rd_resp_data[7:0]`` and
+3.099 ns at ``FASTRET_STATUS``, and at least +0.280 ns of hold at the fast
corner. The mutant survivors are the three named in *Bench from random starts
and the surviving mutants*: ``u_regs.lane_present``, ``u_power_est.part_slot``
and, in control, ``u_axil_slave.write_handshake`` held at 1.

Antenna probe
-------------

``make antenna-strict`` on revision A's final GDS (deck 633 s) failed::

    antenna-strict: gate polygon (248.78,95.305;248.78,95.725;248.91,95.725;248.91,95.305): ratio 200.8 in Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    antenna-strict: gate polygon (897.925,612.99;897.925,613.55;898.055,613.55;898.055,612.99): ratio 249.9 in Ant.b_Metal3, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    antenna-strict: 4 gate polygons over the rule, worst ratio 249.9, bound 220.0
    antenna-strict: FAIL worst ratio 249.9 is over 220.0

The first pair of polygons is ``hold24190`` (``sg13g2_dlygate4sd3_1``) on
``dl_in[158]``. The second pair lies inside the SRAM of ``g_input[1]``
(placed from 707.52, 574.10 um), 39 um above its pin row, 2 to 3 um from the
pins ``A_ADDR[6]`` and ``A_ADDR[7]``; which of the two nets reaches it was not
traced. The SRAM's LEF gives those pins 0.20085 um2 of gate on Metal2, so the
flow's antenna repair judges the net by that figure, while the probe judges
each gate polygon alone. Sign-off's antenna check, which credits the diode or
driver that a higher metal joins, passed. The same probe on ECO A's and
revision B's final GDS (``OWN_GDS`` and ``OWN_DIR`` set to each revision's
folders) found the same four gate polygons at the same ratios and failed in
the same way.
