r05, routed timing as sign-off times it
=======================================

Run r04 read -0.096 ns in the flow and -0.683 ns in sign-off, and its final
netlist could not be read by sign-off's netlist checks. The flow of commit
24c7422 reads the extracted capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, as sign-off does, repairs slew and capacitance after
routing with 30% margins, names the clock split buffers apart from their nets,
and gives 15 clock pins far from their tree buffer a local buffer. The same RTL
(commit 99f7898) and placement were routed again at 8 threads in 75 minutes,
and the whole sign-off ran on the result (``signoff run --record``), with the
bench of commit b57311f.

.. image:: r05_routed.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - setup WNS, ``func``, slow (ns)
     - -0.683
     - -0.416
   * - setup TNS, ``func``, slow (ns)
     - -9.132
     - -1.185
   * - endpoints missing setup
     - 35
     - 15
   * - hold, every mode and corner
     - met
     - -0.006 ns, ``shift``, fast
   * - slew misses, slow corner
     - 24
     - 6
   * - capacitance misses
     - 5
     - 0
   * - clock pin slew, typical
     - 170 ps at 2 pins
     - met
   * - global route overflow
     - 0
     - 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - instances without filler cells, utilization
     - 73,958, 55.8%
     - 74,091, 55.8%

The flow's final report now equals sign-off's to the picosecond (-0.416 ns,
-1.185 ns). Sign-off passed lock, design, size, placement, structure, antenna,
grid, macros, crossings, parasitics, equivalence, the RTL comparison, bench,
coverage, mutants, exceptions, clocks, constraints, SDC, routing, LVS and
corners. Its misses::

    fail setup/func/slow_1p08V_125C: -0.41641 ns (at least 0), g_input[4].u_capture/factor[3]$_DFF_PN0_/Q
         to g_input[4].u_capture/scaled_data[28]$_DFF_PN0_/D; 15 of 13865 endpoints miss, by 1.185 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.006363 ns (at least 0), rst_n to u_core_reset/first_stage_n$_DFF_P_/D
    fail slew/func/slow_1p08V_125C: 6 pins over; worst g_input[5].u_buffer/u_sram/u_macro/A_DIN[8] 0.8208 ns (at most 0.5952)
    fail final/test=workload: fails from seed1, seed2, seed3, ones: ERROR cycle 54: scan_out is 20 in functional mode
    error run: the workload test=workload fails on the final netlist (power, ir)

The worst setup path ends in a ``sg13g2_nand2_2`` of the capture multiplier in
the east strip that drives 278 fF straight to ``scaled_data[28]``, 300 um away
beside the SRAM channel, with a 1.35 ns slew. That much capacitance for 300 um
points to a detour of the route where the east strip meets the SRAM column.
Route repair only sized gates on it, and a retry that allowed buffers gave the
same slack (below). The shift-mode hold miss is on a reset port, whose hold
the flow never sees because it repairs in the ``func`` constraints, where that
path has no hold check. The slews at the SRAM data inputs of inputs 2 and 5
were left by the route repair, and their cause was not analysed in this run.

The gate-level runs on the final netlist fail in every test on ``scan_out``,
which the interface gives low in functional mode. The scan stitching drives
each ``scan_out`` from the chain's last flop through a buffer, so it toggles
with functional data. The synthesized netlist passes all nine runs from every
start. The fix is an AND gate with ``test_mode`` in place of the buffer, in the
stitching script, its chain checks and the scan shift simulation. Power and IR
drop depend on the workload run and were not measured.

The kit's DRC deck, extra rules included, found no violation (1,399 s), and
LVS matched every pin and port. Density was not checked. The whole sign-off
run took 23 minutes.

The own checks on this layout (``make own-checks``): the four-state reset check,
the feed points, the floorplan check on the final layout and the scan shift
simulation of the final netlist (8 chains, 6,743 flops) pass, as does the
TopMetal2 check (no shape). The clock measurements fail::

    measure: FAIL func slow clock_offset clk-axi_aclk -0.232 ns, limit |x| <= 0.15
    measure: FAIL func slow sram_lead g_input[2].u_buffer/u_sram/u_macro 0.246 ns, limit 0.25 to 0.55
    measure: FAIL func slow sram_lead g_input[4].u_buffer/u_sram/u_macro -0.124 ns, limit 0.25 to 0.55

The tree script chose the SRAM taps and the ``axi_aclk`` delay chain from
placement estimates. After extraction the tap of SRAM pair 2 adds 0.69 ns,
because it hangs on a third-level tree net whose wire to it carries 477 fF, and
the 14-stage chain leaves ``axi_aclk`` 0.23 ns late. The crossing paths and the
SRAM paths still meet setup and hold in sign-off.

A follow-up that removes two chain stages on the extracted routes and lets the
route repair buffer was tried on a copy of this run. The repair gave the same
-0.416 ns, and the trim stopped in the incremental global router (GRT-0703 on
the routed database), so neither change was kept.
