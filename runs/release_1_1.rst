Release 1.1, sign-off from a clean checkout
===========================================

One invocation of ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 8f70fcf, with an empty build folder outside the checkout (``build`` a
link to it), an empty ``HOME`` and the lock reachable from the clone's folder.
It built revision A, ECO A and revision B to GDS from synthesis and signed
each off with its own checks. It ran 13,509 s (225 minutes) and ended with
status 0::

    SIGNOFF PASS aldabra_usx: 31 passed; not applicable: frozen, levels, faults
    signoff-a: command and own checks ended with status 0
    SIGNOFF PASS aldabra_usx-eco_a: 32 passed; not applicable: levels, faults
    signoff-eco-a: command and own checks ended with status 0
    SIGNOFF PASS aldabra_usx-rev_b: 32 passed; not applicable: levels, faults
    SIGNOFF PARTIAL aldabra_usx-rev_b (not signed off): 1 passed; not run: lock, design, ...
    signoff-rev-b: command, ECO B's step and own checks ended with status 0
    signoff: every revision ended with status 0

The ``PARTIAL`` line is ECO B's own step, ``signoff run --only frozen``, which
counts and does not sign off by design. Each full run compared the lock, the
rebuilt views (7 of 7 items) and the recorded figures of ``runs/signoff.csv``
(17 of 17 items).

Up to this record, the commits after 8f70fcf add only the antenna probe and
documents, and change no input of the flows or of sign-off. The release closed revision B (both ECOs in
one routed database), its sign-off, ECO B's own step, its views and the
design review's findings B1 to B4. Nothing was left open in sign-off
(``signoff/pending`` is empty).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Clock time
     - Event
   * - 15:27
     - start; the three syntheses (revision A, ECO A's and revision B's RTL)
       side by side
   * - 17:18
     - revision A's GDS (flow stages 111 minutes at 8 threads, the clock trim
       and route ECO stages at 4); views, then its sign-off run
   * - 17:31
     - revision A's sign-off run ends; own checks until 17:40
   * - 17:58
     - ECO A's GDS (layout script 40 minutes at 2 threads); its sign-off run
       ends at 18:12, own checks at 18:19
   * - 18:50
     - revision B's GDS (ECO B's script 25 minutes and the route ECO stage 25
       minutes, at 4 threads); its sign-off run ends at 19:02, ECO B's step at
       19:03, own checks, changed-path slack and pin list at 19:21

The lock held the three ``signoff run``\ s one at a time; none waited, since
each layout was ready only after the previous run had ended.

Layouts
-------

The final DEF, netlist and slow and fast SPEF of each revision equal those in
the working tree's build folder, line for line apart from the date lines:
revision A's (run r08, also release 1.0's), ECO A's (release 1.0's, rebuilt
at ec83dbe with the summers-only spare rule) and revision B's (ec83dbe,
record *Revision B, ECO B on ECO A*). The layout pictures of those records
therefore stand for this run. ECO B's layout script reported, as before::

    eco_b: 150 spare_squelch_* cells, every one free
    eco_b: 35 spares used, 236 cells added, 3 of them buffers for fanout

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - ECO A
     - B
   * - Verdict
     - ``SIGNOFF PASS``, 31 passed
     - ``SIGNOFF PASS``, 32 passed
     - ``SIGNOFF PASS``, 32 passed
   * - Setup, slow corner (ns)
     - +0.003781
     - +0.003905
     - +0.025764
   * - Hold, fast corner (ns)
     - +0.040010
     - +0.040212
     - +0.033347
   * - Cells added, removed, resized, moved against A
     -
     - 0, 0, 0, 0
     - 246, 76, 49, 28 (0.037% of 75,203; bound 701)
   * - Nets routed again against A
     -
     - 251
     - 1,059
   * - ECO B's own step against ECO A's final database
     -
     -
     - 246, 76, 49, 28; 811 nets
   * - Equivalence; RTL comparison
     - pass; pass, 480 of 21,833 points on random cycles
     - pass; pass, 480 of 21,833
     - pass; pass, 480 of 21,857
   * - Bench, gate-level runs
     - 14 of 14, 20 of 20
     - 15 of 15, 22 of 22
     - 16 of 16, 24 of 24
   * - Mutants caught, control
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Power, typical corner (mW)
     - 84.88
     - 84.96
     - 85.02
   * - IR drop
     - 0.19%
     - 0.19%
     - 0.19%
   * - Synthesized cells; routed instances
     - 66,082; 75,203
     - 66,246; 75,203
     - 66,244; 75,379

The survivors were ``lane_present`` and ``part_slot`` in revisions A and B
and also ``write_data_q`` in ECO A, where sign-off drew it; in A and B it was
set aside by sign-off's rule. These are the figures of the working-tree runs
at ec83dbe that the README gave, every one. The mutant figures of every
recorded run are in the record *Bench from random starts and the surviving
mutants*.

Own checks
----------

Every own check passed on each revision: the four-state reset check
(revision A), the feed points against the grid, the floorplan check with
the SRAM places, the scan shift through 8 chains (6,751 flops, 2 lockup
latches), the random-start runs on the final netlist (80 of 80), the clock
measurements at both modes and corners and TopMetal2. Excerpts::

    func   slow   clock_offset   clk-axi_aclk                0.008 ns   |x| <= 0.15   pass     (A)
    func   slow   clock_offset   clk-axi_aclk                0.014 ns   |x| <= 0.15   pass     (B)
    func   slow   clear_slack    g_sector[2].u_sector_sum    2.973 ns   >= 0.5        pass     (ECO A, B)
    func   slow   e18_slack      g_sector[3].u_sector_sum    2.960 ns   >= 2.0        pass     (ECO A, B)
    eco_b_paths: squelch state D (80): slow setup 0.301, slow hold 0.792, fast setup 4.552, fast hold 0.292
    eco_b_paths: rd_resp_data[7:0] D (8): slow setup 0.259, slow hold 0.802, fast setup 4.587, fast hold 0.295
    eco_b_paths: FASTRET_STATUS D (8): slow setup 3.121, slow hold 0.834, fast setup 5.594, fast hold 0.295
    rev-b-pins: the pin list of revision B equals revision A's (845 pins)

The SRAM clock lead of revision A was 0.374 to 0.449 ns at the slow corner.

Not run here: the stricter antenna probe (record *Antenna probe with no
diode counted*), which ran on the working tree's layouts that equal these.
