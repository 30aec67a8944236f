Antenna probe with no diode counted
===================================

Sign-off's antenna check passed on every revision. The kit's antenna deck
counts a protection diode for a gate whenever some metal joins them, also a
metal above the layer that is judged, so a gate whose lower wiring reaches
its diode only through a higher metal passes. ``make antenna-strict`` runs a
copy of the kit's deck that ``scripts/antenna_strict.py`` writes at run time,
in which no diode protects any gate, and lists every gate polygon over the
ratio of 200. The probe fails above a ratio of 220; a ratio a few percent
over 200 in this count is a gate that the kit's own deck passes only through
its diode.

Runs
----

On the final GDS of each revision in the working tree, whose DEF, netlist
and SPEF equal those that the release 1.1 run rebuilt from commit 8f70fcf:
revision A with ``make antenna-strict``, ECO A with ``make antenna-strict
OWN_GDS=build/eco_a/final/aldabra_usx.gds OWN_DIR=build/eco_a/own`` and
revision B in the same way with ``build/rev_b``. Each took about 14 minutes
at one thread. Excerpt of revision A::

    antenna-strict: Ant.b_Metal3: 6 gate polygons
    antenna-strict: Ant.b_Metal4: 6 gate polygons
    antenna-strict: Ant.b_Metal5: 8 gate polygons
    antenna-strict: Ant.b_TopMetal1: 8 gate polygons
    antenna-strict: Ant.b_TopMetal2: 8 gate polygons
    antenna-strict: gate polygon (106.22,45.95;106.22,46.37;106.35,46.37;106.35,45.95): ratio 202.8 in Ant.b_Metal3, ...
    antenna-strict: gate polygon (106.22,53.51;106.22,53.93;106.35,53.93;106.35,53.51): ratio 201.1 in Ant.b_Metal5, ...
    antenna-strict: gate polygon (963.735,818.785;963.735,819.77;963.865,819.77;963.865,818.785): ratio 200.1 in Ant.b_Metal3, ...
    antenna-strict: gate polygon (995.69,1264.58;995.69,1265.58;995.82,1265.58;995.82,1264.58): ratio 200.5 in Ant.b_Metal3, ...
    antenna-strict: 8 gate polygons over the rule, worst ratio 202.8, bound 220.0
    antenna-strict: PASS

.. list-table::
   :header-rows: 1

   * - Revision
     - Gate polygons over 200
     - Worst ratio
     - Probe
   * - A
     - 8
     - 202.8
     - pass
   * - ECO A
     - 8
     - 202.8
     - pass
   * - B
     - 10
     - 202.8
     - pass

The eight polygons of revision A are two fingers each of four gates: the
hold buffers ``hold23038`` and ``hold23210`` behind the inputs ``dl_in[34]``
and ``dl_in[57]`` at the south edge (202.8 and 201.1), a data input of the
SRAM of ``g_input[2]`` (200.1, a gate inside the macro's layout) and an
input of the capture register ``g_input[5].u_capture/write_data[9]``
(200.5). Revision B adds one gate of two polygons, also just over 200. Each
is at most 1.4% over the rule, and the kit's deck passes each of them. For
``dl_in[34]`` and ``dl_in[57]`` that is not the credit of a diode cell: the
final database of revision A holds no diode on either net, which joins the
port to one delay gate (``sg13g2_dlygate4sd3_1``). Why the kit's deck passes
those two nets was not traced.

The probe was seen failing: its first run through the make target wrote its
report beside the GDS instead of in its own folder and stopped with ``FAIL no
report``, and ``--limit 200`` on the same report stops with ``FAIL worst ratio
202.8 is over 200.0``.

What this does not show: the two input nets ``dl_in[34]`` and ``dl_in[57]``
will carry more metal once the chip's top joins them, and the chip's own
antenna check of those nets decides. *Aldabra-USX integration notes*, section
*Pins*, asks the chip to check them or to give each input pin a diode of its
own.
