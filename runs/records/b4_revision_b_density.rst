Revision B's spill into C2 and the placement density (runs B4 to B6)
=====================================================================

Run B4 took revision B through the global route in revision A's frozen floorplan with the
settings that routed revision A in run 42 (b539d34, 4 threads, revision A's grid database
standing in for its final one)::

    make revb-global-route REVA_ODB=build/flow/floorplan/3_grid.odb

The global route kept 3,242 gcells of overflow (run 42: 890 by the router's count), and 29
nets had guides over the middle of a macro (run 42: none). By place, met2 held 1,086
overflowing gcells in row 3's macros and met3 212 in C2. We read the placed and routed
databases of both revisions to find why, then placed revision B twice more with only
``PLACE_DENSITY`` changed (runs B5 and B6, 3 threads each, ``REVB_BUILD=build/revb_s1`` and
``build/revb_s2``).

Cause
-----

The netlist grew by 12,456 um2 (452,155 against 439,699 um2 after scan replacement), and
about 7,000 um2 of that in the units of region 1 in and beside C3:

.. list-table::
   :header-rows: 1

   * - units
     - revision A (um2)
     - revision B (um2)
     - growth (um2)
   * - front ends 0 to 3 (C1)
     - 63,847
     - 67,911
     - +4,064
   * - front ends 4 to 7 (C3)
     - 63,882
     - 68,181
     - +4,299
   * - state stores 0 to 7
     - 23,519
     - 25,714
     - +2,195
   * - estimators, region 0 (C1)
     - 28,904
     - 30,607
     - +1,703
   * - estimators, region 1 (C3)
     - 29,417
     - 30,965
     - +1,548
   * - deskew, merge, slices and front ends 8 to 15
     - 191,518
     - 193,494
     - +1,976

At a target density of 0.76 the 100 um columns of C3 west of x = 1,120 um are already at
68% to 74% in revision A, and the east end holds the stretched register block. C3's placed
area grew by only 1,740 um2 while C2's grew by 5,545 um2 (density 28.8% to 34.2%). C3's own
units placed in C2 went from 1,197 to 4,233 um2, mostly track 4's front end and state store,
track 5's front end and the deskew, and nets with pins on both sides of row 3 went from 177
to 223. Row 3's west strip then used 212 of its 225 tracks and its centre gap 110 of 112.

The largest group of nets over a macro is slice 4's read chain input. The north chain hop
runs from slice 6's OR gates in C4 to slice 4's in C2, about 1,100 um across rows 4 and 3,
and the placement repair puts a buf_4 on each bit at C3's south edge or in C4. Revision A
has the same buffers, and its router takes these nets through the centre gap 15 to 77 um
east of the gates. In revision B track 5's front end and the deskew took C2 beside the gap,
the gap is full, and 11 of the nets run over macro 4 on met2 (``g_slice[4].u_slice/net5314``
and the like). Track 5's lane data nets cross macro 5 the same way.

Runs
----

.. list-table::
   :header-rows: 1

   * - figure
     - run 42 (revision A)
     - B4, density 0.76
     - B5, density 0.80
     - B6, density 0.84
   * - C3's own units placed in C2 (um2)
     - 1,197
     - 4,233
     - 1,456
     - 886
   * - nets across row 3
     - 177
     - 223
     - 186
     - 182
   * - setup WNS / TNS after the tree (ns)
     - -0.001 / -0.001
     - -0.211 / -0.448
     - -0.149 / -0.633
     - -0.445 / -1.601
   * - hold WNS after the tree (ns), hold buffers
     - +0.051, 582
     - +0.052, 573
     - +0.050, 510
     - +0.043, 618
   * - overflow met1 / met2 / met3 / met4 (router)
     - 26 / 662 / 125 / 77
     - 528 / 2,051 / 421 / 242
     - 137 / 1,179 / 231 / 198
     - 232 / 1,133 / 403 / 230
   * - overflow, total
     - 890
     - 3,242
     - 1,745
     - 1,998
   * - nets with guides over a macro
     - 0
     - 29
     - 7
     - 8 (3 clock nets)
   * - setup WNS / TNS on the global route (ns)
     - -2.817 / -548.6
     - -2.762 / -365.7
     - -3.134 / -2,263.2
     - -5.357 / -929.9
   * - hold WNS on the global route (ns)
     - -0.141
     - -0.894
     - -0.904
     - -0.981

At 0.80 C3 keeps its growth, no net of slice 4's read chain crosses its macro, and the
overflow halves. The 7 nets left over macros are single nets between units
(``g_track[15].erasure_out[3]`` to the merge over macro 5, ``event_lag_out[11]`` over macro
4, a slew buffer to slice 4's ``addr1[8]``). At 0.84 the channels reach 75% to 82%, C2's
met3 overflow rises again and three clock nets cross macro 3 and 5, so that setting is not
taken. The congestion pictures of B4 and B5 are ``pictures/congestion_B4_revb.png`` and
``pictures/congestion_B5_revb.png``.

Setup on the global route is set in every run by two broadcast trees that the stage does not
repair while a gcell overflows: the core reset synchronizer's output through ``u_bypass``
(2,907 of B5's 3,109 failing endpoints) and, in B4, the register block's ``legacy`` mode bit
through three buf_12 to the state stores and front ends of tracks 0 to 7. Revision A's run 42
has the same reset tree at -2.817 ns, which the ECO stage repairs on the routed database.

Kept, and what is open
----------------------

Revision B's layout now places at a target density of 0.80 (``REVB_PLACE_DENSITY`` in the
Makefile). Revision A keeps 0.76, so its routed database stands. B5 still has about twice
revision A's overflow and 7 nets over macros, which revision A's detailed route did not have
to clear. Not run: the detailed route, the ECO and sign-off of revision B, revision A at
0.80, and a look at the -0.9 ns hold on revision B's global route (at ss, on slice 2's SRAM
read address and the slices' capture registers), which is in every revision B run.

Run B7: repair rounds on the global route
-----------------------------------------

Revision B went through the global route stage of 42239ab (two repair rounds on the global
route, each routed again from the start; run record 15) at density 0.80, 3 threads
(``make revb-global-route REVA_ODB=build/flow/floorplan/3_grid.odb THREADS=3``), from an
empty build folder:

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - slew / capacitance violations
     - overflow (router's count)
   * - first global route
     - -3.134
     - -2,263.2
     - -0.904
     - 388 / 152
     - 1,745
   * - repair round 1 and its route
     - -1.528
     - -6.1
     - -0.187
     - 124 / 33
     - 2,023
   * - repair round 2 and its route
     - -2.667
     - -2,938.3
     - -0.147
     - 29 / 11
     - 2,035

Round 2's route undid round 1's gain. Its worst path runs from the core reset synchronizer
through the top-level gate ``_50_`` (nor2b_4) into ``place5573`` (buf_12, 0.958 pF) and
``place5538`` (clkbuf_4, 3.064 ns) to ``g_slice[1].u_slice/write_word[10]``; met2 overflow
in row 3's macros grew to 487 gcells. Revision B's reset tree crosses the die through a gate
that revision A does not have, and each new route moves its long nets. Revision B was not
detail-routed.

Run B8 took revision B through 2159ddd's stages (global route, antenna stage, then two repair
rounds with a 0.3 ns setup margin, 3 threads): the antenna stage left 481 of 937 nets over
their ratio with 3,924 diodes, and the rounds read -0.793 ns and then -1.819 ns (TNS
-10.1 ns), hold +0.013 ns, 47 slew and 17 capacitance violations, and 2,469 gcells of
overflow. Revision B's route repair does not hold its result from one route to the next
either.
