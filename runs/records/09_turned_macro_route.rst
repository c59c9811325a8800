Short route of one quarter-turned SRAM macro
============================================

The turned arrangement places each ``sky130_sram_2kbyte_1rw1r_32x512_8`` a quarter turn round, so that ``din0`` faces west and ``dout1`` east. Two things had to be shown on the kit before it is built: that the router reaches the turned macro's signal pins cleanly, and that a met5 pair on the turned ring's met4 bands connects the rings. We built a test block for this in a scratch area. It has one macro at R270 in the middle of a 700 x 800 um die, one flop on every connected signal pin (89 flops, ``dout0`` left open as in the block's wrapper), 90 I/O pins and ``clk`` driving ``clk0`` and ``clk1``. The die is 800 um tall rather than 700, because the turned macro is 683.1 um tall and rows were wanted above and below it. The halo is 2 um, and the grid is the block's own (met1 rails, met4 1.6 um at 27.14 um, met5 1.6 um at 27.2 um, the SRAM macro grid joining met4 and met5) with the turned pairs added as ``flow/grid.tcl`` now lays them for candidate B (one stripe per pair, ahead of the regular met5 straps).

What was run
------------

OpenROAD 26Q2, sky130hd platform files, tt library, the kit's SRAM LEF with the block's gate areas. ``global_placement -density 0.60``, ``clock_tree_synthesis`` with ``clkbuf_4`` and ``clkbuf_8``, fillers, ``global_route`` (met1 to met4 for signals, met3 to met4 for the clock), and ``detailed_route`` at 2 threads with its default 64 iterations (10 min 49 s). A second run moved the macro 0.33 um down (y = 58.63 um) so that the centres of the met4 pins on the west and east edges fall on met3 tracks. That run stopped at iteration 30 before it finished, so it has no final figure.

Power grid
----------

With the block's grid script unchanged, the turned ring is not reached:

::

   [WARNING PSM-0038] Unconnected shape on net VDD at (146.440um, 63.720um) - (553.460um, 65.460um), layer: met4.
   [WARNING PSM-0039] Unconnected instance u_macro/vccd1 at location (349.950um, 400.510um).
   [ERROR PSM-0069] Check connectivity failed on VDD.


With the pairs, the grid script printed the pair centres read from the placed bands, and both checks passed:

::

   ring pair VSS 61.190 um, VDD 64.590 um
   ring pair VDD 736.430 um, VSS 739.830 um
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.
   unconnected supply pins: 0


On the routed database, each strap lies within its band (1.6 um strap over the 1.74 um band, 0.07 um clear on each side) and carries one via4 array along the whole band. The nearest met5 shape of the other net is the pair partner, 1.80 um away (rule 1.6 um). No met5 shape of the other net overlaps a strap, and no via4 under a strap belongs to the other net. Signals were limited to met4, so no signal shares met5 with the straps. The detailed router reported no violation on VDD or VSS.

Two pdngen behaviours set the form of the commands. Straps added as a stripe of the SRAM instance grid came out empty (PDN-0232), because pdngen confines them to an area inset 5.7 to 12.3 um into the macro, inside the bands. In the core grid, a strap within about 3.2 um of an earlier strap of the other net is dropped without a message. The two straps of a pair are therefore one stripe with ``-spacing 1.8``, and the pairs go in ahead of the regular met5 straps. In the other order, three of the four pair straps were lost and VDD failed the check again.

Signal pins
-----------

Pin access completed for all 217 pins with no warning, but the routed result is not clean. Every violation lies on met4 at the west or east macro edge, where the turned macro's met4 data pins are. The met3 control pins on the north and south edges have none.

::

   [INFO DRT-0199]   Number of violations = 102.
   Viol/Layer        met4
   Metal Spacing       68
   NS Metal            34


73 of the 75 connected met4 edge pins have at least one violation (``din0`` 30, ``dout1`` 32, ``wmask0`` 4, ``addr1`` 4, ``addr0`` 2, ``clk1`` 1). The router runs met3 to the macro edge, places a via3 centred on the edge line and jogs met4 onto the corner of the pin, so the met4 overlaps the pin by only 0.15 um (NS Metal) and comes within 0.3 um of the macro's met4 obstruction beside the pin (Metal Spacing). For example, ``din0[28]`` (pin at 462.88 to 463.26 um) is reached by met3 at y = 464.10 and met4 from 464.10 down to 463.07 at x = 141.68. Unrotated, these pins are entered along met4's preferred direction. Turned, their long side runs across it, and the free end of each pin faces the halo.

.. list-table::
   :header-rows: 1

   * - figure
     - block grid unchanged
     - with the met5 pairs (run 1, y = 58.96)
     - pins on met3 tracks (run 2, y = 58.63)
   * - ``check_power_grid`` VDD
     - fails, PSM-0069
     - passes
     - passes
   * - ``check_power_grid`` VSS
     - not reached
     - passes
     - passes
   * - unconnected supply pins
     - 
     - 0
     - 0
   * - via4 cuts per strap on the ring band
     - none
     - 254 (``vccd1``), 258 (``vssd1``), one array each
     - not counted
   * - via4 cuts per strap to core met4 straps
     - 
     - 9 (VDD), 10 (VSS)
     - not counted
   * - nearest other-net met5 to a strap
     - 
     - 1.80 um
     - not counted
   * - DRT violations, iteration 0
     - 
     - 161
     - 126
   * - DRT violations, final
     - 
     - 102 after 64 iterations
     - 73 at iteration 10, 76 at iteration 30 (stopped)
   * - violating pins
     - 
     - 73 of 75 met4 edge pins
     - not counted
   * - pin access warnings
     - 
     - none
     - none


Result and open points
----------------------

The second point holds. The met5 pair on the turned ring bands connects both rings, with a full via4 array on each band, and a regular strap beside a pair gives way to it. The first point does not hold as set up here. The router leaves violations on almost every met4 data pin of a turned macro, and putting those pins on met3 tracks only reduced them. Candidate B should not be built on this basis until a route of the turned macro is clean. The next things to try are a wider halo on the west and east edges with met4 allowed in the non-preferred direction for the last 2 um, and an access point on the pin itself (``detailed_route -via_in_pin_top_layer met4``), each checked in this same test block.

The following were not checked:
- KLayout or Magic DRC of the macro surroundings. Only the detailed router's own check was run.
- Run 2's final count, because it stopped at iteration 30.
- The MXR90 orientation, which was placed to read its pin sides but not routed.
- Timing, antennas and IR drop. The test used the tt library and ideal supplies.
- Macros side by side in a row, and rows facing each other. The grid script refuses bands that do not pair up and pairs closer than 3.2 um, but neither refusal was triggered in a run.

Pin access on the west and east edges
-------------------------------------

The router gives every macro pin planar access points only, on a met4 track or half-track inside the pin:

::

   #macroGenAp            = 273
   #macroValidPlanarAp    = 273
   #macroValidViaAp       = 0


``pin_access`` gave the same counts with ``-via_access_layer met4``, alone or with ``-via_in_pin_bottom_layer met4 -via_in_pin_top_layer met4``, and with ``-via_in_pin_bottom_layer met3 -via_in_pin_top_layer met4``, so these options do not give a macro pin a via access point. With the macro at x = 141.68 um, the routes end on access points 0 or 0.46 um deep in the west-edge pins and 0.24 um deep in the east-edge pins. The LEF leaves a strip 0.62 um deep along both edges free of met4 obstruction, with obstruction fingers from 0.62 to 1.66 um deep, 0.6 um beside each pin. The router reaches an access point with a met4 wire along that strip, in met4's preferred direction. Centred on the edge line (0 um deep), the wire overlaps the pin by 0.15 um (NS Metal). Deeper in, it lies within spacing of the fingers (Metal Spacing). Moving the pins onto met3 tracks (run 2) did not change this.

Three things limit the fix:
- A met4 wire along the strip is never clean. In attempt 1, wires at 0.12 um deep, 0.35 um from the fingers, were still flagged. The likely rule is the 0.4 um spacing to a shape 3 um or wider, since the fingers merge with the macro's main obstruction. A wire far enough from the fingers would be too shallow to overlap the pin enough.
- When met4 is blocked in the strip, the router drops the via3 straight onto the access point. At 0.24 um deep, the M3M4_PR met3 pad (0.38 um long) comes 0.19 um from the met3 obstruction at 0.62 um. A via in the pin is clean only up to 0.13 um deep.
- The macro is 416.54 um wide, 0.24 um more than a multiple of the 0.46 um grid of met4 tracks and half-tracks. The depths of the nearest grid point inside the two edges therefore add up to 0.24 um (or 0.70 um). Both are 0.13 um or less only when each lies between 0.11 and 0.13 um. We took 0.12 um on both edges.

Attempts
~~~~~~~~

Both attempts kept the 2 um halo, the grid script, the stock ``detailed_route`` options and 2 threads. The macro was at x = 141.56 um, so that a met4 half-track lies 0.12 um inside the west edge and a met4 track 0.12 um inside the east edge, and at run 2's y = 58.63 um, which puts the centre of every connected met4 edge pin on a met3 track.

Attempt 1 moved the macro only. The count fell from 139 at iteration 0 to 6 at iterations 8 to 16, then rose again to between 7 and 16, with 16 met4 spacing violations at iteration 38. We stopped it during iteration 39, so it wrote no report. A rerun from the same global route, stopped after iteration 3, matched the log (21: 15 Metal Spacing, 6 Short) and showed the cause. The wires still ran along the strip, now from a via3 just outside the edge. For example, ``dout1[10]`` has met4 at x = 557.98 from y = 473.62 to 474.30, with a marker at (557.48, 474.41) to (557.83, 474.45) against the macro.

Attempt 2 also blocked the strip on met4. Along each west and east edge of a turned macro, the strip from the edge to 0.62 um deep is a met4 routing obstruction, except for a window over every met4 signal pin, reaching 0.3 um past the pin on both sides. A met4 wire can then reach the pin only straight across the edge. The route was clean after iteration 2:

::

   [INFO DRT-0199]   Number of violations = 87.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   DRT VIOLATIONS 0


Of the 75 connected met4 edge pins, 59 are reached by a via3 on the pin's centre line, 0.12 um inside the edge. The other 16 are reached by a met4 stub 0.69 to 3.22 um long, across the edge, ending 0.12 um inside it. Pin access completed for 217 pins with no warning. The obstruction only adds shapes to the router's check, so the clean result also holds against the macro's own shapes. The power grid figures on this routed database are those of run 1 (254 and 258 via4 cuts on the bands, 9 and 10 to the core straps, nearest other-net met5 1.80 um). We repeated attempt 2 from the floorplan, with the obstruction made in the floorplan script right after the macro is placed. It gave the same counts (87, 7, 0), global route overflow 0 and both grid checks passing.

Short trials, each stopped after iteration 3 and counted as neither attempt, located the cause. At run 2's position, blocking the met4 strip alone left 52 met3 spacing violations, all at the vias on the east edge (0.24 um deep). Blocking the strip on met3 as well raised the count to 223, because the router still placed its vias on the access points and shorted them to the met3 obstruction. A full route of the moved macro with the met3 strip also blocked was stopped at iteration 10 with 332.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
     - attempt 1
     - attempt 2
   * - macro origin (um)
     - 141.68, 58.96
     - 141.68, 58.63
     - 141.56, 58.63
     - 141.56, 58.63
   * - met4 edge strip blocked
     - no
     - no
     - no
     - yes
   * - route end depth in the pins, west / east (um)
     - 0 or 0.46 / 0.24
     - 0 or 0.46 / 0.24 or 0.53 (rerun to iteration 3)
     - 0.12, one at 0.58 / 0.12 (rerun to iteration 3)
     - 0.12 / 0.12
   * - DRT violations, iteration 0
     - 161
     - 126
     - 139
     - 87
   * - DRT violations, final
     - 102 after 64 iterations
     - 76 at iteration 30 (stopped)
     - 16 at iteration 38 (stopped), lowest 6
     - 0 after iteration 2
   * - final violations by type
     - met4: 68 Metal Spacing, 34 NS Metal
     - not reported
     - met4: 16 Metal Spacing
     - none
   * - violating met4 edge pins
     - 73 of 75
     - not counted
     - not counted
     - 0 of 75
   * - pin access warnings
     - none
     - none
     - none
     - none
   * - detailed route time
     - 10 min 49 s
     - stopped
     - stopped after about 30 min on a loaded machine
     - 16 s


Result and open points
~~~~~~~~~~~~~~~~~~~~~~

The turned macro routes clean in this test with the macro snapped to the met4 and met3 tracks and the edge strip blocked on met4. The placement rule (west edge 0.12 um west of the met4 track grid, lower edge 0.15 um above the met3 track grid) and the met4 strip obstruction are not in the flow, since candidate B was not kept (record 07). The snap has a tolerance of about 0.01 um either way, so the floorplan script must compute every turned macro's position, never round it.

The following were not checked:
- Whether the met3 snap in y is still needed once the strip is blocked. Attempt 2 kept it.
- A full route with the via-in-pin or via-access options. Only ``pin_access`` was run with them.
- The MXR90 orientation. Its west and east edges mirror R270's, so the same x rule and the same y offset from the met3 tracks should apply, but it was not routed.
- KLayout or Magic DRC of the routed macro surroundings. The obstruction is a router construct, and the macro's real metal beside the pins is known only from its LEF obstruction.
- Timing, antennas and IR drop, as before.
- Several macros in a row and rows facing each other, where the obstruction windows of neighbouring macros were not exercised.

