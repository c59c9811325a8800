Record 21: four data-path mends and a new layout of both revisions
===================================================================

Four faults of the front end and the deskew unit lost or misplaced data, or broke a table
rule, on input that the channel rules allow. Each was found at the ports, mended at its
cause in both revisions, and given a bench case that fails before the mend and passes after
it. The RTL change takes both revisions through a new layout (run 60 and run B12). Every
figure below names the run that made it.

The faults and the mends
------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend (b2b4b90)
   * - a second ``ch_dropout`` before the resync restarted the gap timer, so the next
       fragment landed short (tape byte 220 at offset 210)
     - ``gap_elapsed`` was loaded with 1 at every ``lane_dropout``, and the serial frequency
       link was timed from it
     - the timer loads only at the first dropout; a 5-bit countdown (``serial_left``), which
       every dropout restarts, times the link, so the estimate still uses the last saved
       frequency
   * - a track lagged out at a half's completion that came back into the window inside that
       half held its word for the whole drain, dropped 328 bytes of the next set, and wrote
       the old word into the half after its clear
     - the holding register kept every word of a frozen half, without telling a word of the
       set that has just completed from one of the next set
     - ``late[h]`` is set at the freeze for a track that has not passed the half; its words
       of that half are discarded (no write, no drop event) until its position and words
       have left the half
   * - a second leading track one free cycle after a lead-out stalled every slice for 16 more
       cycles, and six healthy tracks dropped a word
     - ``stall_count`` restarted after any single free cycle, while a slice needs one for
       each of its two tracks
     - the count saturates and restarts only after two free cycles in a row; a stall before
       then is led out at once
   * - a resync without dropout 2 to 6 cycles after a resync was no break while an early byte
       waited for the estimate, so the bytes after it continued that byte's fragment
     - ``break_pending`` was one flag, and the queued byte consumed it
     - a resync marks the next byte that arrives (``resync_pending``, ``queue_break``), and
       the marks travel through the early queue

Revision B carries the same code in ``eco/revb.patch`` (its registers on ``unit_reset_n``,
its halves from position bit 10 in the legacy format). The specification's sections
"Positions across a dropout", "Fragment tables", "Window check and stall", "Drain
interlock" and "Restore and gap estimate" state the corrected rules.

Bench
-----

The bench's runs may now name several cases (``+test=overflow,queued_resync``), so the four
new cases join existing runs and the count stays at twelve. The model takes the corrected
rules. On the RTL before the mends (f8e72d8), with the new model and cases::

    fail run/test=workload: ... ERROR edge 9570: word 4100 lane 3 sent good as be, expected erased (byte 00)
    fail run/test=r2_backpressure,late_track: ... 331 errors, after: ERROR edge 6503: word 2051 lane 0 flagged erased, expected 4a
    fail run/test=overflow,queued_resync: ... ERROR edge 657: read of 10 gave 00000000 under mask 00000002, expected 00000002
    fail run/test=deskew,successive_stalls: ... 24 errors, after: ERROR edge 4589: word 1304 lane 0 flagged erased, expected 05
    fail run/test=resync_all,repeated_dropout: ... 298 errors, after: ERROR edge 4179: word 836 lane 2 sent good as 86, expected erased (byte 00)

The workload run's repeated dropout already showed the first fault once the model counted
from the first dropout. With the mends every run passes. In ``successive_stalls`` track 9
comes back 41 bytes ahead and one cycle off the common byte phase, since with every track in
phase no word is handed 17 cycles after another track's; the old RTL then stalled 2142 to
2157, was free at 2158 and stalled again 2159 to 2174, and the mended RTL leads track 9 out
at 2159. In revision B the same four cases and ``legacy_repeated_dropout`` and
``legacy_late_track`` fail on the old RTL and pass on the new one. ``legacy_successive_stalls``
passes on both: a legacy slice serves one track, so one free cycle empties every waiting
word, and the case stays as a regression case.

The mutants check at the mends drew a survivor in the new logic (``frozen[1]`` stuck at 0 in
the late flag's set term); ``late_track`` was extended to a late track in half 1 as well, and
the check at fb22ede catches it (29 of 30, 19 of 20; the two older survivors remain, with
their reasons in the testbench note).

Run 60: the mended RTL through the route repair
-----------------------------------------------

``make route`` at b2b4b90 from an empty build, 4 threads and the router at 12, with every
setting of run 59. Synthesis gave 42,620 cells (447,402 um2 after scan replacement, 7,703
um2 more than run 59). Placement and the tree were as good as before, but the route repair
ended far from run 57's:

.. list-table::
   :header-rows: 1

   * - step
     - run 57 (RTL before the mends)
     - run 60
   * - setup / hold after the tree (ns)
     - (run 51) -0.039 / +0.049
     - -0.228 / +0.051
   * - first route: overflow, setup (ns)
     - (run 51) 982, -1.634
     - 1,448, -2.604
   * - after repair round 2: overflow, setup / hold (ns)
     - 1,178, -0.152 / +0.056
     - 2,247, -3.076 / -0.200
   * - detailed route markers after passes 0 to 6
     - 49,520 32,993 30,412 10,744 4,530 2,340 1,241
     - 65,822 49,036 46,322 28,548 19,875 17,603 16,172

The route was stopped after pass 7 (about 75 minutes, run B12's route beside it): at that
rate it would not have ended within the router's 52 passes in a working day. The worst setup
path on the repaired route runs from ``g_region[0].g_estimator[0]``'s ``input_frequency[4]``
to ``product_1[19]``, 12.9 ns of logic at ss through ``xor2_1``, ``mux2i_1`` and ``a21oi_1``
cells, one of them driving 44 fF at a slew of 1.45 ns. Run 60's placement put that
estimator's cells over 93 x 258 um (10th to 90th percentile) and region 1's estimator 0 over
45 x 500 um, 41% of it in the west strips.

Revision B (run B12, af8888c, in run 60's grid database) ended its route repair at -1.045 ns
and 2,055 gcells of overflow, and its route held 58,893 markers after 2 passes when it was
stopped with run 60's.

Studies: why the mended RTL routes worse
----------------------------------------

Each study is ``make study`` (placement, then a global route without the tree and with the
route stage's layer adjustments), 4 threads.

.. list-table::
   :header-rows: 1

   * - study
     - overflow (gcells)
     - row 3 west strip: nets, fullest gcell row
     - region 1's estimator 0 in the strips
   * - RTL before the mends (f8e72d8), density 0.76
     - 765
     - 136, 215 / 225
     - 29%
   * - run 60 (b2b4b90), density 0.76
     - 933
     - 161, 235 / 225
     - 41%
   * - b2b4b90, ``A_STRIP_DENSITY`` 0.35
     - 1,642
     - not read
     - 25%
   * - b2b4b90, ``PLACE_DENSITY`` 0.80
     - 757
     - 124, 218 / 225
     - 26%

The mends add 7,700 um2, mostly in the front ends in the channels' crowded west ends, and the
placer at 0.76 spread the estimators further into the strip beside row 3, whose vertical
tracks carry the channel inputs. A lower strip density pushed the state stores out of the
strips instead, and doubled the overflow. At 0.80 the channels hold the estimators, the
strip keeps no overflow, and the study route matches the RTL before the mends, so dbf3d7c
sets ``PLACE_DENSITY`` to 0.80 (revision B already places at 0.80).

Run 61: density 0.80 through the route repair
---------------------------------------------

``make final`` at dbf3d7c, from the 0.80 study's placement, 4 threads and the router at 12.
The first route was better than run 60's, but the repair rounds again added overflow and
gave back part of the setup they gained:

.. list-table::
   :header-rows: 1

   * - step
     - run 60 (0.76)
     - run 61 (0.80)
   * - first route: overflow, setup / hold (ns)
     - 1,448, -2.604 / -0.838
     - 1,108, -2.142 / -0.017
   * - after repair round 1: overflow, setup (ns)
     - 1,942, -1.859
     - 1,628, -1.105
   * - after repair round 2: overflow, setup / hold (ns)
     - 2,247, -3.076 / -0.200
     - 1,674, -1.276 / +0.045
   * - detailed route markers after passes 0 and 1
     - 65,822, 49,036
     - 66,424, 48,610

The antenna stage took the first route's 941 nets over their ratio to 509. The detailed
route had finished two passes, as slowly as run 60's, when the machine was shut down, and
the build was lost with it.

Run 62: run 61 again from an empty build, and the diodes on the first route
---------------------------------------------------------------------------

``make final`` at ccc78ed from an empty build on a new machine, 4 threads. Every stage up to
the route repair repeated run 61 exactly: placed setup -0.260 ns and hold +0.105 ns, -0.373
and +0.045 ns after the tree, the first route at 1,108 gcells and -2.142 ns, and the repair
rounds at 1,628 and 1,674 gcells, -1.105 and -1.276 ns (TNS -6.746 and -13.35 ns), with 31
slew and 7 capacitance pins left. It was stopped as its detailed route began.

Its antenna stage shows where the first route's gain went. The one diode iteration on the
first route found 941 nets and inserted 5,413 diodes (44,359 cells to 49,772), the
incremental route stopped with GRT-0232, and the new route from the start overflowed 1,426
gcells and read setup -2.851 ns (TNS -348.0 ns) for 1,108 and -2.142 ns. The repair rounds
started from there, and their new routes left 506 antenna nets. The same stage with no
diodes (``ANTENNA_GLOBAL_ITERATIONS`` 0), run on a copy of run 62's build from the first
route, 4 threads:

.. list-table::
   :header-rows: 1

   * - after
     - run 62 (one diode iteration)
     - no diodes on the first route
   * - repair round 1: overflow, setup WNS / TNS (ns)
     - 1,628, -1.105 / -6.746
     - 1,321, -1.302 / -6.131
   * - repair round 2: overflow, setup WNS / TNS, hold (ns)
     - 1,674, -1.276 / -13.35, +0.045
     - 1,427, -1.007 / -4.835, +0.047
   * - slew and capacitance pins, antenna nets on the last route
     - 31 and 7, 506
     - 5 and 2, 882
   * - design area with the macros (um2)
     - 2,828,786
     - 2,815,807

The diodes on the first route therefore cost 247 gcells of overflow and 0.27 ns of setup
at the end of the repair, and mended about 380 of the 880 antenna nets that the last route
holds without them. The antennas are left to the ECO's diode round on the routed wires,
where run 59's test at no margin routed 1,309 diodes clean (record 20), and the study's
databases are run 63's route repair.

Runs 63 and B13: the detailed routes without the first route's diodes
---------------------------------------------------------------------

Run 63 is run 62's build from the study's route repair on (e3d8e52: no diodes on the first
route, the router at 8 threads), ``make final``. Run B13 is revision B at e3d8e52 in run 62's
grid database, its router at 7 threads beside run 63's, from its placement on. Revision B's
route repair also gained from leaving the diodes out:

.. list-table::
   :header-rows: 1

   * - step
     - run B12 (one diode iteration)
     - run B13 (no diodes)
   * - after the tree: setup / hold (ns)
     - -0.236 / +0.050
     - -0.236 / +0.050
   * - first route: overflow, setup (ns)
     - 1,314, -3.094
     - 1,314, -3.094
   * - after repair round 2: overflow, setup WNS / TNS, hold (ns)
     - 2,055, -1.045 / -71.6, +0.052
     - 1,577, -0.730 / -9.618, +0.024
   * - slew and capacitance pins, antenna nets on the last route
     - not read
     - 14 and 2, 909

Router markers after each pass:

.. list-table::
   :header-rows: 1

   * - run
     - passes 0 to 7
     - passes 8 to 15
   * - run 52 (RTL before the mends)
     - 49,520 32,993 30,412 10,744 4,530 2,340 1,241, not read
     - zero markers after pass 33
   * - run 61
     - 66,424 48,610, then lost
     -
   * - run 63
     - 58,685 39,363 36,683 18,190 10,568 7,062 5,356 4,461
     - 3,977 3,122 1,720 1,222 988 898 863 828
   * - run B13
     - 61,903 44,431 41,587 21,260 13,174 9,721 7,954 7,332
     - 6,538 5,605, then stopped

Run 63's passes took 10 to 17 minutes each, and from pass 8 on the router kept two to three
of its eight threads busy. Its report after pass 8 (3,977 markers) places 1,904 of them in
the west ends of the write channels, within 100 um of the core's west edge: 980 in C1 (y 493
to 646 um), 683 of them on nets of ``g_region[0].g_estimator[0]``, and 924 in C3 (y 1,712 to
1,827 um), 681 of them on nets of ``g_region[1].g_estimator[0]``; most of the others name the
state stores of tracks 8 to 10 and 5 to 7 beside them. Nearly all are met1 and met2 shorts
and spacing faults. After pass 16 (759 markers) 435 of them still lie there, 203 in C1 and
232 in C3. On the placed database the cells within 300 um of the west edge fill 60% to 95%
of each 25 um square, and after the repair rounds 80% to 110%, where C1 and C3 hold 57% and
65% on average: the placer packs the estimator 0 of each region and its state stores against
the channel pins at the west edge up to the density target, and the repair buffers fill the
rest. The estimators' spill into the strips at 0.76 and this packing at 0.80 are two sides
of one cause, too many cells that want the channels' west ends.

Run 63's route held 1,636 markers after pass 17 (759 after pass 16) and was still running when
the work stopped; run
B13's was stopped after pass 9, so that the studies below had the cores. Neither reached the
end of its route, so neither was signed off.

Studies: the channels' west ends
--------------------------------

Both on run 62's grid database, 4 threads, judged by ``make study``.

- A fence. The state stores (3,248 cells, 47,004 um2) were put in an exclusive region over
  the west strips, so that no other cell could take them, first as the four strips, then
  as one box along the west edge from row 1 to row 4. In both forms the global placer took
  the region as the same 65.88 x 2,193.84 um box, counted 103,059 um2 of its 144,530 um2 as
  fixed, and stopped with GPL-0301 (113% utilization); where that fixed area lies was not
  read. With the strips' partial blockages kept, it ran on at a density of -2.89 and its
  wire length grew without end, and it was stopped. The fence was left out of the flow.
- The placer's routability mode (``PLACE_ROUTABILITY`` 1), at 0.80 and at 0.76. It inflated
  the cells by 16.7% and 8.6%, and the study routes overflowed 1,499 and 1,496 gcells, twice
  the 757 of the same placement without it; at 0.76 region 1's estimator 0 lay 39% in the
  strips beside rows 3 and 4, and the vertical tracks past row 3's strip were 108% full.
  Placed setup was -0.079 ns at 0.76 (-0.260 ns without the mode at 0.80). The mode stays
  off, as run 17 found on an earlier floorplan (record 08).
- Partial blockages over the west ends of C1 and C3, added to a copy of run 62's grid
  database by hand (not through ``floorplan.py``) before ``make study``: at most 60% of the
  area over the first 130 um east of the core's edge, or at most 50% over the first 230 um.

  .. list-table::
     :header-rows: 1

     * - study
       - overflow (gcells)
       - placed setup (ns)
       - estimator 0 in the strips, regions 0 and 1
       - cells in the first 130 um of C1 and C3
     * - none (``PLACE_DENSITY`` 0.80, the study above)
       - 757
       - -0.260 (run 62)
       - not read, 26%
       - 60% to 95% of each 25 um square
     * - 60% over 130 um
       - 872, none over a macro
       - -0.050
       - 14%, 38%
       - 40% to 70%; 70% to 107% from 130 to 300 um
     * - 50% over 230 um
       - 3,736
       - -0.083
       - 17%, 34% (and 17% of region 1's in C2)
       - not read

  The 60% cap halves the packing where run 63's markers lie, moves it 130 um east, and
  sends the estimators into the strips again; whether the router gains from it is a question
  for a detailed route, which was not run. The 50% cap pushes too much out. Neither is in the
  flow.

Not run
-------

- No database of the mended RTL reached the detailed route's end, the ECO or sign-off, so the
  README's layout figures stay those of run 59 and ``signoff/pending`` lists run 59's items.
  At run 63's rate a route of this placement takes longer than a working session, and the
  next layout needs fewer cells in the channels' west ends first.
- The ECO's two rounds (6b67a81) have not run on a routed database.
- In the mended front end, the branch that sets ``break_pending`` on ``drop_word`` without a
  packed byte is reached only in the cycle of a resync, where ``resync_pending`` already
  breaks the fragment; the bench does not reach it (coverage lists it), and it was left in
  the RTL that run 60 laid out.
