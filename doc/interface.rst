Koror-TSM interface
===================

Koror-TSM is one block, ``koror_tsm``, with its ports on all four edges. Packed track vectors
hold track t at bits [w*t+w-1 : w*t], where w is the width per track. All inputs are sampled
and all outputs launched on the rising edge of the clock named in the tables.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - use
   * - ``ch_byte``
     - in
     - 128
     - ``clk``
     - west
     - detected byte of each track
   * - ``ch_byte_valid``
     - in
     - 16
     - ``clk``
     - west
     - byte present in this cycle
   * - ``ch_resync``
     - in
     - 16
     - ``clk``
     - west
     - resync found, one-cycle pulse
   * - ``ch_dropout``
     - in
     - 16
     - ``clk``
     - west
     - dropout, one-cycle pulse
   * - ``ch_state``
     - in
     - 512
     - ``clk``
     - west
     - channel state, valid with ``ch_dropout``; bits 15:0 are the byte frequency
   * - ``ch_restore_state``
     - out
     - 512
     - ``clk``
     - west
     - state saved at the track's last dropout
   * - ``ch_restore_valid``
     - out
     - 16
     - ``clk``
     - west
     - one-cycle pulse, 4 cycles after ``ch_resync`` is driven
   * - ``m_data``
     - out
     - 32
     - ``clk``
     - east
     - merged word, byte lane 0 in bits 7:0
   * - ``m_erasure``
     - out
     - 4
     - ``clk``
     - east
     - erasure flag of each byte lane
   * - ``m_valid``
     - out
     - 1
     - ``clk``
     - east
     - word offered
   * - ``m_ready``
     - in
     - 1
     - ``clk``
     - east
     - decoder takes the word
   * - ``ds_sync``
     - in
     - 1
     - ``clk``
     - north
     - data-set start on the reference, one-cycle pulse
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 8 each
     - ``s_axi_aclk``
     - north
     - byte address; bits 1:0 are ignored
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1 each
     - ``s_axi_aclk``
     - north
     - AXI4-Lite handshakes
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1 each
     - ``s_axi_aclk``
     - north
     - AXI4-Lite handshakes
   * - ``s_axi_wdata``, ``s_axi_rdata``
     - in, out
     - 32 each
     - ``s_axi_aclk``
     - north
     - write and read data
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``s_axi_aclk``
     - north
     - byte strobes
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2 each
     - ``s_axi_aclk``
     - north
     - OKAY (0) or SLVERR (2)
   * - ``irq``
     - out
     - 1
     - ``s_axi_aclk``
     - north
     - level interrupt, high while an enabled status bit is set
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 12.0 ns
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - south
     - ``clk`` divided by two upstream, rising edges coincident
   * - ``rst_n``
     - in
     - 1
     - none
     - south
     - core reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - none
     - south
     - AXI4-Lite reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - scan test; bypasses the reset synchronizers and enables ``scan_out``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - ``clk``, ``s_axi_aclk``
     - south
     - chains 0 to 14 on ``clk``, chain 15 on ``s_axi_aclk``

AXI4-Lite transfers
-------------------

A write is accepted when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high: ``s_axi_awready``
and ``s_axi_wready`` rise together for one cycle. The response follows once the core has taken
the write, and no new write is accepted until it is given. A read is accepted with
``s_axi_arready``, and ``s_axi_rvalid`` follows in the next cycle with the value sampled from the
core registers. Byte strobes select the bytes written. An address with no register reads 0,
ignores writes and answers OKAY. A write to a read-only register is ignored and answered OKAY.

Registers
---------

Bits that the map does not list read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - use
   * - 0x00
     - ``ID``
     - RO
     - 31:0
     - 0x4B540001
     - block and revision
   * - 0x04
     - ``WINDOW``
     - RW
     - 5:0
     - 32
     - deskew window w in bytes, from the next ``ds_sync``
   * - 0x08
     - ``ROTATION``
     - RW
     - 3:0
     - 0
     - track of codeword pair 0, from the next drain
   * - 0x0C
     - ``STATUS``
     - RO
     - 1:0 frozen halves, 2 window check on, 15:8 data sets drained (wraps)
     - 0
     -
   * - 0x10
     - ``IRQ_STATUS``
     - W1C
     - 0 drain done, 1 table full, 2 lag-out, 3 lead-out, 4 bytes dropped
     - 0
     - set by the event, cleared by writing 1; bytes dropped means a packer word that the
       holding register could not take, an early byte beyond the queue, or queued early bytes
       lost to a new dropout
   * - 0x14
     - ``IRQ_ENABLE``
     - RW
     - 4:0
     - 0
     - ``irq`` is the OR of enabled status bits
   * - 0x18
     - ``LAGGED``
     - RO
     - 15:0
     - 0
     - tracks lagged out now
   * - 0x1C
     - ``LED_OUT``
     - RO
     - 15:0
     - 0
     - tracks led out now
   * - 0x40 + 4t
     - ``DROPOUTS``\ t
     - RW
     - 15:0
     - 0
     - dropouts of track t, saturating at 65,535

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - both tracks of one macro write in one cycle
     - the slice grants them in turn (round robin); the other waits one cycle in its holding
       register and nothing is lost
   * - a stall and a write in one cycle
     - the write is blocked and stays in the holding register
   * - a read and a write of the same row
     - cannot occur: reads address frozen halves only, and a frozen half is never written
   * - an AXI write and a counter increment of one ``DROPOUTS`` register in one cycle
     - the counter takes the written value plus one, so no dropout is lost
   * - an AXI write of 1 to an ``IRQ_STATUS`` bit and a new event of that bit in one cycle
     - the bit stays set
   * - an AXI read accepted while a write is outstanding
     - the order is free: the read returns the value before or after the write
   * - an AXI access while either reset is active
     - not accepted: the ready outputs are low
   * - a core reset and an accepted write
     - an accepted write reaches the core registers at the first ``clk`` edge after its
       acceptance. If the core reset takes effect at that edge or earlier, the write is lost and
       answered SLVERR; otherwise it is done, answered OKAY, and then cleared by the reset
   * - an AXI reset while a write is outstanding
     - the transaction is dropped; a write already passed to the core completes there
   * - an access in the first cycle after a reset ends
     - served

Revision B registers
--------------------

Revision B adds one register to the map above. In revision A its address has no register, so
it reads 0 and ignores writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - use
   * - 0x20
     - ``FORMAT``
     - RW
     - 0
     - 0
     - 0 current format, 1 legacy format; a write that changes the value restarts the data path

In revision B these requests can also meet:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a ``FORMAT`` write that changes the value, with words in the stream
     - the register changes at edge W, the first ``clk`` edge after acceptance; a word can be
       transferred up to edge W + 1, and the rest of the stream is lost
   * - a ``FORMAT`` write and channel inputs or ``ds_sync`` in one cycle
     - inputs driven after edge W + 1 are handled in the new format; inputs driven in the two
       cycles before it may be handled in either format or lost
   * - a ``FORMAT`` write of the value it holds
     - no effect
   * - a ``ch_resync`` on channels 0 to 7 in the legacy format
     - ignored; the legacy resync pattern in the byte stream takes its place
