Record 18: antenna diodes on the last route, and the ECO round on the routed database
=====================================================================================

Run 52 (record 17) left three classes open: 395 antenna nets, setup -0.389 ns behind one gap
estimator's partial products, and two electrical pins. Its worst setup path ran through
``g_region[1].g_estimator[0].u_gap_est/_1812_``, an ``a21oi_1`` that drove 45.48 fF at a
slew of 1.498 ns (1.257 ns of cell delay); that pin is also the capacitance pin, so one
weak gate on a wire longer than its global route held two classes. Every figure below names
the run or study that made it.

Antenna repair on the global route
----------------------------------

The antenna stage repaired run 51's first route (960 nets over their ratio) with one
iteration and, when its incremental route stopped with GRT-0232, routed the whole design
again (450 nets left). Each round of the route repair routes the whole design again, and
432 nets broke their ratio on the route that the detailed router took (run 51, run 52).
``repair_antennas`` takes ``-allow_congestion``, which lets its incremental route accept the
overflow along the macros' pin edges. Studies on run 51's ``3_repaired_route.odb`` (the
route that run 52 detail-routed; ``ANTENNA_MARGIN`` 30), each timed on the global route at
ss:

.. list-table::
   :header-rows: 1

   * - repair
     - nets over their ratio after
     - setup WNS (ns)
     - hold WNS (ns)
     - slew / capacitance pins
   * - none (the route as it stands)
     - 432
     - -0.152
     - +0.056
     - 0 / 0
   * - 5 iterations, diodes and jumpers, cells free
     - 14
     - -11.393
     - +0.014
     - 273 / 40
   * - 1 iteration, diodes and jumpers, cells free
     - 126
     - -7.471
     - +0.053
     - 73 / 26
   * - 1 iteration, diodes only, cells free
     - 128
     - -7.001
     - +0.020
     - 99 / 24
   * - 1 iteration, diodes only, placed cells locked
     - 47
     - -0.143
     - +0.054
     - 0 / 2
   * - 3 iterations, diodes only, placed cells locked
     - 8
     - -0.137
     - +0.052
     - 2 / 3

With the cells free, the repair's legalizer placed all 48,756 cells again, and the
incremental route took the nets of moved cells round the congestion: in the one-iteration
study ``g_slice[2].u_slice/_322_``, two pins 10 um apart, carried 0.228 pF of wire. With every
placed cell locked only the diodes are legalized, and only the nets that got one are routed
again. The repair's own legalizer put diodes inside the tie cells' padding (DPL-0033 in
``check_placement``), so the diodes alone are legalized once more with it.

The route repair now ends with this repair, three iterations (``ROUTE_ANTENNA_ITERATIONS``,
9f4a447).

ECO round on run 52's routed database (run 53)
----------------------------------------------

Every detailed route of an ECO round is a new route of the whole design from the guides
(record 16), as long as the first route. The round was rewritten so that all its work comes
ahead of one route: sizing, slew and capacitance repair, hold buffers and antenna diodes
judged on the routed wires (e46aa36). ``make final ROUTE_THREADS=14`` on branch r53 (run
52's content with the ECO changes), from run 52's routed database (the same content keys up
to the detailed route). Three attempts stopped and were fixed in turn:

- ``global_route -end_incremental`` stopped with GRT-0116 on the overflow along the macros'
  pin edges, after the repair had taken setup from -0.388 to +0.079 ns by sizing 9 cells
  (71a2598: ``-allow_congestion``).
- ``check_placement`` failed with DPL-0033: diodes inside the tie cells' padding (88a961d:
  the diodes are legalized again, other cells locked).
- The router stopped in its second pass with DRT-1231 on
  ``g_region[1].g_estimator[0].u_gap_est/_2656_/C`` (a pin without an access point) of a
  cell that the round had not touched, with the old wires in place (6130b46: every signal
  wire is taken out, the guides are kept).

The fourth attempt (6130b46) ran through. Its figures, from the round's own extraction with
the kit's rules (maximum rules at ss, minimum at ff):

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 52's route)
     - after the round
   * - setup WNS / TNS at ss (ns)
     - -0.388 / -1.756
     - -0.241 / -0.677
   * - hold WNS at ff (ns)
     - -0.004
     - +0.036
   * - slew / capacitance pins
     - 1 / 0
     - 47 / 0
   * - antenna nets
     - 395
     - 130
   * - router markers (``check_drc``)
     - 61
     - 61

The round added 28 cells (2 hold buffers among them), resized or moved 7 and opened 79
nets, and added 2,690 diodes for the 393 nets over their ratio (783 pins with the margin).
The router reached zero markers after 44 passes (44,424 / 34,514 / 31,283 / 12,104 / 5,297
... markers), in about 1 hour 50 minutes at 14 threads while run 54's route shared the
cores. The round left 47 slew pins where it had found one, so ``eco.tcl`` dropped it and
the routed database went through unchanged; its database was deleted with it, so the 47
pins could not be read. Since a4a839a the round adds its diodes before the resizer, so that
their load is timed, repairs slew and capacitance with the route repair's margins (30% and
20%), keeps a dropped round's database and reports each state's slew and capacitance pins.

Run 54: the current commit from the repair, with diodes on the last route
--------------------------------------------------------------------------

``make route-repair`` at 9f4a447 and ``make final ROUTE_THREADS=14`` at a4a839a (the same
content keys up to the route repair), 4 threads, from run 51's stages up to the global
placement. 6cdcf37's change to the fanout trees comes into the repair stage's key, so the
run starts there. Every figure up to the route repair's second round repeated run 51's
exactly: the first route kept 982 gcells of overflow and read setup -1.634 ns (TNS -111.075
ns) and hold -0.012 ns, the antenna stage took the nets from 960 to 450, and the rounds read
-0.195 and -0.152 ns (hold +0.004 and +0.056 ns) with 1,178 gcells after the second. So
6cdcf37 leaves revision A's trees as they were.

The antenna repair on the last route found 432 nets over their ratio (828 with the margin),
and took them to 22 in three iterations with 4,020 diodes (2,682, 894 and 444; the study at
one thread had needed 3,176 for 8 nets, so the incremental route depends on the thread
count). The route then read setup -0.139 ns (TNS -0.363 ns) and hold +0.053 ns.

The detailed route ran at 14 threads, beside run 53's and run 56's rounds. Its markers fell
from 43,867 after the first pass to 131 after 19 and to 2 (two shorts on met1) after 33, and
stayed at 2 through pass 52; from pass 53 the router works on the stubborn tiles alone, one
pass took over 16 minutes on one thread, and the route had not ended when this record was
last written. Run 54 has no sign-off run.

Run 56: the ECO round with margins on run 52's route
-----------------------------------------------------

``make final ROUTE_THREADS=14`` at ffc64dc on branch r53 (a4a839a's ECO round on run 52's
content), from run 52's routed database. The round found the same figures as run 53's, added
2,686 diodes for the 395 nets, and then, with the margins, repaired 172 slew and 5
capacitance pins (119 cells resized, 33 buffers in 60 nets), setup by sizing and 30 hold
buffers: 2,749 cells added, 128 resized or moved and 1,261 nets opened. Its detailed route
had started when this record was written; it has no figures after the route yet.

What is left
------------

- Antenna: the diodes on the last route leave 22 nets on the global route (run 54); the
  detailed route's own count, and the ECO round's count on the routed wires, are not yet
  known for that route.
- Setup and electrical: the ECO round reaches them by sizing (run 53: -0.388 to +0.079 ns
  before its route, -0.241 ns after it), but its whole new route moves them again; run 56
  is the first round with slew and capacitance margins.
