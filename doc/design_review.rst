Aldabra-USX design review
=========================

The plan was read against the requirements in two rounds: the first from three
sides (ordinary operation; limits, errors and mode changes; the budgets), the
second on the revision B chain of release 1.0. Each row gives the failing case
that was shown, its severity, the change to the plan or the reason for none,
and the testbench run or flow run that covers it. Runs named ``test=NAME`` are
runs of the top-level testbench. Rows marked open are not yet covered by a
passing run.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An asynchronous ``axi_aresetn`` or ``rst_n`` assertion 7.0 ns after an
       AXI4-Lite launch clears part of the address and data before the ``clk``
       capture edge, so a wrong value is written to a wrong address.
     - serious
     - Each reset is asserted and released at an edge of its own clock through
       a two-stage synchronizer and reaches the flops over a timed tree. An
       accepted transfer is answered with SLVERR when ``rst_n`` arrives. The
       asynchronous path exists only in ``test_mode``.
     - ``test=resets``
   * - R2
     - A table swap at a frame boundary lets slot 7 of frame n use the old
       address with the new gain and sector.
     - serious
     - Gain and sector are read with the address and travel down the pipeline
       with the sample.
     - ``test=tables``
   * - R3
     - A shadow write lands before the boundary and is copied unchecked, or a
       status read before the boundary shows a clean status for a commit that
       will be refused.
     - moderate
     - The commit response is held until the boundary and is SLVERR if
       refused. The slave holds one write at a time, so no shadow write is
       accepted while a commit is pending. The check runs on the copied data.
     - ``test=tables``
   * - R4
     - A request held in ``axi_aclk`` flops is seen by ``clk`` logic for two
       cycles, so one commit write makes two commits.
     - moderate
     - Each accepted request reaches the ``clk`` domain as a single-cycle
       pulse.
     - ``test=tables``
   * - R5
     - The first strobe after reset comes at a phase unrelated to the release,
       so in eight start-ups of nine it sets the sticky error and drops a
       frame.
     - moderate
     - The counter is unlocked after reset, and the first strobe locks it
       without error.
     - ``test=lock``
   * - R6
     - Round half to even at E18 needs 320 to 440 cells and about 3 ns, against
       about 60 gates and a 2 ns reserve.
     - moderate
     - ECO A preloads half an LSB at the accumulator clear and clears the LSB
       of an exact unsaturated tie at E18. Revision A keeps the clear value as
       a gate of its own and 0.5 ns of slack on the clear path.
     - ECO A testbench (``test=rounding`` with ECO A's RTL), clear path slack
       of the routed r08 layout (3.598 ns at the slow corner)
   * - R7
     - The unit estimates reach 33,700 logic cells before clock, scan-enable,
       tie and hold cells, about 39,000 placed instances at three lanes.
     - serious
     - ``LANES`` is set from the first synthesis and placement.
     - first synthesis and placement records in runs/
   * - R8
     - An ``s_axi_wdata`` bit captured by a ``clk`` register has 0.51 ns, less
       than a clock-to-output.
     - serious
     - Every ``s_axi_*`` input and output is registered on ``axi_aclk`` at the
       boundary.
     - port budgets in the placed timing run
   * - R9
     - A 90 um east strip is 66% full before the clock tree, and one squarer
       pair leaves input 7's power one sample late.
     - moderate
     - The strip is about 130 um and the power unit has two squarer pairs,
       later three (row C1).
     - density of the first placement, ``test=cases`` (powers of every input
       and sector after each run), ``test=fast_return`` of the ECO B bench
   * - R10
     - The SRAM address hold is 1.02 ns slow and 0.43 ns fast, and the early
       SRAM clock shrinks to 0.17 ns at the fast corner.
     - minor
     - Budgets of 1.05 ns and 0.45 ns, room for about 340 hold cells in the
       channels.
     - hold at both corners in the routed sign-off run of r08 (+0.072 ns slow,
       +0.040 ns fast, over every endpoint)
   * - IR
     - A smaller IR-drop share was proposed because the chip's own drop adds to
       the block's.
     - not taken
     - The block is one level with no partition and its target is 3% per rail.
       The integration notes state the feed points and strap pitch, so that the
       chip can budget its own share.
     - IR drop in the sign-off runs of r08 (0.19% on VDD and VSS) and r10
       (0.20% VDD, 0.22% VSS), fed at the assumed strap crossings

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A commit written before the remotes start waits for a frame boundary that
       never comes, so the processor's write stalls and the strobe is never
       started.
     - serious
     - While the counter is unlocked the commit is checked, copied and answered
       at once. A locked counter keeps running when strobes stop.
     - ``test=tables``
   * - S2
     - Resetting one domain alone, after an odd number of requests, makes the
       request toggle and its ``clk`` copy differ, so a request is replayed or
       created.
     - serious
     - The ``clk`` copy of each toggle has no reset and follows the toggle on
       every edge. Request pulses are suppressed while either reset is active
       and for one cycle after.
     - ``test=resets``
   * - S3
     - A skew of 0.3 ns between the ``clk`` and ``axi_aclk`` ports in the chip
       breaks a crossing that signs off with 0.1 ns of hold slack.
     - moderate
     - The integration notes give a maximum skew between the two clock ports,
       and the SDC adds it to the uncertainty between the clocks.
     - timing in both modes in the sign-off run
   * - S4
     - The squelch loop had no rule for averaging, thresholds, ramp or an input
       that feeds several sectors, so RTL and model could differ and the loop
       could oscillate.
     - moderate
     - The specification defines the estimators, the mute and unmute
       thresholds with hysteresis, the ramp, the update time and the rule for
       several sectors. A muted input returns only on its own power.
     - ``test=cases`` (case ``squelch_ramp``)
   * - S5
     - An early strobe leaves two frames in progress, and sequencer and summer
       could drop different ones or merge two sums.
     - moderate
     - Frame flags travel down the pipeline with the data. A frame is output
       unless the next strobe comes fewer than nine cycles after its own.
     - ``test=realign``

Changes after the plan
----------------------

These rows record changes to the architecture that placement called for. The
changes were then reviewed in the same way as the plan, and the findings follow
as rows C3 to C6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - In the first placement the power unit's operand select crosses the die
       to the capture registers and back through a squarer in one cycle (slack
       -0.337 ns). Once the operand is registered, the first squaring is in
       cycle 1 and the estimates must be written by E7 for the decision in
       cycle 7, so two pairs give 10 squarings where a frame needs 12. Sector
       outputs that wait behind input turns could also lose an update.
     - moderate
     - A third squarer pair serves the four sectors, and each pair registers
       its operand and the estimate that it updates, with forwarding between
       consecutive updates. The unit grows from 10,137 to 13,560 cells.
     - placed timing of the next run, ``test=cases``, ``test=realign``
   * - C2
     - The squelch factor crosses the die from the squelch loop to the
       multiplier in the east strip in the same cycle as the multiply (slack
       -0.296 ns after repair in the power unit's trial placement).
     - minor
     - Each capture unit copies the factor beside its multiplier. The factor
       changes at E8 and is used from the next strobe edge, so the copy is
       never late.
     - placed timing of the next run, ``test=cases``
   * - C3
     - With strobes nine cycles apart and then one eight cycles later, the
       decision lands on the strobe edge, and the factor copy of C2 scales the
       new sample with the factor of the decision before. ECO B would then
       return an input one sample late.
     - moderate
     - The specification states the exception. A strobe eight cycles after
       the previous one is a framing fault that sets ``STATUS.REALIGN``.
     - specification; squelch case for a strobe eight cycles after the previous
       one in ``test=realign``
   * - C4
     - A frame cut short by a strobe seven or fewer cycles later never reaches
       cycle 7 and gets no decision.
     - minor
     - The specification states that decisions are made in cycle 7.
     - specification; squelch cases for strobes one to seven cycles after the
       previous one in ``test=realign``
   * - C5
     - In the case of C3 the sector output of frame n-2 arrives one cycle late,
       so the last sector estimate is written at E8 and the decision misses it.
     - minor
     - The specification limits the timing rule to strobes nine cycles apart.
     - specification; squelch case in ``test=realign``, built so that its
       outcome does not depend on whether the decision sees the late update,
       which the specification leaves open
   * - C6
     - Once strobes stop, the held instantaneous power of a loud last sample
       would let the ECO B comparison return the input again in every empty
       frame, against the model.
     - minor
     - The ECO B comparison acts only in a frame whose strobe arrived.
     - ``test=fast_return`` of the ECO B bench (strong last samples, then no
       strobes)
   * - C7
     - In revision A the power unit's instantaneous power drove nothing, so
       synthesis and the flow could remove its registers and adders, and the
       comparison with four times ``UNMUTE_THR`` did not exist. ECO B would then
       add eight 34-bit comparisons and possibly the power registers, several
       hundred cells against about 80 gates.
     - moderate
     - The comparison is live in revision A. Each input's result is registered
       in the squelch loop every cycle and read as ``STRONG_INPUT``, so that
       ECO B adds only the bypass, the forced full-scale factor and the sticky
       bits. The netlist grows by 1,121 cells, within the frozen outline.
     - ``STRONG_INPUT`` checks in the testbench, synthesis of commit 13550bd
   * - C8
     - Each capture unit synthesizes to 22,571 um2, so a pair needs 45,142 um2
       against the 45,800 um2 of a 130 um strip at the pair's height. The placer
       spread the units up and down the strip, input 6's multiplier landed north
       of the column, and its wire to the write data register in the channel
       went round an SRAM (setup -0.500 ns in r06, -1.576 ns at global route in
       the first r08 placement).
     - serious
     - The east strip is widened to 219.84 um, which moves the column 89.76 um
       west inside the frozen outline. Regions that held each pair's units at
       the pair's height overfilled the channels and were dropped (run r07).
     - run r08 (-0.726 ns at global route before repair, against -1.576 ns with
       the 130 um strip)

Revision B chain
----------------

Revision B applies ECO B on ECO A's routed database, and ECO A stays a metal
revision of A that can go out alone. The rows below are the findings on this
chain, each with its failing case, its fix and the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The testbench selects its expected results with ``USX_ECO_A`` ahead of
       ``USX_ECO_B``, so with both defines it reads the rounding-only cases.
       Fast return changes 48 of the 150 output lines of the squelch ramp case
       and one end-state word, so revision B's cases run fails, or passes
       against the wrong results if the bench is changed to read the ECO B set.
     - serious
     - The case generator writes a set with both changes from the model's
       combined mode, the bench tests for both defines first and reads that
       set, and revision B's design file has both defines and both the
       ``rounding`` and ``fast_return`` runs.
     - revision B's bench (16 of 16 items) and gate-level runs (24 of 24) in
       its sign-off at ec83dbe and in the release 1.1 run; with the
       rounding-only set the ``cases`` run fails with 10 errors from frame
       61 on
   * - B2
     - ECO B's sign-off passed ``-D start=`` with the same variable that starts
       its layout script. In the chain that start is ECO A's database, so the
       frozen table would compare revision B with ECO A and report only ECO B's
       step against the 1% bound of the whole revision.
     - moderate
     - Revision B's configuration names revision A's final database as its
       frozen start and the sign-off target passes none. ECO B's own step is a
       second run of the same configuration's frozen table with ECO A's final
       database as the start, in a folder of its own.
     - revision B's sign-off at ec83dbe (28 cells moved against revision A)
       and ECO B's step (28 against ECO A), both in the record *Revision B,
       ECO B on ECO A*, and the same counts in the release 1.1 run
   * - B3
     - ECO B's routed database depended on its script and the route inputs
       alone, and its start was only tested for existence, so a changed ECO A
       would leave revision B built on the old one.
     - moderate
     - ECO A's final database is a prerequisite of revision B's layout, by
       content, as revision A's final database is of ECO A's layout.
     - the release 1.1 run (``make signoff`` from a clean clone of 8f70fcf):
       revision B's layout started only once ECO A's final database was
       written, and revision B passed sign-off with its own checks; in the
       working tree, ``make rev-b-gds`` rebuilt ECO A first once ECO A's
       script had changed
   * - B4
     - ECO A took the nearest free spare of a kind anywhere on the die, and
       ECO B treated every ``spare_squelch_*`` cell as free and cut its ties,
       so ECO A could take a squelch spare that ECO B would then disconnect.
     - serious
     - ECO A takes only the summers' spares (``spare_sector_*``). Both scripts
       apply one freeness test (inputs on tie cells, output open, a spare
       flop's output on the scan chain alone), and ECO B's script stops on a
       squelch spare that is in use.
     - revision B's layout log (150 ``spare_squelch_*`` cells, every one
       free) and equivalence; the script seen stopping on
       ``spare_squelch_99`` on a start with ECO B already in it; ECO A
       rebuilt with a DEF and netlist equal to release 1.0's
