r01, first synthesis and the choice of LANES
============================================

The whole RTL was synthesized at full size with ORFS (Yosys 0.69, hierarchical,
ABC buffers removed), the clock at 7.2338 ns from the start and the slow
corner's Liberty. The plan expected about 33,700 logic cells at three lanes and
asked that ``LANES`` be set to the value whose placed instance count comes
nearest 33,000.

.. list-table:: Cells by synthesis setting
   :header-rows: 1

   * - RTL
     - ABC script
     - Cells
     - Without buffers
     - Flops
     - Area (um2)
     - Worst ``clk`` slack, no wires (ns)
   * - LANES 3
     - area
     - 77,584
     - 73,442
     - 7,293
     - 1,028,641
     - +0.616
   * - LANES 3
     - speed
     - 77,483
     - 69,250
     -
     - 1,097,335
     - +0.297
   * - LANES 2, Booth
     - area
     - 61,169
     - 57,783
     - 6,331
     - 830,948
     - +1.429
   * - LANES 2, Booth
     - speed
     - 69,798
     - 60,397
     -
     - 980,308
     - +0.244

The area script is both smaller and faster here, as the kit notes predict, and
Booth encoding cut each gain lane from 6,256 to about 5,100 cells. The largest
units at two lanes are the power unit (10,137 cells), the route sequencer
(6,678), each gain lane (about 5,100), the register file (4,468), the squelch
loop (4,146) and each capture unit (1,907). The multipliers dominate because
the kit has no full-adder cell. The squelch loop's 20 comparators of 32 bits and
the 640 threshold flops were not in the plan's estimate.

``LANES`` is set to 2, the smallest value that the plan allows, because even
then the synthesized count is 61,169 cells against the planned 33,000. The
placed count (run r02) is 67,938. The overshoot of the plan's estimate is listed
as an open item. It stays within the sign-off size bar (1.5 times the locked
66,000 cells).

Excerpt from the synthesis report (LANES 2)::

    unit                                    cells  no_buffer    flops     area_um2
    g_lane\[0\].u_gain_lane                  5183       4893      170      58636.0
    u_power_est                             10137       9467      898     131422.4
    u_route_seq                              6678       6137     1296     111687.2
    total                                   61169      57783     6331     830948.0
    macros 8, 395908.0 um2
