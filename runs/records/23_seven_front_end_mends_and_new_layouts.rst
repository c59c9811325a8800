Record 23: three more front-end mends, and new layouts of both revisions with all seven
=========================================================================================

Three more faults of ``tsm_track_fe`` were found at the ports with input that the channel
rules allow. Each is mended at its cause in both revisions and has a bench case that fails
before the mend and passes after it. With the four mends of record 21 the RTL then went
through a new layout of revision A (run 66) and of revision B (runs B16 and B17), and
through sign-off runs. Every figure below names the run or commit that made it.

The faults and the mends
------------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend (5e57783)
   * - a track lagged out at a half's completion, whose dropout estimate took it from half h
       of one data set to half h of the data set after next, discarded all its words of the
       new set (436 bytes of set 2 sent erased)
     - ``late[h]`` was cleared only when the position and the words had left the half, which
       such a jump never does
     - ``late[h]`` is also cleared once the window's upper bound lies in half h again: a word
       there inside the window then belongs to a later data set
   * - a second ``ch_dropout`` 65,535 cycles or more after the first started the gap timer
       again from 0, so the next fragment landed short (byte 8 for byte 11)
     - the timer was enabled at every ``lane_dropout`` and counted ``gap_elapsed + 1`` without
       the saturation test
     - a dropout enables the timer only outside a dropout; inside one the saturating count
       goes on
   * - a ``ch_resync`` without dropout in the cycles in which the early queue is emptied
       wrote a word twice (a second table entry, then ``table_full``) or dropped one
       (``bytes_dropped``)
     - ``must_hand`` forced the packer's hand-off at every ``lane_resync``, also while queued
       bytes were placed, although the break of a resync already travels with the next byte
     - a resync alone hands no word on; the next byte, which carries the break, does

Revision B carries the same mends in ``eco/revb.patch`` (76bf7d8), its late flag reading bit
10 of the upper bound in the legacy format. The specification's "Positions across a
dropout", "Packing and writing" and "Drain interlock" state the corrected rules.

Bench
-----

Three cases, ``late_return``, ``saturated_timer`` (75,309 cycles; the bench's arrays now hold
131,072 cycles) and ``emptying_resync``, join existing runs, which stay at twelve. The model
follows the new rules: a resync alone defers the hand-off to the next byte, and the 16 earlier
cases came out byte for byte the same. On the RTL before the mends each new case fails, and
on the RTL with one mend taken back only its own case fails (Verilator builds of the bench,
``+test=`` each case)::

    before the mends:    late_return      ERROR edge 9892: word 4419 lane 1 flagged erased, expected 3e
                         saturated_timer  ERROR edge 73199: word 34 lane 0 sent good as ff, expected erased (byte 00)
                         emptying_resync  ERROR edge 657: read of 10 gave 00000002 under mask 00000012, expected 00000000
    without the late mend:   late_return fails, the other two pass
    without the timer mend:  saturated_timer fails, the other two pass
    without the hand mend:   emptying_resync fails, the other two pass

Revision B has the same three cases and two legacy ones, ``legacy_late_return`` (a 6,744-cycle
dropout from byte 1,000 of set 0 back into half 0 of set 2) and ``legacy_saturated_timer``;
all five fail on revision B before the mends and pass after. A legacy resync only ends a
dropout, so ``emptying_resync`` has no legacy counterpart.

The mutants check at 76bf7d8 left ``!frozen_previous[h]`` inverted in track 11's late flag
alive: the flag then also rises for a track whose next data set reaches a half that is still
frozen. The model had marked every word handed into a frozen half uncertain; the holding
register keeps the first such word and writes it after the clear, and since d19d672 the model
checks that word. ``r2_backpressure`` then catches the mutant at track 11's first byte of set
2. At 2521b92 the check catches 29 of 30 mutants over all modules and 19 of 20 in control
logic in revision A, and 28 of 30 and 19 of 20 in revision B; every survivor is listed with
its reason in the testbench note.

The front end's proof (``tb/formal/track_fe.sby``) now runs each property as a task of its
own. On the mended RTL the queue property is proved in seconds and the record property in 1
hour 52 minutes of ``abc pdr`` (about a minute before the mends); k-induction with ``smtbmc
yices`` to depth 40 left the record property undecided. Both fail on their bad inputs (queue
at step 107, record at step 23). On revision B's front end with the mends both properties are
proved, the record property in 4 minutes 42 seconds.

Run 66: revision A
------------------

``make final`` at 5e57783 from an empty stage set (the build's stamps were of run 64), 4
threads and the router at 8, every setting of run 64 (``DETAIL_ROUTE_ITERATIONS`` 16,
``ECO_ROUNDS`` 0).

.. list-table::
   :header-rows: 1

   * - step
     - run 66
     - runs 62 to 64 (the four mends alone)
   * - scan netlist
     - 42,612 cells, 447,597 um2
     - 42,620 cells, 447,402 um2
   * - placed: setup WNS / TNS, hold (ns)
     - -0.109 / -0.205, +0.101
     - -0.260, +0.105
   * - after the tree and its repair: setup / hold (ns)
     - -0.473 / +0.050
     - -0.373 / +0.045
   * - first route: overflow, setup WNS / TNS (ns)
     - 1,074, -1.276 / -62.8
     - 1,108, -2.142
   * - after repair rounds 1 and 2: overflow
     - 1,125 and 1,204
     - 1,321 and 1,427
   * - after round 2: setup WNS / TNS, hold (ns), slew and capacitance pins
     - -0.104 / -0.190, +0.064, 4 and 3
     - -1.007 / -4.835, +0.047, 5 and 2
   * - detailed route markers, passes 0 to 16
     - 55,113 38,468 36,571 16,094 7,136 3,866 2,437 1,861 1,597 1,370 713 430 321 299 263
       247 204, in 1 hour 58 minutes
     - 58,685 39,363 36,683 18,190 10,568 7,062 5,356 4,461 3,977 3,122 1,720 1,222 988 898
       863 828 759, in about 3 hours 10 minutes

The repair rounds took setup from -1.276 to -0.104 ns where run 63's had stopped at -1.007,
and the route left a quarter of run 64's markers. The congestion after the repair rounds is
``runs/pictures/congestion_run66.png``.

``make -k power-sources signoff-command own-checks SIGNOFF_RECORD=--record`` with the
pending rows of run 64, on run 66's final database, about 17 minutes for the sign-off
command::

    SIGNOFF FAIL koror_tsm (not signed off): 22 passed; failed: routing, drc, lvs; open:
    antenna, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

routing, drc and lvs failed on new items and on rows of run 64 that no longer fail. A pending
row for each failing item of run 66 replaced run 64's, and ``make signoff-command
SIGNOFF_RECORD=--record`` on the same database read every figure again (below), with::

    SIGNOFF OPEN koror_tsm (not signed off): 22 passed; open: routing, antenna, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - run 66
     - run 64
   * - routing
     - 193 faults (106 met1 and 19 met2 shorts, 67 spacing faults, 1 mcon spacing), 48 shorts
       between nets; 119 faults lie within 100 um of the core's west edge (63 in C1, 56 in
       C3) and 65 in C1 at x 700 to 850 um, beside the centre gap
     - 704 faults, 180 shorts
   * - drc (the kit's deck)
     - 61 (42 m1.2, 16 m2.2, 2 m1.1, 1 ct.2)
     - 205
   * - lvs
     - 25 shorted nets
     - 58 shorted nets and two wires touching a macro's inner met1
   * - antenna
     - 816 nets over their ratio
     - 817
   * - setup at ss, func
     - -0.737 ns, 14 endpoints, TNS -3.29 ns: ``u_core_reset_sync/stage_4`` to
       ``g_track[8].u_fe/break_pending``, 7.1 ns from the synchronizer through the core
       reset's fanout tree into C1 and 4.5 ns of the front end's logic; then
       ``g_region[1].g_estimator[0]``'s
       partial products at -0.531 ns
     - -1.339 ns, 20 endpoints, on ``g_region[0].g_estimator[0]``'s partial products
   * - electrical at ss
     - 9 slew pins (worst ``g_slice[2].u_slice/_404_/B1``, 2.164 ns), 2 capacitance pins
     - 12 and 5
   * - clocks
     - 20 clock pins over 150 ps at tt (worst ``g_track[0].u_fe/lead``, 207 ps). Every front
       end's lead register, clocked early by ``CLOCK_EARLY_NS`` (useful skew), hangs on an upper tree net
       (``clkbuf_3_*`` nets of ``clkbuf_16`` cells, or ``clock_pad_*`` nets of ``clkbuf_2``
       cells; the worst on ``clock_pad_246`` with 4 loads), read from the final database;
       the other pins over the limit were not listed
     - 3 pins, 248 ps
   * - hold, worst corner
     - +0.041 ns at ff
     - +0.040 ns at ff
   * - static IR drop, power
     - 0.157% (2.8 mV), 127.4 mW
     - 0.167%, 127.7 mW

The other 22 classes pass, among them equiv, rtl, gatesim, bench, coverage, mutants,
parasitics, corners, sdc and exceptions. The project's own checks on the final netlist pass:
four-state reset, scan shift through all 16 chains, the floorplan check and the clock report
at both corners (``clk`` skew 1.182 ns at ss and 0.424 ns at ff with the lead registers'
useful skew, the port registers within 0.270 ns of their mean), and each fault case fails as
it should.

Run 67, a copy of run 66's build from its route repair with ``DETAIL_ROUTE_ITERATIONS`` 32,
repeated run 66's passes exactly to pass 8 (1,597 markers) beside the other runs and was
stopped at 19:02, since its passes beyond 16 would not have ended in time for a sign-off run
within the working session.

Run 68: one ECO round on run 66's routed database
--------------------------------------------------

``make final ECO_ROUNDS=1 ECO_DIODE_ROUNDS=0`` on a copy of run 66's build from its detailed
route, the rounds at 8 threads: one round of repair on the extracted routed wires, no diodes,
then a route that keeps the wires of every net it does not change. The round read setup
-0.735 ns (TNS -3.264 ns), hold +0.042 ns, 9 slew and 2 capacitance pins and 257 router
markers, sized 21 cells up and swapped 3 pins to setup +0.113 ns, mended 5 slew pins with 3
resized cells and added 1 hold buffer; legalizing moved 26 cells, one by 90.8 um, and left 77
nets to route. Its route then went from 1,674 markers after pass 0 to 502 after pass 8,
about twice the 257 it started from, and was stopped in pass 9 so that revision B's route had
the cores; a round that leaves more markers than it found is dropped, so the round would not
have been kept at that count. On the round's own extraction, before its route, sizing alone
took run 66's setup miss to +0.113 ns; a round that keeps it needs a route that does not
grow, and so cells that stay put (the round's detailed placement moved one by 90.8 um).

Study: stretching each region's estimator 0 east
------------------------------------------------

``make study`` of 5e57783's netlist, 4 threads, with ``PLACE_STRETCH_UNITS`` adding
``g_region[0].g_estimator[0].u_gap_est:2.0`` and ``g_region[1].g_estimator[0].u_gap_est:2.0``
to the register block's entry, the mechanism that spread the register block into C3's empty
east end (record 13). The stretch moved 1,609 and 1,292 of the estimators' cells, from x = 57
and 54 um to at most 417 and 424 um, and detailed placement legalized them among the cells
already there:

.. list-table::
   :header-rows: 1

   * - study
     - overflow
     - placed setup WNS / TNS (ns)
   * - none (the same netlist)
     - 816
     - -0.109 / -0.205
   * - both estimators 0 stretched by 2.0
     - 2,289 (C1 holds 163, 165, 231 and 70 gcells on met1 to met4)
     - -2.036 / -19.9

The channels' west ends are full from the edge to about x = 1,100 um, so the stretched cells
displace others rather than find room, and both wires and timing get worse. It is not kept.

Runs B16 and B17: revision B
----------------------------

Run B16 is ``make revb-final`` at 76bf7d8 in run 66's grid database, every setting of run B15
(density 0.80). Its placement spilled region 1 across row 3 again, as run B4's had (record
B4): ``g_region[1].g_estimator[0]`` lay 30% in row 3's west strip, and the route overflowed
over the macros of rows 2 and 3.

.. list-table::
   :header-rows: 1

   * - step
     - run B16 (0.80)
     - run B17 (0.84)
     - run B13 (the four mends, 0.80)
   * - placed: setup WNS / TNS (ns)
     - -0.390 / -1.835
     - -0.175 / -1.700
     - not read
   * - after the tree and its repair: setup / hold (ns)
     - -0.475 / +0.042
     - -0.615 / +0.044
     - -0.236 / +0.050
   * - first route: overflow, setup WNS (ns)
     - 2,790, -8.177
     - 1,668, -2.168
     - 1,314, -3.094
   * - after repair rounds 1 and 2: overflow
     - 4,368 and 5,506
     - 1,968 and 3,840
     - not read and 1,577
   * - after round 2: setup WNS / TNS, hold (ns)
     - -1.887 / -46.9, -0.022
     - -3.403 / -51.1, +0.010
     - -0.730 / -9.618, +0.024

B16's route was stopped during pass 0. Study routes of B16's netlist at three densities (``make
study`` in revision B's frozen outline, 4 threads):

.. list-table::
   :header-rows: 1

   * - density
     - overflow, of which met2 over a macro
     - region 1's estimator 0 in C3
     - row 3's west strip: nets, fullest gcell row
     - placed setup WNS / TNS (ns)
   * - 0.80
     - 1,727, 217
     - 65%
     - 171, 236 / 225
     - -0.390 / -1.835
   * - 0.82
     - 1,031, 36
     - 77%
     - 136, 229 / 225
     - -0.104 / -0.317
   * - 0.84
     - 1,029, 7
     - 94%
     - 110, 209 / 225
     - -0.175 / -1.700

2bdd3c1 sets revision B's density to 0.84 and its route to pass 6, and run B17 is ``make
revb-final`` at 2bdd3c1. Its first route was better than B16's, but its second repair round
doubled the overflow (1,968 to 3,840 gcells, most of the new gcells in C1 and C3, where the
round's buffers went) and took setup from -1.790 to -3.403 ns. The route then started from
106,820 markers after pass 0 (B13: 61,903) and left 51,107 after pass 6 (95,125 89,971
69,720 59,555 54,127 after passes 1 to 5), in 3 hours 11 minutes, 18 to 45 minutes a pass
beside revision A's runs; the routed database went unchanged to the final views and the GDS.

``make -k revb-signoff-command check-revb check-revb-fault revb-own-checks
SIGNOFF_RECORD=--record`` at 1eb5cb9 on run B17's final database, with run B15's pending rows,
about 13 minutes for the sign-off command::

    SIGNOFF FAIL koror_tsm_revb (not signed off): 23 passed; failed: routing, drc, slack,
    electrical; open: antenna, lvs, clocks; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - run B17
     - run B15 (the four mends, route stopped after pass 3)
   * - routing
     - 18,726 faults (6,093 met1, 2,774 met2, 486 met3 and 132 met4 shorts, 9,041 spacing,
       197 cut faults, 3 holes), 15,621 shorts between nets
     - 15,346 faults
   * - drc (the kit's deck)
     - 7,663
     - 4,969
   * - lvs
     - 403 shorted nets; 24 wires touch a macro's inner met1 at its edge
     - 705 shorted nets
   * - antenna
     - 904 nets
     - 854
   * - setup at ss, func
     - -6.183 ns, 90 endpoints, on ``g_region[1].g_estimator[0]``'s partial products
     - -1.427 ns, 210 endpoints
   * - hold
     - -0.114 ns at tt (64 endpoints), -0.106 ns at ff (93), -0.057 ns at ss (5), from
       ``ch_state`` inputs to the state stores
     - -0.013 ns at ff (7)
   * - electrical at ss
     - 166 slew and 42 capacitance pins (worst ``g_track[3].u_fe/place6071/A``, 3.177 ns)
     - 23 slew or capacitance pins
   * - clocks
     - 7 clock pins over 150 ps at tt (worst ``g_track[5].u_fe/lead``, 315 ps)
     - 4 pins
   * - static IR drop, power
     - 0.179% (3.2 mV), 128.8 mW
     - pass

The other 23 classes pass, frozen among them (outline, pins and pin order against run 66's
final database). ``make check-revb`` passes (41.87% of revision A's free area against 48%),
its fault case fails as it should, and the four-state reset, scan shift and clock report
pass on run B17's final netlist. ``signoff/pending`` now names each failing item of run B17
in place of run B15's rows, and ``make revb-signoff-command SIGNOFF_RECORD=--record`` at
a42ebbf on the same database then read every figure again, with::

    SIGNOFF OPEN koror_tsm_revb (not signed off): 23 passed; open: routing, antenna, drc, lvs,
    slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

CI
--

``bash .ci/run`` with an empty ``HOME`` in a fresh clone at 3f14978 (the three mends, the new
cases and run 66's pending rows): 3 passed, 0 failed, in about 15 minutes beside run B17's
route. ``signoff run --early`` on run 66's placed database with run 66's pending rows passes.
