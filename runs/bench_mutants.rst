Bench from random starts and the surviving mutants
==================================================

The testbench's ``resets`` and ``workload`` runs are also made from random
start states, on the RTL in ``make test`` and on every revision's final
netlist among the own checks. Sign-off draws 30 mutants and 20 control
mutants in each full run of each revision. This record keeps what those runs
showed about the reset sequence and about the mutants that survive.

Reset edge after a random start
-------------------------------

The bench holds ``rst_n`` and ``axi_aresetn`` high for four ``clk`` cycles and
then asserts them for 12, so that a random start state still gives every
asynchronous reset an edge, also behind the gated route-table clocks, which do
not run during reset. Before that change, seeds 13, 22, 30, 38 and 40 of the
``resets`` run failed on every revision's RTL, and seeds 10, 18 and 31 on
revision A's final netlist.

.. list-table::
   :header-rows: 1

   * - Random-start runs (40 seeds, ``resets`` and ``workload``)
     - Before the reset edge
     - After it
   * - Every revision's RTL
     - seeds 13, 22, 30, 38 and 40 of ``resets`` fail
     - pass
   * - Revision A's final netlist
     - seeds 10, 18 and 31 fail
     - pass
   * - ECO A's and revision B's final netlists
     -
     - pass (``random start: PASS, 80 runs``)

The netlist models take their resets on the pin's edge as the RTL does, so
these runs check the bench's reset sequence and the reset wiring, not a reset
that acts on the level alone.

Commit cut by the AXI reset
---------------------------

The control mutant that holds ``u_regs.commit_wait`` at 1 had survived. The
``resets`` run now cuts a commit with ``axi_aresetn`` and checks the response
of the first write after it, and sign-off reports it caught::

    90,control,caught,test=resets,"rtl/usx_regs.sv:214: the value after 'commit_wait <= 1'b0;' stuck at 1 in 'commit_wait <= 1'b1;', in the logic of u_regs.commit_wait"

That test catches the mutant only where the commit is decided while that
write waits for its response (3 of its 13 boundary positions). The
refused-commit half of the sweep was not seen against the mutant, since the
run stops at ten errors.

Survivors
---------

Three mutants survive when sign-off draws them. In the working tree's last
full run of revision A (below) they were::

    survivor 16 (all): rtl/usx_regs.sv:117: u_regs.write_data_q is never reset
    survivor 23 (all): rtl/usx_regs.sv:145: bit 0 of a constant inverted in '32'(write_addr_q[4:3]) < LANES', in the logic of u_regs.lane_present (Yosys's $lt, pin B, bit 0 of 2)
    survivor 24 (all): rtl/usx_power_est.sv:147: u_power_est.part_slot is never reset

No stimulus that the interface allows can tell any of them from the design.
Since the AXI handshake mend (fe443a2) a fourth is drawn among the control
mutants::

    survivor 104 (control): rtl/usx_axil_slave.sv:137: u_axil_slave.write_handshake stuck at 1 as the condition of 'if (write_handshake) begin', in the logic of u_axil_slave.wr_data

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no allowed stimulus reaches it
   * - ``u_regs.lane_present``, bit 0 of ``LANES`` inverted
     - With ``LANES = 2`` the mutant accepts shadow writes to lane 2 as
       present and pulses the table write. The route sequencer builds entries
       for lanes 0 and 1 only, so no entry's clock gate opens and the write is
       lost as in the design. Reads of lane 2 are answered from the route
       sequencer's own lane check and still return zero.
   * - ``u_power_est.part_slot`` never reset
     - It loads ``operand_slot``, which is reset, at every ``clk`` edge. At
       the first edge after the core reset ends, every value that it selects
       (the estimate, the instantaneous power and the bypassed estimate) is
       still the zero of reset and equals the register that it would
       overwrite, so its reset value is never seen.
   * - ``u_regs.write_data_q`` never reset
     - It loads ``wr_data`` at every ``clk`` edge once the core reset ends.
       It is read only while ``write_enable`` (``write_go`` and
       ``write_full_q``) is high, and by the shadow table write one edge
       later. ``write_go`` is reset as well and is first set at an edge at
       which ``write_data_q`` also loads, so its reset value can never reach
       a register.
   * - ``u_axil_slave.write_handshake`` stuck at 1 in the logic of ``wr_data``
     - The mutant loads ``wr_data`` at the end of a ready cycle without a
       handshake, while ``wr_toggle`` stays. The ``clk`` domain reads
       ``wr_data`` only once the toggle changes, and the toggle changes only at
       a handshake, which loads ``wr_data`` at the same edge. Where the valids
       fell because ``axi_aresetn`` fell, the slave's reset also clears
       ``wr_data`` one edge later.

Sign-off sets ``write_data_q`` aside in some draws by its rule for mutants
that change only idle RAM pins, unused reads or scan mode, and redraws it in
others, so the count varies between runs within the bars.

The one branch that the bench does not reach is the reset synchronizer's
``test_mode`` bypass, which scan uses.

Mutant figures by run
---------------------

.. list-table::
   :header-rows: 1

   * - Revision
     - Run
     - Caught
     - Control
     - Survivors
   * - A
     - release 1.0, one ``make signoff`` from a clean clone of e72ea40
     - 27 of 30
     - 19 of 20
     - ``write_data_q``, ``lane_present``, ``part_slot``
   * - A
     - working tree at ec83dbe, ``--record``
     - 28 of 30
     - 20 of 20
     - ``lane_present``, ``part_slot``
   * - A
     - working tree, with the RTL, bench and constraints of 8f70fcf
     - 27 of 30
     - 20 of 20
     - ``write_data_q``, ``lane_present``, ``part_slot``
   * - A
     - release 1.1, clean clone of 8f70fcf
     - 28 of 30
     - 20 of 20
     - ``lane_present``, ``part_slot``
   * - ECO A
     - release 1.0, one ``make signoff`` from a clean clone of e72ea40
     - 27 of 30
     - 19 of 20
     - ``write_data_q``, ``lane_present``, ``part_slot``
   * - ECO A
     - working tree at ec83dbe, ``--record``
     - 27 of 30
     - 20 of 20
     - ``write_data_q``, ``lane_present``, ``part_slot``
   * - ECO A
     - release 1.1
     - 27 of 30
     - 20 of 20
     - ``write_data_q``, ``lane_present``, ``part_slot``
   * - B
     - working tree at ec83dbe, ``--record``
     - 28 of 30
     - 20 of 20
     - ``lane_present``, ``part_slot``
   * - B
     - release 1.1
     - 28 of 30
     - 20 of 20
     - ``lane_present``, ``part_slot``
   * - A
     - release 1.2, clean clone of bb6ff2c
     - 27 of 30
     - 20 of 20
     - ``write_data_q``, ``lane_present``, ``part_slot``
   * - ECO A
     - release 1.2, clean clone of bb6ff2c
     - 27 of 30
     - 20 of 20
     - ``write_data_q``, ``lane_present``, ``part_slot``
   * - B
     - release 1.2, clean clone of bb6ff2c
     - 27 of 30
     - 20 of 20
     - ``write_data_q``, ``lane_present``, ``part_slot``
   * - A
     - ``make test`` at 4b60492, after the handshake mend (``--only`` run of
       the function checks)
     - 27 of 30
     - 19 of 20
     - ``write_data_q``, ``lane_present``, ``part_slot``, ``write_handshake``
   * - A
     - run r09's layout at 824f334, sign-off run of its own
     - 28 of 30
     - 19 of 20
     - ``lane_present``, ``part_slot``, ``write_handshake``
   * - A
     - run r10's layout, ``make signoff-a``, ``--record`` (inputs of
       145435f)
     - 28 of 30
     - 19 of 20
     - ``lane_present``, ``part_slot``, ``write_handshake``
   * - ECO A
     - run r10's ECO A, ``make signoff-eco-a``, ``--record``
     - 28 of 30
     - 19 of 20
     - ``lane_present``, ``part_slot``, ``write_handshake``
   * - B
     - run r10's revision B, ``make signoff-rev-b``, ``--record``
     - 28 of 30
     - 19 of 20
     - ``lane_present``, ``part_slot``, ``write_handshake``
   * - ECO B on revision A (retired)
     - release 1.0, one ``make signoff`` from a clean clone of e72ea40
     - 27 of 30
     - 19 of 20
     - ``write_data_q``, ``lane_present``, ``part_slot``

Revision A thus caught 27 to 28 of 30, ECO A and revision B 27 to 28 of 30,
with 19 or 20 of 20 in control. The third revision A row is the working
tree's last sign-off of revision A before the release 1.1 clone, run without
``--record`` or ``--release``. Its RTL, bench, constraints and design file
equal those of commit 8f70fcf, and it ended in ``SIGNOFF PASS`` with every
check that applies passed::

    90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Release 1.1's run of revision A on the same inputs drew ``write_data_q`` and
set it aside::

    93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
    all: set aside by rule, without proof, and redrawn: 4, 16. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

The record *Release 1.0, sign-off from a clean checkout* gives no mutant
figure for the runs that it describes (at 58e9724 and 37757df). They are not
listed here.
