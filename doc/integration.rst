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
       11 (from the south corner, beside row 1 and C1), then tracks 4 to 7 and 12 to 15 (up
       to the north corner, beside C3 and row 4), each track's pins together
   * - east
     - ``m_data``, ``m_erasure``, ``m_valid``, ``m_ready``
   * - north
     - ``s_axi_*``, ``ds_sync``, ``irq``, centred at x = 1,340 um, 550 um east of the centre gap
   * - south
     - ``clk``, ``s_axi_aclk``, ``rst_n``, ``s_axi_aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``

The read channels sit along the west edge and the ECC decoder abuts the east edge. Every
switching port has a buffer inside the block. The port budgets are in the interface
description and the signal layers are met1 to met4.

The west and east pins are on met3 and the north and south pins on met2, each 1.6 um deep
from the die edge. The places are those of the LEF, in this order:

- West, south to north, for each track: ``ch_byte`` from bit 0, ``ch_byte_valid``,
  ``ch_resync``, ``ch_dropout``, the bits of ``ch_state`` and ``ch_restore_state`` in
  alternation from bit 0, and ``ch_restore_valid``.
- East, south to north: ``m_data`` from bit 0, ``m_erasure``, ``m_valid``, ``m_ready``.
- North, west to east: ``ds_sync``, ``irq``, then the AXI4-Lite write address, write data,
  write response, read address and read data channels, each with its payload ahead of its
  valid and ready.
- South, west to east: ``scan_in`` and ``scan_out`` of chains 0 to 7 in pairs, ``rst_n``,
  ``clk``, ``s_axi_aclk``, ``s_axi_aresetn``, ``test_mode``, ``scan_en``, then the pairs of
  chains 8 to 15.

Power
-----

The block has met1 rails, met4 and met5 straps, and rings around each SRAM joined on met4. The
met5 straps run across the full width of the block, ``VDD`` and ``VSS`` in alternation,
1.6 um wide with one strap of each rail every 27.2 um. They are the block's supply pins. The
chip's met5 continues from both ends of every strap on the west and east edges, and those
ends are the only feed points of the static IR analysis, so every end must be joined. The
sign-off power configuration lists them as written from the grid.

The static drop inside the block is limited to 3% per rail, measured from the strap ends with
each SRAM taken at 6 mW. This is the block's own share of the chip's budget. The chip's drop
up to the strap ends adds to it, so the chip must hold the supply at every strap end within
what its own budget leaves. The block's measured drop comes with the release run.

Hand-off views
--------------

``make views`` builds the views of revision A from its final database into
``build/flow/views``, and ``make revb-views`` builds those of revision B into
``build/revb/flow/views`` under the same names. They are built again whenever the final
database or a script or constraint file that they come from changes, and a missing input
stops the build.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``koror_tsm.gds``
     - layout, with the cells and SRAMs merged in
     - copy of the flow's final GDS
   * - ``koror_tsm.lef``
     - abstract: outline, signal pins, ``VDD`` and ``VSS`` on every met5 strap, obstructions
     - ``write_abstract_lef -bloat_occupied_layers``, with the met5 obstruction cut back to
       the bands between the straps
   * - ``koror_tsm__ss_100C_1v60.lib``, ``koror_tsm__ff_n40C_1v95.lib``
     - timing models of function mode at the slow and the fast corner
     - ``write_timing_model`` in one OpenROAD session per corner, on that corner's SPEF, from
       the function-mode SDC without ``set_driving_cell``. Supplies are written as ``pg_pin``.
   * - ``koror_tsm.v``
     - gate-level netlist without fill and tap cells
     - ``write_verilog``
   * - ``koror_tsm.power.v``
     - gate-level netlist of every cell with its supply connections
     - ``write_verilog -include_pwr_gnd``
   * - ``koror_tsm.max.spef``, ``koror_tsm.nom.spef``, ``koror_tsm.min.spef``
     - parasitics of the slow, typical and fast corners
     - ``extract_parasitics`` with the kit's OpenRCX rules ``rules.openrcx.sky130A.*.calibre``
   * - ``koror_tsm.func.sdc``, ``koror_tsm.shift.sdc``
     - constraints by mode, as routed
     - ``write_sdc`` after the mode's SDC is read with propagated clocks and the SPEF of both
       corners

The kit has three sets of OpenRCX rules for each corner, fitted to Calibre, to Magic and to a
SPEF extractor, all in the format that ``extract_parasitics`` reads. The views use the Calibre
set, as sign-off does, so the chip reads the parasitics that the block's sign-off reads.
The max rules go with ss_100C_1v60, the min rules with ff_n40C_1v95, and the nom rules with
the typical corner at which the block's power and IR drop are analysed.

The SDC is written, not copied. The committed constraints place every port budget against
the mean clock arrival at the block's registers, and they find the register nearest that
mean with a helper of the sign-off tools while they are read. ``write_sdc`` puts that
register's clock pin into each delay as ``-reference_pin`` and keeps the clocks propagated,
so the written file reads in any timer without the helper. It names cells of the netlist
of the same build, so the SDC, the netlist and the SPEF must be used together. The build
reads each written SDC on the netlist with the slow SPEF in OpenSTA and stops on any
warning.

Timing and test at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The models give setup and hold at each input and the clock-to-output delay at each output,
  all referred to the ``clk`` or ``s_axi_aclk`` pin, and each clock's insertion delay as its
  minimum and maximum clock tree path. The chip's tree must allow for that insertion delay.
- The clock ports' driving cell is left out of the models, since the tool would add it to
  every arc. The chip's own clock drivers set the slew at the pins.
- Each model was written in a session that held only its own corner, so the fast model keeps
  the fast clock-to-output. Setup is checked with the ss model and hold with the ff model.
- The paths between ``clk`` and ``s_axi_aclk`` inside the block are not in the models. They
  are timed with both rising edges together at the pins, so the chip must keep the two
  clocks related as the Clocks section requires. Flat timing with the netlist, the SPEF of
  each corner and the function-mode SDC shows the skew that the chip delivers.
- The reset pins have a setup arc to their own clock and no hold arc, since the constraints
  check no hold on them. They enter only the synchronizers, so the chip can drive them
  asynchronously.
- The models are of function mode only. ``scan_en``, ``test_mode``, ``scan_in`` and
  ``scan_out`` have no arc. Shift timing at the chip is flat, with the netlist, the SPEF and
  the shift-mode SDC, and both clock ports at 20 MHz.
- The netlist holds the 16 chains as stitched after placement. A test tool traces chain k
  from ``scan_in[k]`` to ``scan_out[k]`` with ``scan_en`` and ``test_mode`` high. The flow's
  chain report (``reports/scan_chains.txt`` of the build) gives each chain's clock, length
  and ends.

Placement and power at the chip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The LEF obstructs li1 to met4 over the whole outline. On met5 the bands between the
  straps hold metal fill and are obstructed too, so the chip routes no wire over the block.
  The straps themselves are the supply pins, joined as the Power section describes.
- Gate-level simulation uses ``koror_tsm.v`` with the kit's cell models and an SRAM model.
  LVS and power-aware simulation use ``koror_tsm.power.v``, which keeps the fill and tap
  cells and connects every cell and SRAM supply pin to ``VDD`` or ``VSS``.
- Revision B keeps revision A's outline, pin places and macro places (``make check-revb``),
  so its LEF has the same footprint and pins.

SRAM estimates
~~~~~~~~~~~~~~

The SRAMs have only the kit's typical view (1.8 V, 25 C), which stands in at both corners
with a 10% derate on its delays, and the written SDC carries that derate. Both Liberty models
were written with this view, as are the block's sign-off and any flat timing at the chip.
Every figure of a path that starts or ends at an SRAM pin is therefore an estimate: the read
data from ``dout1`` into the capture registers (about half a cycle), the write, address and
enable paths into the macros, and the arrival at the SRAM clock pins that the tree balances
against the registers beside them. Every port of the block is registered, so no arc of the
models passes through an SRAM. The view enters the models only as the load of the SRAM clock
pins on the tree, but the block's internal margins on the SRAM paths, which the models do not
show, rest on it entirely.
