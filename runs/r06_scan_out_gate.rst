r06, scan outputs held low and hold repaired in shift
=====================================================

Run r05 failed every gate-level run of the final netlist, because each
``scan_out`` followed the last flop of its chain in functional mode. The flow
of commit a84e3d7 drives ``scan_out`` through an AND gate with ``test_mode``,
repairs hold in the ``shift`` constraints after the tree repair, and checks the
floorplan on the routed layout. The same RTL was taken from scan stitching to
GDS at 8 threads in 53 minutes, and the whole sign-off ran on the result
(``signoff run --record``, 23 minutes) with the own checks beside it.

.. image:: r06_routed.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - setup WNS, TNS, ``func``, slow (ns)
     - -0.416, -1.185
     - -0.500, -3.786
   * - endpoints missing setup
     - 15
     - 15
   * - hold, ``shift``, fast (ns)
     - -0.006
     - -0.017
   * - SRAM data input slew misses, slow corner
     - 6
     - 8
   * - ports without a buffer
     - 0
     - 8 (``scan_out``)
   * - gate-level runs of the final netlist
     - 0 of 9 pass
     - 9 of 9 pass, from every start
   * - power, typical corner, workload run
     - not measured
     - 84.0 mW
   * - static IR drop, VDD and VSS
     - not measured
     - 0.18%, 0.19%
   * - instances without filler cells, utilization
     - 74,091, 55.8%
     - 74,239, 55.9%

Sign-off passed lock, design, size, placement, structure, antenna, crossings,
bench, parasitics, grid, corners, equivalence, macros, coverage, exceptions,
constraints, clocks, SDC, mutants, gate-level simulation, power, routing, the
RTL comparison, IR drop, LVS and DRC (extra rules included, no density
check). IR drop was fed at the 238 VDD and 234 VSS crossings of the assumed
TopMetal2 straps. Its misses follow. Run again with the rows now in
``signoff/pending`` (``--only electrical,slack,gatesim,power,ir``), electrical
and slack read open and the other three pass::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    fail slew/func/slow_1p08V_125C: 8 pins over; worst g_input[2].u_buffer/u_sram/u_macro/A_DIN[19] 0.7161 ns (at most 0.5952)
    fail setup/func/slow_1p08V_125C: -0.49984 ns (at least 0), g_input[6].u_capture/factor[5]$_DFF_PN0_/Q
         to g_input[6].u_capture/scaled_data[13]$_DFF_PN0_/D; 15 of 13865 endpoints miss, by 3.786 ns in all
    fail hold/shift/fast_1p32V_m40C: -0.016593 ns (at least 0), rst_n to u_core_reset/first_stage_n$_DFF_P_/D

The AND gate fixed the gate-level runs, and with them power and IR drop, but a
port must be driven through a buffer, so the gate needs a buffer behind it.
The shift hold repair read +0.050 ns on the placement estimate and left the
``rst_n`` path at -0.017 ns once routed. The margin of 0.05 ns does not cover
the change from estimate to extraction on that path, so it must be repaired
again after routing in the ``shift`` constraints, in a session of its own.

The worst setup miss in r05 and r06 ends on a ``scaled_data`` register of a
capture unit, and in r06 the ``squelch_factor`` registers of the squelch loop
miss by up to 0.333 ns as well. In r06 a ``sg13g2_xnor2_1`` at the end of the multiplier of
input 6, at (1151, 1773) um, drives 119 fF into a ``sg13g2_buf_8`` at (696,
1769) um, which drives the register at (1033, 1614) um in the channel between
SRAMs 6 and 7. Driver and register are 277 um apart, and the repeater lies 336
um outside their box. It is one of the long-wire repeaters that the repair at
global route adds along the global routes. On the r04 layout, 271 such
repeaters lay more than 100 um outside the box of their driver and loads, up
to 549 um. The next step is to remove those repeaters after the repair at
global route and repair the nets again from their placement.

The own checks: the four-state reset check, the feed points, the floorplan
check on the final layout, the scan shift simulation of the final netlist
(8 chains, 6,743 flops, through the new gates) and the TopMetal2 check pass.
The clock measurements fail::

    measure: FAIL func slow clock_offset clk-axi_aclk -0.200 ns, limit |x| <= 0.15
    measure: FAIL func slow sram_lead g_input[2].u_buffer/u_sram/u_macro 0.201 ns, limit 0.25 to 0.55
    measure: FAIL func slow sram_lead g_input[4].u_buffer/u_sram/u_macro 0.109 ns, limit 0.25 to 0.55
    measure: FAIL func slow e18_slack g_sector[1].u_sector_sum 1.695 ns, limit >= 2.0

The E18 stage of sectors 0 to 2 now has 1.70 to 1.76 ns of setup slack, below
the 2 ns kept for ECO A. The causes of that and of the SRAM data input slews
were not analysed in this run.
