r06, route ECO stage on the routed database
===========================================

Every full run so far has ended with a few violations on the routed layout.
The route ECO stage (``flow/scripts/route_eco.tcl``, with its scripts
``route_eco_extract.tcl`` and ``route_eco_timing.tcl``) mends them on the
routed database. It was developed and measured on a copy of r06's
``5_3_route_repair.odb``, which stands in for ``5_4_shift_hold_route.odb``
because r06 had no shift hold stage after routing. The stage runs at 4
threads.

How the stage works
-------------------

Each round extracts the layout in a session of its own, because extraction
drops the router's patches from the database in memory. It then times
``func`` and ``shift`` at the slow and fast corners in four parallel
sessions, one corner each, as sign-off does. Each of these sessions reads the
parasitics before the SDC and again after it. The port delays refer to the
registers' mean clock arrival, and with the SDC read first, ``at_mean_arrival``
chose its reference pin from arrivals without wires. On r06 that made the
``rst_n`` hold path in ``shift`` read +0.013 ns where sign-off reads
-0.017 ns. In the right order the stage reads -0.016592 ns, and sign-off
read -0.016593 ns.

The edits are made in the main session, which holds ``func`` at both corners
with the extracted parasitics. The edits are these:

- A driver on a failing setup path whose output slew at the slow corner is
  above 0.5 ns gets help. A lone repeater that lies over 100 um outside its
  nets is moved to the driver. Otherwise the driver is sized up, or, where
  the kit has no larger size (``sg13g2_xnor2_1``, ``sg13g2_nand3_1``), a
  ``sg13g2_buf_4`` is placed at it.
- A pin over its slew limit gets a stronger driver, or a buffer beside it.
  Capacitance and fanout misses are handled alike.
- Func hold, read again after the edits above, is repaired by
  ``repair_timing -hold``. A delay cell goes in front of each endpoint that it
  leaves and of each ``shift`` hold miss. The delay cell is chosen from its
  fast-corner delay in the delay calculation.

Only the added, sized and moved cells are legalized, with every other cell
locked. The wires of every net on a changed cell are removed, and
``reroute_changed_nets`` routes the changed nets, repairs their antennas and
stops on an open net. The rounds stop when nothing is left, when a round
leaves as many violations as the one before, or after three rounds. The best
round's database is copied to the output.

With ``ECO_ROUNDS=0`` the stage only reports, and it exits with status 1 when
any violation is found. On r06 it reports 32 violations (the slew misses
count in both modes)::

    route_eco round0: hold/shift/fast, 1 violations, worst -0.016592 at u_core_reset/first_stage_n$_DFF_P_/D
    route_eco round0: max_slew/func/slow, 8 violations, worst -0.1209 at g_input[2].u_buffer/u_sram/u_macro/A_DIN[19]
    route_eco round0: setup/func/slow, 15 violations, worst -0.499842 at g_input[6].u_capture/scaled_data[13]$_DFF_PN0_/D
    route_eco round0: 32 violations in all

Results on r06
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - after round 1
     - after round 2
   * - setup WNS, TNS, ``func``, slow (ns)
     - -0.500, -3.786
     - +0.016, 0
     - +0.016, 0
   * - endpoints missing setup
     - 15
     - 0
     - 0
   * - hold WNS, ``func``, fast (ns)
     - +0.021
     - -0.016
     - +0.051
   * - hold WNS, ``shift``, fast (ns)
     - -0.017
     - -0.016
     - +0.016
   * - slew misses, slow corner
     - 8
     - 1
     - 0
   * - cells added, sized or moved
     -
     - 20
     - 10
   * - nets routed again, router violations
     -
     - 27, 0
     - 18, 0

The figures are the stage's own, from its per-corner sessions, in the first
whole run of the stage. That run took 1,554 s at 4 threads, about 6 minutes
of it in each detailed route.

In round 1 the setup edits were these. Three repeaters of the capture unit of
input 6 (``wire23809``, ``wire23810``, ``wire23813``) lay 339 to 348 um
outside their nets and were moved to their drivers. The ``sg13g2_nand3_1``
of the squelch loop that drove 1.8 ns of slew, and some gates beside it, got
a buffer each. One gate was sized up. The eight SRAM data input drivers were
sized from ``sg13g2_buf_2`` to ``sg13g2_buf_4``::

    route_eco: setup at g_input[6].u_capture/scaled_data[13]$_DFF_PN0_/D, g_input[6].u_capture/_3477_/Y takes 1.253 ns at 1.533 ns slew, moved repeater g_input\[6\].u_capture/wire23810 from 339 um outside its nets to the driver
    route_eco: setup at u_squelch/squelch_factor[12]$_DFFE_PN0P_/D, u_squelch/_5967_/Y takes 1.520 ns at 1.815 ns slew, placed u_squelch/eco_buffer24910 at the sg13g2_nand3_1 driver
    route_eco: shift hold at u_core_reset/first_stage_n$_DFF_P_/D, 0.017 ns short, sg13g2_dlygate4sd1_1 adds 0.090 ns at the fast corner

The stronger SRAM input drivers left two data inputs of SRAM 5 0.016 ns short
of hold at the fast corner, and one of them 0.003 ns over its slew limit.
Round 2 mended them with a size-up, 7 hold buffers and 2 delay cells, and left
no violation. The stage now reads func hold again after its own edits, so
that these hold misses are mended in the round that causes them. Run again in
that form, it needed one round (26 cells added, sized or moved, 39 nets and one
antenna diode routed again, 0 router violations) and left no violation in
1,576 s. Setup in ``func`` then read +0.016 ns at the slow corner, hold
+0.051 ns in ``func`` and +0.016 ns in ``shift`` at the fast corner, and the
layout held 74,254 cells against r06's 74,239.

Parasitics of the changed nets
------------------------------

With ``estimate_parasitics -placement`` called before ``read_spef``, the slack
after reading the SPEF is unchanged (-0.4998 ns and +0.0207 ns with and
without it, with the same worst path). A net that an edit changes then gets a
placement estimate. A buffer placed at the ``sg13g2_xnor2_1`` of
``scaled_data[13]`` left its 459 um output net at 0.0794 pF and the path at
+0.574 ns. Without the estimate the same net had no wire capacitance at all.
``repair_timing -hold`` printed no EST-0027 in the stage.
``estimate_parasitics -global_routing`` in a session that had not routed
globally warned of missing routes (EST-0026), and the next
``insert_buffer`` crashed in the detailed placer (signal 8), so it is not
used.

The incremental global route (``-start_incremental`` before the edits,
``-end_incremental`` after every changed net had lost its wires) ran in every
round without GRT-0703. The clock trim that stopped with GRT-0703 in run r05
was not repeated, so its cause was not established.

What was not checked
--------------------

The ECO result was not taken through fill, the final views or GDS, and
sign-off was not run on it. Its DRC, LVS and antenna results rest on the
router's own count and ``check_antennas``. In round 2 the stage found no wire
left on the nets of its changed cells before it removed them. The resizer's
buffer insertion on those nets may have removed them, but this was not
traced, and only LVS will confirm the connections. The clock trim (SRAM taps and the
``axi_aclk`` delay chain) was not attempted.
