Aldabra-USX integration notes
=============================

The chip carries four copies of ``aldabra_usx``, one per band. This document
gives what the top level must provide and what it can rely on. Ports, budgets
and registers are those of *Aldabra-USX interface*.

Clocks and resets
-----------------

``axi_aclk`` must be ``clk`` divided by two, with its rising edges on every
other rising edge of ``clk``. The block times every path between the two
clocks as a single-period synchronous path. The two clock ports may differ by
at most 0.1 ns in arrival, which the block's constraints add to the
uncertainty between the clocks. A larger skew breaks hold on those crossings.

Both clocks must run while either reset is asserted. ``rst_n`` must stay low
for at least 8 ``clk`` cycles and ``axi_aresetn`` for at least 4 ``axi_aclk``
cycles. Either may be asserted alone.

Timing views
------------

The block is signed off flat, with port budgets measured from the mean clock
arrival at its registers. It has no inner partition, so no flat timing across
a hierarchy applies inside it. The top level times it from its Liberty views,
one for each corner, each written in a session of its own.

Power
-----

The block's supply pins are its TopMetal1 stripes, vertical, 2.2 um wide, at a
pitch of 75.6 um. TopMetal2 is left free for the chip. The chip is expected to
run horizontal TopMetal2 straps for VDD and VSS across the block at a pitch of
151.2 um for each net. The block's IR-drop analysis assumes the VDD straps at
37.8 um above the die's south edge and every 151.2 um after that, with the VSS
straps midway between them (113.4 um, then every 151.2 um). Each rail is fed
at the crossings of its straps with the block's stripes of the same net, which
gives 238 feed points on VDD and 234 on VSS. The block keeps within 3% per rail
on that assumption. The chip's own drop up to those crossings adds to the
block's. If the chip places its straps elsewhere, regenerate the feed points
with ``make power-sources`` after changing the offsets in the generator.

Downlink
--------

``dl_in`` enters on the west edge and ``dl_out`` leaves on the east edge, both
in the band along the south edge. The two stages inside the block have no
reset, and the chip's timing plan fixes their count.
