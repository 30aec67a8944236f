r02, first placement
====================

The two-lane netlist was taken through the own stages to detailed placement at
8 threads: floorplan at 46% utilization, SRAM column, pins, scan replacement,
power grid, global placement, scan stitching, timing repair and detailed
placement. The whole run took 10 minutes. The SDC of this run did not yet
carry the 0.1 ns clock port skew between ``clk`` and ``axi_aclk``.

.. image:: r02_placed.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die, core (um)
     - 1325.76 x 1980.72, 1310.40 x 1965.60
   * - utilization at floorplan, after placement
     - 46.0%, 52%
   * - instances (scan flops, lockup latches, buffers, inverters, ties)
     - 67,938 (6,331, 3, 8,950, 6,301, 1,220)
   * - scan chains
     - 8 of 791 to 792 flops
   * - WNS after global placement, repair, detailed placement (ns)
     - -0.711, -0.340, -0.337
   * - TNS after detailed placement (ns)
     - -3.389

Every failing endpoint is in the power unit. The worst path starts at the frame
strobe register, decodes the squarers' operand select, crosses the die to the
capture registers on the east strip and returns to the unit, which the placer
put in the far west, through the squarer's XOR chain in one cycle::

    -0.220    7.014   clock uncertainty
              7.014 ^ u_power_est/low_i[14]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    -0.372    6.642   library setup time
             -6.979   data arrival time
             -0.337   slack (VIOLATED)

The slack meets the bar of -0.36 ns (5% of the period) for this stage. The fix
is in the RTL: register the selected operand before the squarers, so that the
wire and the multiply fall in separate cycles. Hold was not repaired, and no
clock tree was built, so hold and port skew were not judged in this run.
