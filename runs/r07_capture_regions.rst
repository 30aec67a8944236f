r07, capture units held at their pair's height
==============================================

Run r06 missed setup by 0.500 ns on ``g_input[6].u_capture/scaled_data[13]``.
The multiplier gate at the end of that path sat above the upper SRAM of pair 3
and the register in the pair's channel, and the repeater that the repair at
global route put on the wire lay west of the column. Run r07 tried to hold each
pair's two capture units at the pair's height with a placement region, on the
netlist of commit 13550bd (66,082 cells). It ran from commit ba67257 with the
region script added to global placement, went as far as detailed placement and
was stopped there. The region script was not kept, and the flow of the next run
does not use regions.

.. image:: r07_placed.png
   :width: 300

In the first attempt, r07a, each region spanned the pair and half the gap to
the next pair, from the column's west edge to the core's east edge. Global
placement kept the capture cells inside (3,610 cells a pair), but filled each
region to 97% of the target density::

    [INFO GPL-1002] Placed Cell Area            51288.8948
    [INFO GPL-1003] Available Free Area         52948.4544
    [WARNING GPL-1015] High uniform density (>0.97) may cause congestion or legalization issues.

The legalizer treats a region as a fence, so the port buffers of the east pins,
crossbar repeaters and SRAM tie cells that the resizer added inside the regions
could not be placed (``DPL-0036``, 536 cells). With the regions removed after
global placement, the repair reached -0.001 ns, but legalizing its new cells in
the crowded channels moved them by up to 101.6 um and the worst slack fell to
-1.621 ns, on ``g_input[2].u_capture/scaled_data[10]``. The picture shows the
channels packed with capture logic.

In the second attempt, r07b, each region reached 150 um west of the column.
Other logic was drawn into the regions (83,000 to 95,000 um2 of cells a
region), and after the design-rule repair the worst slack was -13.263 ns over
532 endpoints, so the run was stopped.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07a
     - r07b
   * - WNS after detailed placement, slow corner (ns)
     - +0.323
     - -1.621
     - stopped at -13.263 after repair
   * - largest legalization move (um)
     - 
     - 101.6
     - 

The cause is the size of the capture logic. Each capture unit is 22,571 um2
at synthesis, 180,000 um2 for all eight, against the plan's 83,000 um2 for the
capture and squelch logic that the 130 um east strip was sized for. Held at
its pair's height, the logic overfills the strip and the channel. The long
wire of r06 is answered instead at its other cause, the repeaters that the
repair at global route placed along detours (run r08). The east strip was not
widened, because the outline and floorplan are frozen.
