Aldabra-USX specification
=========================

Aldabra-USX is the uplink summing crossbar of one band of a DAS head-end. Eight
remote units deliver complex samples at 15.36 Msps on the east edge. Each sample
is scaled by its input's squelch factor and written into that input's alignment
buffer. A route table then reads delayed samples out of the buffers, multiplies
each by a complex gain in one of ``LANES`` gain lanes, and sums the products into
four sectors, which leave on the west edge. A 160-bit downlink bus crosses the
block from west to east through two pipeline stages. The chip carries four of
these blocks, one per band.

The block is one flat hardened level, ``aldabra_usx``, in IHP SG13G2. Its ports
and registers are given in *Aldabra-USX interface*, and its placement in
*Aldabra-USX floorplan and clocking*.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Instances
   * - Input capture and squelch scaling
     - ``usx_capture``
     - 8
   * - Alignment buffers with write pointer, fill counter and read address
     - ``usx_align_buffer``, ``usx_sram_256x32``
     - 8
   * - Route sequencer with shadow and active tables, commit and conflict check
     - ``usx_route_seq``
     - 1
   * - Read crossbar (AND-OR lane buses along the SRAM column)
     - ``usx_crossbar``
     - 1
   * - Complex-gain lanes
     - ``usx_gain_lane``
     - ``LANES``
   * - Sector summers
     - ``usx_sector_sum``
     - 4
   * - Noise-power estimator and squelch loop
     - ``usx_power_est``, ``usx_squelch``
     - 1 each
   * - AXI4-Lite slave (``axi_aclk``) and register file (``clk``)
     - ``usx_axil_slave``, ``usx_regs``
     - 1 each
   * - Downlink pass-through
     - ``usx_downlink``
     - 1
   * - Frame counter, reset synchronizers, clock gates
     - ``usx_frame_timer``, ``usx_reset_sync``, ``usx_clock_gate``
     - several

``LANES`` may be 2, 3 or 4. The register map is sized for four lanes in every
build, and entries of absent lanes read as zero. The delivered build uses the
value recorded in *Aldabra-USX runs*, which is 2.

Sample and gain formats
-----------------------

A sample is a complex pair of 16-bit two's complement numbers, I in bits 31:16
and Q in bits 15:0, each in Q1.15 (full scale is -32768 to 32767).

A squelch factor ``f`` is an unsigned integer from 0 to 256, where 256 is unity.
The scaled sample is ``(I * f) >>> 8`` and ``(Q * f) >>> 8``, where ``>>>`` is an
arithmetic shift, so the result is rounded toward minus infinity and a factor of
256 passes the sample unchanged.

A route gain is a complex pair of 12-bit two's complement numbers in Q2.10, so
unity is 1024 and the range is -2.0 to 2.0 less one LSB. A lane forms the full
precision product of a scaled sample ``x = xi + j*xq`` and a gain
``g = gi + j*gq``:

- ``pi = xi*gi - xq*gq``
- ``pq = xi*gq + xq*gi``

Both are 29-bit signed numbers, which are carried without rounding.

Frames and the buffers
----------------------

A frame is nine ``clk`` cycles. ``ul_in_frame`` is high for one cycle in every
frame. In that cycle ``ul_in_valid[i]`` qualifies input ``i`` of ``ul_in_data``.
The cycle in which the strobe is sampled is phase 0 of the frame.

Frame lock
   After ``rst_n`` the frame counter is unlocked. Nothing is written to the
   buffers and every ``ul_out_valid`` stays low. The first strobe locks the
   counter without error and sets ``STATUS.LOCKED`` at its edge E0. Buffer
   writes, fill counts and outputs start with that strobe's frame. The first
   two ``clk`` edges that sample ``rst_n`` high still hold the logic in reset,
   because of the synchronizer. A strobe is accepted from the third such edge
   on.

Locked operation
   The counter then runs freely with a period of nine cycles, whether or not
   strobes arrive. Each strobe writes one sample into every buffer. An input
   whose valid is low in the strobe cycle is written as zero, so that the time
   axes of all buffers stay aligned. ``ul_in_valid`` outside a strobe cycle has
   no effect.

Missing strobe
   A frame whose phase 0 passes without a strobe writes nothing, reads nothing
   and produces no sector output. It is not an error. Delays count samples
   written, not frames.

Early or late strobe
   A strobe at any phase other than 0 realigns the counter to that strobe and
   sets ``STATUS.REALIGN`` at edge E1 after its own edge E0. The realigning
   strobe's sample is written and its frame proceeds normally.

Dropped frames
   A frame is output unless the next strobe comes fewer than nine cycles after
   its own strobe. Such a frame loses read slots to the new frame and produces no
   sector output on any sector. Every other frame, including the last one before
   the strobes stop, is output on all four sectors.

Each buffer holds the last 256 samples of its input. The write address starts at
0 after ``rst_n`` and increases by one with each sample. A read at delay ``d``
(0 to 255) returns the sample written ``d`` samples before the most recent one,
so delay 0 returns the sample of the current frame. A read of a sample that has
not been written since ``rst_n`` (``d`` not less than the number of samples
written, counted up to 256) returns zero, so outputs never depend on the SRAMs'
power-up contents.

Routes
------

The route table has one entry for each read slot ``s`` (0 to 7) and lane ``l``.
An enabled entry names an input, a delay, a sector and a gain. In read slot
``s`` of a frame, lane ``l`` reads the entry's input at the entry's delay,
multiplies the sample by the entry's gain and adds the product into the entry's
sector. Disabled entries contribute nothing. Each lane therefore serves eight
routes per sample, and three lanes serve 24.

For each output frame ``n`` and sector ``k`` the accumulators hold

``Ai = sum of pi`` and ``Aq = sum of pq`` over every enabled entry with sector
``k``, where the products use the samples that the entries address in frame
``n``.

The accumulators are 36 bits wide, so they never overflow. The sector output is

``yi = sat16(Ai >>> 10)`` and ``yq = sat16(Aq >>> 10)``

where ``sat16`` clamps to -32768 and 32767. Revision A truncates (``>>>`` rounds
toward minus infinity). ECO A and revision B round half to even, as described under ECO
revisions. All four sectors emit the frame in the same cycle with
``ul_out_valid[k]`` high for exactly one cycle. A sector that no entry names
emits zero.

Table commit
   Software writes the shadow table and then writes ``COMMIT``. While the frame
   counter is locked, the shadow table is checked and copied to the active
   table at the next frame boundary, and the commit write is answered then. The
   copy is made at edge E8 of the frame in progress, at which the counter
   enters phase 8, or at that edge of the running count when no strobe came, so
   the next frame is the first one read with the new table. The boundary comes
   within nine cycles because the locked counter keeps running when strobes
   stop. A realigning strobe restarts the frame, so the boundary then comes
   within nine cycles of the last realigning strobe. While the counter is
   unlocked the check and copy take place at once. Every frame's eight slots
   are read with one table, because each slot's gain and sector travel down the
   pipeline with its sample.

Conflict check
   A commit in which two enabled entries of one slot name the same input is
   refused. The active table stays, ``STATUS.COMMIT_REFUSED`` is set and the
   commit write is answered with SLVERR. The check runs on exactly the data that
   would be copied.

Noise-power estimation and squelch
----------------------------------

Every idle remote adds its noise to the sectors that it feeds. The squelch loop
ramps idle remotes down while a sector that they feed is above its noise
target, and ramps them back up when they become active.

Power of a sample
   ``p = I*I + Q*Q``, a 32-bit unsigned number.

Input estimate
   For each strobe, the raw sample of input ``i`` (zero if its valid was low),
   before squelch scaling, updates
   ``P_in[i] = P_in[i] - (P_in[i] >> 6) + (p >> 6)``. The estimate is 32 bits,
   starts at zero after ``rst_n`` and averages over about 64 samples. A sample
   updates inputs ``2j`` and ``2j + 1`` (``j`` = 0 to 3) if the next strobe
   comes more than ``j`` cycles after its own, and leaves them out otherwise.
   With strobes four or more cycles apart every input is updated. ``P_in`` of
   inputs ``2j`` and ``2j + 1`` is registered together with their ``p`` at edge
   E3+j after the strobe edge E0.

Sector estimate
   Each sector output sample updates ``P_sec[k]`` in the same way, from its
   rounded and saturated value. ``P_sec[k]`` is registered at edge E22+k after
   the frame's strobe edge E0.

Strong input
   Every ``clk`` cycle the squelch loop registers a flag ``s[i]`` for each
   input, set when ``p > 4 * UNMUTE_THR[i]`` (6 dB). Here ``p`` is the power
   of the latest raw sample of input ``i`` that the power unit has taken,
   zero if its valid was low. The comparison is made at 34 bits, so it
   cannot wrap, and equality gives 0. The flags run whether or not
   ``CTRL.SQUELCH_EN`` is set, are cleared by ``rst_n`` and are read in
   ``STRONG_INPUT``. In revision A nothing else uses them.

Strong-input timing
   The power unit takes a sample for inputs ``2j`` and ``2j + 1`` by the
   same rule as the input estimate and registers its ``p`` at edge E3+j
   after the strobe edge E0. A sample that is left out, or a frame without
   a strobe, leaves ``p`` as it was. ``s[i]`` is registered one edge after
   ``p`` or ``UNMUTE_THR[i]`` changes, so the flags of all eight inputs
   follow a sample from E7 on. A read of ``STRONG_INPUT`` whose address
   handshake falls on the ``clk`` edge A returns the flags registered at
   edge A+1. For inputs ``2j`` and ``2j + 1`` it therefore reports the new
   sample when A is E3+j or later, and the previous one before that. With
   strobes nine cycles apart, every read with A from E6 to E11 reports one
   sample on all eight inputs.

Decision
   Once in cycle 7 of every locked frame, and only while ``CTRL.SQUELCH_EN``
   is set, each input ``i`` is judged from the current estimates:

   - active: ``P_in[i] >= UNMUTE_THR[i]``
   - idle: ``P_in[i] < MUTE_THR[i]``
   - noisy: some sector ``k`` that an enabled entry of the active table routes
     input ``i`` to has ``P_sec[k] > SEC_TARGET[k]``

   The mute flag ``m[i]`` is cleared if the input is active, set if it is idle
   and noisy, and kept otherwise. Then the factor moves by ``CTRL.RAMP_STEP``
   toward 0 if ``m[i]`` is set and toward 256 if not, and stops at the end of
   the range.

Timing
   A sample is scaled by the factor that the squelch loop held in the cycle
   before its strobe was sampled. With a strobe in every frame, the factor that
   scales sample ``n + 1`` comes from the decision made in frame ``n``, which
   sees ``P_in`` including sample ``n`` and ``P_sec`` including the sector
   outputs of frame ``n - 2``. These rules hold while strobes come nine cycles
   apart. A frame cut short by an early strobe, before its cycle 7, gets no
   decision. After a strobe that comes eight cycles after the previous one, the
   next sample is scaled by the factor of the decision before, and that
   decision can miss the last sector update.

Squelch disabled
   While ``CTRL.SQUELCH_EN`` is clear, every factor is 256 and every mute flag
   is clear. The estimators keep running. The factors become 256 and the mute
   flags clear one edge after the write that clears ``SQUELCH_EN`` acts (edge
   A+3 for a handshake at edge A), so a strobe sampled at that edge is still
   scaled by the old factors.

Because a muted input only returns when its own estimate reaches its unmute
threshold, muting that brings a sector below its target does not bring the input
back, and the loop cannot oscillate. An input that feeds several sectors is
muted if any of them is above target. Choose ``UNMUTE_THR`` above ``MUTE_THR``
for hysteresis. If a threshold pair overlaps, active wins.

Latency
-------

The output of frame ``n`` is registered at edge E19 after the edge E0 that
samples the frame's strobe, so a route with delay ``d`` brings a sample to
``ul_out_data`` 20 cycles plus nine times ``d`` after its strobe is sampled,
against a limit of 22 plus nine times ``d``.

.. list-table:: Pipeline (edge after the strobe edge E0)
   :header-rows: 1

   * - Edge
     - Stage
   * - E0
     - input capture register at the port
   * - E1, E2
     - squelch multiply, then write data register at the SRAM
   * - E3
     - SRAM write
   * - E4+s
     - SRAM read of slot s
   * - E5+s
     - read data register beside the SRAM's output pins
   * - E6+s
     - crossbar register (lane buses at the middle of the SRAM column)
   * - E7+s, E8+s
     - complex multiply
   * - E9+s
     - sector adder tree register
   * - E10+s
     - sector accumulator (one-cycle add, cleared in the write-slot bubble)
   * - E18
     - truncation and saturation register
   * - E19
     - output register, ``ul_out_valid`` high for one cycle

Clocks and resets
-----------------

``clk`` runs at 138.24 MHz (7.2338 ns), nine times the sample rate.
``axi_aclk`` runs at 69.12 MHz. It is divided from ``clk`` outside the block and
its rising edges coincide with every other ``clk`` edge. Paths between the two
clocks are synchronous paths of one ``clk`` period. The integration notes give
the skew allowed between the two clock ports.

Each clock has its own active-low reset. In functional mode each reset is
asserted and released at an edge of its own clock through a two-stage reset
synchronizer, so that no flop of one domain clears in the middle of a transfer
that the other domain is about to capture. Both clocks run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Clears every ``clk`` register: configuration, both route tables, status,
       estimators, squelch state, buffer pointers, fill counts and frame lock.
       Uplink inputs are ignored and ``ul_out_valid`` is low while it lasts.
       An AXI4-Lite transfer that has been accepted and not answered is
       answered with SLVERR, and no new transfer is accepted until it ends. The
       reset takes effect at the second ``clk`` edge that samples the pin low,
       and a transfer that the ``clk`` domain answered before then may keep its
       normal response. The downlink keeps flowing.
   * - ``axi_aresetn``
     - 4 ``axi_aclk`` cycles
     - Clears the AXI4-Lite slave. ``BVALID`` and ``RVALID`` fall and no
       transfer is accepted while it lasts. A request already passed to the
       ``clk`` domain is carried out exactly once, and its response is
       discarded. Registers and traffic are not affected.

The minimum lengths cover the synchronizer depth, the crossing of a request
and of its response between the clocks, and the one cycle after release in
which request pulses are suppressed. An access may start in the first
``axi_aclk`` cycle after the later of the two internal resets ends. The
``clk`` copy of the request toggle has no reset and follows the toggle on every
edge, so resetting either domain alone can neither create nor replay a request.

Modes
-----

``func`` has ``test_mode`` and ``scan_en`` low. ``shift`` has both high, with
``clk`` and ``axi_aclk`` both at 40 ns (25 MHz). In ``test_mode`` the reset
synchronizers are bypassed, so the reset ports control every reset, and every
clock gate is enabled by ``scan_en``. Every flop is a scan flop on one of eight
chains, ``scan_in[k]`` to ``scan_out[k]``. The SRAMs are not scanned.

Downlink
--------

``dl_out`` is ``dl_in`` delayed by two ``clk`` cycles. The two stages have no
reset, so the downlink flows while the uplink logic is held in reset.

ECO provisions
--------------

Revision A is the base design. Two changes are prepared for revision B.

ECO A, round half to even
   Each of the eight accumulators (I and Q of four sectors) loads half an output
   LSB (512) at its clear in place of zero, and the saturation stage clears the
   output LSB of an exact tie (the ten discarded bits all zero after the
   preload) that is not saturated. The RTL keeps the clear value as a signal of
   its own (``clear_value``), and revision A keeps at least 0.5 ns of setup
   slack on the clear path. ECO revisions gives the exact rule.

ECO B, fast return
   An input whose strong-input flag ``s[i]`` is set skips the squelch ramp
   and returns at full scale on the next sample, and a return from a muted
   or ramped state sets its bit in ``FASTRET_STATUS``. ECO revisions gives
   the exact rule. The comparison is live in revision A (see Noise-power
   estimation and squelch), registered by edge E7 and read in
   ``STRONG_INPUT``, so it is ready for the decision in cycle 7, and ECO B
   adds only the bypass, the forced full-scale factor and the sticky bits.
   ``FASTRET_STATUS`` reads zero in revision A.

ECO revisions
-------------

The ECOs are made in a chain on routed databases. ECO A is metal-only on
revision A's routed and signed-off database, and can go out alone as a metal
revision of A. Revision B is ECO B applied on ECO A's routed database, so it
carries both changes. Each of the three has its own sign-off configuration,
which includes the same locked limits. Revision A's RTL, scripts and database
stay as they are, so that ``make`` still rebuilds it, and each ECO's RTL change
is a patch that ``make`` applies to a copy.

.. list-table:: Revisions
   :header-rows: 1

   * - Revision
     - Start of its layout
     - RTL
     - Sign-off configuration
   * - A
     - synthesis
     - ``rtl/``
     - ``signoff/aldabra_usx.toml``
   * - ECO A
     - revision A's final database
     - ECO A's patch
     - ``signoff/aldabra_usx_eco_a.toml``
   * - B
     - ECO A's final database
     - ECO A's patch, then ECO B's
     - ``signoff/aldabra_usx_rev_b.toml``

ECO A, round half to even
~~~~~~~~~~~~~~~~~~~~~~~~~

Each accumulator is cleared to 512 in place of zero, so that it holds
``A + 512`` at E18, where ``A`` is the sum of the sector's products. The E18
stage forms ``v = (A + 512) >>> 10``. If ``v`` lies within -32768 to 32767 and
the ten bits that the shift discards are all zero (an exact tie), bit 0 of
``v`` is cleared. The output is then ``sat16(v)``. A positive tie above the
range saturates to 32767 and keeps its LSB. A negative tie below the range
saturates to -32768, whose LSB is zero already.

.. list-table:: Sector outputs, with ``A`` in output LSBs
   :header-rows: 1

   * - ``A``
     - Revision A
     - ECO A
   * - 2.5
     - 2
     - 2
   * - 3.5
     - 3
     - 4
   * - -0.5
     - -1
     - 0
   * - -2.5
     - -3
     - -2
   * - -3.5
     - -4
     - -4
   * - 32766.5
     - 32766
     - 32766
   * - 32767.5
     - 32767
     - 32767
   * - -32767.5
     - -32768
     - -32768
   * - -32768.5
     - -32768
     - -32768

The change is metal-only. Revision A's netlist has no gate of its own for the
clear value, because synthesis merges the constant zero into the last stage of
the adder: bit 9's D input is ``(p xor g) and not tree_clear``, formed by one
``a21oi`` and one ``o21ai``. That input is zero whenever ``tree_clear`` is
high, so an OR gate with ``tree_clear`` between it and the register loads 512
and leaves the sum unchanged otherwise. The E18 stage already has its
out-of-range signal (bits 35 to 25 not all equal) on a net of its own, and the
LSB clear uses it.

.. list-table:: Cells of ECO A, for each accumulator
   :header-rows: 1

   * - Function
     - Cells
   * - Preload of bit 9
     - 1 ``or2``
   * - Tie detect over bits 9 to 0
     - 2 ``nor4``, 1 ``nor2``, 1 ``nand3``
   * - LSB clear at E18
     - 1 ``or2`` (not tie, or out of range), 1 ``and2`` (with bit 0's D input)

This makes 7 cells for each accumulator, 14 for each summer and 56 in all. No
flop is added. The cells are spares placed beside each summer.

.. list-table:: Spare cells beside each summer
   :header-rows: 1

   * - Kind
     - Placed
     - Used by ECO A
     - Left
   * - ``nor4``
     - 4
     - 4
     - 0
   * - ``or2``
     - 4
     - 4
     - 0
   * - ``nand3``
     - 4
     - 2
     - 2
   * - ``nor2``
     - 6
     - 2
     - 4
   * - ``and2``
     - 4
     - 2
     - 2
   * - ``nand2``
     - 6
     - 0
     - 6
   * - ``inv``
     - 4
     - 0
     - 4
   * - ``xor2``, ``mux2``, ``a21oi``, ``sdfrbpq``
     - 2 each
     - 0
     - 2 each

Note that ``or2`` and ``nor4`` have none to spare. If one of them cannot be
used, an ``or2`` can be made from a ``nor2`` and an ``inv``, and up to two
``nor4`` of a summer from two ``nor2`` and an ``and2`` each. A database placed
before this mix (run r06 and earlier) has no ``nor4``, ``nand3``, ``and2`` or
``or2`` spares, and ECO A cannot be made metal-only on it.

The layout script takes only the spares of the summers' clusters
(``spare_sector_*``), so that the squelch cluster stays whole for ECO B. It
finds every spare by its kind and place, taking for each gate the nearest free
one to the registers that it joins. A spare is free when every input is on a
tie cell and its output is open; ECO B's script applies the same test. It finds the
out-of-range net by its logic function, because placement buffers it, and
stops if bit 9's D input is not zero while ``tree_clear`` is high. The touched
nets are routed again. A diode would change the base layers, so a pin that
breaks an antenna rule instead gets both inputs of a free spare ``nand2``
beside it on its net, which adds gate area, and the net is routed again. The
output of such a ``nand2`` stays open.

An instance is a placed cell of revision A's routed database other than a
filler cell. The SRAMs, tie cells, antenna diodes and spare cells count. At
most 1% of them may move, and the sign-off configuration bounds
``cells_moved`` at 701, 1% of the 70,179 instances that the planned size
first gave after detailed placement, which lies below 1% of the 77,444
instances of revision A's routed layout (run r11). It also freezes the placement, the
base layers (every cell and its place, the SRAMs and fill included), the clock
tree, the pins, the pin order and the outline.

To build ECO A, run ``make eco-a`` after revision A's GDS. It runs the layout
script on revision A's routed database at four threads and writes the
database, DEF, netlist, parasitics and GDS to ``build/eco_a/final``. ``make
signoff-eco-a`` then patches a copy of the RTL in ``build/eco_a/rtl`` with
``eco/eco_a/round_half_even.patch``, synthesizes it with revision A's
settings, builds the ECO's views, and runs ``signoff run
signoff/aldabra_usx_eco_a.toml`` and the own checks on the ECO layout (feed
points, floorplan, scan shift, clock measurements, TopMetal2). That
configuration includes revision A's limits unchanged and compares the ECO
netlist with the resynthesized changed RTL. The ECO's bench runs revision A's
runs with the ``USX_ECO_A`` define, which rounds every expected output half to
even and reads the ECO A results of the model cases, and adds the
``rounding`` run.

ECO B, fast return
~~~~~~~~~~~~~~~~~~

ECO B acts in the squelch decision of a locked frame whose strobe arrived,
while ``CTRL.SQUELCH_EN`` is set. Every input whose strong-input flag ``s[i]``
is set (``p > 4 * UNMUTE_THR[i]`` at 34 bits, so a power of exactly four
times the threshold does not count) gets a mute flag of 0 and a factor of 256,
whatever the rest of the decision gives. The decision is registered at E8, and
with strobes nine cycles apart the next sample is the first that it scales, so
that sample passes at full scale. This holds for input 7 as well, because the
flags of all eight inputs are registered by E7.

From the next decision on, the input is judged as in revision A. If it is still
idle and a sector that it feeds is still above its target, it is muted again
and ramps down by ``CTRL.RAMP_STEP`` from 256, and its next strong sample
returns it again. A decision in a frame without a strobe returns no input, so
a held ``p`` cannot return an input again once strobes stop. Frames cut short
by an early strobe get no decision, as in revision A.

Bit ``i`` of ``FASTRET_STATUS`` is set by the decision that returns input ``i``
if the input was muted, or its factor was below 256, before that decision. A
strong sample of an input that is already unmuted at full scale keeps it there
and sets no bit, and no bit is set while squelch is disabled. You clear a bit by
writing 1 to it. A write whose address handshake falls on the ``clk`` edge A
acts at edge A+2, and if a return sets the same bit at that edge (E8 of its
frame), the bit stays set. ``rst_n`` clears the bits, the factors and the mute
flags. ``axi_aresetn`` alone leaves them.

.. list-table:: Cells of ECO B
   :header-rows: 1

   * - Function
     - Cells
   * - Decision window (``decide``, ``frame_sampled``, ``squelch_enable``)
     - 1 ``nand2``, 1 ``inv``, 2 ``nor2``
   * - Strong flag in the window, one per input
     - 8 ``nand2``
   * - Return forced on the ten state registers of each input
     - 68 ``a21oi`` in place of the ``nand2`` that drove a D input, 12 ``and2``
   * - Return from a muted or ramped state
     - 16 ``nor2``
   * - Status bits and their RW1C logic
     - 8 ``sdfrbpq``, 8 ``nand2``, 8 ``a21oi``, 8 ``inv``, 1 ``buf`` (reset)
   * - Write decode of ``0x014``
     - 6 ``nor2``, 4 ``nand2``, 1 ``and2``
   * - Read of ``0x014`` into ``rd_resp_data[7:0]``
     - 6 ``nor2``, 4 ``nand2``, 8 ``and2``, 8 ``or2``

This makes 186 logic cells, of which 68 take the place of revision A cells.
The ten state registers of an input (nine factor bits and the mute flag) all
reset to the state that a return loads, factor 256 and unmuted. Bit 8 of the
factor is held inverted, so each of these flops resets to Q = 0, and the
return forces its D input to 0. Where a ``nand2`` that drives nothing else
drives the D input, an ``a21oi`` of the same strength takes its place, with the
``nand2``'s inputs on A1 and A2 and the return on B1, so the path gains no
stage; the other D inputs get an ``and2`` in front. In revision A address
``0x014`` reads zero, so the D input of each low bit of the read data register
is zero for that read, and an ``or2`` with the selected status bit adds it
without changing any other read. An ``or2`` is used in place of a ``mux2``
because that D input arrives late.

The status bits are eight of the twelve spare ``sdfrbpq`` flops at the squelch
loop, which are on the ungated ``clk`` tree and in the scan chains already.
Their D and ``RESET_B`` pins leave their ties, and ``RESET_B`` is driven from a
core reset leaf at the squelch registers through a buffer of its own, so that
the leaf gains one load. The flops are renamed ``u_regs/fastret_seen[i]``,
after the registers of the changed RTL. The layout script takes a spare gate of
the right kind where one lies within 60 um of the place that the gate serves,
and places a new cell there otherwise. The gates in front of each state
register and each read data bit must lie within 40 um of their flop, because
those D inputs have the least slack, so they are new cells. Register outputs
that the ECO reads are copied through a buffer beside the register, long new
nets are driven by strong buffers and inverters at their source, and gates of
more than 0.4 ns on the changed D inputs' paths are upsized. ECO B belongs to
the next stepping, so the base layers may change. The cells that one run added,
removed, resized and moved are in its run record.

Instances are counted as for ECO A, and the sign-off configuration bounds
``cells_moved`` at 701. It freezes the clock tree, the pins, the pin order and
the outline. The SRAM places are checked on the ECO layout by the floorplan
check among the own checks, and the layout script stops if an SRAM has moved.

The squelch cluster's spares are taken only if they pass ECO A's freeness
test (inputs tied, output open; a spare flop's output may feed only the scan
chain), and the script stops on a spare that is in use already.

Revision B
~~~~~~~~~~

To build revision B, run ``make rev-b``. It depends on ECO A's final database,
so ECO A is built first and revision B is built again whenever ECO A changes.
It runs ``flow/scripts/eco_b.tcl`` on ECO A's final database at eight threads,
then the main flow's route ECO, fill and final stages, and writes the
database, DEF, netlist, parasitics and GDS to ``build/rev_b/final``. ``make
signoff-rev-b`` patches a copy of the RTL in ``build/rev_b/rtl`` with ECO A's
patch and then ``eco/eco_b/fast_return.patch``, synthesizes it with revision
A's settings, builds the views, and runs ``signoff run
signoff/aldabra_usx_rev_b.toml``, ECO B's own step and the own checks on the
layout (feed points, floorplan with the SRAM places, scan shift through all
eight chains, clock measurements, TopMetal2, the changed-path slack, the
random-start reset runs and the pin list against revision A's).

The configuration compares revision B's netlist with the resynthesized RTL of
both patches, and its frozen table compares the layout with revision A's final
database, so ``cells_moved`` (at most 701) covers the whole revision. ECO B's
own step is the same configuration's frozen table run against ECO A's final
database (``make rev-b-step``). The bench runs revision A's runs with both the
``USX_ECO_A`` and ``USX_ECO_B`` defines, reads the model cases' results with
both changes, and adds the ``rounding`` and ``fast_return`` runs.

RTL freeze
----------

The RTL was frozen at commit 99f7898, with ``LANES = 2``, and the outline was
frozen with it: a core of 1336.32 x 2003.40 um and a die of 1351.68 x 2018.52 um
(2,728,393 um2), sized for 46% utilization at an aspect ratio of 1.5. One change
was made after the freeze, with the failing case of the design review's row C7
as its reason: the ECO B comparison became live in revision A (commit 13550bd).
That netlist has 66,082 synthesized cells (62,321 without buffers) and 888,376
um2 of logic at synthesis, 845,674 um2 once the synthesis buffers are removed,
so it fills the frozen core to 46.4% with the eight SRAMs (395,908 um2). The
floorplan keeps the frozen outline and stops if the netlist leaves 46 +- 0.5%.
From the freeze on, an RTL change needs a reason from a report, a review row or
a failing test, and goes through the same review as the plan.

Planned size
------------

The requirements estimated about 33,000 placed instances. At ``LANES = 2``, the
smallest allowed, the design synthesizes to about 66,000 cells and places about
70,000 instances (runs r01, r05 and r06). The kit has no full-adder cell, so the
multipliers and squarers map to about three times the cells that the estimate
allowed, and the squelch loop's comparators and threshold registers were not
in the estimate. The planned size is therefore corrected to 66,000 synthesized
cells, which the sign-off limits now state, and about 70,000 placed instances.
The function was neither cut nor padded to move the count.
