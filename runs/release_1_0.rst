Release 1.0, sign-off from a clean checkout
===========================================

A clean clone of the repository, with an empty ``build/`` and an empty
``HOME``, built and signed off every revision with the targets that ``make
signoff`` runs in turn, each with ``SIGNOFF_FLAGS=--release``. The clone
started at commit dc3dae3 and built revision A with ``make gds`` there; it was
then brought to later commits before each sign-off step (58e9724 for the
first sign-off of revision A, b864e8f for the ECO layouts, 37757df for the
ECO sign-offs and the final run of revision A). None of those commits changed
an input of revision A's flow, and the ECO layouts were built from the ECO
scripts of b864e8f, which 37757df kept.

Revision A
----------

``make gds`` rebuilt revision A from synthesis in 113 minutes of stages at 8
threads (the clock trim and route ECO stages at 4). The final DEF, netlist
and SPEF equal those of run r08 in ``build/`` of the working tree, line for
line apart from the date lines, and so do the 5_2 detailed-route
parasitics. The GDS differs only in its time stamps.

The first release run of revision A, ``make signoff-a
SIGNOFF_FLAGS=--release`` at 58e9724, ended in::

    SIGNOFF PASS aldabra_usx: 30 passed; not applicable: lock, frozen, levels, faults

with every own check passed (four-state reset, feed points, floorplan, scan
shift through 8 chains, clock measurements, TopMetal2). The lock comparison
was not applicable there, because sign-off found no lock to compare with
from the clone's folder. Once it could, the run was repeated at 37757df on the
same layout and ended in::

    SIGNOFF PASS aldabra_usx: 31 passed; not applicable: frozen, levels, faults

with the lock compared (2 of 2 items), the recorded figures of
``runs/signoff.csv`` compared (17 of 17 items), and every own check passed
again. Its figures are those of run r08: setup +0.0038 ns at the slow corner,
hold +0.0400 ns at the fast corner, 85.04 mW, 0.19% IR drop, 66,082
synthesized cells and 75,203 placed instances.

ECO A
-----

``make eco-a eco-a-synth`` rebuilt ECO A from the clone's revision A. Its
final DEF, netlist and SPEF equal those of the working tree's ECO A layout
(commit 51bd168's script), apart from the date lines. ``make signoff-eco-a
SIGNOFF_FLAGS=--release`` built the ECO's views, and ended in::

    SIGNOFF PASS aldabra_usx-eco_a: 32 passed; not applicable: levels, faults

with the own checks on the ECO layout passed: the feed points match its grid,
the floorplan check passed, the scan shift passed through 8 chains (6,751
flops), the clock measurements passed at both modes and corners, and
nothing is drawn on TopMetal2. Sign-off counted 0 cells added, removed,
resized or moved and 251 nets rerouted, with setup +0.0039 ns at the slow
corner and hold +0.0402 ns at the fast corner over the whole design, 85.11 mW
and 0.19% IR drop.

ECO B
-----

``make eco-b eco-b-synth`` rebuilt ECO B from the clone's revision A (the
ECO script, then the route ECO, fill and final stages). Its final DEF,
netlist and SPEF equal those of the working tree's ECO B layout 5, apart from
the date lines. ``make signoff-eco-b SIGNOFF_FLAGS=--release``, run beside
the repeated run of revision A, built the ECO's views and ended in::

    SIGNOFF PASS aldabra_usx-eco_b: 32 passed; not applicable: levels, faults

with the rebuilt views equal to the committed ones (7 of 7 items) and the
recorded figures compared (17 of 17 items). Sign-off counted 251 cells
added, 76 removed, 49 resized and 28 moved (0.037% of revision A's 75,203
instances, against a bound of 701) and 855 nets rerouted, with setup
+0.0051 ns at the slow corner and hold +0.0319 ns at the fast corner over the
whole design. The own checks on the ECO layout then passed: feed points,
floorplan, scan shift through 8 chains (6,751 flops), clock measurements at
both modes and corners, and TopMetal2.

``make eco-b-paths`` on the same layout gives the slack of ECO B's changed
endpoints::

    eco_b_paths: squelch state D (80): slow setup 0.259, slow hold 0.785, fast setup 4.562, fast hold 0.291
    eco_b_paths: rd_resp_data[7:0] D (8): slow setup 0.290, slow hold 0.808, fast setup 4.570, fast hold 0.297
    eco_b_paths: FASTRET_STATUS D (8): slow setup 3.289, slow hold 0.839, fast setup 5.630, fast hold 0.297

On revision A's final layout the same script gives 0.092 and 0.184 ns of
slow setup for the first two groups, and stops because revision A has no
``FASTRET_STATUS`` flops.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Release run
     - Own checks
     - Moved share
     - Equivalence
     - Worst changed-path slack
   * - A
     - ``SIGNOFF PASS``, 31 passed
     - pass
     -
     - pass
     -
   * - ECO A
     - ``SIGNOFF PASS``, 32 passed
     - pass
     - 0%
     - pass against the resynthesized changed RTL
     - +2.960 ns setup, +0.347 ns hold
   * - ECO B
     - ``SIGNOFF PASS``, 32 passed
     - pass
     - 0.037%
     - pass against the resynthesized changed RTL
     - +0.259 ns setup, +0.291 ns hold

One make signoff from a clean clone
-----------------------------------

The release was tried later as one ``make signoff`` invocation from a clean
clone of e72ea40. It ran 307 minutes and gave the same verdicts and figures,
except the mutants: 27 of 30 caught in every revision (survivors
``write_data_q``, ``lane_present``, ``part_slot``) and 19 of 20 in control.

ECO B on revision A was retired after this release. ``make signoff`` and the
views now carry ECO B only in revision B (record *Revision B, ECO B on ECO
A*), and the records of ECO B on revision A stay in this folder.
