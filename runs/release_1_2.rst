Release 1.2, sign-off from a clean checkout
===========================================

One invocation of ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of
commit bb6ff2c, with an empty build folder outside the checkout (``build`` a
link to it), an empty ``HOME`` and the lock reachable from the clone's folder.
It built revision A, ECO A and revision B to GDS from synthesis, built each
revision's views, the fitted Liberty views included, and signed each off with
its own checks, the new check of the views against flat timing among them. It
ran 17,357 s (289 minutes) and ended with status 0::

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
rebuilt views (16 of 16 items: abstract, pin list, both SDCs and the twelve
Liberty views) and the recorded figures of ``runs/signoff.csv`` (17 of 17
items). The commits after bb6ff2c change only documents.

Figures
-------

Every sign-off figure equals release 1.1's, as the layouts do.

.. list-table::
   :header-rows: 1

   * - Revision
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - ECO counts against A
     - Mutants caught
   * - A
     - +0.003781
     - +0.040010
     - 84.88
     -
     - 27 of 30 (survivors ``write_data_q``, ``lane_present``,
       ``part_slot``), 20 of 20
   * - ECO A
     - +0.003905
     - +0.040212
     - 84.96
     - 0, 0, 0, 0 and 251 nets
     - 27 of 30 (the same three), 20 of 20
   * - B
     - +0.025764
     - +0.033347
     - 85.02
     - 246, 76, 49, 28 and 1,059 nets (ECO B's step against ECO A: 246,
       76, 49, 28 and 811 nets)
     - 27 of 30 (the same three), 20 of 20

Revisions A and B caught 27 mutants of 30 here against 28 in release 1.1.
Which mutants are drawn varies between runs, and ``write_data_q``, which no
stimulus can reach (record *Bench from random starts and the surviving
mutants*), was drawn this time in all three. ECO A's own margins read 2.973 ns
on the clear path and 2.960 ns at E18 (``make measure-clocks``). Revision B's
changed paths read +0.301 ns (squelch state), +0.259 ns (read data) and
+3.121 ns (``FASTRET_STATUS``) of setup at the slow corner and +0.292, +0.295
and +0.295 ns of hold at the fast corner, and its pin list equals revision
A's (845 pins).

Views against flat timing
-------------------------

``make views-compare`` passed on every revision, each with 46,480 port checks
in ``func`` and 47,040 in ``shift`` at each corner, and every signal pin of
each abstract carried antenna data (845 pins). Figures in ns, view less flat:

.. list-table::
   :header-rows: 1

   * - Revision
     - Mode
     - Corner
     - Largest optimism
     - Largest pessimism
     - Under ``sg13g2_buf_4``
   * - A
     - ``func``
     - slow
     - +0.0004
     - 0.0216
     - 0.0158
   * - A
     - ``func``
     - typical
     - -0.0001
     - 0.0184
     - 0.0127
   * - A
     - ``func``
     - fast
     - -0.0007
     - 0.0151
     - 0.0107
   * - A
     - ``shift``
     - slow
     - +0.0004
     - 0.0484
     - 0.0484
   * - A
     - ``shift``
     - typical
     - -0.0001
     - 0.0391
     - 0.0387
   * - A
     - ``shift``
     - fast
     - -0.0007
     - 0.0265
     - 0.0259
   * - ECO A
     - ``func``
     - slow
     - +0.0004
     - 0.0216
     - 0.0158
   * - ECO A
     - ``func``
     - typical
     - -0.0001
     - 0.0184
     - 0.0127
   * - ECO A
     - ``func``
     - fast
     - -0.0007
     - 0.0151
     - 0.0107
   * - ECO A
     - ``shift``
     - slow
     - +0.0004
     - 0.0485
     - 0.0485
   * - ECO A
     - ``shift``
     - typical
     - -0.0001
     - 0.0391
     - 0.0387
   * - ECO A
     - ``shift``
     - fast
     - -0.0007
     - 0.0265
     - 0.0259
   * - B
     - ``func``
     - slow
     - +0.0004
     - 0.0216
     - 0.0158
   * - B
     - ``func``
     - typical
     - -0.0001
     - 0.0185
     - 0.0126
   * - B
     - ``func``
     - fast
     - -0.0007
     - 0.0151
     - 0.0107
   * - B
     - ``shift``
     - slow
     - +0.0004
     - 0.0485
     - 0.0485
   * - B
     - ``shift``
     - typical
     - -0.0001
     - 0.0391
     - 0.0388
   * - B
     - ``shift``
     - fast
     - -0.0007
     - 0.0265
     - 0.0259

Layouts
-------

Each revision's final DEF, netlist and SPEF of all three corners equal those
of the working tree apart from their date lines, its GDS equals the working
tree's record by record apart from the date fields, and its database equals
the working tree's byte for byte. The working tree's layouts are those that
release 1.1 was compared with (record *Release 1.1, sign-off from a clean
checkout*), so the layouts of release 1.2 equal release 1.1's. The views
committed at bb6ff2c equal the ones built here (``rebuilt``).

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Clock time
     - Event
   * - 00:53
     - start; the three syntheses side by side
   * - 03:02
     - revision A's GDS (129 minutes; a CI run and the views checks of the
       working tree shared the machine in the first hour); views until
       03:14, sign-off run until 03:27, own checks until 03:37
   * - 03:50
     - ECO A's GDS; views, sign-off run until 04:16, own checks until 04:31
   * - 04:56
     - revision B's GDS; views until 05:09, sign-off run until 05:22, ECO B's
       step until 05:24, own checks, changed-path slack, pin list and the
       views check until 05:42

The lock held the three ``signoff run``\ s one at a time; none waited, since
each layout was ready only after the previous run had ended.
