ECO A on revision A's routed database
=====================================

``make eco-a-gds`` ran the layout script on a copy of revision A's final
database (75,194 instances before fill), built at RTL 13550bd from the flow of
that day's working tree, at two threads in 20 minutes. It used the 56 spares
of the current mix and needed no antenna load:

::

   eco_a: 56 spare gates used (16 sg13g2_or2_1, 16 sg13g2_nor4_1, 8 sg13g2_nor2_1, 8 sg13g2_nand3_1, 8 sg13g2_and2_1), 194 nets touched
   eco_a: 0 violations left by the router
   eco_a: 0 antenna violations, 0 spare nand2 added as antenna load

``signoff run signoff/aldabra_usx_eco_a.toml --only
equiv,rtl,frozen,structure,antenna,routing,goals`` passed equivalence with the
resynthesized changed RTL, the RTL comparison (480 of 21,833 points, in the
capture multipliers, rest on random cycles), every frozen item including the
base layers, structure, antennas and routing. The goals check failed only on
the bench and die-area figures, which that selection does not measure, and
``cells_moved`` passed at 0 against 701.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - ECO A
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again
     -
     - 252
   * - setup WNS, slow corner, flow extraction (ns)
     - 0.004
     - 0.004
   * - hold WNS, fast corner, flow extraction (ns)
     - 0.034
     - 0.051
   * - bit 9 D input, setup slack, slow and fast corner (ns)
     -
     - 3.03 to 3.91, 5.56 to 5.77
   * - E18 LSB, setup slack, slow and fast corner (ns)
     -
     - 3.12 to 3.90, 5.59 to 5.86
   * - hold slack of both, fast corner (ns)
     -
     - 0.35 and above

Slack figures come from the script's own extraction at the flow's slow and
fast corners. The typical corner, sign-off's own timing, DRC, LVS, gate-level
simulation, power and IR drop were not run on the ECO layout, so ECO A is not
signed off.

Load limit
----------

The whole sign-off of that layout passed every check that finished except the
electrical one, which found six pins over the kit's limit of 8 loads in every
mode and corner:

::

   fail fanout/func/slow_1p08V_125C: 6 pins over; worst g_sector[3].u_sector_sum/tree_clear$_DFF_PN0_/Q 10 (at most 8), g_sector[0].u_sector_sum/place16947/X 9 (at most 8)

The script had hung each new load on the net that it names, and five of those
nets carried 8 loads already. Sector 3's tree_clear took both preload OR gates,
and the out-of-range taps sat on the placement buffers place16947, place16624,
place16621, place16922 and place16616.

The script now counts a net's loads before it adds one. A full net is replaced
by the nearest copy of the same value with a free load, found through the
buffers and inverter pairs of its tree. Sector 3's preload takes tree_clear
from buffer place20772 (net20771, 5 loads), and each out-of-range tap takes the
net in front of its placement buffer (in sector 0 I, _0112_ with 2 loads). No
spare was needed for this. Before any view is written, the script stops if
``report_check_types -max_fanout -violators`` reports a pin. The same check on
the earlier layout stops with the six pins above.

The new run started from the same copy of revision A's final database, at four
threads, and took 21 minutes:

::

   eco_a: g_sector\[3\].u_sector_sum/tree_clear is full, g_sector\[3\].u_sector_sum/net20771 taken instead
   eco_a: 56 spare gates used (16 sg13g2_or2_1, 16 sg13g2_nor4_1, 8 sg13g2_nor2_1, 8 sg13g2_nand3_1, 8 sg13g2_and2_1), 194 nets touched
   eco_a: antenna round 1, spare_sector_2_3 added to eco_a_sector1_q_not_tie at spare_sector_2_24/A
   eco_a: 0 violations left by the router
   eco_a: 0 pins over the fanout limit

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - pins over the fanout limit, every mode and corner
     - 6 (worst 10 loads)
     - 0
   * - spares used
     - 56
     - 56, and 1 nand2 as antenna load
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - changed paths, worst setup slack, slow corner (ns)
     - 3.03
     - 2.96
   * - changed paths, worst hold slack, fast corner (ns)
     - 0.35
     - 0.35
   * - setup WNS, sign-off timing, func, slow corner (ns)
     -
     - 0.004
   * - hold WNS, sign-off timing, func, fast corner (ns)
     -
     - 0.040

The whole sign-off of the new layout reported PASS for lock, design, size,
placement, structure, antenna, grid, parasitics, electrical (19 of 19), slack,
corners, crossings, macros, equiv, bench, coverage, exceptions, clocks,
constrained, mutants, sdc, frozen (6 of 6, base layers included) and gatesim.
The sign-off process was then stopped by the kernel's out-of-memory killer
while DRC and LVS were running, so DRC, LVS, the RTL comparison, routing,
power, IR drop and the goals gave no verdict. There is no SIGNOFF PASS for ECO
A yet, and the layout must not be used as signed off until a whole run passes.

A second whole run on the same layout, ``signoff run
signoff/aldabra_usx_eco_a.toml -D final=build/eco_a7/final --record`` (about 30
minutes on a shared machine), ended in ``SIGNOFF PASS aldabra_usx-eco_a: 31
passed; not applicable: levels, faults, record``. DRC, LVS, the RTL comparison,
routing, power and IR drop all passed, and sign-off counted 0 cells added,
removed, resized or moved and 251 nets rerouted. The run wrote ECO A's figures
to ``runs/signoff.csv``. The layout was then copied to the configuration's
default folder, and its views were committed in ``views/aldabra_usx_eco_a``.
The floorplan check, the scan shift simulation (8 chains, 6,751 flops) and the
TopMetal2 check pass on it. The clock measurements failed on it, on the SPEF
written by the layout script and again on a fresh extraction of the final
database::

    measure: FAIL shift slow: 11 loaded drivers have no parasitics from the SPEF, first spare_sector_0_tielo_3/L_LO ...

The cause is in the measurement script, not the layout. The eleven nets are
the outputs of spare tie cells whose every gate ECO A took: each net keeps
its driver and has no load and no wire, so the extraction writes nothing for
it and OpenSTA lists it as unannotated. The script already left out drivers
without a net, and now also leaves out a net with no load (no input pin and no
output port). A loaded net without parasitics still stops it: with the
parasitics of one loaded net (``g_input[0].u_capture/_2065_/Y``) taken out of
both corner files, it printed::

    measure: FAIL func slow: 1 loaded drivers have no parasitics from the SPEF, first {g_input\[0\].u_capture/_2065_/Y}

and exited with status 1. On the ECO A layout and its own SPEF it then
passed in all four sessions (both modes, both corners): ``clk`` to
``axi_aclk`` offset +0.009 ns slow and +0.064 ns fast, SRAM clock leads
0.374 to 0.449 ns at the slow corner, the clear paths 2.973 to 4.101 ns and
the E18 paths 2.960 to 3.172 ns of slack against 0.5 and 2 ns.

.. image:: eco_a_changes.png
   :width: 300
   :alt: ECO A against run r08's final layout

No cell was added, resized or moved. Orange marks the 73 cells that kept
their place and size but changed connections: the 56 spares, the spare
``nand2`` that serves as antenna load, and 16 revision A registers whose D
input the spares now drive. Blue marks the wires of the 251 nets whose
routing differs from run r08's (``make eco-a-image``).
