Aldabra-USX floorplan and clocking
==================================

The floorplan follows the data flow. Samples enter on the east edge, are
written into a column of eight SRAMs near that edge, are read across the
column onto narrow lane buses, and are multiplied and summed westward toward
the sector outputs on the west edge. The downlink crosses the block in its own
band along the south edge, so it never competes with the crossbar or the table
broadcast for the SRAM channels or for Metal5. Every position is computed by
the flow's scripts from the outline and found by query.

Outline
-------

The outline was sized at RTL freeze, when the synthesized logic at ``LANES = 2``
occupied 836,600 um2 once the ABC buffers were removed, beside the eight SRAMs
(416.64 by 118.78 um, 395,908 um2). At 46% utilization the core needed
2,679,000 um2. With the east and west edges 1.5 times the north and south
edges, the core is 1336.32 by 2003.40 um, rounded to the site grid. A margin of
about 7.6 um on each side gives a die of 1351.68 by 2018.52 um. The outline is
frozen there. The netlist of commit 13550bd (845,674 um2 without the ABC
buffers) fills it to 46.4%, and the floorplan stops if a netlist leaves 46 +-
0.5%. Scan replacement and repair buffers raise the utilization to about 54%
after placement, before the clock tree.

SRAM column
-----------

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - east strip
     - 219.84 um
     - capture units of each pair (45,142 um2 at synthesis), with the channel's
       spare room, at about 60% density level with the pair
   * - channel between the two SRAMs of a pair
     - 100 um
     - address, write data and read data registers of two buffers, hold cells
       and the lane bus taps
   * - gap between pairs
     - 15 um, blocked
     - pinless edges face each other
   * - pair pitch
     - 352.56 um
     - two SRAMs, one channel and one gap
   * - column height
     - 1395.24 um
     - four pairs less one gap

The lower SRAM of each pair is mirrored (``MX``) so that both pin edges face
the shared channel. The column is centred vertically above the downlink band.
Its west edge lies at x = 707.52 um, and the lower SRAMs stand at y = 355.32,
707.88, 1060.44 and 1413.00 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - east
     - ``ul_in_*`` of each SRAM pair at that pair's channel height, ``dl_out``
       in the downlink band
     - Metal3, Metal5
   * - west
     - ``ul_out_*`` at mid-height, ``dl_in`` in the downlink band
     - Metal3, Metal5
   * - north
     - ``s_axi_*``, clocks, resets, scan
     - Metal2, Metal4

Downlink band
-------------

The band is 90 um high along the south edge. Stage 1 is placed near one third
of the width and stage 2 near two thirds, so each hop is about 440 um against
a budget of 3.4, 7.0 and 4.1 ns for the three hops. A soft blockage keeps other
logic out of the band.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Use
   * - Metal1
     - horizontal
     - 0.44 um
     - 3.78 um (rows)
     - cell rails
   * - Metal5
     - horizontal
     - 1.6 um
     - 30.24 um
     - core stripes
   * - Metal5
     - horizontal
     - 2.0 um
     - 15.12 um
     - stripes over each SRAM, joined to its Metal4 ``VDD!``, ``VDDARRAY!`` and
       ``VSS!`` pins
   * - TopMetal1
     - vertical
     - 2.2 um
     - 75.6 um
     - block supply pins

Nothing is drawn on TopMetal2, which belongs to the chip. The Metal5 stripes
lie half a row off the rails, so that the via stacks from Metal1 to TopMetal1
never meet them.

Clocks
------

``clk`` and ``axi_aclk`` enter on the north edge and get trees of their own,
with fanout 8 at most on every clock net. The SRAM clock pins are tapped from
the ``clk`` tree about 0.4 ns ahead of the registers' mean arrival at the slow
corner (about 0.17 ns at the fast corner), which adds to the read path's margin
and to hold margin at the SRAM inputs. The port registers are kept near their
clock's mean arrival, and the two trees' insertion delays are matched closely
enough for their single-period crossing.

The SRAM clock pins are taken off ``clk`` before the tree is built, because
the tree builder would give them a macro tree at an arrival of its own. After
the tree, each mirrored pair gets a tap buffer in its channel, driven from the
``clk`` tree net whose arrival comes closest to the 0.4 ns lead at the slow
corner while tracking the registers at the fast corner. ``axi_aclk`` has far
fewer registers than ``clk`` and a shallower tree, so a chain of delay buffers
at its root brings its mean arrival to that of ``clk``. The chain length makes
the larger of the two corners' offsets least. Clock nets that the tree builder
leaves above fanout 8 (the gated route-table clocks and the root of
``axi_aclk``) are split by location. Each clock port drives a root buffer
placed at its pin.

Spare cells
-----------

Spare cells for the ECOs are placed after global placement, around the centre
of each sector summer (26 cells each) and of the squelch loop (104 cells).
Their gate inputs are tied low and they are marked ``dont_touch``. The spare
flops sit on the ungated ``clk`` and are stitched into the scan chains like
every other flop, so that an ECO finds a clock leaf and a chain position in
place.

Routing
-------

Signals are routed on Metal2 to Metal5. Global routing keeps 65% of Metal2,
50% of Metal3 and 15% of Metal4 and Metal5 free, which leaves room for pin
access and speeds up detailed routing. Wires longer than 800 um get repeaters
at global route, because a small gate can drive a detour of a millimetre around
the SRAM column within the slew limit and still miss setup. At global route,
after the last repair, every SRAM input, every input port and every cell that
an input port drives gets an antenna diode (``sg13g2_antennanp``) of its own,
in the nearest free sites beside the pin with every other cell held in place.
An SRAM input drives gates inside the macro whose own wiring takes up to 41% of
the kit's cumulative ratio of 200 and which OpenROAD's antenna check does not
see, and a port's gate may meet a chip wire of any length; a diode beside the
pin is joined to it by short, low metal whatever route the rest of the net
takes. Each diode names the pin that it guards, and the later stages move it
with that pin when a repair puts the pin on a new net. Further antenna diodes
are inserted where OpenROAD's check finds a violation, at global route and
after each detailed route. Only filler cells are used, because decap cells
break the Metal1 spacing rule M1.b here.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner
   * - SRAM read to read register
     - 7.23 ns less 5.14 to 5.28 ns clock-to-output, about 1.2 ns with the
       register within 30 um of the pin
   * - register to SRAM inputs
     - setup up to 0.85 ns, hold up to 1.05 ns (slow) and 0.45 ns (fast)
   * - ``ul_in`` pin to capture register
     - 4.1 ns
   * - output register to ``ul_out`` pin
     - 3.4 ns
   * - ``dl_in`` to stage 1, stage 1 to stage 2, stage 2 to ``dl_out``
     - 3.4, 7.0 and 4.1 ns
   * - AXI4-Lite pin to ``axi_aclk`` register and back
     - 7.7 ns
   * - between ``axi_aclk`` and ``clk`` registers
     - 7.0 ns less 0.1 ns of port skew
   * - sector accumulator loop
     - one 36-bit add and the clear mux in 7.0 ns less register overhead
