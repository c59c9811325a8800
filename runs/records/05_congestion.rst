Congestion past the macro rows
==============================

Run 5's global route on the repaired clock tree had not finished after 40 minutes, so a
shorter global route (``flow/global_route.tcl``, 10 congestion iterations, layer adjustments
0.3, 0.2, 0.1 and 0.1 on met1 to met4, 4 threads) was run on the placed database of run 4,
rebuilt unchanged at commit f747a75. It gives the congestion map without the tree.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            244507        139673           57.12%             4 /  1 / 2215
   met2            251075        175748           70.00%             1 /  8 / 14846
   met3            215641        120872           56.05%             5 /  1 / 1106
   met4            135382         37587           27.76%             1 /  2 / 2052
   Total           846605        473880           55.97%            11 / 12 / 20219

   OVERFLOW BY LAYER AND PLACE
   met2     14843  gcells by place: row 2 macro: 6351, row 3 macro: 5740, row 1 macro: 191, ...

   row  passage            x_um   nets   vertical use
   2    west strip         93.9    217      303 / 315
   2    centre gap         14.0     19       46 / 45
   2    east gap           20.0     29       59 / 68

The passages beside rows 2 and 3 are full, and the router then runs about a thousand wires
straight across the two middle macro rows (the dark red columns in
``pictures/congestion_run5.png``; grey is a macro, red a full gcell).

The cause is the placement, not the plan's buses. Counting the nets whose pins lie both
below and above a macro row gives 131, 233, 223 and 110 nets for rows 1 to 4, against the
plan's ceiling of about 120. The placer had spread the units freely:

.. list-table::
   :header-rows: 1

   * - unit
     - planned channel
     - placed (share of its cell area)
   * - front ends 0, 1, 4, 5
     - C1
     - half or more in the west strip
   * - front end 8
     - C3
     - 77% in C2
   * - front ends 9, 12, 13
     - C3
     - up to two thirds in the west strip
   * - estimator 0
     - C1
     - 41% in C0
   * - estimator 3
     - C3
     - 60% in C4, 35% in the west strip

The strip, planned for the 16 state stores (47,105 um2), held 89,000 um2 of cells at up to
63% density, and each front end outside its channel added its byte lane, window bounds,
read-position bus and events to the wires past a row.

Holding the units in their channels
-----------------------------------

Three ways of keeping each unit in its planned channel were tried on this placement.

- Placement regions (``dbRegion`` with a group per channel) read by the global placer. The
  placer counted the area of every keep-out in the die against each region (GPL-0301,
  "Utilization 175.461 % exceeds 100%" for C2), raised the target density of C1 and C3 to
  0.82 and 0.79 (GPL-0302), and then diverged: after 1,500 iterations the overflow stood at
  0.88 and the wire length at 2.0e7 um, twenty times that of a placement without regions.
  Inclusive and exclusive regions, with and without timing-driven placement, behaved the
  same. The same regions in the detailed placer alone had not legalized after 15 minutes.
- Taller write channels alone (C1 and C3 from about 195 to 220 um, C0, C2 and C4 lower) and
  a target density of 0.66: the placer still put front ends 4, 5, 9, 12 and 13 partly in the
  strip, front end 8 in C2, and split estimators 0 and 3 and the register unit over two
  channels. The nets past rows 1 to 4 were 134, 153, 216 and 322.
- The same with the east 40 um of the strip beside each macro row under placement
  blockage: 155, 191, 254 and 261 nets, with the register unit and estimator 3 still split
  between C3 and C4 (227 nets past row 4).

A fourth attempt, run 6, kept the taller channels and added a stage after global placement
that brought every unit into its channel: a unit placed mostly outside its channel was moved
in whole, its layout kept and squeezed to the channel height, to the emptiest window of the
channel; single cells outside were spread over a 60 um band inside the nearest channel edge;
the placer's repair buffers followed their pins, and the legalizer settled the overlaps.
Spreading the write channels evenly in the placer's order was tried first and dropped, since
it stretched each estimator over 700 to 1,100 um and missed setup by 9 ns before repair.

Run 6 met the plan's assignment (nets past rows 1 to 4: 72, 212, 289 and 133, against 131,
233, 223 and 110 in run 4), but the write channels then held 64% of their area in cells, the
moved units lay far from their partners, and the legalizer packed the overlaps solid. The
global route of its placed database was much worse:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            245434        199893           81.44%            17 /  3 / 31044
   met2            251066        224457           89.40%             2 / 25 / 42182
   met3            215689        160109           74.23%            18 /  2 / 14900
   met4            135382         64835           47.89%             1 / 12 / 11447
   Total           847571        649294           76.61%            38 / 42 / 99573
   [INFO GRT-0018] Total wirelength: 6092589 um

The passages were no longer full (west strip 204 to 210 of 315 tracks used), but C1 and C3
ran out of horizontal capacity and the router again crossed the macros, now in every row
(``pictures/congestion_run6.png``). Setup after the tree also fell to -2.245 ns. Run 6 was
not taken further, and the stage is not in the flow.

Where this leaves the floorplan
-------------------------------

Neither placement routes on met1 to met4 in this outline. With the units where the placer
puts them, the vertical passages beside rows 2 and 3 (about 128 um in all) cannot carry the
wires between C1, C2 and C3; with the units where the plan puts them, the write channels are
too dense and too long-wired. The first whole sign-off run therefore goes on run 4's placement
(run 7), with the route's overflow and markers carried into the final views and listed as
misses. The floorplan (channel heights against passage width, the cross-row wiring of the
front ends and estimators) is the open item for revision A.
