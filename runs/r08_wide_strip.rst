r08, wider east strip, clock trim and route ECO
===============================================

Run r08 took the netlist of commit 13550bd (66,082 synthesized cells, the ECO B
comparison live) from synthesis to GDS with the flow of commit 5deadc8, at 8 threads (4 in the clock trim and route ECO
stages). It is the first run that reaches the end of routing with no violation
in the flow's own timing, and the layout that revision A is signed off on.

.. image:: r08_routed.png
   :width: 300

.. image:: r08_congestion.png
   :width: 300

The first picture shows the routed layout on Metal2 to Metal5, the second the
usage of each global-route cell (blue free, green half, yellow 80%, red full;
the SRAMs are full on Metal1 to Metal4).

Placement with the 130 um strip
-------------------------------

The same netlist was first placed with the plan's 130 um east strip. Detailed
placement met setup (+0.337 ns), but at global route the slack was -1.576 ns
(TNS -110.080 ns), again on the capture units, and the repair there had not
ended after 45 minutes, so the run was stopped. The capture cells of each input
lay outside their pair's height (input 6's median at y = 1792 um, above the
column top at 1750.56 um; input 0's at y = 268 um, below its SRAM at 355 um).
Each capture unit is 22,571 um2, so a pair needs 45,142 um2, and a 130 um strip
offers 45,800 um2 at the pair's height. The strip was therefore widened to
219.84 um (design review row C8). The column moved 89.76 um west, and the
outline did not change. Input 6's cells then lay at y = 1501 to 1754 um around
its channel at 1532 to 1632 um.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS, TNS, ``func``, slow (ns)
     - hold WNS, fast (ns)
   * - detailed placement, 130 um strip
     - +0.337, 0
     - not repaired
   * - global route before repair, 130 um strip
     - -1.576, -110.080
     - -0.173
   * - detailed placement
     - +0.165, 0
     - not repaired
   * - clock tree, repaired
     - +0.329, 0
     - -0.005
   * - global route, before and after repair
     - -0.726, -77.984; -0.407, -10.699
     - -0.232; +0.050
   * - detailed route, extracted
     - -1.726, -131.310
     - -0.045
   * - route repair (changed nets estimated)
     - -0.089
     - +0.050
   * - clock trim input, extracted
     - -1.305, -24.526
     - +0.051 (``shift`` +0.051)
   * - route ECO round 1, extracted
     - -0.082, -0.082
     - +0.034
   * - route ECO round 2, extracted, final
     - +0.004, 0
     - +0.034

Extraction after detailed routing read 1.3 ns worse than the repaired global
routes. The worst stages were small gates with slews of 1.2 to 1.8 ns on long
routed wires: the squelch loop's factor logic (``u_squelch/_08980_``, an
``a21oi_1`` taking 1.488 ns), the address and enable logic of the alignment
buffers, and the power unit's estimate adders. The repair after detailed
routing sized 26 gates and reached -0.089 ns on placement estimates for the
changed nets, but extraction after it still read -1.305 ns. The route ECO
stage, which times extracted routes between its rounds, cleared it in two
rounds: 42 cells sized, buffered or moved and 58 nets rerouted in the first,
one cell and two nets in the second, with no router violation.

The first attempt at the route ECO stopped at its second resize with
``[ERROR EST-0104] inconsistent parasitics state``. It had made a placement
estimate before reading the extracted parasitics, so that the nets that it
changed would be estimated. Without that estimate, every net keeps its
extracted parasitics through the edits, and only new buffers' nets go without a
wire until the next extraction. The first shift hold repair on the routed
design stopped the router with ``DRT-1010`` (non-orthogonal wires), because the
database had been extracted in the same session. Extraction now runs in a
session of its own.

Clock trim
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - before the trim
     - after the trim
   * - ``clk`` - ``axi_aclk``, slow and fast (ns)
     - -0.178, -0.020
     - +0.008, +0.064
   * - SRAM lead of pairs 0 to 3, slow (ns)
     - 0.455, 0.380, 0.228, 0.331
     - 0.449, 0.373, 0.437, 0.412

The trim removed two stages of the ``axi_aclk`` delay chain and hung the tap
of pair 2 on another tree net. Three nets were routed again.

Sign-off
--------

The whole ``signoff run signoff/aldabra_usx.toml --record`` on this layout
(about 23 minutes, 22 of them DRC) passed every check with a figure: design,
bench, coverage, mutants, gate-level simulation of the synthesized and final
netlists, size, equivalence, the RTL comparison, structure, crossings,
placement, macros, grid, routing, antenna, power, IR drop, DRC, LVS, corners,
parasitics, slack, clocks, electrical, SDC, constraints, exceptions and goals.
It ended in ``SIGNOFF FAIL`` only because six rows of the pending list named
misses that no longer fail (setup and shift hold, the SRAM input slews, the
``scan_out`` port buffers, the clock measurements) and because the views were
not yet committed. Those rows were removed and the views committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
   * - setup WNS, ``func``, slow (ns)
     - -0.500
     - +0.004
   * - hold WNS, fast (ns)
     - -0.017 (``shift``)
     - +0.040
   * - SRAM data input slew misses
     - 8
     - 0
   * - ports without a buffer
     - 8
     - 0
   * - ``clk`` - ``axi_aclk``, slow (ns)
     - -0.200
     - +0.008
   * - SRAM lead, slow (ns)
     - 0.109 to 0.394
     - 0.373 to 0.449
   * - E18 data slack, slow (ns)
     - 2.198 (the check then read 1.695 on reset recovery)
     - 3.566
   * - clear path slack, slow (ns)
     - 3.83
     - 3.598
   * - power, typical (mW)
     - 84.0
     - 85.0
   * - IR drop, VDD (%)
     - 0.18
     - 0.19
   * - placed instances, routed, without fill
     - 74,239
     - 75,203

The own checks passed on this layout: the four-state reset check, the feed
points against the grid, the floorplan check on the final layout, the scan
shift simulation of the final netlist (8 chains, 6,751 flops), the clock
measurements and the TopMetal2 check.

The setup margin is 3.8 ps at the slow corner, so the layout meets timing with
almost nothing in hand, and any change to it, an ECO included, must be timed
again.

The E18 margin that ECO A needs was measured in r06 on every path into the E18
registers, their reset recovery included, and the core reset tree's recovery
slack (1.695 ns) set the figure. ECO A changes only the data inputs, so the
clock measurements now read the data inputs alone. On r06's layout that gives
2.198 ns, on r08's 3.566 ns.

Classes left open by r06
------------------------

Every class of miss that run r06 left open was fixed at its cause in this run.
Run r07, whose capture regions were not kept, is one of the attempts that
failed.

.. list-table::
   :header-rows: 1

   * - Class open in r06
     - Cause
     - Fix
     - Run
   * - setup, ``func``, -0.500 ns
     - capture units spread beyond their pair's height in a 130 um strip, and
       weak gates on long routed wires
     - east strip widened to 220 um (review row C8), route ECO stage on
       extracted routes
     - r07, r08
   * - SRAM data input slews
     - hold buffers added after the design-rule repair
     - design rules repaired again after the hold repair, route ECO
     - r08
   * - hold, ``shift``, -0.017 ns
     - hold repaired in ``shift`` on placement estimates only
     - ``shift`` hold repaired again on the extracted routes
     - r08
   * - ``scan_out`` without a port buffer
     - the AND gate drove the port
     - a ``sg13g2_buf_4`` behind each gate
     - r08
   * - SRAM lead, ``clk`` to ``axi_aclk`` offset
     - taps and delay chain chosen on placement estimates
     - clock trim on the extracted clock trees
     - r08
   * - E18 margin 1.695 ns
     - the check read the reset tree's recovery paths
     - the check reads the data inputs that ECO A changes (3.566 ns)
     - r08
   * - no ECO stage on the routed database
     -
     - clock trim and route ECO stages, GRT-0703 traced to
       ``remove_buffers`` inside an incremental route
     - r06, r08
