r06, clock trim on the routed database
======================================

The clock tree script chooses the length of the ``axi_aclk`` delay chain and
the tree net of each SRAM tap from placement estimates, and extraction moves
both. On r06's routed layout ``clk`` led ``axi_aclk`` by -0.200 ns at the slow
corner, and the taps of SRAM pairs 1 and 2 were 0.201 and 0.109 ns ahead of
the registers, below the 0.25 ns limit. The extracted ``clk`` tree is faster
than its estimate, while the chain (buffers with little wire) is not, and the
tap of pair 2 hung on a third-level tree net with 477 fF of wire to it.

The clock trim stage (``flow/scripts/clock_trim.tcl``) corrects both on the
routed database. It was developed on a copy of r06's ``5_3_route_repair.odb``
at 4 threads.

How the stage works
-------------------

The stage extracts its input in a session of its own, reads the parasitics
scaled for each corner, and measures the offset and the lead of every SRAM
at both corners as the clock measurements do. A second session reads the
``shift`` constraints and gives the same figures and the ``shift`` slack. On
r06 both equal the clock measurements' figures to the picosecond.

A round edits only the figures that lie outside their aim:

- Where the offset exceeds 0.10 ns at either corner, the chain is shortened or
  lengthened by the number of stages that leaves the larger of the two
  offsets least. The stage delay is read from the extracted arrivals along
  the chain (0.096 ns slow and 0.043 ns fast on r06). A stage is removed by
  handing its output net to the buffer in front of it, so that the tree keeps
  its root net.
- Where a pair's lead lies outside 0.30 to 0.50 ns, its tap is hung on the
  ``clk`` tree net that brings it nearest 0.40 ns. Only buffered tree nets
  with at most seven loads are candidates, so that no clock net passes fanout
  8. The expected lead is the registers' mean arrival less the extracted
  arrival at the candidate's driver, less the smallest delay of the four taps,
  less 0.02 ns for each 100 um from that driver to the tap. The same charge
  ranks near drivers first.

New cells are legalized with every other cell locked, and
``reroute_changed_nets`` routes the changed nets. The round is then written,
extracted and measured again. The rounds stop when every figure is within its
aim, when a round scores no better than the one before it, or after three
rounds, and the best round is copied to the output with its SPEF.

With ``TRIM_ROUNDS=0`` the stage only measures, and it exits with status 1
when a limit is missed. On r06 it reports::

    clock_trim round0, func: slow corner, clk 1.700 ns, axi_aclk 1.900 ns, clk - axi_aclk -0.200 ns, fail
    clock_trim round0, func: SRAM pair 1, g_input[2].u_buffer/u_sram/u_macro/A_CLK ahead by 0.201 ns slow, fail, and 0.073 ns fast
    clock_trim round0, func: SRAM pair 2, g_input[4].u_buffer/u_sram/u_macro/A_CLK ahead by 0.109 ns slow, fail, and 0.005 ns fast
    clock_trim round0: score 1.94, limits missed

Results on r06
--------------

Round 1 removed two chain stages, and moved the taps of pairs 1 and 2 to
``clknet_leaf_12_clk`` and ``clknet_leaf_11_clk``, whose drivers lie 524 and
594 um from the taps. The expected leads were 0.362 and 0.395 ns, and the
extraction gave 0.400 and 0.421 ns. Round 2 found every figure within its
aim. Five nets were routed again, with no router or antenna violation, and the
stage took 914 s. The clock measurements (``scripts/measure_clocks.tcl``) fail
on the input and pass on the result::

    measure: FAIL func slow clock_offset clk-axi_aclk -0.200 ns, limit |x| <= 0.15
    measure: FAIL func slow sram_lead g_input[4].u_buffer/u_sram/u_macro 0.109 ns, limit 0.25 to 0.55
    ...
    measure: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - after the trim
   * - ``clk`` - ``axi_aclk``, slow and fast (ns)
     - -0.200, -0.057
     - -0.027, +0.022
   * - SRAM lead of pairs 0 to 3, slow (ns)
     - 0.394, 0.201, 0.109, 0.361
     - 0.381, 0.400, 0.421, 0.343
   * - SRAM lead of pairs 0 to 3, fast (ns)
     - 0.191, 0.073, 0.005, 0.167
     - 0.189, 0.126, 0.199, 0.161
   * - ``clk`` mean register arrival, slow (ns)
     - 1.700
     - 1.681
   * - setup WNS, TNS, ``func``, slow (ns)
     - -0.500, -3.786
     - -0.500, -3.913
   * - endpoints missing setup
     - 15
     - 19
   * - hold WNS, ``func``, fast (ns)
     - +0.021
     - +0.016
   * - hold WNS, ``shift``, fast (ns)
     - -0.017
     - -0.021
   * - largest load count of a clock net
     - 8
     - 8

The trim costs some timing, and the stage says so::

    clock_trim: timing worse than the input, func/slow/setup WNS -0.500 to -0.500 ns, TNS -3.786 to -3.913 ns
    clock_trim: timing worse than the input, shift/fast/hold WNS -0.017 to -0.021 ns, TNS -0.017 to -0.021 ns

The taps of pairs 1 and 2 left two tree nets that had carried their long
wires, so the registers below those nets are now clocked up to 80 ps earlier
(the capture unit of input 6 moved from 1.741 to 1.661 ns). Four endpoints in
the capture units of inputs 2 to 4 now miss setup, by up to 0.086 ns, because
their launch and capture registers hang on different branches. The worst path
is unchanged. The ``rst_n`` hold path in ``shift`` lost 4 ps as the mean
arrival moved. The stage keeps the trimmed database anyway, so the route ECO
stage must run after it and mend these.

A variant placed a feed buffer (``sg13g2_buf_8``) beside the driver of the
new tree net to drive the long wire, so that the tree net would carry only a
short stub. The timing losses were the same (TNS -3.909 ns, ``shift`` hold
-0.022 ns), because they come from the nets that the taps leave, and both
pairs overshot to a lead of 0.615 ns against 0.475 and 0.428 ns expected. The
variant was dropped.

Results on the next routed database
-----------------------------------

The stage was run on a copy of the next flow run's
``5_4_shift_hold_route.odb``, whose tree script had estimated
``clk`` - ``axi_aclk`` at -0.125 ns slow and +0.134 ns fast and the SRAM
leads at 0.375 to 0.434 ns. Extracted, the offset was -0.178 ns at the slow
corner and pair 2 was 0.228 ns ahead. Round 1 removed two chain stages and
moved the tap of pair 2 from ``clknet_3_7_0_clk_regs`` to
``clknet_leaf_11_clk`` (driver 629 um from the tap, 0.411 ns expected, 0.437 ns
extracted). Three nets were routed again with no router violation, round 2
found every figure within its aim, and the stage took 836 s. The clock
measurements pass on the result (``measure: PASS``), and the stage found no
timing loss.

.. list-table::
   :header-rows: 1

   * - Figure
     - input
     - after the trim
   * - ``clk`` - ``axi_aclk``, slow and fast (ns)
     - -0.178, -0.020
     - +0.008, +0.064
   * - SRAM lead of pairs 0 to 3, slow (ns)
     - 0.455, 0.380, 0.228, 0.331
     - 0.449, 0.373, 0.437, 0.412
   * - SRAM lead of pairs 0 to 3, fast (ns)
     - 0.218, 0.176, 0.067, 0.150
     - 0.216, 0.174, 0.210, 0.172
   * - setup WNS, TNS, ``func``, slow (ns)
     - -1.305, -24.526
     - -1.305, -22.298
   * - hold WNS, ``func``, fast (ns)
     - +0.051
     - +0.039
   * - hold WNS, ``shift``, fast (ns)
     - +0.051
     - +0.034

Hold still passes, but its margin at the fast corner shrank by 12 and 17 ps.

The incremental global router
-----------------------------

The first attempt at a trim, on r05, stopped at once in the incremental global
router::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

On r06's database, ``remove_buffers`` on a chain stage after
``global_route -start_incremental`` stops with the same error in 29 s. The
resizer asks the router for the routes of the nets it changes, and the routed
wires no longer reach the moved pins. The stage therefore edits the
connections in OpenDB, after ``-start_incremental``, and
``reroute_changed_nets`` destroys the wires of every net whose pins changed
before ``-end_incremental``. In separate sessions the OpenDB edit passed the
router with the edit made before or after ``-start_incremental``, and
``insert_buffer`` after ``-start_incremental`` passed too.

What was not checked
--------------------

The trimmed database was not taken through fill, the final views or GDS, and
sign-off was not run on it. Its DRC and LVS rest on the router's own count and
``check_antennas``. Clock pin slew at the typical corner was not measured on
it. The new tap wires (524 and 594 um from driver to tap) replace wires of
549 and 445 um on the tree nets that the taps left.
