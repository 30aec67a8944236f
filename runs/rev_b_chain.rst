Revision B, ECO B on ECO A
==========================

Revision B is ECO B's layout script run on ECO A's final database, followed by
the main flow's route ECO, fill and final stages. Its RTL is revision A's with
ECO A's patch and then ECO B's applied, resynthesized with revision A's
settings (66,244 cells against 66,246 for ECO A). All runs below were made in
the working tree at 4 threads for revision B and 2 for ECO A, on revision A's
final database of run r08.

ECO A rebuilt
-------------

ECO A now takes only the summers' spares (``spare_sector_*``) and the shared
freeness test. Its script was run again on revision A's final database:

::

   eco_a: 152 free spare gates of 212 spare_sector_* cells
   eco_a: 56 spare gates used (16 sg13g2_or2_1, 16 sg13g2_nor4_1, 8 sg13g2_nor2_1, 8 sg13g2_nand3_1, 8 sg13g2_and2_1), 194 nets touched

Its DEF and netlist are equal to those of release 1.0, so ECO A's layout and
figures stand. Release 1.0's ECO A had taken no squelch spare either.

First runs
----------

The first revision B run stopped at the spare collection:

::

   Error: eco_b.tcl, 224 eco_b: spare spare_squelch_tielo_24 (sg13g2_tielo) is in use already

The freeness test was applied to the cluster's tie cells too. They are now
passed over. The test was also run on a start that carries ECO B already (the
final database of ECO B on revision A), where the script stopped on a spare
that ECO B had taken:

::

   Error: eco_b.tcl, 224 eco_b: spare spare_squelch_99 (sg13g2_inv_1) is in use already

The second run went through (27 minutes), with the same cells as ECO B on
revision A: 35 spares and 236 new cells, 68 ``nand2`` replaced by ``a21oi``,
44 gates upsized, 26 start cells moved, 604 nets routed again, no router
violation. The route ECO stage then found eight setup misses in the power
unit, none on a changed path:

::

   route_eco round0: setup/func/slow, 8 violations, worst -0.043482 at u_power_est/operand_estimate[61]$_DFF_PN0_/D
   route_eco round0: setup/func/slow, -0.030631 at u_power_est/operand_estimate[63]$_DFF_PN0_/D

Round 1 mended seven of them through weak drivers, and round 2 found nothing
to mend on the last:

::

   route_eco: setup at u_power_est/operand_estimate[63]$_DFF_PN0_/D has no weak driver on its path, left as it is
   fail setup/func/slow_1p08V_125C: -0.013481 ns (at least 0), u_power_est/low_i[18]$_DFF_PN0_/Q to u_power_est/operand_estimate[63]$_DFF_PN0_/D

Cause and fix
-------------

No cell of the power unit was moved or sized by ECO B. The path is the same
40-stage adder chain as in ECO A, where it has +0.004 ns. Against ECO A the
launch clock arrives 5 ps later, and the nets of ``rebuffer22603`` and
``_21564_`` carry 3 and 2 fF more from rerouted neighbours, which costs 11 ps
in the ``a21oi_2``. No stage drives above the stage's 0.5 ns slew threshold,
so the route ECO stage had no weak driver to size.

The stage now treats such a path by unloading its slowest shared stage: the
loads that the stage's driver feeds off the path are moved behind a
``sg13g2_buf_4`` at the driver, where each of them has at least 0.15 ns of
setup slack. On this path that is ``_22228_`` (``nand2_2``, the largest size,
0.347 ns into 0.070 pF with six loads), whose five other loads had 0.172 to
0.317 ns:

::

   route_eco: setup at u_power_est/operand_estimate[63]$_DFF_PN0_/D, u_power_est/_22228_/Y takes 0.347 ns with no weak driver on the path, u_power_est/eco_buffer24011 at the driver takes its 5 loads off the path
   route_eco round2, func, both corners in one session: slow corner, setup WNS 0.026 ns, TNS 0.000 ns, hold WNS 0.062 ns, TNS 0.000 ns
   route_eco: 0 violations left, 5_6_route_eco_round2.odb saved as build/rev_b/db/5_6_route_eco.odb

The branch never ran in the route ECO stage of revision A or of ECO B on revision A. Revision A's
route ECO stage was run again with the changed script and wrote a database
equal byte for byte to the one before, so revision A and ECO A did not move.
A trial of the stage in a folder of its own and the make run gave equal
databases.

.. list-table:: Revision B, slow corner setup and fast corner hold (ns)
   :header-rows: 1

   * - Run
     - Setup WNS
     - Worst endpoint
     - Hold WNS
   * - first run, after route ECO
     - -0.013
     - ``operand_estimate[63]``
     - +0.033
   * - with the shared-stage mend
     - +0.026
     -
     - +0.033

Sign-off
--------

``make signoff-rev-b SIGNOFF_FLAGS=--record`` at commit ec83dbe:

::

   PASS  frozen       5 of 5 items passed, 233 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: ... synth_cells=66244 ... power_mw=85.017 period_ns=7.2338 setup_slack_ns=0.025764 hold_slack_ns=0.033347 ...
   SIGNOFF PASS aldabra_usx-rev_b: 31 passed; not applicable: levels, faults, record

ECO B's own step, ``make rev-b-step`` (the same configuration, ``--only
frozen``, with ECO A's final database as the start) gave ``PASS frozen`` and
``SIGNOFF PARTIAL``, as every ``--only`` run does.

.. list-table:: Counts of sign-off's frozen table
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Resized
     - Moved (bound 701)
     - Nets routed again
   * - ECO A against revision A
     - 0
     - 0
     - 0
     - 0
     - 251
   * - ECO B's step against ECO A
     - 246
     - 76
     - 49
     - 28
     - 811
   * - Revision B against revision A
     - 246
     - 76
     - 49
     - 28 (0.037% of 75,203)
     - 1,059

The removed cells are the 68 ``nand2`` that the ``a21oi`` force gates replace
and the eight spare flops renamed ``u_regs/fastret_seen[i]``, which count
again among the added cells with the new cells, the antenna diodes and the
route ECO stage's buffers. Equivalence with the synthesized netlist passed in
full. The RTL comparison passed with 480 of 21,857 compare points on 20,000
random cycles. The bench passed its twelve runs with both defines, and the
gate-level runs passed on both netlists from every start (24 of 24). Mutants:
28 of 30 caught, 20 of 20 in control, survivors ``lane_present`` and
``part_slot``.

Own checks
----------

``make rev-b-own-checks`` passed every item on the final layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Feed points
     - committed feed points match the grid
   * - Floorplan, SRAM places
     - ``FLOORPLAN CHECK PASSED``
   * - Scan shift
     - ``scan: PASS, 8 chains, 6751 flops``
   * - Random-start runs, final netlist
     - ``random start: PASS, 80 runs``
   * - Clock measurements
     - SRAM lead 0.378 to 0.453 ns, clock offset +0.014 ns slow and +0.067 ns
       fast, ECO A margins 2.973 ns (clear) and 2.960 ns (E18)
   * - TopMetal2
     - ``topmetal2: PASS``
   * - Changed paths (``make rev-b-paths``)
     - squelch state D +0.301, ``rd_resp_data`` +0.259, ``FASTRET_STATUS``
       +3.121 ns slow setup; +0.292, +0.295, +0.295 ns fast hold
   * - Pin list against revision A
     - equal, 845 pins

The pin list check was seen failing on a copy of revision A's list with one
coordinate changed (``cmp`` reported line 5). The views of revision B are
committed in ``views/aldabra_usx_rev_b``.

.. image:: rev_b_changes.png
   :width: 300

Red marks cells that revision B added, resized or moved against revision A,
orange the cells reconnected in place (the spares that ECO A and ECO B took),
and blue the nets routed again. ECO A's spares lie beside the summers in the
south-west, ECO B's change around the squelch loop and the register file.

Not done
--------

The single ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone, which
builds all three revisions and signs each off, was not run here. The runs above
are working-tree runs with ``--record``.
