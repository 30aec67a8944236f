Release 1.3, sign-off from a clean checkout
===========================================

One invocation of ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit 5c8277b (RTL fe443a2, flow 61bd3e1), with an empty build folder outside
the checkout (``build`` a link to it), an empty ``HOME`` and the lock reachable
from the clone's folder. It built revision A, ECO A and revision B to GDS from
synthesis, built each revision's views, the fitted Liberty views included, and
signed each off with its own checks. It ran 13,348 s (222 minutes) and ended with status 0::

    SIGNOFF PASS aldabra_usx: 31 passed; not applicable: frozen, levels, faults
    signoff-a: command and own checks ended with status 0
    SIGNOFF PASS aldabra_usx-eco_a: 32 passed; not applicable: levels, faults
    signoff-eco-a: command and own checks ended with status 0
    SIGNOFF PASS aldabra_usx-rev_b: 32 passed; not applicable: levels, faults
    SIGNOFF PARTIAL aldabra_usx-rev_b (not signed off): 1 passed; not run: lock, design, ...
    signoff-rev-b: command, ECO B's step and own checks ended with status 0
    signoff: every revision ended with status 0

The ``PARTIAL`` line is ECO B's own step, ``signoff run --only frozen``, which
counts and does not sign off by design. Each full run applied the release bars
with nothing open, compared the lock, the rebuilt views (16 of 16 items:
abstract, pin list, both SDCs and the twelve Liberty views) and the recorded
figures of ``runs/signoff.csv`` (17 of 17 items). The own checks (four-state
reset check, feed points, floorplan, scan flush of the final netlist, 80
random-start runs of the final netlist, clock and SRAM lead figures, TopMetal2
spacing, and the views against flat timing) passed on every revision. The
row ``placed_instances`` of ``signoff/pending`` is the project's own and keys
no sign-off check; it stays open.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - ECO counts against A
     - Mutants caught
   * - A
     - +0.043267
     - +0.050616
     - 83.71
     -
     - 28 of 30 (survivors ``lane_present``, ``part_slot``), 19 of 20
       (survivor ``write_handshake`` held at 1)
   * - ECO A
     - +0.043184
     - +0.050616
     - 83.78
     - 0, 0, 0, 0 and 252 nets
     - the same
   * - B
     - +0.020235
     - +0.044567
     - 83.83
     - 244, 77, 36, 17 and 1,028 nets (ECO B's step against ECO A: 244,
       77, 36, 17 and 783 nets)
     - the same

Revision A's instances are 75,216 placed without fill and revision B's
75,401. ECO A's own margins read 3.566 ns on the clear path and 2.575 ns at
E18 (``make measure-clocks``). Revision B's changed paths read +0.427 ns
(squelch state), +0.075 ns (read data) and +3.099 ns (``FASTRET_STATUS``) of
setup at the slow corner and +0.288, +0.315 and +0.280 ns of hold at the fast
corner.

Views against flat timing
-------------------------

``make views-compare`` passed on every revision, with 46,480 port checks in
``func`` and 47,040 in ``shift`` at each corner, and 845 of 845 signal pins of
each abstract carried antenna data. Revision A, in ns, view less flat:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Largest optimism
     - Largest pessimism
     - Under ``sg13g2_buf_4``
     - Port of the largest pessimism
   * - ``func``
     - slow
     - +0.0001
     - 0.0326
     - 0.0324
     - ``dl_in[57]`` setup, falling
   * - ``func``
     - typical
     - +0.0002
     - 0.0262
     - 0.0255
     - ``ul_in_data[234]`` setup, falling
   * - ``func``
     - fast
     - -0.0005
     - 0.0220
     - 0.0217
     - ``ul_in_data[234]`` setup, falling
   * - ``shift``
     - slow
     - +0.0001
     - 0.0471
     - 0.0465
     - ``dl_in[57]`` setup, falling
   * - ``shift``
     - typical
     - +0.0002
     - 0.0382
     - 0.0379
     - ``ul_in_data[234]`` setup, falling
   * - ``shift``
     - fast
     - -0.0005
     - 0.0258
     - 0.0256
     - ``ul_in_data[234]`` setup, falling

ECO A gives the same figures within 0.1 ps, and revision B within 0.4 ps.

Layouts
-------

Each revision's final DEF and netlist equal those of the working tree apart
from their date lines, and its database equals the working tree's byte for
byte. The working tree's layouts are those of run r10 (record *r10, the SRAM
output load and the clock pin slew*), so every figure of this release equals
that run's sign-off figures, and the views committed at 5c8277b equal the ones
built here (``rebuilt``).

A release run writes no figures, so ``runs/signoff.csv`` stays as recorded
from run r10's layouts, and the ``record`` check found every figure within its
tolerance. Revision A's layout picture is byte for byte the one of record
*r10, the SRAM output load and the clock pin slew*.

The incremental global routes with congestion allowed wrote two congestion
reports under one-character control names into the clone's root, as in the
working tree (see the weaknesses in the README); they are not part of any
result.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Clock time
     - Event
   * - 22:50
     - start; the three syntheses side by side
   * - 23:27
     - revision A's detailed route done (global route at 23:07)
   * - 00:04 to 01:05
     - revision A's route ECO, four rounds
   * - 01:12
     - revision A's GDS (142 minutes, nothing else on the machine); views
       until 01:20, sign-off run until 01:30, own checks until 01:41
   * - 01:23
     - ECO A's GDS; views until 01:34, sign-off run until 01:43, own checks
       until 01:52
   * - 02:03
     - revision B's GDS; views until 02:12, sign-off run until 02:21, ECO
       B's step until 02:22, own checks and the views check until 02:32
