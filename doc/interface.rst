Aldabra-USX interface
=====================

This document gives every port and register of ``aldabra_usx`` and the outcome
wherever two requests meet on one address or resource. Functions and formats
are those of *Aldabra-USX specification*.

Ports
-----

Every port is synchronous to the clock in its row. Budgets are measured from the
mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     -
     - north
     - core clock, 138.24 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - north
     - core reset, active low, asynchronous at the pin
   * - ``axi_aclk``
     - in
     - 1
     -
     - north
     - AXI4-Lite clock, 69.12 MHz, divided from ``clk``
   * - ``axi_aresetn``
     - in
     - 1
     - ``axi_aclk``
     - north
     - AXI4-Lite reset, active low, asynchronous at the pin
   * - ``ul_in_frame``
     - in
     - 1
     - ``clk``
     - east
     - frame strobe, one cycle in nine
   * - ``ul_in_valid``
     - in
     - 8
     - ``clk``
     - east
     - bit ``i`` qualifies input ``i`` in the strobe cycle
   * - ``ul_in_data``
     - in
     - 256
     - ``clk``
     - east
     - input ``i`` at bits ``32i+31:32i``, I high, Q low
   * - ``ul_out_valid``
     - out
     - 4
     - ``clk``
     - west
     - bit ``k`` high for one cycle with each sample of sector ``k``
   * - ``ul_out_data``
     - out
     - 128
     - ``clk``
     - west
     - sector ``k`` at bits ``32k+31:32k``, I high, Q low, held until the next sample
   * - ``dl_in``
     - in
     - 160
     - ``clk``
     - west
     - downlink from the splitter
   * - ``dl_out``
     - out
     - 160
     - ``clk``
     - east
     - ``dl_in`` two cycles later
   * - ``s_axi_*``
     - both
     -
     - ``axi_aclk``
     - north
     - AXI4-Lite slave, 12-bit addresses, 32-bit data (listed below)
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - north
     - scan shift enable, low in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - north
     - high in every test mode, low in functional mode
   * - ``scan_in``
     - in
     - 8
     - ``clk``
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``clk``
     - north
     - scan chain outputs, low in functional mode

.. list-table:: Port budgets in ``func`` (ns after the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``ul_in_*``
     - 2.9
     -
   * - ``ul_out_*``
     -
     - 3.6
   * - ``dl_in``
     - 3.6
     -
   * - ``dl_out``
     -
     - 2.9
   * - ``s_axi_*``
     - 6.5
     - 6.5
   * - ``scan_*``, ``test_mode``
     - 2.9
     - 2.9

In ``shift`` every port has 16 ns of input and output delay. Every port is
driven by ``sg13g2_buf_4`` and loaded with 20 fF.

AXI4-Lite slave
---------------

The slave implements AXI4-Lite with these signals: ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_rvalid``, ``s_axi_rready``,
``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``. There are no protection
signals. Address bits 1:0 are ignored.

Every ``s_axi_*`` output is driven by an ``axi_aclk`` register, and every
input except ``s_axi_bready`` and ``s_axi_rready`` is registered on
``axi_aclk`` at the boundary. Those two, and ``s_axi_awvalid``,
``s_axi_wvalid`` and ``s_axi_arvalid`` beside their boundary registers, act on
the handshake registers straight from their pins, so that a transfer takes
place exactly at an edge where its valid and its ready are both high.

The slave holds one write and one read at a time. A write's address and data
are accepted at the same edge, once both have arrived, and no further write is
accepted until its response has been taken. Reads work alike and are
independent of writes. Each accepted request reaches the ``clk`` domain as a
single-cycle pulse and acts exactly once. A write whose handshake falls on
``clk`` edge A acts at edge A+2 (a shadow table entry at A+3), and a read whose
handshake falls on edge A returns the state after edge A+1.

Responses are OKAY (``2'b00``) or SLVERR (``2'b10``). SLVERR is returned for:

- a write whose ``s_axi_wstrb`` is not ``4'b1111`` (the write is ignored)
- a refused commit
- any transfer that is accepted and not yet answered when ``rst_n`` is asserted
  (read data is zero)

A read of an unmapped address returns zero with OKAY. A write to an unmapped or
read-only address is ignored with OKAY.

While either internal reset is active, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are low. An access may start in the first ``axi_aclk`` cycle
after both resets have ended.

Register map
------------

All registers are 32 bits and live in the ``clk`` domain. Fields not listed
read as zero and ignore writes. RW1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x55535841``
     - identification
   * - ``0x004``
     - ``CONFIG``
     - RO
     - build
     - ``[2:0]`` LANES, ``[11:8]`` inputs (8), ``[18:16]`` sectors (4)
   * - ``0x008``
     - ``CTRL``
     - RW
     - ``0x00000800``
     - ``[0]`` SQUELCH_EN, ``[15:8]`` RAMP_STEP
   * - ``0x00C``
     - ``STATUS``
     - RW1C, RO
     - ``0``
     - ``[0]`` REALIGN (RW1C), ``[1]`` COMMIT_REFUSED (RW1C), ``[8]`` LOCKED (RO),
       ``[9]`` COMMIT_PENDING (RO)
   * - ``0x010``
     - ``COMMIT``
     - WO
     -
     - any write with full strobes requests a commit, reads zero
   * - ``0x014``
     - ``FASTRET_STATUS``
     - RW1C
     - ``0``
     - ``[7:0]`` input ``i`` returned at full scale from a muted or ramped
       state (ECO B), reads zero in revision A
   * - ``0x018``
     - ``STRONG_INPUT``
     - RO
     - ``0``
     - ``[7:0]`` strong-input flag ``s[i]`` of input ``i``, set while the
       latest sample's ``p`` exceeds ``4 * UNMUTE_THR[i]``
   * - ``0x040 + 4i``
     - ``SQ_FACTOR[i]``
     - RO
     - ``0x100``
     - ``[8:0]`` squelch factor of input ``i``, ``[16]`` mute flag
   * - ``0x060 + 4i``
     - ``IN_POWER[i]``
     - RO
     - ``0``
     - ``P_in[i]``
   * - ``0x080 + 4i``
     - ``MUTE_THR[i]``
     - RW
     - ``0``
     - mute threshold of input ``i``
   * - ``0x0A0 + 4i``
     - ``UNMUTE_THR[i]``
     - RW
     - ``0``
     - unmute threshold of input ``i``
   * - ``0x0C0 + 4k``
     - ``SEC_POWER[k]``
     - RO
     - ``0``
     - ``P_sec[k]``
   * - ``0x0D0 + 4k``
     - ``SEC_TARGET[k]``
     - RW
     - ``0xFFFFFFFF``
     - noise target of sector ``k``
   * - ``0x200 + 8e``
     - ``SHADOW_ROUTE[e]``
     - RW
     - ``0``
     - ``[31]`` enable, ``[13:12]`` sector, ``[10:8]`` input, ``[7:0]`` delay
   * - ``0x204 + 8e``
     - ``SHADOW_GAIN[e]``
     - RW
     - ``0``
     - ``[27:16]`` gain I, ``[11:0]`` gain Q
   * - ``0x300 + 8e``
     - ``ACTIVE_ROUTE[e]``
     - RO
     - ``0``
     - as ``SHADOW_ROUTE``
   * - ``0x304 + 8e``
     - ``ACTIVE_GAIN[e]``
     - RO
     - ``0``
     - as ``SHADOW_GAIN``

Input ``i`` runs from 0 to 7 and sector ``k`` from 0 to 3. The entry index is
``e = 4s + l`` for slot ``s`` (0 to 7) and lane ``l`` (0 to 3). Entries with
``l`` not less than ``LANES`` read as zero and ignore writes.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a write accepted in the same ``axi_aclk`` cycle, to one
       address
     - Both act in the same ``clk`` cycle. The read returns the value from
       before the write.
   * - A write to ``STATUS`` in the cycle in which hardware sets a bit
     - The bit ends set. Setting wins over clearing.
   * - A shadow write while a commit is pending
     - Cannot be accepted in normal operation, because the commit write is the
       slave's one outstanding write until its response, which is held until
       the boundary. After ``axi_aresetn`` alone, a commit already passed to the
       ``clk`` domain stays pending while the slave accepts new writes, and a
       shadow write may or may not be in that commit's copy. The check runs on
       the copied data. After an AXI reset, read ``STATUS.COMMIT_PENDING`` as 0
       before you write the shadow table.
   * - A commit accepted while an earlier one is still pending in the ``clk``
       domain (possible only after ``axi_aresetn`` alone)
     - Is checked, copied and answered at the first boundary after it acts,
       together with the earlier one if that is still pending.
   * - A read while a commit is pending
     - Is answered normally. ``STATUS.COMMIT_PENDING`` reads 1 and
       ``STATUS.COMMIT_REFUSED`` still shows the result of earlier commits.
   * - A commit while the frame counter is unlocked
     - Is checked, copied and answered at once.
   * - A commit in which two enabled entries of one slot name the same input
     - Is refused. The active table stays, ``STATUS.COMMIT_REFUSED`` is set and
       the response is SLVERR.
   * - Two enabled entries of one slot naming one input in the shadow table
       without a commit
     - Have no effect until a commit, which is then refused.
   * - A strobe at a phase other than 0
     - Realigns the counter and sets ``STATUS.REALIGN``. The frame of the
       previous strobe is dropped if this strobe comes fewer than nine cycles
       after it.
   * - ``ul_in_valid`` high outside a strobe cycle
     - Has no effect.
   * - A read of a sample not yet written since ``rst_n``
     - Returns zero.
   * - Two entries of different slots naming one input
     - Are served by separate reads, one in each slot.
   * - A commit whose boundary falls in either ``clk`` cycle of one
       ``axi_aclk`` cycle
     - Takes effect exactly once.
   * - A read of ``STRONG_INPUT`` while a sample's power is computed
     - Reports, for each pair of inputs, the new or the previous sample by the
       handshake edge, as given under Strong-input timing in *Aldabra-USX
       specification*, "Noise-power estimation and squelch".
   * - A read of ``STRONG_INPUT`` and a write of ``UNMUTE_THR[i]`` accepted in
       the same ``axi_aclk`` cycle
     - The read compares with the old threshold. A read accepted in a later
       cycle compares with the new one.
   * - A write of ``FASTRET_STATUS`` in the cycle in which a fast return sets
       a bit (ECO B)
     - The bit ends set. The edges are given under ECO revisions in
       *Aldabra-USX specification*.
   * - A strong sample while ``CTRL.SQUELCH_EN`` is clear, or a decision in a
       frame without a strobe (ECO B)
     - Returns no input and sets no bit.
