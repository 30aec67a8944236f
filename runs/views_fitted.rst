Liberty views fitted to flat timing, and antenna data in the abstract
======================================================================

Up to release 1.1 each revision had one Liberty view a corner, written by
``write_timing_model`` in ``func``. That command applies neither the SDC's
derates nor its uncertainty, gives every input constraint as one figure at
one drive, and gives each output one clock-to-output delay for setup and hold
alike. Against flat timing of the block under the same chip-side constraints
the views were optimistic at the inputs, the ``shift`` mode had no view, and
the abstract carried no antenna data, so a chip-level router could not see the
gate area behind an input.

Cause and fix
-------------

The views are now fitted to flat timing, one late (``_max``) and one early
(``_min``) view for each mode and corner. The first view of ``write_timing_model``
and the flat block (netlist and SPEF) are both timed at the chip's side over a
grid of data and clock transitions at the pins (0 to 2.5 ns, with points
halfway between), and with each buffer of the kit driving every input. Each
arc is moved by the port slack, view less flat, by pin, check and edge. Setup
and hold constraints become tables over the clock and data transitions, and
clock-to-output delays tables over the clock transition and the load, with
the late shift in the ``_max`` view and the early one in the ``_min`` view. A
table entry is raised where interpolation halfway to its neighbour would fall
short of flat timing, and by what the first fitted view leaves at the driving
cells. Every arc carries a 2 ps guard. Inputs get ``max_transition`` 2.5 ns
and outputs ``max_capacitance`` of their driver less the block's own load. In
``shift`` the model leaves ``scan_en`` free, so it gets setup and hold arcs,
and ``test_mode`` is held at 1. The method is described in *Aldabra-USX
integration notes*, section *Hand-off views*.

``make views-compare`` times both sides again at points a quarter of the way
between the tables' transitions, at the far corner and under the five
buffers, and is now an own check of every revision. It fails on a port more
than 1 ps optimistic, a port timed on one side only, or a signal pin of the
abstract without antenna data (``scripts/check_lef_antenna.py``).

The abstract's antenna data are computed from each revision's routed
database by ``flow/scripts/abstract_antenna.py``: gate area of every cell
input on the net, diffusion of the driver and of any diode, and the metal and
cut area of the block's own wiring of the net, layer by layer. All 845 signal
pins carry it, and the three revisions' abstracts are equal.

Runs
----

The first fit left ``ul_in_data`` and ``dl_in`` setup up to 1.4 ps optimistic
at transitions between the halfway points, with a 1 ps guard. The guard was
raised to 2 ps. It then left ``scan_out`` setup in ``shift`` up to 41 ps
optimistic at a 2.5 ns data transition, a grid point:

::

    compare: scan_out[7] setup fall in shift at slow (2.5:2.5) ...
    shift  slow      47040   +0.0412     0.0225     0.0158  scan_out[7] setup fall at 2.5:2.5

Each ``scan_out`` leaves through an AND gate whose other input is
``scan_en``. OpenSTA takes the slowest input edge of a gate for its output
slew, so a slow ``scan_en`` edge slows the output buffer on a path that starts
at a flop. The view has no arc from ``scan_en`` to ``scan_out``. The
clock-to-output shift of every output now takes the worst over every data
transition, which costs nothing where the data transition does not matter.

The check was seen failing on the views as they were before: the ``func``
views of release 1.1 (equal to the first views of ``write_timing_model``
apart from the library name), the first ``shift`` views and the abstract of
release 1.1 give ``compare: FAIL 214615 problems`` and ``check_lef_antenna:
FAIL 845 of 845 signal pins ... have missing or unreadable antenna data``. At
the nominal driver (``sg13g2_buf_4``) those ``func`` views were optimistic by
up to 0.128 ns in setup and 0.276 ns in hold at the slow corner, 0.086 and
0.167 ns at typical and 0.062 and 0.105 ns at fast.

.. list-table:: Views against flat timing, revision A (ns, view less flat)
   :header-rows: 1

   * - Mode, corner
     - Before, largest optimism
     - After, largest optimism
     - After, largest pessimism
   * - ``func``, slow
     - +0.447
     - +0.0004
     - 0.0216
   * - ``func``, typical
     - +0.355
     - -0.0001
     - 0.0184
   * - ``func``, fast
     - +0.256
     - -0.0007
     - 0.0151
   * - ``shift``, slow
     - +0.530 (first ``shift`` view)
     - +0.0004
     - 0.0484
   * - ``shift``, typical
     - +0.388
     - -0.0001
     - 0.0391
   * - ``shift``, fast
     - +0.280
     - -0.0007
     - 0.0265

"Before" is taken over the same drives as "after", the grid's far transitions
included, on the working tree's layout of revision A (equal to release
1.1's). ECO A gives the same figures after the fit, and revision B the same
within 0.1 ps. The views of one revision took about 25 minutes with two
timing sessions side by side, while the other two revisions built theirs.
Two builds of the ``shift`` views at the slow corner in separate folders gave
identical files.

The antenna data were seen read at chip level: ``make test-antenna-top``
routes a chip wire from one ``sg13g2_buf_4`` to ``dl_in[34]`` with 360 um of
Metal3 next to the block and runs ``check_antennas``. With the committed
abstract it reports the net over the ratio (Metal3 cumulative ratio 659.63
over 200.00), and with a copy stripped of every ``ANTENNA`` line it reports
none. A plain long wire from the buffer gave no violation even with the data,
because the buffer's own diffusion raises the kit's limit there to 28,272, so
the test blocks the lower layers next to the buffer to force an unprotected
Metal3 run. The test failed on the abstract of release 1.1 (``FAIL no antenna
violation reported on u_block/dl_in[34]``).

What was not checked
--------------------

- Loads other than 20 fF on an output, and transitions over 2.5 ns. The
  delays at other loads follow the first view's load tables.
- Different transitions on different inputs at once. The fit and the check
  give every data input the same transition.
- OpenROAD's antenna check uses the gate and diffusion areas of a macro pin
  and not its partial metal or cut areas. The metal figures are totals by
  layer with no order of connection.
- The kit's deck passes ``dl_in[34]`` and ``dl_in[57]``, whose nets hold no
  diode, while the stricter probe finds them at 202.8 and 201.1. The reason
  was not traced.
