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

Each reset port is asynchronous at the pin. In functional mode it drives only
the first stage of its own two-stage synchronizer, and the constraints bound
that wire to 3.0 ns from the port with no hold check. In ``test_mode``
the synchronizers are bypassed and the reset ports reach every reset of their
domain directly, so in ``shift`` they are timed as ordinary inputs on their
clocks.

The insertion delay from each clock port to the block's registers is given in
the Liberty views as the minimum and maximum clock tree path of that port. The
0.1 ns allowed above between the two clocks applies at the ports, and the
block's own trees are timed inside it.

Hand-off views
--------------

The block is signed off flat, with port budgets measured from the mean clock
arrival at its registers. It has no inner partition, so no flat timing across
a hierarchy applies inside it. You receive it as the views below, all written
from the final routed database of one revision by ``make views``. The command
takes about three minutes and writes them to ``build/views/A`` for revision A.
``make eco-a-views`` and ``make rev-b-views`` write the same views of ECO A's
metal revision and of revision B to ``build/views/eco_a`` and
``build/views/rev_b``. ``make views-update`` copies the small views of
revision A into ``views/aldabra_usx``, and ``make eco-a-views-update`` and
``make rev-b-views-update`` copy the others into ``views/aldabra_usx_eco_a``
and ``views/aldabra_usx_rev_b``, where they are committed. Each revision's
sign-off checks that its committed views equal a fresh build.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Kept
   * - Layout
     - ``aldabra_usx.gds``
     - built
   * - DEF
     - ``aldabra_usx.def``
     - built
   * - Netlist, without and with supply pins (filler cells removed)
     - ``aldabra_usx.v``, ``aldabra_usx_power.v``
     - built
   * - Parasitics, one for each corner
     - ``aldabra_usx_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - built
   * - Abstract
     - ``aldabra_usx.lef``
     - committed
   * - Liberty, one for each corner
     - ``aldabra_usx_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - committed
   * - Constraints, one for each mode
     - ``aldabra_usx_func.sdc``, ``aldabra_usx_shift.sdc``
     - committed
   * - Pin list
     - ``aldabra_usx_pins.csv``
     - committed

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM
     - Capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - nominal times 1.12
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``typ_1p20V_25C``
     - nominal
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - nominal times 0.88

The kit's extraction rules are nominal. The typical SPEF is the final stage's
extraction as written, and the slow and fast SPEFs scale every ground and
coupling capacitance of it by the factors above, as the final stage does for
its own timing. Resistance is not scaled.

Constraints
   Each SDC is the committed constraint file of its mode, read on the routed
   database with its clock trees and written out again with every name
   resolved, so you can read it without the block's scripts. The clocks are
   defined on ``clk`` and ``axi_aclk`` and propagated through the block's own
   trees. Every port budget counts from the clock pin of one register, named
   by ``-reference_pin``, which is the register nearest the mean clock arrival
   at all three corners. An SDC therefore belongs to the netlist of the same
   revision. Every input is driven by ``sg13g2_buf_4`` and every output is
   loaded with 20 fF, in place of the chip's own drivers and loads. Both modes
   carry 5% derates, 0.22 ns of setup and 0.05 ns of hold uncertainty, and
   0.1 ns more between the two clocks. ``func`` holds ``test_mode`` and
   ``scan_en`` at 0, and ``shift`` holds both at 1 with both clocks at 40 ns.
   Names are written as OpenSTA reads them, with the brackets of bus bits and
   register names taken literally.

Liberty
   Each view is written by ``write_timing_model`` in a session that loads only
   its own corner's libraries and SPEF. Its constraints are those of ``func``
   without a driving cell on the clock ports, because the model would
   otherwise add that cell's delay to every arc. A view contains the setup and
   hold arcs of every input against its clock, the clock-to-output delay of
   every output as a table over load, and the clock tree path of each clock
   port. Its figures are the corner's delays without derates, because
   ``write_timing_model`` does not apply the SDC's derates or clock
   uncertainty. It also leaves out the port budgets, which your constraints
   supply, the ``shift`` mode, the paths inside the block and any power data.
   Because ``func`` holds ``test_mode`` and ``scan_en`` at 0, those two ports
   and ``scan_out`` have no arcs, and ``scan_in`` has only the setup and hold
   of the scan flops. ``VDD`` and ``VSS`` appear as input pins without arcs.

   Since the derates inside the block are missing, the views are optimistic
   at the inputs. On the layout of run r08, with 5% derates set at the chip,
   the views gave more slack than flat timing of the block under the same
   constraints at every input, by up to 0.16 ns in setup and 0.23 ns in hold
   at the slow corner, and up to 0.07 and 0.09 ns at the fast corner. At the
   outputs they gave up to 0.11 ns less setup slack and up to 0.08 ns more
   hold slack. Keep that much margin at the ports, or time the block flat from
   its netlist and SPEF where a port path is tight. ``make views-compare``
   repeats this comparison for a revision at all three corners in about a
   minute, and fails if a port is timed in only one of the two.

Abstract
   The LEF obstructs Metal1 to Metal5 over the whole die area, with the
   signal pins on their own layers at the edges. The ``VDD`` and ``VSS`` pins are the
   TopMetal1 stripes described under *Power*, and TopMetal1 is obstructed
   between, above and below them but not over them, so your TopMetal2 vias can
   land on the stripes. Nothing is drawn or obstructed on TopMetal2.

Pins
----

The pin list gives every signal port with its direction, edge, order along the
edge, layer and centre in micrometres from the die's lower left corner. Order
counts from the south end of the east and west edges and from the west end of
the north edge. Within a group, neighbouring pins are one routing track apart
(0.42 um on the east and west edges, 0.48 um on the north edge). Along each
edge the pins alternate between the two layers in the table. No pin is on the
south edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports in order
     - Layers
   * - north
     - every ``s_axi_*`` port in dictionary order of name and bit (from about
       558 um), then ``axi_aresetn``, ``axi_aclk``, ``clk`` and ``rst_n`` (about
       674 um), then ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[7]`` and
       ``scan_out[0]`` to ``[7]`` (from about 744 um)
     - Metal2, Metal4
   * - east
     - ``dl_out[0]`` to ``[159]`` in the downlink band (about 2 to 68 um), then
       for each SRAM pair ``j`` (0 to 3), at the height of its channel,
       ``ul_in_valid[2j]``, ``ul_in_valid[2j+1]`` and ``ul_in_data[64j]`` to
       ``[64j+63]``, with ``ul_in_frame`` alone between pairs 1 and 2 (about
       1046 um)
     - Metal3, Metal5
   * - west
     - ``dl_in[0]`` to ``[159]`` in the downlink band (about 31 to 97 um), then
       ``ul_out_valid[0]`` to ``[3]`` and ``ul_out_data[0]`` to ``[127]`` at
       mid-height (about 1029 to 1084 um)
     - Metal3, Metal5

Antennas
   The block's input nets carry their own antenna diodes, which the kit's
   deck counts. A stricter count that credits no diode at all (record
   *Antenna probe with no diode counted* in *Aldabra-USX runs*) finds the
   gates behind ``dl_in[34]`` and ``dl_in[57]`` at ratios of 202.8 and
   201.1 against the rule's 200 from the block's wiring alone. Your wiring to
   those pins adds to it: check their nets with the chip's antenna deck, or
   give each input pin a diode of its own at the top.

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

Revisions
---------

The block has three revisions, each a complete set of the views above, with
the same pins, pin order, outline, clock trees and SRAM places. ECO A is a
metal-only change of revision A and can be taken alone as a metal revision of
A. Revision B is ECO B applied on ECO A's routed database, so it carries both
changes. Take one set of views, never parts of two.

.. list-table::
   :header-rows: 1

   * - Revision
     - Change against the one before
     - Layers changed
     - Views
   * - A
     - base design
     -
     - ``views/aldabra_usx``
   * - ECO A
     - sector outputs rounded half to even in place of truncated
     - metal only: 56 spare gates beside the sector summers wired by the
       ECO's metal, every cell and fill in its place
     - ``views/aldabra_usx_eco_a``
   * - B
     - ECO A's rounding, and the fast return of a strong input with
       ``FASTRET_STATUS`` at ``0x014``
     - base layers too, around the squelch loop and the register file
     - ``views/aldabra_usx_rev_b``

The ports are the same in all three, and each committed abstract and pin list
equals revision A's, byte for byte. Revision B's pin list is also compared
with revision A's by its own checks. The registers differ as follows.
Revision B adds ``FASTRET_STATUS`` at ``0x014`` (eight RW1C bits, read as zero
in A and ECO A), and the eight flops behind it are spare flops of revision A
renamed ``u_regs/fastret_seen[i]``, already on the ungated ``clk`` tree and in
the scan chains. No other register or address changes, and ECO A changes none. The
Liberty views and SDC of each revision are its own, written from its own routed
database: internal timing changed, and each SDC names the reference register
of its own netlist. The software-visible change of each is described in
*Aldabra-USX specification*, section *ECO revisions*, and the register map in
*Aldabra-USX interface*.

Known misses
------------

Revision A is signed off on the layout of run r08, and ECO A and revision B
on their own layouts, each with no open item. Their setup margins at the slow
corner are 3.8 ps (A), 3.9 ps (ECO A) and 25.8 ps (B), so the internal paths
meet timing with little in hand, and the Liberty views cannot show them.
Revision B's hold margin at the fast corner is 33.3 ps, against 40.0 ps in
revision A. All three were signed off together in release 1.1, one run from
a clean checkout. The views' optimism at the inputs is given
under *Hand-off views*, and the IR-drop figure rests on the TopMetal2 straps
assumed under *Power*. The revisions are described in *Aldabra-USX
specification*, section *ECO revisions*.
