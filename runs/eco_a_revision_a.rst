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
