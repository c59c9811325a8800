Floorplan candidates at global route
====================================

The plan's revision after the first route asks for two designed macro arrangements, built on
the same netlist in the frozen outline and judged at global route, each also at revision B's
area. We built them on the netlist of the revised track map (commit 7639d02: macro m holds
tracks m and m + 8, the estimator buses and read words chained within each region), whose
cell area after scan replacement is 463,139 um2, 42.23% of the free area.

- A: two columns of four unrotated macros as before, rows 1 and 3 mirrored. The channel
  heights hold each channel's units at revision B's area, the east gap is 30 um, the west
  strip beside each macro row is a partial blockage, and C0 plus C1 stay under 295.7 um so
  that the die centre lies in C2. Region 0's pins (tracks 0 to 3 and 8 to 11) face C1 and
  region 1's face C3.
- B: three columns of macros turned to R270 (port 0's data edge west, port 1's east),
  holding 3, 2 and 3 macros, the middle slot free at the die centre. Region 0 holds row 1 and
  the west macro of row 2, region 1 row 3 and the east macro of row 2, and the read chains end
  at macros 3 and 4 next to the slot. Passages of 99.8, 47.1, 67.4 and 30.1 um share the
  width by their contents, and channels of 32.6, 51.3, 64.9 and 59.5 um the height. The grid
  lays a met5 pair on the turned rings' met4 bands at every macro row edge, one stripe per
  pair ahead of the regular straps, and ``check_power_grid`` passes on both nets.

Each run is ``make study`` (4 threads, two runs side by side): the flow's own placement
stages, then ``flow/study_route.tcl`` on the placed database without a clock tree, with the
global route stage's layer adjustments (0.3, 0.2, 0.1 and 0.1 on met1 to met4) and 10
congestion iterations. ``flow/report_study.py`` writes the figures below from the router's
report, its guides and gcell map, and the placement reports; ``flow/report_units.py`` and
``flow/report_crossings.py`` give each unit's area by region and the units that the nets
past each macro row connect. Revision B's area is stood in for by placement padding
(``STUDY_AREA=revb``) on the units that it grows: 38,605 um2 was assigned on 18,048 cells of
the state stores 0 to 7, front ends 0 to 7, slices 0 to 7 and the merge. The global placer
takes no padding of single instances, so the padding acts from the detailed placement on,
and the buffer moves of placement and repair removed some padded cells: 35,926 um2 on 16,892
cells was in place at the detailed placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - run
     - overflow met1 / met2 / met3 / met4, total (gcells)
     - worst passage past a row (vertical use at the row's middle)
     - worst channel past a column (horizontal use at the column's middle)
     - placed density, fullest region
     - placed setup at ss, WNS / TNS (ns)
   * - 8, A
     - 2,669 / 17,446 / 796 / 2,007, 22,918
     - west strip, row 4: 227 nets, 271 / 270; centre gap 104%
     - C2: 127 nets, 215 / 213
     - 46.0%; C1 and C3 55.6% and 55.8%
     - -0.094 / -0.182
   * - 9, A at revision B's area
     - 2,618 / 17,510 / 784 / 2,038, 22,950
     - west strip, row 4: 226 nets, 272 / 270; centre gap 104%
     - C2: 124 nets, 214 / 213
     - 49.2% with padding; C1 and C3 58.9%
     - -0.094 / -0.182
   * - 10, B
     - 16,244 / 15,904 / 2,373 / 1,645, 36,166
     - passage 1, row 3: 160 nets, 189 / 157
     - H2 at column 1: 211 nets, 311 / 305
     - 46.2%; west strip of row 3 65.2%
     - +0.129 / 0
   * - 11, B at revision B's area
     - 15,683 / 16,164 / 2,698 / 1,765, 36,310
     - passage 1, row 3: 160 nets, 188 / 157
     - H2 at column 1: 213 nets, 314 / 305
     - 49.5% with padding; west strip of row 3 73.8%
     - +0.126 / 0
   * - 12, A, second design
     - 1,185 / 22,459 / 498 / 2,805, 26,947
     - west strip, row 3: 191 nets, 261 / 248
     - C2: 159 nets, 264 / 274
     - 46.1%; C1 and C3 57.5% and 57.8%
     - -0.167 / -0.167
   * - 13, A, second design, at revision B's area
     - 1,225 / 22,538 / 539 / 3,031, 27,333
     - west strip, row 3: 192 nets, 261 / 248
     - C2: 159 nets, 262 / 274
     - 49.4% with padding; C3 61.0%
     - -0.197 / -0.197

The whole report of each run, with the overflow by layer and place, the nets and tracks past
every macro row and column, and the track use and placed density of every region, is in
``runs/studies``. Hold at ff was +0.123 to +0.126 ns in all six. Timing read on the guides (setup -5.9 ns in
A, -10.1 ns in B, ideal clocks) follows the detours around full gcells and is not a result.

The router's reports of runs 8 and 10:

::

   run 8 (A)
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            246748        134244           54.41%             5 /  2 / 2669
   met2            254436        187044           73.51%             1 /  8 / 17446
   met3            218057        105198           48.24%             4 /  1 / 796
   met4            137054         42467           30.99%             0 /  2 / 2007
   Total           856295        468953           54.77%            10 / 13 / 22918

   run 10 (B)
   met1            238822        137243           57.47%             5 /  1 / 16244
   met2            256266        186070           72.61%             1 /  7 / 15904
   met3            214924         68557           31.90%             4 /  1 / 2373
   met4            139871         56999           40.75%             1 /  5 / 1645
   Total           849883        448869           52.82%            11 / 14 / 36166

Neither arrangement routes. The padding changed little in either, because the global
placement, which sets where the units lie, is the same at both areas.

Candidate A
-----------

In A, 15,113 of the 16,341 met2 gcells over capacity lie over the macros of rows 2 to 4
(``pictures/congestion_A.png``): the passages are full and the router crosses the macros.
The nets past the middle of rows 1 to 4 were 380, 297, 444 and 541, and ``report_crossings.py``
shows what they connect:

::

   row 4: 541 nets
     132  g_region.g_estimator.u_gap_est
      95  g_track.u_state_store
      82  u_axil_regs
      77  g_slice.u_slice
   row 1: 380 nets
     117  g_track.u_state_store
      71  g_region.g_estimator.u_gap_est

Most are nets within one unit that the placer laid across a macro row:

- Each region's 608 channel pins took 827 um of the west edge, two met3 tracks apiece, more
  than a write channel and half of each row beside it. The ends of both spans lay across the
  middles of rows 1 to 4, and the state store of the track there straddled the row.
- Region 1's first estimator lay only 26% in C3 and 45% in the west strip beside rows 2 to 4
  (the partial blockage there allows 45%), the rest in C2 and C4. Its multiplier was also
  the worst placed path (-0.094 ns, ``input_frequency[0]`` to ``product_0[14]``).
- The registers sat 88% in C3, so the AXI4-Lite wires from the north pins crossed row 4.
- C2, 45.8 um tall, used 99% of its horizontal tracks, and the 14 um centre gap up to 111%
  of its vertical ones.

Candidate B
-----------

B's overflow is half as large again as A's, and 13,477 of its 14,059 met1 gcells over
capacity lie over the macros (``pictures/congestion_B.png``): wires cross the macros of the
west column and of row 3 sideways. 1,184 nets passed the middle of row 2 and 1,241 that of
column 2, where A had 297 past its row 2. Beside rows 1 and 3, passages 1 and 2 used 97 to
120% of their vertical tracks, and channels H1 and H2 88 and 93% of their horizontal ones.
The turned rows are 683 um tall, so the front ends, whose place the passages should hold,
were spread
over passages, channels and the slot: front end 1 lay 44% in the slot, front end 8 over H1,
the slot and passage 2, and the estimators' nets alone made 401 of the nets past row 2. A
passage wide enough for its front ends would take the width of a macro column. A short route
of one turned macro on the kit also left 102 violations on 73 of its 75 met4 edge pins, so the
turned pins are not yet known to route clean.

One more design of A
--------------------

Since A's overflow comes from units laid across macro rows and from two narrow places, and
B's from its shape, the one further attempt is A, changed at each cause (commit bfd8e85):

- Channel pins take every met3 track (``PIN_TRACK_STEP_WEST`` = 1), 413 um a region centred
  on its write channel, clear of every row's middle.
- The strip beside the rows is held to 25% instead of 45%.
- C2 and C4 grow to 59.6 and 49.9 um, C1 and C3 shrink to 225.2 um, and the centre gap grows
  to 20 um (the strip to 77.9 um).

It came out worse: 26,947 and 27,333 gcells of overflow (runs 12 and 13,
``pictures/congestion_A2.png``). The estimators left the strip and the merge lay 99% in C2,
but C2 still used 98% of its horizontal tracks, and the state stores did not follow their
pins. With the strip beside the rows held to 25%, the placer had no room for them there and
put them in the nearest free area: state store 0 lay 85% in C0, spread from y = 23 to 480 um
while its pins lie at 376 to 428 um, and state stores 4 and 5 lay three quarters in C2, below
row 3, with their pins beside row 3. The nets of state stores past rows 1 and 3 rose from
117 and 72 to 164 and 169, and the strip, 6 um narrower, had 248 vertical tracks where it
had 270. The registers stayed 85% in C3 although C4 was
49.9 um tall. The placed setup miss also grew to -0.167 ns, on the same estimator, which now
lay 42% in C3 and 41% in C4.

Choice
------

None of the arrangements routes, so the choice is between their overflows. Candidate A as
first designed (runs 8 and 9) has the least at both areas, 22,918 and 22,950 gcells against
36,166 and 36,310 for B and 26,947 and 27,333 for A's second design. B has the better placed
timing (+0.129 ns against -0.094 ns), but A's miss is one estimator's multiplier, spread by
the placer over C2 to C4 and the strip, while B's overflow comes from its shape and its turned pins are
not yet shown to route. We keep A with the settings of runs 8 and 9 (commit 43cd3d8):
``FLOORPLAN`` = A, west strip 83.88 um with a 45% partial blockage beside each macro row,
centre gap 14 um, east gap 30 um, channels 31.70, 238.96, 45.76, 238.96 and 36.06 um,
channel pins two met3 tracks apart, region 0's centred on C1 and region 1's on C3. The
floorplan check holds these. Rebuilt at commit 1d414cf in the default build folder at 8
threads, the placement came out as run 8's (setup -0.094 ns, TNS -0.182 ns), and
``make check-floorplan``, ``make check-floorplan-fault``, ``make power-sources`` (feed points
unchanged) and ``make early`` (``SIGNOFF PARTIAL``, placement, constrained, exceptions and
sdc pass) all ran as they must.

A does not route either. Its own measurements point at the next work: the units that the
placer lays across a macro row (an estimator, the state stores at the ends of a pin span,
the registers), whose own nets make 179 to 309 of the nets past rows 1, 3 and 4, and C2's
horizontal tracks. A channel height or a density cap alone moved the units somewhere
else (run 12, and run 6 of record 05 with the units forced), so the next step is to hold the
estimators and the registers in their channels as whole units, and the state stores beside
their pins, by placement regions that the global placer accepts, or else in the RTL by fewer
and narrower estimator pipelines.

What failed or was not checked
------------------------------

- The padding for revision B acts only from the detailed placement on, and 35,926 of the
  38,605 um2 assigned was left after repair's buffer moves. The global placement of both areas
  is the same, so the revision B runs test the legalized density, not where the units go.
- No detailed route was run. B's turned macro pins are known from a short route on the kit to
  leave violations on the met4 edge pins.
- The clock tree was not built, so hold buffers and the tree's wiring (three times the
  overflow in run 7) are not in these figures.
- Timing on the guides is read only as a sign of detours.
- The first B trial, built before the track map was merged, and the placements on the old
  netlist are not recorded as runs. They had the pins of the new map and the units of the
  old one.
- Only one further attempt was made, on A. B was not redesigned.

Checks on a bad input
---------------------

Each new measuring script was run once on a bad input and stopped with an error:

.. list-table::
   :header-rows: 1

   * - script
     - bad input
     - message
   * - ``report_study.py``
     - the detailed placement log as the route log
     - ``no final congestion report``
   * - ``report_channels.py``, ``report_units.py``
     - a plan without its regions
     - ``lists no regions``
   * - ``report_crossings.py``
     - a guide file that does not exist
     - ``missing build/fault_study/missing.guide``
   * - ``study_route.tcl``
     - a database that does not exist
     - ``[ERROR ORD-0007] ... does not exist``
   * - ``padding.tcl``
     - a unit name with a typing fault
     - ``padding unit g_track[0].u_state_stor has no cells``
   * - ``floorplan.py``
     - a die 11.48 um lower
     - ``core 1494.08 x 2246.72 um differs from the frozen core 1494.08 x 2257.60 um``
   * - ``check_floorplan.py``
     - a B database built with earlier channel heights; run 8 with macro 2 mirrored
     - ``FAIL channels 40.80, 62.18, 64.90, 40.42 um, planned 32 52 66 58.3`` and 12 pins of
       region 1 beside macro 3; ``FAIL macro 2 ... orientation MX, planned R0``
   * - ``grid.tcl``
     - B with the ring pairs as two separate straps
     - ``[ERROR PSM-0069] Check connectivity failed on VDD``

An unplaced database given to ``study_route.tcl`` did not fail within 10 minutes of pin
access and was stopped.

The congestion pictures in ``runs/pictures`` (``congestion_A.png``, ``_A_revb``, ``_B``,
``_B_revb``, ``_A2``, ``_A2_revb``) are written by ``flow/picture.py congestion`` in ``make
study``: green is free, yellow half full, red full, dark red beyond, grey a macro.
