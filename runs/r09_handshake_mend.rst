r09, revision A again after the AXI handshake mend
===================================================

The AXI4-Lite slave passed a write or read on at the edge that ended its ready
cycle whether or not the valids were still high, so that a request abandoned
by ``axi_aresetn`` before its handshake still acted. The register file also
let the copy of a commit left pending by ``axi_aresetn`` answer a second
commit that acted at the edge of that copy. Both are mended in revision A's
RTL (commit fe443a2), so revision A was built again from synthesis, and ECO A
and revision B were made again on it by their unchanged scripts and patches.
The RTL change adds three pin-to-register paths in ``axi_aclk`` (the valids
into the handshake registers), whose 7.7 ns budget after the 6.5 ns input delay
is not near binding.

The layout run met four faults of the routed-design stages, each of which
stopped it until its cause was mended:

.. list-table::
   :header-rows: 1

   * - Stage
     - Tool's line
     - Cause
     - Mend (commit)
   * - route repair
     - ``[ERROR GRT-0703] No segment was found in the routing that connects
       to the pin position.``
     - the setup repair's buffer removal on a routed net; seen at 7 and 8
       threads and with the move first or third
     - no buffer removal in that repair (b35a634)
   * - route repair
     - ``[ERROR GRT-0232] Routing congestion too high.``
     - the legalization after the repair moved cells all over the block for
       271 hold and 54 design-rule buffers, so that 1,990 nets were routed
       again
     - only added and sized cells are legalized, the rest locked (801 nets);
       incremental global routes may end with overflow for the detailed
       router to clear (24b698a)
   * - route repair
     - ``[ERROR DRT-0352] Input route guides are congested.``
     - the antenna repair's own global route marked its diode nets' guides
       as congested
     - the antenna repair gets the same allowance (4b60492)
   * - route ECO
     - ``Signal 11 received`` in ``sta::Path::vertex``
     - a slack query inside the loop over the failing paths freed the paths
       still held
     - the loads' slack is read after the loop (8239db3)

With those mends the route repair's detailed router ended with 0 violations
and its antenna repair with none left. The route ECO took three rounds and
left one violation, the func bound of 3.0 ns from ``axi_aresetn`` to
``u_axi_reset/first_stage_n``::

    route_eco round3: setup/func/slow, 1 violations, worst -0.094153 at u_axi_reset/first_stage_n$_DFF_P_/D

The shift hold repair on the routed design had put an
``sg13g2_dlygate4sd3_1`` in front of each reset synchronizer (0.621 ns at the
slow corner, 0.235 ns at the fast), while shift hold through it kept 0.247 ns
(``axi_aresetn``) and 0.215 ns (``rst_n``) at the fast corner. A new stage
after the route ECO replaces each delay cell behind the reset ports with
``sg13g2_dlygate4sd1_1`` and routes their nets again (824f334)::

    reset_delay_trim: rst_n, hold24539 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1
    reset_delay_trim: axi_aresetn, hold24540 from sg13g2_dlygate4sd3_1 to sg13g2_dlygate4sd1_1
    reset_delay_trim: 0 violations left by the router
    final, extracted: slow corner, setup WNS 0.029 ns, TNS 0.000 ns, hold WNS 0.174 ns, TNS 0.000 ns
    final, extracted: fast corner, setup WNS 1.805 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns

.. list-table:: Revision A, flow's own timing (func unless named)
   :header-rows: 1

   * - Stage
     - setup WNS, TNS, slow (ns)
     - hold WNS, fast (ns)
   * - detailed placement
     - +0.292, 0
     - not repaired
   * - clock tree, repaired
     - +0.308, 0
     - +0.015
   * - global route, before and after repair
     - -1.804, -168.402; -0.545, -35.640
     - -0.176; +0.044
   * - detailed route, extracted
     - -1.746, -109.793
     - -0.055
   * - route repair (changed nets estimated)
     - -0.604, -15.878
     - +0.050
   * - clock trim input, extracted
     - -1.068, -49.651
     - +0.049
   * - route ECO rounds 1 to 3, extracted
     - -0.436, -10.268; -0.197, -2.228; -0.094, -0.094
     - -0.013; +0.051; +0.051
   * - reset delay trim, final, extracted
     - +0.029, 0
     - +0.051

The layout has 75,219 instances without fill (75,203 in r08) and a design
area of 1,502,373 um2 (56% of the core). The route ECO's rounds mended mostly
the power unit's estimate adders, the alignment buffers' address and enable
logic and the read data mux: 42 cells in round 1, 9 and 4 in rounds 2 and 3.

.. image:: r09_routed.png
   :width: 240
   :alt: Routed aldabra_usx, revision A, run r09

Sign-off run of the new layout
------------------------------

``signoff run signoff/aldabra_usx.toml`` on a copy of that final folder (its
own ``--out``, not a ``make signoff``), with the views built from it but the
committed views still release 1.2's. Besides ``rebuilt``, which had to fail
(1 of 16 items), it failed two checks::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_input[4].u_buffer/u_sram/u_macro/A_DOUT[28] 64.9 fF (at most 64)
            note: antenna diodes count as capacitance, and not as fanout
    FAIL  clocks       14 of 16 items passed
            fail slew/func/typ_1p20V_25C: 207.76 ps (at most 150), u_power_est/g_power[1].high_i_part[20]$_DFF_PN0_/CLK; 1 of 6753 pins over

Neither was in the flow's own reports: the route ECO's timing sessions
reported no capacitance violation at that SRAM output, and the flow checks no
clock pin slew. Read afterwards in OpenSTA on the same database, the SRAM
output drives one repeater (``g_input[4].u_buffer/wire23975``, sg13g2_buf_4)
over 65 fF at the slow corner, and the register's clock pin hangs on a trunk
net of the tree (``clknet_7_120_0_clk_regs``, 0.160 pF of wire) beside five
leaf buffers, 150 um from its driver. Slack,
equivalence, the RTL comparison, crossings, the bench, gate-level simulation,
coverage, mutants, routing, antennas, power, IR drop, LVS, DRC and the rest
passed::

    SIGNOFF FAIL aldabra_usx (not signed off): 28 passed; failed: clocks, electrical, rebuilt; not applicable: frozen, levels, faults
    setup_slack_ns=0.028689 hold_slack_ns=0.050649 power_mw=83.706 synth_cells=66085

ECO A's layout script then ran on that database, used its 56 spares, routed
195 nets with 0 router violations and stopped at its own fanout check::

    eco_fanout_buffer24563/X                  8      9        (VIOLATED)

That net was made by the route ECO in its first round with 5 loads, and the
antenna repair of the same round added 4 diodes. OpenSTA counts the diodes
and sign-off does not. The route ECO had not seen the violation at all,
because its parser wanted a figure in the slack column, which the fanout
report leaves empty; commit 0118979 reads it. Revision B was not made again.

With congestion allowed, some incremental global route of the route ECO
writes its congestion report to a file whose name is a single control
character, in the folder that the flow runs from (seen three times, each 1,712
bytes, listing two tracks of overflow beside the ``ul_in_data`` pins on the
east edge). Which call does it was not traced; the files were deleted.

Still open on this layout: the SRAM output load, the one clock pin's slew,
the fanout count, the views, ECO A and revision B, and a ``make signoff`` of
all three.
