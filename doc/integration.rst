Koror-TSM integration notes
===========================

Koror-TSM is a flat hard block with eight SRAM macros inside. These notes give what the chip
needs to place, clock, reset, test and feed it.

Clocks
------

- ``clk`` is the core clock, 12.0 ns at ss_100C_1v60.
- ``s_axi_aclk`` must be ``clk`` divided by two, with its rising edges on ``clk`` rising edges.
  The paths between the two domains are timed as synchronous paths and have no synchronizers,
  so the divider output must be balanced with ``clk`` at the block's pins. The SDC times
  ``s_axi_aclk`` as a 24.0 ns clock at phase 0.
- Both clock pins are on the south edge. The tree inside the block is built from a buffer at
  the die centre.

Scan test
---------

- In shift mode the SoC drives both clock ports at 20 MHz, with its divider bypassed. Chains 0 to
  14 are on ``clk`` and chain 15 on ``s_axi_aclk``, so a divider left running in shift would
  shift chain 15 at half the rate of the others.
- ``test_mode`` is static during test. It bypasses both reset synchronizers and lets the chain
  ends through to ``scan_out``. In function mode ``scan_out`` is 0.
- ``scan_en`` selects shift in every scan flop and opens every clock gate.
- In function mode the SoC holds ``scan_en``, ``test_mode`` and ``scan_in`` low. The
  function-mode constraints time no path from ``scan_in``.

Resets
------

- ``rst_n`` resets the core and ``s_axi_aresetn`` the AXI4-Lite interface. Both are active low,
  asynchronous to the clocks at the pins, and synchronized inside by two plain flip-flops
  followed by two delay flops.
- Hold each reset low for at least five cycles of its clock. A reset takes effect four rising
  edges after it is sampled low and ends four rising edges after it is sampled high.
- Either reset may be applied alone. An AXI4-Lite reset keeps the registers. A core reset clears
  them, and the AXI4-Lite port refuses transfers until it ends.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``ch_byte``, ``ch_byte_valid``, ``ch_resync``, ``ch_dropout``, ``ch_state``,
       ``ch_restore_state``, ``ch_restore_valid``; from south to north tracks 0 to 3 and 8 to
       11 (centred on write channel C1), then tracks 4 to 7 and 12 to 15 (centred on C3),
       each track's pins together
   * - east
     - ``m_data``, ``m_erasure``, ``m_valid``, ``m_ready``
   * - north
     - ``s_axi_*``, ``ds_sync``, ``irq``
   * - south
     - ``clk``, ``s_axi_aclk``, ``rst_n``, ``s_axi_aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``

The read channels sit along the west edge and the ECC decoder abuts the east edge. Every
switching port has a buffer inside the block. The port budgets are in the interface
description and the signal layers are met1 to met4.

Power
-----

The block has met1 rails, met4 and met5 straps, and rings around each SRAM joined on met4. The
chip's met5 continues from the ends of the block's met5 straps on the west and east edges, and
those ends are the only feed points assumed in the static IR analysis. The limit of 3% per
rail is the block's own share. Each SRAM is taken at 6 mW.
