r03, placement after the power unit and squelch factor changes
===============================================================

Run r02 missed by 0.337 ns in the power unit, where the squarers' operand
select crossed the die and went through a squarer in one cycle. The RTL of
commit 99f7898 registers each operand and the estimate that it updates, adds a
third squarer pair for the sectors (review row C1) and copies the squelch
factor beside each capture multiplier (row C2). The flow of commit e57d886 was
run unchanged from synthesis to detailed placement on a clean checkout, at 8
threads through global placement and 4 threads after it.

.. image:: r03_placed.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Figure
     - r02
     - r03
   * - synthesized cells (without buffers)
     - 61,169 (57,783)
     - 64,961 (61,227)
   * - logic area at synthesis (um2)
     - 830,948
     - 878,923
   * - power unit cells
     - 10,137
     - 13,560
   * - die (um)
     - 1325.76 x 1980.72
     - 1351.68 x 2018.52
   * - WNS after global placement (ns)
     - -0.711
     - -0.046
   * - WNS after repair, after detailed placement (ns)
     - -0.340, -0.337
     - +0.001, +0.008
   * - TNS after detailed placement (ns)
     - -3.389
     - 0.000
   * - instances
     - 67,938
     - 68,689
   * - scan chains
     - 8 of 791 to 792, 3 lockup latches
     - 8 of 840 to 841, 2 lockup latches
   * - utilization after placement
     - 52%
     - 51%

The worst ``clk`` path after detailed placement now runs inside the power unit
from a partial square to the instantaneous power register, with 8 ps to spare.
The floorplan check passed on the detailed placement::

    FLOORPLAN CHECK PASSED

Hold was not repaired and no clock tree was built in this run, so hold, port
skew and the SRAM clock offset are still unjudged.
