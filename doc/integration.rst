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
the Liberty views as the minimum and maximum clock tree path of that port, at
an ideal edge at the port and without derates. The
0.1 ns allowed above between the two clocks applies at the ports, and the
block's own trees are timed inside it.

Hand-off views
--------------

The block is signed off flat, with port budgets measured from the mean clock
arrival at its registers. It has no inner partition, so no flat timing across
a hierarchy applies inside it. You receive it as the views below, all written
from the final routed database of one revision by ``make views``. The command
takes about 25 minutes and writes them to ``build/views/A`` for revision A.
``make eco-a-views`` and ``make rev-b-views`` write the same views of ECO A's
metal revision and of revision B to ``build/views/eco_a`` and
``build/views/rev_b``. ``make views-update`` copies the small views of
revision A into ``views/aldabra_usx``, and ``make eco-a-views-update`` and
``make rev-b-views-update`` copy the others into ``views/aldabra_usx_eco_a``
and ``views/aldabra_usx_rev_b``, where they are committed. Each revision's
sign-off checks that its committed views equal a fresh build, and its own
checks compare its Liberty views with flat timing (``make views-compare``).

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
   * - Abstract with antenna data
     - ``aldabra_usx.lef``
     - committed
   * - Liberty, late and early, for each mode and corner
     - ``aldabra_usx_func_slow_max.lib``, ``aldabra_usx_func_slow_min.lib``
       and so on for ``func`` and ``shift`` at ``slow``, ``typical`` and
       ``fast`` (twelve files)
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
   Each mode and corner has a late view (``_max``) and an early view
   (``_min``). Read the late one for setup and the early one for hold, as
   OpenSTA does with ``read_liberty -max`` and ``read_liberty -min`` at one
   corner. The two differ only in the clock-to-output delays: every setup and
   hold arc is the same in both. Time ``func`` with the ``func`` views and
   ``test_mode`` and ``scan_en`` held at 0. Time ``shift`` with the ``shift``
   views and ``test_mode`` held at 1; ``scan_en`` is a timed input there,
   because it changes between shift and capture, and ``test_mode`` is a
   static pin without arcs in either mode. The ``shift`` views carry the setup
   and hold of ``scan_in`` and ``scan_en``, the clock-to-output of
   ``scan_out``, and the arcs of every other port at the shift clock.

   Apply your own 5% OCV derates to the block's arcs, as to any cell
   (``set_timing_derate -early 0.95 -late 1.05``). The views are fitted to
   that: the clock-to-output delays are set so that, derated, they give the
   block's own derated timing. Setup and hold arcs are checks, which OpenSTA
   does not derate by default, and they carry the block's derates already.

   Each input's setup and hold arcs are tables over the clock transition at
   the clock pin (``related_pin_transition``) and the data transition at the
   pin (``constrained_pin_transition``), from 0 to 2.5 ns, and every
   clock-to-output delay is a table over the clock transition and the load.
   Every input, the clocks included, has ``max_transition`` 2.5 ns, which is
   the cells' own 2.5074 ns rounded down. Every output has ``max_capacitance``
   of the cell that drives it less the block's own wire and pins on the net,
   and at most the largest load of its tables (0.3 pF). The cell has the
   block's area and the leakage of the corner from the power analysis of the
   session that writes the view (about 0.016 mW at typical, as in sign-off's
   power check).

   How the arcs are set. ``write_timing_model`` gives each arc at one drive
   and without the block's derates, because it applies neither the SDC's
   derates nor its uncertainty. The block is then timed at the chip's side,
   flat from its netlist and SPEF and through that first view, with the
   constraints below, at every pair of data and clock transitions of the
   tables and halfway between them, and with each of the kit's buffers
   ``sg13g2_buf_1`` to ``sg13g2_buf_16`` driving every input. Each arc is
   moved by the difference in port slack, view less flat, for each pin and
   for rise and fall separately. A table entry is then raised further where
   interpolation halfway to the next entry would give less than flat timing,
   and by what is left at the driving cells, where the view sees the pin as
   one capacitance and the block sees its wire. Every arc finally carries
   2 ps more, and its figures are rounded outwards to 0.01 ps. The
   chip-side constraints clock every port at the port itself, 0 ns of input
   and output delay on its own clock (``clk`` or ``axi_aclk``), 0.22 ns of
   setup and 0.05 ns of hold uncertainty, 20 fF on every output, the derates
   above, and in ``func`` no hold check from the reset ports, which are
   asynchronous there.

   ``make views-compare`` is the check of that, run as one of each revision's
   own checks. It times the flat block and the views at the chip's side in
   every mode and corner, at transitions a quarter of the way between the
   tables' own, at the tables' far corner and under each of the kit's
   buffers, and fails where a port is timed on one side only, where any port
   is more than 1 ps optimistic in the view, or where a signal pin of the
   abstract lacks antenna data. On release 1.3's layout, which lacks the
   antenna diodes, it gave the table below. On run r11's revision A it
   passed with at most +0.999 ps of optimism and 0.0365 ns (``func``) and
   0.0466 ns (``shift``) of pessimism at the slow corner. On that run's ECO A
   and revision B it failed, at +1.007 ps and +1.006 ps, for the setup of a
   falling ``ul_in_data`` bit at 1.3 ns of input transition against 1.9 ns
   on the clock, so those views can be up to 0.007 ps more optimistic than
   the bound allows:

   .. list-table:: Views against flat timing, revision A, ``make
      views-compare`` in release 1.3 (ns, view less flat, positive is
      optimism)
      :header-rows: 1

      * - Mode
        - Corner
        - Port checks
        - Largest optimism
        - Largest pessimism
        - Largest pessimism under ``sg13g2_buf_4``
      * - ``func``
        - slow
        - 46,480
        - +0.0001
        - 0.0326
        - 0.0324
      * - ``func``
        - typical
        - 46,480
        - +0.0002
        - 0.0262
        - 0.0255
      * - ``func``
        - fast
        - 46,480
        - -0.0005
        - 0.0220
        - 0.0217
      * - ``shift``
        - slow
        - 47,040
        - +0.0001
        - 0.0471
        - 0.0465
      * - ``shift``
        - typical
        - 47,040
        - +0.0002
        - 0.0382
        - 0.0379
      * - ``shift``
        - fast
        - 47,040
        - -0.0005
        - 0.0258
        - 0.0256

   ECO A gives the same figures within 0.1 ps, and revision B within
   0.4 ps. A port
   check is one port, setup or hold, rise or fall, under one drive.

   The pessimism left is at most 0.033 ns in ``func`` and 0.047 ns in
   ``shift`` at the slow corner, both at the setup check of ``dl_in[57]``
   with a falling input; why that port leads on this layout was not traced.
   The sources of pessimism that were traced are the driving-cell allowance,
   which is the largest over the five buffers for each pin, the tables'
   interpolation and the 2 ps guard, and in ``shift`` the ``scan_out`` paths:
   each ``scan_out`` leaves through a gate that ``scan_en`` also drives, and a slow edge on
   ``scan_en`` slows that gate's output in flat timing by up to 41 ps at
   2.5 ns. The view has no arc from ``scan_en`` to ``scan_out``, so its
   clock-to-output delays take the worst over every data transition. Outside the tables' range, at data or clock transitions over
   2.5 ns or loads over 0.3 pF, the views are not checked. The views are
   checked at 20 fF on each output, and the delays at other loads follow the
   first view's own load tables. Every data input takes the same transition
   in the fitting and in the check, and where two clocks reach one pin both
   take the same clock transition.

Abstract
   The LEF obstructs Metal1 to Metal5 over the whole die area, with the
   signal pins on their own layers at the edges. The ``VDD`` and ``VSS`` pins
   are the TopMetal1 stripes described under *Power*, and TopMetal1 is
   obstructed between, above and below them but not over them, so your
   TopMetal2 vias can land on the stripes. Nothing is drawn or obstructed on
   TopMetal2.

   Every signal pin carries antenna data computed from the routed database
   and the kit's cell figures: ``ANTENNAGATEAREA`` (the gate area of every
   cell input on the net inside the block), ``ANTENNADIFFAREA`` (the
   diffusion of the driver and of any antenna diode on the net),
   ``ANTENNAPARTIALMETALAREA`` for each metal layer of the block's own wiring
   of the net, and ``ANTENNAPARTIALCUTAREA`` for each via layer. For example
   ``dl_in[34]`` has 0.1092 um2 of gate, 4.0308 um2 of diffusion (its two
   diodes) and 18.396 um2 of Metal3, and ``dl_in[57]`` the same gate and
   diffusion, 15.383 um2 of Metal3 and 2.909 um2 of Metal5 (run r11).
   OpenROAD's ``check_antennas`` at the chip reads the gate and diffusion
   areas of a macro pin and adds the chip's own wiring, but it leaves out the
   partial metal and cut areas, so it counts less metal than the block holds.
   The metal figures are totals for each layer, with no order of connection,
   so a deck that adds them layer by layer counts more than the block's
   staged count. ``make test`` shows that the chip's check reads the data: a
   small chip placement with a long Metal3 wire to ``dl_in[34]`` reports
   nothing with the committed abstract, whose diffusion figure holds the
   pin's own diode, and the pin's net over the ratio with a copy stripped of
   its diffusion figures.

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
   Each of the 504 input pins has an antenna diode of its own beside it
   inside the block, and so has each cell that an input pin drives and each
   SRAM input (*Aldabra-USX floorplan and clocking*, *Routing*). A chip wire
   of any length to an input pin therefore meets a diode joined to the pin's
   gates by the block's low metal, and the abstract gives the gate,
   diffusion and metal area behind every pin (see *Abstract* under
   *Hand-off views*). The kit's antenna deck run on the GDS with the wiring
   and gates inside the SRAMs, a diode or driver protecting a gate only from
   the metal that joins them (``make antenna-strict``, an own check), finds
   no gate at the kit's ratio of 200 on the layouts of revision A, ECO A and
   revision B of run r11 (record *r11, a diode of its own beside every SRAM
   input and input port*).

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

All three revisions of run r11, the layouts with an antenna diode beside every
SRAM input, input port and cell behind a port, pass sign-off (record *r11, a
diode of its own beside every SRAM input and input port*). Revision A passes
every own check. ECO A and revision B pass every own check except the views
against flat timing, which are up to 1.007 ps optimistic against the bound of
1 ps, and no clean-checkout release has signed off these layouts. Revision A's setup margin
at the slow corner is 4.8 ps, so the internal paths meet timing with little in
hand, and the Liberty views cannot show them. The views' pessimism is given under
*Hand-off views*, and the IR-drop figure rests on the TopMetal2 straps assumed
under *Power*. The revisions are described in *Aldabra-USX specification*,
section *ECO revisions*.
