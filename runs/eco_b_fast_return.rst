ECO B, fast return on revision A
================================

ECO B was built with ``flow/scripts/eco_b.tcl``. Its RTL is revision A's
(commit 13550bd) with ``eco/eco_b/fast_return.patch`` applied, resynthesized
with revision A's settings. The script adds the fast return by hand: an ``and2`` in front of each of the 80
squelch state registers, the decision window, the ``FASTRET_STATUS`` flops
from eight spare flops, and the decode and read of ``0x014``.

The script was first run on run r06's routed database. That netlist predates
the strong-input flags, so eight register bits were renamed to stand in for
them, and only the mechanics were judged there. The run took 58 minutes at two
threads, moved no start cell, rerouted 565 nets, and the scan shift passed
through all eight chains. The first read of ``0x014`` went through a ``mux2``
on each ``rd_resp_data`` bit, which took that path from +0.117 ns to
-0.249 ns at the slow corner, so the read now uses an ``and2`` and an
``or2``. Renaming the spare flops after the RTL's registers counts as eight
removed and eight added clock sinks, so the sign-off configuration lists
them under ``frozen.except``.

On revision A's placed database (``4_3_shift_hold``, before routing) the
script first stopped with::

    eco_b: every core reset leaf at the squelch flops has eight loads

and six register outputs reached nine loads. It now finds the reset anywhere
in the core reset tree and joins a full net through a buffered copy or a new
buffer. On that database, with placement parasitics:

.. list-table:: Worst slack of the changed endpoints (ns), placement estimate
   :header-rows: 1

   * - Endpoints
     - Slow setup, before
     - Slow setup, after
     - Fast hold, before
     - Fast hold, after
   * - Squelch state D (80)
     - 0.333
     - 0.217
     - 0.234
     - 0.155
   * - ``rd_resp_data[7:0]`` D
     - 0.695
     - 0.590
     - 0.269
     - 0.215
   * - ``FASTRET_STATUS`` D (8)
     -
     - 4.412
     -
     - 0.235

Sign-off of that database against the resynthesized changed RTL passed
``equiv``, ``rtl`` (480 of 21,857 points, all in the capture multipliers,
rest on random runs), ``structure`` and ``frozen`` (0 cells moved, 140 added
and 8 removed, which are the 132 new cells and the eight renamed spare
flops). With the same database, ``gatesim`` passed all eleven runs on both
netlists from every start, the scan shift passed through all eight chains, and
``coverage`` and ``mutants`` passed on the ECO's RTL bench (100% of lines,
99.5% of branches, 27 of 30 and 19 of 20 mutants caught). A deliberate fault,
the window taken without ``frame_sampled``, failed ``equiv`` on 88 registers.

The first routed run on ``5_4_shift_hold_route`` stopped in detailed
routing::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1351.2, 11.76) end=(892.8, 12.18), layer Metal3 on net dl_out[24]

on 23 nets that ECO B does not touch (``dl_out[24]``, ``ul_out_data[8]``,
``g_input[3].u_buffer/memory_enable`` and buffer nets at the SRAM channels).
A scan of every wire of that database found no segment that is not
orthogonal, so the wires were spoilt in the ECO session. That database has no
parasitics beside it, and the script had extracted it before the edit, which
drops the router's patches. The script now times such a start on placement
estimates and extracts only the finished layout.

The rerun on the same database routed clean in 41 minutes at two threads (0
router violations, 0 antenna violations after one repair round). Sign-off of
the result passed ``equiv``, ``rtl``, ``structure`` and ``frozen``, with 0
cells moved of 75,196, 165 added (157 new cells and the eight renamed spare
flops), 8 removed and 617 nets rerouted. The scan shift passed through all
eight chains (6,751 flops). Setup failed on the changed paths:

.. list-table:: Worst slack of the changed endpoints (ns), routed ECO on 5_4
   :header-rows: 1

   * - Endpoints
     - Slow setup, before (estimated)
     - Slow setup, after (extracted)
     - Fast hold, after (extracted)
   * - Squelch state D (80)
     - 0.508
     - -1.122
     - 0.324
   * - ``rd_resp_data[7:0]`` D
     - 0.676
     - -0.270
     - 0.295
   * - ``FASTRET_STATUS`` D (8)
     -
     - -1.266
     - 0.411

The worst path runs from ``frame_sampled`` through the window and the return
gate of input 2 to ``fastret_seen[2]``. The spare cluster of this run lies
about 100 um north of the placed database's, so the return gates beside the
state registers drive the status flops over long wires, and
``eco_b_return_2`` reaches a slew of 3.98 ns against 2.51 ns. The new nets
need buffering or the window and return gates need to sit near their loads,
and the layout must then be run again on revision A's final database. The
floorplan check of the placed ECO fails only on the east strip (130.08 um
against 220 um), because the flow settings were widened after that database
was placed. The GDS and the full sign-off were not run.

Rerun on revision A's final database
------------------------------------

The script now builds each input's return and sticky logic at its status
flop, since the spare flops lie between the strong flags, the window
registers and the state registers. Each register output that the ECO reads
is copied through an ``sg13g2_buf_2`` placed beside the register, so that
the register's own paths gain one short load. Every net longer than a few
tens of microns is driven by an ``sg13g2_buf_4`` at its source (the window,
the two force nets of each input, the clear of each status bit and each
status bit on its way to the read data). A spare is now taken only within
60 um of its gate's place. Otherwise a new cell is placed there.

The run started from run r08's final database with its parasitics, at four
threads, and took 25 minutes. It used 37 spares and added 226 cells
(and2 89, buf_2 50, buf_4 33, nand2 23, nor2 18, or2 8, buf_1 4, inv 1). No
start cell moved, 428 nets were routed again, and the router and the
antenna check ended with no violation.

.. list-table:: Worst slack of the changed endpoints (ns), run r08 final, extracted
   :header-rows: 1

   * - Endpoints
     - Slow setup, before
     - Slow setup, after
     - Fast setup, after
     - Slow hold, after
     - Fast hold, after
   * - Squelch state D (80)
     - 0.092
     - -0.086
     - 4.398
     - 0.846
     - 0.312
   * - ``rd_resp_data[7:0]`` D
     - 0.184
     - -0.247
     - 4.452
     - 0.802
     - 0.295
   * - ``FASTRET_STATUS`` D (8)
     -
     - 1.446
     - 5.063
     - 0.821
     - 0.290

The status bits now meet setup with 1.446 ns to spare, and every new net is
within its slew and capacitance limits. The state and read data inputs
still fail, because the final database leaves them far less slack than the
placed one (0.092 and 0.184 ns against 0.508 and 0.676 ns). The added
``and2`` and ``or2`` cost about 0.14 to 0.18 ns, and the paths in front of
them run through single-strength gates on long wires that the new routes
load further::

    1    0.131    1.677    1.302    6.931 ^ u_regs/_6764_/Y (sg13g2_nor2_1)
    1    0.031    0.503    0.742    7.672 v u_regs/_6765_/Y (sg13g2_nor2_1)
    1    0.003    0.038    0.139    8.789 ^ eco_b_read_2/X (sg13g2_or2_1)
                                   -0.247   slack (VIOLATED)

On revision A, ``_6764_`` drove 0.114 pF in 0.899 ns. Sign-off of this
layout gave::

    fail setup/func/slow_1p08V_125C: -0.24703 ns (at least 0), u_regs/read_addr_q[2]$_DFF_PN0_/Q to u_regs/rd_resp_data[2]$_DFFE_PN0P_/D; 15 of 13889 endpoints miss, by 0.7216 ns in all

Every other check that the sign-off reached passed: ``equiv``, ``rtl``,
``frozen``, ``structure``, ``crossings``, ``electrical``, ``routing``,
``antenna``, ``lvs``, ``ir``, ``grid``, ``power``, ``bench``, ``gatesim``,
``coverage`` and ``mutants``, with hold met at every corner. The run was
then stopped by the machine running out of memory before ``drc``,
``clocks``, ``exceptions`` and ``goals``, so it gave no verdict and its
figures for moved and rerouted cells were not written. The counts above are
the script's own. The scan shift passed through all eight chains (6,751
flops), and the floorplan check of the ECO layout passed.

A gate on the D input cannot fit in this slack without help from the paths
in front of it. The next step upsizes the single-strength gates that take
more than 0.4 ns on the changed endpoints' paths, and routes their nets
again with the ECO's.

Force folded into the D drivers, upsizing, and the route ECO stage
------------------------------------------------------------------

Five more layouts were run from run r08's final database, each at four
threads. Their figures are the script's own, on its extraction, unless a
line names sign-off.

.. list-table:: ECO B layouts on run r08's final database, slowest changed paths (ns, slow corner)
   :header-rows: 1

   * - Layout
     - Change to the script
     - State D
     - ``rd_resp_data`` D
     - ``FASTRET_STATUS`` D
     - Outcome
   * - 1
     - ``a21oi`` in place of each state flop's single-load ``nand2`` D driver (68 of 80), the force on B1; gates over 0.4 ns on the changed paths upsized in up to three timing rounds
     - +0.001
     - +0.359
     - +2.821
     - ``u_power_est/input_power[71]`` over its capacitance limit (0.36 against 0.30 pF): its load ``_07610_`` was upsized and the net routed again, and its path became the worst
   * - 2
     - no gate that a register drives is upsized
     -
     -
     -
     - stopped in routing: it kept ``_05611_`` (1.21 ns) as well, which the state paths need
   * - 3
     - no gate is upsized where its register's net already carries over 0.15 pF (half the limit)
     - +0.056
     - +0.071
     - +1.137
     - slew 2.64 ns against 2.51 ns at the strong-flag gate of input 0, a spare ``nand2_1`` 60 um from the force buffers
   * - 4
     - the strong-flag gate of each input is a new ``nand2_2``
     - +0.258
     - +0.289
     - +3.287
     - routed clean, no slew, capacitance or fanout miss; sign-off setup -0.020 ns on four ``u_power_est/operand_estimate`` D inputs
   * - 5
     - the routed change goes on through the main flow's route ECO, fill and final stages
     - see below
     -
     -
     - see below

Layout 4's sign-off, ``make eco-b-signoff SIGNOFF_FLAGS=--record``, gave::

    fail setup/func/slow_1p08V_125C: -0.020128 ns (at least 0), u_frame_timer/frame_strobe$_DFF_PN0_/Q to u_power_est/operand_estimate[39]$_DFF_PN0_/D; 4 of 13889 endpoints miss, by 0.03886 ns in all

and passed every other check that it reached (lock, rebuilt views, design,
size, placement, structure, antenna, electrical, parasitics, grid, corners,
crossings, macros, equiv, bench, exceptions, clocks, constrained, sdc, frozen,
coverage, mutants, gatesim, routing, power). That run was then stopped before
DRC, LVS, IR drop and the goals, since its layout was to be replaced, and its
record row was not written. The failing path runs from ``frame_strobe``
through a buffer chain and ``u_power_est/_21699_`` (``and3_1``, 0.918 ns into
0.139 pF) and two ``buf_1`` repeaters; the change does not touch it, but its
nets run through the area that the ECO routed again. The own checks passed on
layout 4 (feed points, floorplan, scan shift through 8 chains, clock
measurements, TopMetal2).

Layout 5 is layout 4 with the main flow's route ECO stage after it
(``flow/scripts/route_eco.tcl``, the same script as stage 5_6 of revision A).
Its first extraction found the four setup misses (worst -0.020 ns) and three
fanout counts over 8 on the force nets, which count the antenna diodes that
the ECO's antenna repair put on those long nets. Round 1 sized five drivers on
the failing paths (``place20241`` ``buf_2`` to ``buf_4``, ``_21699_`` ``and3_1``
to ``and3_2``, ``place16389`` and ``fanout23806`` ``buf_1`` to ``buf_2``,
``_20965_`` ``inv_2`` to ``inv_4``) and added seven buffers for the diode
fanout, then routed 14 nets again with no router violation. Its extraction
found no violation: setup +0.005 ns slow and +1.668 ns fast in ``func``,
hold +0.056 ns slow and +0.032 ns fast. The stage took 15 minutes, and the
whole ECO B layout 42 minutes.

.. list-table:: ECO B, layout 5, changes against run r08's final database
   :header-rows: 1

   * - Figure
     - Script's count
   * - spares used
     - 35 (8 ``sdfrbpq``, 11 ``nor2``, 8 ``inv``, 8 ``a21oi``)
   * - cells added by the ECO script
     - 236 (68 ``a21oi`` force gates, 20 ``and2``, 25 ``buf_4``, 50 ``buf_2``, 16 ``inv_4``, 8 ``nand2_2`` and the rest)
   * - cells added by the route ECO stage
     - 7 buffers
   * - start cells removed
     - 68 ``nand2`` (replaced by the ``a21oi`` force gates)
   * - start cells resized
     - 44 by the ECO script, 5 by the route ECO stage
   * - start cells moved
     - 26 of 75,211 by the ECO script (0.03%)
   * - nets routed again
     - 604 by the ECO script, 14 by the route ECO stage
   * - slowest changed paths, slow setup
     - state D +0.258, ``rd_resp_data`` D +0.289, ``FASTRET_STATUS`` D +3.287
   * - slowest changed paths, fast hold
     - state D +0.291, ``rd_resp_data`` D +0.297, ``FASTRET_STATUS`` D +0.297

The changed-path figures are the ECO script's, on its own extraction before
the route ECO stage, which touched none of those paths.

.. image:: eco_b_changes.png
   :width: 300
   :alt: ECO B against run r08's final layout

Red marks cells that ECO B added, resized or moved (antenna diodes
included), orange cells that kept their place and size but changed
connections (the spares used), and blue the wires of every net whose routing
differs from run r08's (``make eco-b-image``).

Sign-off of layout 5
--------------------

``make eco-b-views-update`` wrote the ECO's views, whose small views are
committed in ``views/aldabra_usx_eco_b``, and ``make eco-b-signoff
SIGNOFF_FLAGS=--record`` (28 minutes) ended in::

    SIGNOFF PASS aldabra_usx-eco_b: 31 passed; not applicable: levels, faults, record

.. list-table:: ECO B, layout 5, sign-off's figures
   :header-rows: 1

   * - Figure
     - Revision A (run r08)
     - ECO B
   * - cells added, removed, resized, moved
     -
     - 251, 76, 49, 28
   * - moved share of revision A's 75,203 instances (bound 701, 1% of 70,179)
     -
     - 0.037%
   * - nets routed again
     -
     - 855
   * - setup WNS, ``func``, slow corner (ns)
     - +0.004
     - +0.005
   * - hold WNS, fast corner (ns)
     - +0.040
     - +0.032
   * - power, typical corner (mW)
     - 85.04
     - 85.10
   * - static IR drop
     - 0.19%
     - 0.19%
   * - placed instances, utilization
     - 75,203, 56.0%
     - 75,440, 56.1%
   * - synthesized cells of the RTL
     - 66,082
     - 66,074

Sign-off's counts differ from the script's because it compares names: the
eight spare flops renamed ``fastret_seen`` count as removed and added, and
the antenna diodes and the route ECO stage's buffers are added cells.
Equivalence with the resynthesized changed RTL passed, and the RTL comparison
passed with 480 of 21,857 points resting on 20,000 random cycles (the
capture multipliers). The frozen clock tree, pins, pin order and outline
passed, with the eight renamed flops under ``frozen.except``. DRC and LVS
were clean.


``make eco-b-own-checks`` then passed on the same layout: the committed IR
feed points match its grid (238 VDD and 234 VSS points), the floorplan check
(SRAMs, pins, outline and the east strip against revision A's floorplan), the
scan shift of its final netlist through all eight chains (6,751 flops, the
eight ``fastret_seen`` flops in the chains of their spares), the clock
measurements at both modes and corners (``clk`` to ``axi_aclk`` +0.012 ns
slow and +0.066 ns fast, SRAM clock leads 0.377 to 0.452 ns at the slow
corner, ECO A's clear and E18 paths with 3.6 ns and more) and the TopMetal2
check (nothing drawn on TopMetal2).

``make eco-b-paths`` times the changed endpoints on the final layout, after
the route ECO stage, with its extraction::

    eco_b_paths: squelch state D (80): slow setup 0.259, slow hold 0.785, fast setup 4.562, fast hold 0.291
    eco_b_paths: rd_resp_data[7:0] D (8): slow setup 0.290, slow hold 0.808, fast setup 4.570, fast hold 0.297
    eco_b_paths: FASTRET_STATUS D (8): slow setup 3.289, slow hold 0.839, fast setup 5.630, fast hold 0.297

The script stops when a group has the wrong number of endpoints; on revision
A's final layout, which has no ``FASTRET_STATUS`` flops, it stopped with
``FASTRET_STATUS D has 0 pins, not 8``. The release run of this layout from a
clean checkout is in the record *Release 1.0, sign-off from a clean
checkout*.
