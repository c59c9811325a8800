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

Not run
-------

- No database of the mended RTL reached the detailed route's end, the ECO or sign-off, so the
  README's layout figures stay those of run 59 and ``signoff/pending`` lists run 59's items.
- The ECO's two rounds (6b67a81) have not run on a routed database.
- In the mended front end, the branch that sets ``break_pending`` on ``drop_word`` without a
  packed byte is reached only in the cycle of a resync, where ``resync_pending`` already
  breaks the fragment; the bench does not reach it (coverage lists it), and it was left in
  the RTL that run 60 laid out.
