ECO A, trial of the layout script on run r06
============================================

ECO A was first tried on run r06's routed database (before fill), because
revision A's new database was not yet built. Run r06 was placed with the
earlier spare mix (``nand2``, ``nor2``, ``xor2``, ``inv``, ``mux2`` and
``sdfrbpq`` only), which cannot form the tie detect: it needs about nine
two-input gates for each accumulator, twelve ``nor2`` for each summer against
six. For the trial, the current mix's ``nor4``, ``nand3``, ``and2`` and ``or2``
were added to a scratch copy beside each summer and legalized, so the base
layers changed in the trial and ``frozen`` fails there on those 88 cells only.
The scratch step is not part of the repository.

The netlist check behind the script found that revision A has no gate of its
own for the clear value. In every accumulator, bit 9's D input is
``(p xor g) and not tree_clear`` in one ``a21oi`` and one ``o21ai``:

::

   accumulator_i[9]: D net _0035_, 46 gates in its cone; D is 0 whenever tree_clear is 1: True
     gates whose output depends on tree_clear: sg13g2_a21oi_1 _2544_, sg13g2_buf_1 _2528_,
     sg13g2_inv_4 _2068_, sg13g2_o21ai_1 _2543_
     net carrying sum bit 9 free of the clear: none

The script therefore puts an ``or2`` with ``tree_clear`` in front of bit 9
instead of changing a clear gate.

The first trial took every spare nearest the centre of its summer. Four new
nets then broke the antenna rule on Metal4 (ratios 217 to 350 against 200),
because the saturation registers of sectors 0 and 1 lie far from their own
summers' centres. Taking each gate from the spares nearest the registers that
it joins left three. ``repair_antennas -jumper_only`` on the finished design
made the router stop on a pin without access (DRT-1231), so the script now
puts both inputs of a free spare ``nand2`` beside each failing pin and routes
that net again:

::

   eco_a: antenna round 1, spare_sector_3_4 added to g_sector\[1\].u_sector_sum/_0072_ at dev_spare_3_9/A
   eco_a: antenna round 1, spare_sector_3_3 added to eco_a_sector0_q_not_tie at dev_spare_3_12/A
   eco_a: antenna round 1, spare_sector_3_5 added to eco_a_sector1_q_not_tie at dev_spare_3_14/A
   eco_a: 0 violations left by the router
   eco_a: 0 antenna violations, 3 spare nand2 added as antenna load

.. list-table::
   :header-rows: 1

   * - Figure
     - Spares at the summer centre
     - Spares beside their registers, antenna loads
   * - spare gates used
     - 56
     - 56 and 3 ``nand2``
   * - nets routed again (sign-off's ``nets_rerouted``)
     - not measured
     - 328
   * - router violations
     - 0
     - 0
   * - antenna violations
     - 4
     - 0
   * - cells moved
     - 0
     - 0
   * - bit 9 D input, setup slack, slow corner (ns)
     - 3.08 to 3.71
     - 2.81 to 4.00
   * - E18 LSB, setup slack, slow corner (ns)
     - 2.63 to 3.53
     - 1.84 to 3.82
   * - hold slack of both, fast corner (ns)
     - 0.33 and above
     - 0.33 and above
   * - run time at two threads
     - 46 minutes
     - 38 minutes

Setup WNS of the whole design stayed at r06's -0.500 ns at the slow corner,
with the same 15 endpoints outside the summers. Slack figures come from the
script's own extraction with the capacitance scaled as sign-off scales it.

On the second layout, sign-off's ``structure``, ``antenna`` and ``routing``
passed, and ``frozen`` kept the placement, clock tree, pins, pin order and
outline, with no cell added, removed, resized or moved beyond the 88 scratch
cells. Against the changed RTL, resynthesized with revision A's settings,
``equiv`` and ``rtl`` proved every register of the four summers, bit 9 and the
LSB registers included. They failed only on the eight ``rd_resp_data`` and the
strong-input registers, which the current RTL has and r06 predates. Not
checked in the trial: timing in sign-off itself, DRC, LVS and gate-level
simulation of the ECO netlist.
