r04, first route to GDS
=======================

The RTL of commit 99f7898 was taken from synthesis to GDS by the flow of
commit a752b30 at 8 threads, on an empty build folder, in 63 minutes. The clock
trees, the spare cells, global and detailed routing, the repair on the
extracted routes, the filler cells and the GDS ran for the first time. The
whole sign-off then ran on the result, except its DRC, which was stopped with
the run.

.. image:: r04_routed.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Setup TNS, slow (ns)
     - Hold WNS, fast (ns)
   * - clock trees, before repair
     - +0.156
     - 0
     - -0.266
   * - clock trees, repaired
     - +0.264
     - 0
     - +0.036
   * - global route
     - -1.574
     - -73.1
     - -0.111
   * - global route, repaired
     - -0.329
     - -6.25
     - -0.005
   * - detailed route, extracted by the flow
     - -0.338
     - -0.68
     - -0.055
   * - final, extracted by the flow
     - -0.096
     - -0.32
     - +0.046
   * - sign-off, ``func``
     - -0.683
     - -9.13
     - met

Global route ended with no overflow at 32% usage (Metal2 58%, Metal3 47%,
Metal4 31%, Metal5 14%) and detailed route with no violation. The clock tree
put the SRAM pairs 0.29 to 0.40 ns ahead of the registers' mean arrival at the
slow corner, and ``axi_aclk`` 0.08 ns after ``clk``. The final layout has
73,958 instances without the 119,387 filler cells, and 55.8% utilization.

Sign-off passed placement, macros, grid, routing, antenna, LVS, the timing
constraints and exceptions, and every bench, coverage and mutant check. These
items failed::

    fail setup/func/slow_1p08V_125C: -0.68318 ns (at least 0), u_frame_timer/frame_strobe$_DFF_PN0_/Q
         to u_power_est/g_pair[0].upper_i[3]$_DFF_PN0_/D; 35 of 13865 endpoints miss, by 9.132 ns in all
    fail slew/func/slow_1p08V_125C: 24 pins over; worst u_power_est/_18821_/A2 2.967 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst g_input[7].u_capture/capture_data[13]$_DFF_PN0_/Q 442.6 fF
    fail slew/func/typ_1p20V_25C: 170.17 ps (at most 150), g_input[4].u_buffer/read_data[31]$_DFF_PN0_/CLK; 2 of 6745 pins over
    error run: yosys exited with 1: final.v:76191: ERROR: Cannot add cell `\clock_split22686' because a signal
         with the same name was already created
    fail synth/test=resets: fails from seed2: BENCH FAIL: 1 errors in test resets, after: ERROR cycle 8313:
         read of 0d8 returned 295bc650, expected ffffffff

The flow read -0.096 ns where sign-off read -0.683 ns. The flow extracted with
the kit's nominal rules, while sign-off scales the capacitance by 1.12 at the
slow corner and 0.88 at the fast one. Read with the same scaling, the flow's
timer gives exactly sign-off's -0.683 ns and -9.132 ns. The worst path runs
through a ``sg13g2_buf_1`` from placement repair that drives 401 fF with a
2.5 ns slew, which the route repair had not seen because it used the nominal
parasitics without margins. The clock split buffers that the tree script adds
above fanout 8 had the same names as their nets, and every check that reads
the final netlist (equivalence, structure, crossings, gate-level simulation,
power and IR drop) stopped on that. Two register clock pins hung on an upper
tree net 490 um from its buffer break the clock slew limit at the typical
corner. The gate-level failure is on the synthesized netlist from one random
start and is independent of the layout.

What followed: the route repair and the final report read capacitance scaled
per corner, the route repair fixes slew and capacitance with 30% margins, the
clock splits get distinct names (commit ce12b69, run r05), and clock pins far
from their tree buffer get a local buffer.
