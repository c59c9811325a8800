Record 20: the route without diodes on its last global route, and an ECO round that keeps the wires
=================================================================================================

Runs 57 and 58 (record 19) put diodes on the last global route, and their detailed routes
stalled. Run 59 goes back to run 52's route and moves the remaining work into the ECO
round on the routed wires. Every figure below names the run or study that made it.

Run 59: the route repair without antenna repair on its last route
-----------------------------------------------------------------

1f46253 sets ``ROUTE_ANTENNA_JUMPERS`` and ``ROUTE_ANTENNA_ITERATIONS`` to 0. ``make
detail-route`` at 1f46253, 4 threads and the router at 12, from run 58's stages up to the
antenna stage (the same content keys). The route repair repeated run 57's rounds exactly:
setup -0.152 ns (TNS -0.404 ns), hold +0.056 ns, 432 antenna nets on the last route.

The detailed route then repeated run 52's (run 51's at 10 threads, run 52's at 14) pass for
pass at 12 threads, and reached zero markers after 33 passes in about 80 minutes::

    49,520 32,993 30,412 10,744 4,530 2,340 1,241 972 781 570 155 81 59 52 52 51 51 51
    32 29 29 14 12 12 12 12 12 3 3 1 1 1 0

So the route's passes do not depend on the router's thread count, and the diodes that
runs 57 and 58 placed on the last global route are what slowed their routes: without them
no pass took over 4 minutes.

The ECO round with diodes (run 59, first ECO attempt)
-----------------------------------------------------

``make final`` at 22a4ca3: one round with ``ECO_ROUTE_KEEP_WIRES`` 1 (64541bd, d2e7b9d),
so that the round's route keeps the wires of the nets whose pins and cells did not change.
Its figures before the round were run 52's: setup -0.388 ns (TNS -1.756 ns) at ss, hold
-0.004 ns at ff, 1 slew pin, 395 antenna nets (the round's own extraction). The round added
2,686 diodes for the 395 nets, repaired slew, capacitance, setup and hold (2,749 cells
added, 128 resized or moved) and opened 1,261 nets. The router's markers after each pass::

    22,471 5,522 4,513 2,288 1,515 1,186 933 874 820 638 438

Pass 0 left half the markers of a whole new route (run 53's round: 44,424), so keeping the
wires worked as intended, but the passes grew from 2 to 8 minutes, and from pass 9 one
thread worked alone at each pass's end (load average 1.0 over 13 minutes of pass 11). The
round was stopped there, 57 minutes into its route, since at that rate it could not end in
time for a sign-off run in the same session. Its database was not written.

21ba638 turns the round's diodes off (``ECO_ANTENNA_REPAIR`` 0): the round repairs timing,
slew and capacitance only, and the antenna nets stay open.

The ECO round without diodes, with slew and capacitance margins (run 59, second attempt)
----------------------------------------------------------------------------------------

``make final`` at 21ba638 from the same routed database. With the route repair's margins
(30% on slew, 20% on capacitance) ``repair_design`` found 172 slew and 5 capacitance pins
where the round's own extraction found 1 and 0, resized 119 cells and put 33 buffers into
60 nets. Setup was repaired by sizing (12 cells, 2 pin swaps) and hold with 30 buffers: 63
cells added, 128 resized or moved, 533 nets opened. The router's markers after each pass::

    9,647 1,987 1,535 653 436 251 161 113 113 112 82 82 29 29 5 5 0

The route ended with zero markers after 17 passes, each of 1 to 3.5 minutes, in about 30
minutes: with the other wires kept and no diodes, the round's route cost a fifth of a whole
route. But the round's extraction after it read setup -11.830 ns (TNS -258.8 ns), 187 slew
and 22 capacitance pins and 417 antenna nets, so ``eco.tcl`` dropped it and the routed
database went on unchanged. The worst slews (19.3 ns) were on nets behind the new buffers:
a ``clkbuf_1`` (``wire9642``) at x 973 um, y 1,627 um in C3 drove ``net9638`` to two
``buf_4`` and an ``o21ai_0`` at x 698 to 764 um, one of them across row 3 in C2 at y 1,145
um; ``wire9652`` in C1 drove a pin at y 1,115 um across row 2 the same way. The resizer had
sized these nets on wire-load estimates (``EST-0027``: the changed nets have no parasitics
after ``read_spef``), so the margins made it buffer long nets that the routed database had
already buffered, with the weakest buffer. 922c895 repairs only the pins over their limits.

The ECO round without margins (run 59)
--------------------------------------

``make final`` at 922c895 from the same routed database. ``repair_design`` found the 1 slew
and 1 capacitance pin, setup was repaired by sizing (9 cells up, 4 pin swaps; -0.388 to
+0.079 ns on the routed wires with the new cells' nets on wire-load estimates) and hold with
2 buffers: 28 cells added, 7 resized or moved, 79 nets opened. The router's markers::

    756 420 326 247 178 149 149 141 141 141 113 113 105 75 75 70 70 70 11 11 11 0

Zero markers after 22 passes in about 27 minutes, most passes with one thread working
alone in the dense west end of C3, where the resized cells sit. The round's extraction
then read:

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 52's route)
     - after the round
   * - setup WNS / TNS at ss (ns)
     - -0.388 / -1.756
     - -0.277 / -0.576
   * - hold WNS at ff (ns)
     - -0.004
     - +0.047
   * - slew / capacitance pins
     - 1 / 0
     - 1 / 0 (``g_track[1].u_fe/_0968_/A``, 1.584 ns of 1.5)
   * - antenna nets
     - 395
     - 401
   * - router markers (the round's ``check_drc``, li1 spacing inside cells' pins)
     - 61
     - 61

The round left 6 more antenna nets than it found, so ``eco.tcl`` dropped it, and the
routed database went on to the final views unchanged, as run 52's had. Its worst setup path
(``round_1_dropped.odb`` with the round's SPEF at ss) runs from
``g_region[1].g_estimator[0].u_gap_est/input_elapsed[4]`` to ``product_2[16]``: 11.2 ns of
cells after a clock arrival of 5.2 ns, with an ``xor3_1`` of 1.005 ns and an ``xnor3_1`` of
1.084 ns in the partial products. The sizing had reached +0.079 ns, and the reroute of the
resized cells' nets in the crowded corner took 0.36 ns of it back. A round that keeps the
other wires cannot gain more than the sizing leaves after the reroute, and this estimator's
partial products are about 11 ns of logic at ss, so the slack class is held by the
estimator's logic depth in the west end of C3, not by the route alone.

Sign-off run (run 59)
---------------------

``make -k power-sources signoff-command own-checks SIGNOFF_RECORD=--record`` at 922c895, on
the final database that carries run 52's route (the ECO round dropped), 12 minutes:

::

    OPEN  electrical   15 of 19 items passed, 90 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst g_track[1].u_fe/_0968_/A 1.583 ns (at most 1.5)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst g_region[1].g_estimator[0].u_gap_est/_1812_/Y 45.48 fF (at most 44.87)
    OPEN  antenna      0 of 1 items passed, 90 s
            fail nets: 395 nets break an antenna rule: bound_lower[2] on met2 at place5602/A (ratio 1210.66, at most 400.00), ...
    OPEN  slack        35 of 36 items passed, 96 s
            fail setup/func/ss_100C_1v60: -0.38911 ns (at least 0), g_region[1].g_estimator[0].u_gap_est/input_frequency[0]$_SDFF_PN0_/Q to g_region[1].g_estimator[0].u_gap_est/product_0[19]$_SDFF_PN0_/D; 13 of 19302 endpoints miss, by 1.807 ns in all
    SIGNOFF OPEN koror_tsm (not signed off): 26 passed; open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

(The shift-mode lines of the electrical class, the same two pins, and the pending rows'
text after each line are left out.)

Every figure that it wrote to ``runs/signoff.csv`` equals run 52's (setup -0.38911 ns, hold
+0.018779 ns, 40,344 timed endpoints, power 126.71 mW, wire length 2.661e+06 um), so the
flow from an empty build (runs 57 to 59) rebuilds run 52's database exactly. The clocks
class now passes (its stale pending row is gone). The own checks pass on the final netlist:
four-state reset, scan shift through all 16 chains (9,232 flops, chains of 74 to 611), the
floorplan check and the clock report at ss and ff, and each of their faults is seen to fail.

Of the 395 antenna nets, the worst layer of 259 is met3, of 65 met2, of 43 met4 and of 28
met1, and 234 are more than twice over their ratio (read from sign-off's antenna report).

Study: the ECO round with diodes at no ratio margin
---------------------------------------------------

``flow/eco.tcl`` at 922c895 run outside make on run 59's routed database, with
``ECO_ANTENNA_REPAIR`` 1 and ``ANTENNA_MARGIN`` 0 (30), into a scratch folder, router at 12
threads. The round added 1,309 diodes (2,686 at the margin of 30), resized or moved 13 cells
and opened 487 nets. The router's markers::

    10,255 2,223 1,857 926 740 566 473 450 343 316 243 174 105 49 49 49 3 3 3 2 2 0

Zero markers after 22 passes in about 40 minutes, the later passes 2 to 3 minutes with one
thread working alone. So half the diodes let the route end where 2,686 had stalled it. The
round's extraction then read:

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 52's route)
     - after the round
   * - setup WNS / TNS at ss (ns)
     - -0.388 / -1.756
     - -2.497 / -23.347
   * - hold WNS at ff (ns)
     - -0.004
     - +0.052
   * - slew / capacitance pins
     - 1 / 0
     - 46 / 3
   * - antenna nets
     - 395
     - 66

so ``eco.tcl`` dropped it. The worst slew, 3.31 ns, is on the net of
``g_region[1].g_estimator[0].u_gap_est/_1812_/Y``, the ``a21oi_1`` that already held run
52's capacitance pin, now with diodes on it; 33 of the 49 slew and capacitance lines in the
round's report are diode pins. The resizer ran after the diodes went in, but the nets that
got them had lost their extracted parasitics and were sized on wire-load estimates
(``EST-0027``), so it did not see their routed load. The study is not kept in the flow; it
shows that the antenna class can be taken from 395 to 66 nets with a route that ends, and
that the diodes' nets need sizing on their routed wires (a second repair after the route, or
an estimate from the guides) before such a round can be kept.

What is left
------------

- Antenna: every repair that adds diodes to the design after run 52's route repair (on the
  last global route, runs 57 and 58; on the routed wires, run 59's first ECO attempt) has
  stalled the detailed router in the crowded channel ends, and a round without diodes
  leaves the antenna nets as they are or a few more. At no ratio margin the round's 1,309
  diodes routed clean and left 66 nets, but their weak drivers broke slew and setup (the
  study above). Diodes need room where the channels are fullest, and their nets need sizing
  on routed wires; a lower placement density alone does not give the room (the study
  above).
- Setup: the estimator in the west end of C3 (``g_region[1].g_estimator[0]``) misses by
  0.28 to 0.39 ns whichever route it gets; its partial products are 11 ns of logic at ss.
- Electrical: one slew pin, ``g_track[1].u_fe/_0968_/A``, 1.584 ns of 1.5, which the round
  repaired by sizing before its route but which the route brought back.

Study: a lower placement density
--------------------------------

Cell area in 20 um squares is 70% at the median in C1 and C3 after detailed placement, with
58 squares of C1 and 32 of C3 over 90%. A study placed at ``PLACE_DENSITY`` 0.70 (0.76)
and took both through the global route at 3 threads (``build/s_d70`` and ``build/s_d76``;
the 0.76 case repeated run 57's 4-thread figures exactly):

.. list-table::
   :header-rows: 1

   * - figure
     - 0.76 (kept)
     - 0.70
   * - squares over 90%, C1 / C3
     - 58 / 32
     - 24 / 14
   * - median / 99th percentile of the squares, C1
     - 70% / 103%
     - 66% / 98%
   * - cell area in C2 / C4 (um2)
     - 30,302 / 12,387
     - 37,715 / 14,989
   * - placed setup WNS / TNS (ns)
     - -0.184 / -0.545
     - -0.178 / -0.206
   * - first route overflow, met1 / met2 / met3 / met4 (gcells)
     - 31 / 745 / 110 / 96 (982)
     - 635 / 1,396 / 443 / 334 (2,808)
   * - first route setup WNS / TNS (ns)
     - -1.634 / -111.1
     - -4.099 / -611.2
   * - first route hold WNS (ns)
     - -0.012
     - -0.241
   * - wire length (um)
     - 3,470,099
     - 3,669,489

The lower target eased the fullest squares, but the cells it pushed out went to C2 and C4,
across the macro rows from the units that they serve, and the first route overflowed three
times as much. As with the partial blockages of record 19, taking cells out of C1 and C3
without a place for them that their nets can reach makes the route worse. The density is
not changed.
