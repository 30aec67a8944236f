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
