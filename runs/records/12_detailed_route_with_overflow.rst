Detailed route from a global route with overflow (runs 34 to 36)
================================================================

Run 33 (record 11) ended at the global route with 1,873 gcells of overflow on the clock
tree's database. Zero overflow before the detailed route is the flow's rule, and the
floorplan and route stage had been changed for it in runs 18 to 33 (records 08, 10 and 11):
the pin groups, the north pins, C2's height three times, the gaps, the pin step, the density
target, the macro halo twice, the router's iteration count and the rebuilt clock tree. The
overflow fell from 66,736 (run 7) to 1,873 but not to zero. This record reads where the last
1,873 lie, tries two router options on the same database, and takes the route through the
detailed router (run 34) to see whether it converges, against the rule, since the attempts
before it had not reached zero. The router's markers then pointed at the register block, and
runs 35 and 36 test one cause each. The detailed route of run 34 and of run 36 started from
a global route with overflow; the miss stays listed in signoff/pending.

Where the overflow lies
-----------------------

The congestion map of run 33 (``build/flow/reports/congestion_map.tsv``, the usage and
capacity that the global router left in the database) was read gcell by gcell against the
eight macro boxes. The router counts a blockage as usage, so a gcell inside a macro reads
15 of 15 on met2 before any wire, and one wire over it reads 16. By place (the sum of
usage over capacity in the map, 1,852 against the router's 1,873 by edge):

.. list-table::
   :header-rows: 1

   * - place
     - met1
     - met2
     - met3
     - met4
     - all
   * - gcell rows that straddle a macro's top or bottom edge
     - 16
     - 785
     - 30
     - 74
     - 905
   * - inside a macro (wires over it)
     - 92
     - 313
     - 40
     - 122
     - 567
   * - beside a macro's west or east edge
     - 8
     - 37
     - 5
     - 7
     - 57
   * - outside the macros (C2's met3 mostly)
     - 67
     - 58
     - 169
     - 29
     - 323

The straddling rows hold half of it. Each macro's top edge lies 0.8 um above a gcell line
(``MACRO_ROW_OFFSET``), so the gcell row along it has 0.8 um of macro and 6.1 um of channel,
and the router marks all of its met2 and met4 as blocked (15 of 15 and 7 of 7). The data pins
(``din0`` on rows 1 and 3, ``dout1`` on rows 2 and 4, met4, 1.06 um deep) lie in that row, so
every vertical wire to a data pin counts 1 to 3 over. The detailed router reaches these pins
from the channel on met4 in the free 6.1 um. Those inside a macro are wires that the global
router laid over macro rows 2 and 3 near the centre gap (87 and 88 of its 90 vertical tracks
used), which the detailed router must take round.

Router options on run 33's database
-----------------------------------

The clock-repaired database of run 33 (``build/flow/route/2_clock_repaired.odb``) was routed
again by the route stage's commands at 4 threads, with the same adjustments and 10 iterations:

- as in the flow: 1,873, the same figures as run 33, setup -4.904 ns;
- ``-use_cugr`` (the other global router of this OpenROAD build): 69,462 units of wire
  overflow on 34,283 nets, 3,985,778 um of wire, setup -7.754 ns. Not kept;
- ``-grid_origin {0 800}``, so that the top edges fall on gcell lines: the log prints the new
  origin, but every figure came out as with the origin at 0, to the unit. The option has no
  effect on this build.

What fills the passages
-----------------------

The guides of run 33 were read from its database net by net (every net with a met2 or met4
guide across the middle of a row within a passage, named by the units of its pins):

- Row 3's centre gap (51 nets, 88 of 90 vertical tracks at the middle): 19 are the north read
  chain's hop from slice 6 to slice 5 (slice 6's read muxes in C4 at x = 814 to 862 um, whose
  words reach slice 5's muxes in C2 through repair buffers in C3 and C4), 22 join only slices, 12
  only front ends (tracks 5, 13 and 15 with top-level buffers), 12 several kinds of unit. The chain runs 7, 6, 5, 4 (specification,
  inter-unit buses), so its hop from row 4 to row 3 starts at the centre gap's end of C4. Sent
  down the east gap instead (order 6, 7, 5, 4), its 33 wires would meet 63 of 90 tracks used
  there at row 3 and 76 at row 4.
- Row 3's west strip (152 nets): 64 are inside region 1's estimator 0, which the placer spread
  from C3 into the strip beside rows 3 and 4 (y = 1,200 to 1,900 um, 4,506 um2 beside row 3),
  and 34 are track 4's state store with its ports. The strip has room left (207 of 248).
- Row 2's centre gap (50 nets): 26 join only region 0's front ends and top-level buffers,
  16 of them nets that reach tracks 1, 3, 9 and 11 (and 0) through a buffer, as the
  broadcasts from C2 do; 9 join only slices.

Detailed route (run 34)
-----------------------

Run 34 is ``make detail-route`` on run 33's global route database with the router's own
limit of 64 passes and three antenna rounds (``DETAIL_ROUTE_ITERATIONS`` 64,
``ANTENNA_ROUTE_ROUNDS`` 3, 12 threads). Runs B3 and 35 ran beside it at 4 threads from
pass 2 to pass 8. The router's lines (``DRT-0199``, ``DRT-0267``):

.. list-table::
   :header-rows: 1

   * - pass
     - markers
     - elapsed
     - CPU
   * - 0
     - 47,660
     - 14 min 13 s
     - 1 h 44 min
   * - 1
     - 30,459
     - 15 min 17 s
     - 1 h 57 min
   * - 2
     - 29,101
     - 19 min 45 s
     - 2 h 15 min
   * - 3
     - 11,178
     - 24 min 34 s
     - 2 h 29 min
   * - 4
     - 4,617
     - 14 min 8 s
     - 1 h 4 min
   * - 5
     - 2,780
     - 12 min 41 s
     - 39 min
   * - 6
     - 2,179
     - 11 min 52 s
     - 29 min
   * - 7
     - 1,535
     - 9 min 2 s
     - 21 min
   * - 8
     - 1,442
     - 17 min 50 s
     - 31 min

From pass 5 on the router kept 2 to 3 of its 12 threads busy, since the markers lay in a few
places. At 10 to 18 minutes a pass, the 55 passes left would have taken most of a day, so the
run was stopped in pass 9; it wrote no database. Pass 8's marker report
(``route_drc.rpt-8.rpt``) was read against the placed cells of run 33's database, in tiles of
50 um:

- 915 of the 1,442 markers lie within x = 1,150 to 1,350 um and y = 1,600 to 1,800 um, the
  east end of C3, where the register block sits (24,312 um2, 2,732 cells). All of them are
  between the block's own nets: met1 shorts (451) and spacing (299), met2 shorts (85) and
  spacing (67). The nets with the most are the outputs of repair buffers in the block with
  fanouts of 16 to 49 inside 60 x 110 um (``net4675``, ``net4673``, ``net4955``), the decoded
  read address (``read_address[2]``, fanout 35 through a buffer) and the write strobes.
- 263 lie inside a macro's outline, shorts between a net and the SRAM's obstruction (such as
  ``g_track[11].u_fe/net3492`` over macro 3 at 957, 738 um): the global route's wires over
  the macros, which the router did not take round.
- By the density of placed cells in each tile: the 40 tiles at 60 to 70% hold 862 markers,
  while the 141 tiles at 70 to 93%, nearly all front ends and estimators, hold 51. Density
  alone does not explain the markers; they follow the register block's high-fanout select
  and strobe nets.

Pin rows inside the straddling gcells (run 35)
----------------------------------------------

At the bottom edges the straddling gcell holds 1.74 um of macro and the pins' full 1.06 um,
and those rows carried 47 of the overflow; at the top edges it holds 0.8 um, the pins reach
0.26 um into the gcell below, and those rows carried 858. Run 35 tested whether that
difference is the cause: the kept settings with ``MACRO_ROW_OFFSET`` 1.27, so that both
edges' gcells hold 1.27 um of macro and the whole pin (``make global-route
BUILD=build/s_o127 MACRO_ROW_OFFSET=1.27``, 4 threads, the macros 0.47 um higher, everything
placed again):

.. list-table::
   :header-rows: 1

   * - figure
     - run 33 (offset 0.8)
     - run 35 (offset 1.27)
   * - overflow met1 / met2 / met3 / met4, total
     - 199 / 1,194 / 247 / 233, 1,873
     - 394 / 1,467 / 524 / 261, 2,646
   * - top edge rows, bottom edge rows (map)
     - 858, 47
     - 930, 75
   * - inside the macros, outside them (map)
     - 567, 323
     - 975, 622
   * - clk spread at ss, hold buffers
     - 0.230 ns, 596
     - 0.219 ns, 562
   * - setup WNS after the repair that follows the tree (ns)
     - -0.007
     - -0.597
   * - setup WNS on the global route (ns)
     - -4.904
     - -3.889

The top edges kept their share, so the pins' reach into the next gcell is not the cause,
and the offset stays at 0.8 um.

Padding the register block (run 36)
-----------------------------------

Run 36 is the kept settings with two sites of padding beside every cell of the register block
(``PLACE_PADDING_UNITS=u_axil_regs:2``, a setting added for it, empty in the kept settings),
placed again from the netlist, through the tree, the repair and the global route, 4 threads
(``make global-route BUILD=build/s_pad``). The global placer takes no padding of single
cells, so the padding acts from the detailed placement on: 2,758 cells got it at global
placement, 2,472 still had it at detailed placement (the rest were resized or removed by the
repair), 6,186 um2 in all. The legalizer moved cells by 203,245 um in all (3.5 um on average,
225 um at most) and the wire length grew by 7%. The register block's cells stayed in the
same tiles (71% of the densest 50 um tile is still cells), now with a site free on each side.

.. list-table::
   :header-rows: 1

   * - figure
     - run 33
     - run 36
   * - overflow met1 / met2 / met3 / met4, total
     - 199 / 1,194 / 247 / 233, 1,873
     - 139 / 1,139 / 306 / 216, 1,800
   * - top edge rows, inside the macros, outside them (map)
     - 858, 567, 323
     - 868, 487, 339
   * - nets past row 3: west strip, centre gap, east gap
     - 141, 51, 43
     - 141, 51, 42
   * - clk spread at ss, hold buffers
     - 0.230 ns, 596
     - 0.265 ns, 543
   * - setup WNS after the repair that follows the tree (ns)
     - -0.007
     - -0.024
   * - setup WNS / TNS, hold WNS on the global route (ns)
     - -4.904 / -533.4, -0.339
     - -1.423 / -161.7, -0.184

Run 36's global route then went through the detailed router with the pass limit of the
command line set to 6 (``make detail-route BUILD=build/s_pad
PLACE_PADDING_UNITS=u_axil_regs:2 DETAIL_ROUTE_ITERATIONS=6``, 12 threads, alone on the
machine), which the router ran as passes 0 to 6:

.. list-table::
   :header-rows: 1

   * - pass
     - run 34 markers
     - run 36 markers
     - run 36 elapsed
   * - 0
     - 47,660
     - 47,539
     - 16 min 44 s
   * - 1
     - 30,459
     - 29,784
     - 18 min 13 s
   * - 2
     - 29,101
     - 28,228
     - 18 min 21 s
   * - 3
     - 11,178
     - 11,722
     - 28 min 36 s
   * - 4
     - 4,617
     - 5,245
     - 16 min 51 s
   * - 5
     - 2,780
     - 3,066
     - 12 min 36 s
   * - 6
     - 2,179
     - 2,391
     - about 12 min

The stage wrote its database with 2,391 markers (``build/s_pad/reports/route_drc.rpt``),
read as for run 34: 1,611 lie in the register block's tiles (x = 1,150 to 1,350 um, y = 1,600
to 1,800 um) and 1,676 name one of its nets; 228 lie inside the macros; the 39 tiles at 60 to
70% density hold 1,533. Padding the block's cells did not lower the markers at equal passes
(2,391 against run 34's 2,179 after pass 6), and the register block holds two thirds of them
in both runs. The padding is not kept. The block's high-fanout select and strobe nets, not
the spacing of its cells, are the next cause to take on, with the wires over the macros
beside the full centre gaps.
