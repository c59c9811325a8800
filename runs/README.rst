Koror-TSM runs
==============

Each row is one flow run. Setup is at ss_100C_1v60 and hold at ff_n40C_1v95, in func mode,
with 0.36 and 0.05 ns of uncertainty and 5% on-chip variation. Until the clock tree exists the
clocks are ideal and the parasitics are estimated from placement. Cell area is the standard-cell
area after scan replacement, the basis of utilization. Records of the runs that decided
something are in records/, the floorplan study reports of runs 8 to 13 in studies/, and
``signoff.csv`` holds the figures of sign-off runs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - 1
     - 28e1e97
     - detailed placement
     - +0.932
     - 0
     - +0.108
     - not routed
     - not routed
     - 494,654
     - 02
   * - 2
     - 247a84a
     - detailed placement
     - +0.049
     - 0
     - +0.125
     - not routed
     - not routed
     - 445,803
     - 02
   * - 3
     - f23440a
     - detailed placement
     - -0.425
     - -1.955
     - +0.125
     - not routed
     - not routed
     - 457,473
     - 03
   * - 4
     - e8d1e84
     - detailed placement
     - +0.551
     - 0
     - +0.125
     - not routed
     - not routed
     - 482,344
     - 03
   * - 5
     - e8d1e84
     - clock tree and repair
     - +0.127
     - 0
     - +0.129
     - 20,219 on run 4's placed database, without the tree
     - not routed
     - 482,344
     - 04, 05
   * - 6
     - 54ca133 with units held in their channels (not kept)
     - clock tree and repair
     - -2.245
     - -112.908
     - +0.086
     - 99,573 on its placed database, without the tree
     - not routed
     - 482,344
     - 05
   * - 7
     - 5e5fe60 (RTL of e8d1e84)
     - GDS
     - +0.127 after the tree
     - 0 after the tree
     - +0.129 after the tree
     - 66,736
     - 306,654 router violations
     - 482,344
     - 05, 06
   * - 8
     - 43cd3d8, candidate A
     - global route without the tree
     - -0.094
     - -0.182
     - +0.123
     - 22,918
     - not routed
     - 463,139
     - 07
   * - 9
     - 43cd3d8, A at revision B's area
     - global route without the tree
     - -0.094
     - -0.182
     - +0.123
     - 22,950
     - not routed
     - 463,139 and 35,926 of padding
     - 07
   * - 10
     - 43cd3d8, candidate B
     - global route without the tree
     - +0.129
     - 0
     - +0.125
     - 36,166
     - not routed
     - 463,139
     - 07
   * - 11
     - 43cd3d8, B at revision B's area
     - global route without the tree
     - +0.126
     - 0
     - +0.126
     - 36,310
     - not routed
     - 463,139 and 35,926 of padding
     - 07
   * - 12
     - bfd8e85, A's second design (not kept)
     - global route without the tree
     - -0.167
     - -0.167
     - +0.124
     - 26,947
     - not routed
     - 463,139
     - 07
   * - 13
     - bfd8e85, A's second design at revision B's area (not kept)
     - global route without the tree
     - -0.197
     - -0.197
     - +0.124
     - 27,333
     - not routed
     - 463,139 and 35,926 of padding
     - 07
   * - 14
     - ef5774f, candidate A of runs 8 and 9
     - global route with the tree
     - -0.045 after the tree
     - -0.052 after the tree
     - +0.148 after the tree
     - 24,392 gcells over capacity
     - not routed
     - 463,139
     - 08
   * - 15
     - ef5774f with record 08's settings
     - global route without the tree
     - -0.094
     - -0.237
     - +0.126
     - 5,790
     - not routed
     - 440,898
     - 08
   * - 16
     - ef5774f with record 08's settings
     - global route without the tree
     - -0.007
     - -0.007
     - +0.123
     - 10,422
     - not routed
     - 440,898
     - 08
   * - 17
     - 50f3391 with record 08's settings
     - global route without the tree
     - -0.056
     - -0.116
     - +0.122
     - 9,159
     - not routed
     - 440,898
     - 08
   * - 18
     - 50f3391 with record 08's settings (kept at 07fe94f)
     - global route without the tree
     - -0.061
     - -0.094
     - +0.124
     - 5,059
     - not routed
     - 440,898
     - 08
   * - 19
     - 07fe94f
     - clock tree and repair; the clock report stopped it (``s_axi_`` 0.731 of 0.72 ns)
     - -0.352 after the tree
     - -1.181 after the tree
     - +0.148 after the tree
     - not routed
     - not routed
     - 440,898
     - 08
   * - 20
     - fa1a2d3 with C2 90.44 um
     - global route without the tree
     - -0.016
     - -0.016
     - not timed
     - 7,741
     - not routed
     - 440,898
     - 10
   * - 21
     - fa1a2d3 with C2 90.44 um, centre gap 30 um, east gap 26 um
     - global route without the tree
     - -0.071
     - -0.106
     - not timed
     - 7,426
     - not routed
     - 440,898
     - 10
   * - 22
     - as run 21 at a density target of 0.68
     - global route without the tree
     - -0.941
     - -0.989
     - not timed
     - 9,737
     - not routed
     - 440,898
     - 10
   * - 23
     - fa1a2d3 with pins on every met3 track
     - global route without the tree
     - -0.120
     - -0.498
     - not timed
     - 9,534
     - not routed
     - 440,898
     - 10
   * - 24
     - as run 23 with run 21's channels and gaps
     - global route without the tree
     - -0.101
     - -0.302
     - not timed
     - 14,486
     - not routed
     - 440,898
     - 10
   * - 25
     - as run 23 with run 21's gaps
     - global route without the tree
     - -0.216
     - -0.820
     - not timed
     - 10,163
     - not routed
     - 440,898
     - 10
   * - 26
     - pin groups moved 200 um away from C2 (kept)
     - global route without the tree; then tree, repair and global route (20 iterations)
     - -0.064; -0.703 after the tree
     - -0.127; -4.230 after the tree
     - +0.106 after the tree
     - 2,887 without the tree; 21,023 with the tree
     - not routed
     - 440,898
     - 10
   * - 27
     - as run 26 with C2 80.26 um
     - global route without the tree
     - -0.030
     - -0.056
     - not timed
     - 3,541
     - not routed
     - 440,898
     - 10
   * - 28
     - as run 26 with the north pins 550 um east of the centre gap (kept)
     - global route without the tree; then tree, repair and global route (10 iterations, hold margin 0.05 ns)
     - -0.084; -0.006 after the tree; -4.454 on the global route
     - -0.408; -0.010 after the tree
     - +0.044 after the tree
     - 1,066 without the tree; 2,056 with the tree
     - not routed
     - 440,898
     - 10
   * - 29
     - as run 28 with C2 87.16 um
     - global route without the tree
     - -0.071
     - -0.113
     - not timed
     - 2,456
     - not routed
     - 440,898
     - 10
   * - 30
     - as run 28 with a macro halo of 6 um
     - global route without the tree; then tree, repair and global route
     - -0.121; -0.155 after the tree
     - -0.334; -0.361 after the tree
     - +0.051 after the tree
     - 900 without the tree; 2,187 with the tree
     - not routed
     - 440,898
     - 10
   * - 31
     - as run 28 with a macro halo of 10 um
     - global route without the tree
     - -0.106
     - -0.488
     - not timed
     - 1,733
     - not routed
     - 440,898
     - 10
   * - 32
     - 5fe5903 on run 19's placed database
     - clock tree and repair; a global route for timing only
     - -0.105 after the tree
     - -0.247 after the tree
     - +0.145 after the tree
     - 26,118 with the tree
     - not routed
     - 440,898
     - 11
   * - 33
     - 7667ec3 (run 28's placement, the new tree)
     - tree, repair and global route (10 iterations, hold margin 0.05 ns)
     - -0.007 after the tree; -4.904 on the global route
     - -0.007 after the tree; -533.4 on the global route
     - +0.048 after the tree; -0.339 on the global route
     - 1,873
     - not routed
     - 440,898
     - 11
   * - 34
     - aeda4ab with 64 router passes (run 33's global route)
     - detailed route stopped in pass 9 of 64, no database
     - not timed
     - not timed
     - not timed
     - 1,873 at global route
     - 1,442 router markers after pass 8 (915 in the register block)
     - 440,898
     - 12
   * - 35
     - aeda4ab with ``MACRO_ROW_OFFSET`` 1.27
     - tree, repair and global route
     - -0.008 placed; -0.597 after the tree; -3.889 on the global route
     - -0.615 after the tree; -2,929.7 on the global route
     - +0.046 after the tree; -0.810 on the global route
     - 2,646
     - not routed
     - 440,898
     - 12
   * - 36
     - 12c7810 with ``PLACE_PADDING_UNITS=u_axil_regs:2``
     - tree, repair and global route; detailed route of 7 passes
     - +0.002 placed; -0.024 after the tree; -1.423 on the global route
     - -0.024 after the tree; -161.7 on the global route
     - +0.050 after the tree; -0.184 on the global route
     - 1,800
     - 2,391 router markers after pass 6, 1,611 in the register block (run 34: 2,179 after pass 6)
     - 440,898
     - 12
   * - 37
     - cb24ba5 (register block's counters rewritten)
     - tree, repair and global route; detailed route stopped in pass 2
     - -0.488 placed; -0.435 after the tree; -5.886 on the global route
     - -0.620 placed; -0.455 after the tree; -2,620.2 on the global route
     - +0.052 after the tree
     - 1,806
     - 28,577 router markers after pass 1
     - 439,699
     - 13
   * - 38
     - cb24ba5 with ``PLACE_STRETCH_UNITS=u_axil_regs:1.8``
     - tree, repair and global route; detailed route stopped in pass 19, no database
     - -0.488 placed; -0.252 after the tree; -5.127 on the global route
     - -0.620 placed; -0.288 after the tree; -1,458.4 on the global route
     - +0.044 after the tree
     - 1,762
     - 588 router markers after pass 8 (6 in the register block), 146 after pass 16 (145 inside the macros of row 2, four nets)
     - 439,699
     - 13
   * - 39
     - 9e30c39 (read chains reordered)
     - tree, repair and global route
     - -0.282 placed; -0.023 after the tree; -1.440 on the global route
     - -0.747 placed; -0.064 after the tree; -190.5 on the global route
     - +0.050 after the tree
     - 1,816
     - not routed
     - 439,699
     - 13
   * - 40
     - 9e30c39 with ``A_CENTRE_GAP=30``
     - tree, repair and global route; detailed route stopped in pass 2
     - -0.126 placed; -0.028 after the tree; -2.929 on the global route
     - -0.585 placed; -0.028 after the tree; -437.2 on the global route
     - +0.038 after the tree
     - 1,262
     - 26,144 router markers after pass 1
     - 439,699
     - 13
   * - 41
     - 9e30c39 with ``A_CENTRE_GAP=30`` and ``PLACE_STRETCH_UNITS=u_axil_regs:1.8`` (kept at c05808d)
     - tree, repair and global route; detailed route stopped in pass 6
     - -0.126 placed; -0.001 after the tree; -2.009 on the global route
     - -0.585 placed; -0.001 after the tree; -331.8 on the global route
     - +0.051 after the tree
     - 1,408 (six nets over the macros)
     - 1,321 router markers after pass 5
     - 439,699
     - 13
   * - 42
     - run 41's database after the tree with ``ROUTE_LAYER_ADJUSTMENTS`` met1 0.3, met2 0.1, met3 0.05, met4 0 (kept)
     - detailed route, zero markers after 14 passes
     - -2.817 on the global route
     - -548.6 on the global route
     - -0.141 on the global route
     - 872 (794 along the macros' pin edges, none over the macros)
     - 0 router markers (210 after pass 8); 866 nets over an antenna ratio
     - 439,699
     - 13
   * - 43
     - 36b0d5c (run 42 rebuilt from the netlist, then the ECO)
     - detailed route, zero markers; ECO round 1 stopped in its reroute
     - -2.817 on the global route; -3.639 extracted
     - -548.6 on the global route; -1,148.9 extracted
     - -0.141 on the global route; -0.175 extracted
     - 872 (as run 42)
     - 0 router markers; 866 nets over an antenna ratio
     - 439,699
     - 14
   * - 44
     - ef38d1e (run 43 rebuilt from an empty build folder)
     - detailed route, zero markers after 14 passes
     - -2.817 on the global route
     - -548.6 on the global route
     - -0.141 on the global route
     - 890 (router's count)
     - 0 router markers; 866 nets over an antenna ratio
     - 439,699
     - 15
   * - 45
     - 42239ab (two repair rounds on the global route, antenna stage); sign-off with ``ECO_ROUNDS=0``
     - whole sign-off run on the routed database: drc, lvs, routing, ir, power and the logic checks pass; antenna, slack, electrical and clocks open
     - -0.678 on the global route; -0.667 extracted (flow); -1.037 at ss in sign-off (func), -4.587 in shift (reset to outputs)
     - -2.7 on the global route; -8.3 extracted (flow)
     - +0.018 on the global route; -0.046 extracted (flow); -0.0008 at ff in sign-off (func), -0.444 in shift (scan_in[15])
     - 1,053 (router's count, after the antenna stage)
     - 0 router markers, 0 deck violations; 450 nets over an antenna ratio
     - 439,699
     - 15
   * - 46
     - 29f1601 (run 46's stages of 2159ddd, detailed route again)
     - detailed route, stopped in pass 18
     - -0.107 on the global route after the repair rounds
     - -0.2 on the global route
     - +0.046 on the global route
     - 1,068 after the repair rounds
     - 281 router markers after pass 17, as in the first attempt; not finished
     - 439,699
     - 16
   * - 47
     - b9bd081 (reset trees, useful skew for the lead registers and the reset synchronizer, slow-corner wire values scaled to the kit's maximum rules, scan inputs released for hold repair); ``make signoff``
     - whole sign-off run: drc, lvs, routing, ir, power and the logic checks pass; antenna, slack, electrical and clocks open; own clock report fails
     - +0.001 after the tree; -2.993 on the first route; -0.320 after the repair rounds; -0.813 extracted (flow); -0.815 at ss in sign-off
     - -662.4 on the first route; -0.6 after the repair rounds; -13.7 extracted (flow); -14.0 in sign-off
     - +0.050 after the tree; -0.102 after the repair rounds; -0.052 at tt and -0.042 at ff in sign-off (func and shift)
     - 1,030 on the first route; 1,220 after the repair rounds
     - 0 router markers after 22 passes, 0 deck violations; 423 nets over an antenna ratio
     - 439,699
     - 16
   * - 48
     - 97a0208 with 2a64da0's route_repair.tcl (run 47 with port register clocks balanced on the route repair's global route, in round 1 only)
     - route repair; not detail-routed
     - +0.001 after the tree; -0.282 after round 1; -0.320 after round 2
     - -2.1 after round 1; -0.6 after round 2
     - +0.050 after the tree; -0.119 after round 1; -0.495 after round 2 (TNS -23.6)
     - 1,165 after round 2
     - not detail-routed: hold on the second route was not nearly met; 453 nets over an antenna ratio on the route
     - 439,699
     - 16
   * - 49
     - 74c2326 (run 47's flow with port register clocks balanced in the route repair's first round and port buffers on the scan outputs); ``make signoff``
     - route repair; the detailed route stopped with DRT-0222 on three group buffers left without loads
     - +0.001 after the tree; -2.433 on the first route; -0.294 after round 1; -0.427 after round 2
     - 0 after the tree; -505.5 on the first route; -1.0 after round 1; -0.7 after round 2
     - +0.050 after the tree; -0.565 on the first route; -0.135 after round 1; -0.108 after round 2
     - 1,023 on the first route; 1,256 after round 2
     - not detail-routed; 466 nets over an antenna ratio on the route
     - 439,699
     - 17
   * - 50
     - 5d309d7 (clock spine, estimators on the delay script, antenna rounds in the detailed route, slew and capacitance margins in the route repair); ``make signoff``
     - antenna stage; stopped for the overflow of the first route
     - -0.147 after the tree; -6.858 on the first route
     - -0.147 after the tree; -135.7 on the first route
     - +0.048 after the tree; -1.473 on the first route
     - 2,530 on the first route
     - not routed
     - 461,941
     - 17
   * - 51
     - c9b3f0d (clock spine, estimators on ABC's own script, two antenna rounds of the detailed route with the other nets' guides cleared, slew and capacitance margins in the route repair); ``make final`` and the revision A part of ``make signoff``
     - whole sign-off run: routing, lvs, parasitics fail on 6,968 open nets, electrical passes (stale pending row), antenna 4 nets, slack and clocks open; drc, ir, power and the logic checks pass
     - -0.039 after the tree; -1.634 on the first route; -0.152 after the repair rounds; -0.224 extracted (flow); -0.226 at ss in sign-off
     - -0.093 after the tree; -111.1 on the first route; -0.4 after the repair rounds; -0.7 in sign-off
     - +0.049 after the tree; -0.012 on the first route; +0.056 after the repair rounds; -0.385 at ss, -0.374 at tt, -0.294 at ff in sign-off, on the open nets' database
     - 982 on the first route; 1,178 after the repair rounds
     - 0 router markers after 31 passes and both antenna rounds; 6,968 nets open
     - 439,699
     - 17
   * - 52
     - 6b3935f (run 51's stages up to the route repair, detailed route without antenna rounds); ``make final`` and the revision A part of ``make signoff``, ``ROUTE_THREADS=14``
     - whole sign-off run: 25 classes pass, among them drc, lvs, routing, parasitics, ir, power and the logic checks; clocks passes and fails only on its stale pending row; antenna, slack and electrical open; own checks pass
     - -0.152 after the repair rounds; -0.388 extracted (flow); -0.389 at ss in sign-off
     - -0.4 after the repair rounds; -1.756 extracted (flow); -1.807 in sign-off
     - +0.056 after the repair rounds; -0.030 extracted (flow); +0.019 worst in sign-off, met at every corner in both modes
     - 1,178 after the repair rounds (run 51's route)
     - 0 router markers after 33 passes, 0 deck violations; 395 nets over an antenna ratio
     - 439,699
     - 17
   * - 53
     - 6130b46 on branch r53 (run 52's content with the ECO round's changes); ``make final ROUTE_THREADS=14`` from run 52's routed database
     - ECO round 1, detail-routed, dropped; the final views are run 52's route
     - -0.388 before the round; -0.241 after it (the round's extraction)
     - -1.756 before; -0.677 after
     - -0.004 at ff before; +0.036 after
     - run 52's route
     - 0 router markers after 44 passes; 395 antenna nets before, 130 after; 47 slew pins after, from 1
     - 439,699 before the round
     - 18
   * - 54
     - 9f4a447 up to the route repair, then a4a839a (the same content keys); ``make route-repair`` and ``make final ROUTE_THREADS=14``
     - detailed route, 2 met1 shorts left after 52 passes; the run ended with the session before the route did, and its database was lost
     - -1.634 on the first route; -0.152 after the repair rounds; -0.139 after the antenna repair on the last route
     - -111.1 on the first route; -0.404 after the repair rounds; -0.363 after the antenna repair
     - -0.012 on the first route; +0.056 after the repair rounds; +0.053 after the antenna repair
     - 982 on the first route, 1,178 after the repair rounds (run 51's figures, repeated)
     - 432 antenna nets on the last route before its repair, 22 after it (4,020 diodes)
     - 439,699
     - 18
   * - 56
     - ffc64dc on branch r53 (a4a839a's ECO round on run 52's content); ``make final ROUTE_THREADS=14`` from run 52's routed database
     - ECO round 1 in its detailed route (252 markers after 12 passes); the run ended with the session, and its database was lost
     - -0.388 before the round
     - -1.756 before
     - -0.004 at ff before
     - run 52's route
     - 395 antenna nets before (2,686 diodes added); repair: 172 slew and 5 capacitance pins within the margins, 119 cells resized, 33 buffers, 30 hold buffers; 1,261 nets opened
     - 439,699 before the round
     - 18
   * - 57
     - 1418bc7 (run 54's content, the router stopped after pass 52); ``make route-repair`` and ``make detail-route`` from an empty build, 4 threads, router at 12
     - detailed route, stopped after pass 28 with 2 met1 shorts left (131 markers from pass 15 to 17, nearly all in the west end of C3 above row 3)
     - -1.634 on the first route; -0.152 after the repair rounds; -0.139 after the antenna repair on the last route
     - -111.1 on the first route; -0.404 after the repair rounds; -0.363 after the antenna repair
     - -0.012 on the first route; +0.056 after the repair rounds; +0.053 after the antenna repair
     - 982 on the first route, 1,178 after the repair rounds (run 54's figures, repeated)
     - 22 antenna nets on the last route after 4,020 diodes; router markers 51,889 after pass 0, 2 from pass 27
     - 439,699
     - 19
   * - 58
     - 341eaab (jumpers, then diodes, on the last route); ``make route-repair``, and the detailed route on the same database
     - detailed route, ended with the session after pass 18 (226 markers); its database was not written
     - -0.152 after the repair rounds; -0.136 after the antenna repair on the last route
     - -0.404 after the repair rounds; -0.355 after the antenna repair
     - +0.056 after the repair rounds; +0.052 after the antenna repair
     - 1,178 after the repair rounds (run 57's route)
     - 302 antenna nets after 309 jumpers, 3 after 2,508 diodes; router markers 66,540 after pass 0, 211 after pass 16 (most at four macro corners), 660 after pass 17, 226 after pass 18
     - 439,699
     - 19
   * - 59
     - 1f46253 to 922c895 (no antenna repair on the last route; ECO round keeping the other nets' wires, without diodes and margins); ``make detail-route`` and ``make final`` from run 58's stages up to the antenna stage, 4 threads, router at 12; then ``make -k power-sources signoff-command own-checks SIGNOFF_RECORD=--record`` at 922c895
     - whole sign-off run: SIGNOFF OPEN, 26 classes pass (drc, lvs, routing, clocks, parasitics, ir, power, the logic checks and the rest); antenna, slack and electrical open with run 52's figures, repeated exactly; own checks pass. Three ECO rounds were tried and none kept
     - -0.152 after the repair rounds; -0.388 extracted (flow); -0.389 at ss in sign-off; the ECO round without margins read -0.277 after its route and was dropped
     - -0.404 after the repair rounds; -1.756 extracted (flow); -1.807 in sign-off
     - +0.056 after the repair rounds; -0.004 extracted (flow); +0.019 worst in sign-off
     - 1,178 after the repair rounds (run 57's route)
     - 0 router markers after 33 passes (run 52's route, pass for pass), 0 deck violations; 395 nets over an antenna ratio
     - 439,699
     - 20
   * - 60
     - b2b4b90 (the four data-path mends), ``make route`` from an empty build, 4 threads, the router at 12
     - detailed route, stopped after 7 passes
     - -0.085 placed; -0.228 after the tree; -2.604 on the first route; -1.859 after round 1; -3.076 after round 2
     - -0.210 placed; -0.480 after the tree; -88.8 on the first route; -25.4 after round 2
     - +0.100 placed; +0.051 after the tree; -0.838 on the first route; -0.200 after round 2
     - 1,448 on the first route; 1,942 after round 1; 2,247 after round 2
     - 16,172 router markers after 7 passes (run 52: 1,241); 523 antenna nets on the last route
     - 447,402
     - 21
   * - 61
     - dbf3d7c (density 0.80), ``make final`` from the density study's placement, 4 threads, the router at 12
     - detailed route, stopped after 2 passes when the machine was shut down
     - -0.373 after the tree; -2.142 on the first route; -1.105 after round 1; -1.276 after round 2
     - -13.35 after round 2
     - +0.045 after the tree; -0.017 on the first route; +0.045 after round 2
     - 1,108 on the first route; 1,628 after round 1; 1,674 after round 2
     - 66,424 and 48,610 router markers after passes 0 and 1 (run 52: 49,520 and 32,993); 941 antenna nets on the first route, 509 on the last
     - 447,402
     - 21
   * - 62
     - ccc78ed, ``make final`` from an empty build on a new machine, 4 threads
     - route repair, both rounds (stopped as the detailed route began); then the antenna stage and route repair without diodes on a copy of its build
     - -0.260 placed; -0.373 after the tree; -2.142 on the first route; -2.851 after the first route's 5,413 diodes; -1.105 after round 1; -1.276 after round 2 (run 61 repeated exactly). Without the diodes: -1.302 after round 1; -1.007 after round 2
     - -13.35 after round 2; without the diodes -4.835
     - +0.105 placed; +0.045 after the tree and after round 2; without the diodes +0.047
     - 1,108 on the first route; 1,426 after the diodes; 1,628 after round 1; 1,674 after round 2. Without the diodes: 1,321 after round 1; 1,427 after round 2
     - not routed; 506 antenna nets on the last route, 882 without the diodes
     - 447,402
     - 21
   * - 63
     - e3d8e52 (no diodes on the first route), ``make final`` from run 62's build and its study's route repair, 4 threads, the router at 8
     - detailed route, pass 18 of 52 when the work stopped
     - -1.302 after round 1; -1.007 after round 2
     - -4.835 after round 2
     - +0.047 after round 2
     - 1,321 after round 1; 1,427 after round 2
     - 58,685 router markers after pass 0, 3,977 after pass 8, 759 after pass 16 (435 of them in the west ends of C1 and C3), 1,636 after pass 17; 882 antenna nets on the last route
     - 447,402
     - 21
   * - 64
     - 352e9e0 with ``DETAIL_ROUTE_ITERATIONS=16 ECO_ROUNDS=0`` (committed at 4868a6a), ``make final`` from run 63's route repair, the router at 8; sign-off at c66991c and 19e3fc4
     - sign-off run (SIGNOFF FAIL: routing, drc, lvs and clocks failed, antenna, slack and electrical open; SIGNOFF OPEN with the pending rows of 19e3fc4)
     - -1.007 after round 2; -1.339 extracted at ss in sign-off
     - -4.835 after round 2; -10.1 in sign-off (20 endpoints)
     - +0.047 after round 2; +0.040 at ff in sign-off
     - 1,427 after round 2
     - 759 router markers after pass 16 (run 63 repeated); in sign-off 704 routing faults, 205 violations of the kit's deck, 58 shorted nets in lvs, 817 antenna nets
     - 447,402
     - 22
   * - 65
     - b51e10c (60% cap over the first 130 um of C1 and C3, ``runs/studies/channel_end_cap.patch``), ``make final`` from run 62's netlist, 4 threads, the router at 8
     - detailed route, stopped in pass 14
     - -0.102 placed; -1.557 on the first route; -1.651 after round 2
     - not read
     - +0.005 after round 2
     - 1,350 on the first route; 1,650 after round 2
     - 52,798 router markers after pass 0, 2,929 after pass 8, 1,148 after pass 13 (run 64: 58,685, 3,977 and 898)
     - 447,402
     - 22
   * - 66
     - 5e57783 (the three front-end mends of record 23 on the four of record 21), ``make final`` from an empty stage set, 4 threads, the router at 8; sign-off at 45c7416's pending rows
     - sign-off run (SIGNOFF FAIL with run 64's pending rows: routing, drc and lvs failed; SIGNOFF OPEN with run 66's rows)
     - -0.109 placed; -1.276 on the first route; -0.104 after round 2; -0.737 extracted at ss in sign-off
     - -0.205 placed; -62.8 on the first route; -0.190 after round 2; -3.29 in sign-off (14 endpoints)
     - +0.064 after round 2; +0.041 at ff in sign-off
     - 1,074 on the first route; 1,204 after round 2
     - 55,113 router markers after pass 0, 1,597 after pass 8, 204 after pass 16; in sign-off 193 routing faults (48 shorts), 61 violations of the kit's deck, 25 shorted nets in lvs, 816 antenna nets
     - 447,597
     - 23
   * - 67
     - 5e57783 with ``DETAIL_ROUTE_ITERATIONS=32``, a copy of run 66's build from its route repair, the router at 8
     - detailed route, stopped in pass 9
     - as run 66
     - as run 66
     - as run 66
     - as run 66
     - run 66's markers exactly to pass 8 (1,597)
     - 447,597
     - 23
   * - 68
     - 3f14978 with ``ECO_ROUNDS=1 ECO_DIODE_ROUNDS=0``, a copy of run 66's build from its detailed route, the rounds at 8
     - ECO round's route, stopped in pass 9
     - -0.735 read by the round; +0.113 after its repair, before its route
     - -3.264 read by the round
     - +0.042 read by the round; +0.054 after its repair
     - as run 66
     - 257 router markers read by the round; its route 1,674 after pass 0, 502 after pass 8
     - 447,597
     - 23
   * - 69
     - 1317453 (``ECO_ROUNDS`` 2: timing and the input's markers, then diodes), ``make eco`` on run 66's routed database, the rounds at 8
     - ECO round 1's route, stopped in pass 12
     - -0.735 read by the round; +0.113 after its repair, before its route
     - -3.264 read by the round
     - +0.042 read by the round
     - as run 66
     - 257 router markers read by the round (the router's check); its route 18,731 after pass 0, 1,807 after pass 8, 696 after pass 11
     - 447,597
     - 24
   * - 70
     - 1317453 with ``ECO_DIODE_ROUNDS=1`` (diodes and timing in one round), a copy of run 66's build from its detailed route, the rounds at 7
     - ECO round 1's route, stopped
     - as run 69
     - as run 69
     - as run 69
     - as run 66
     - 2,325 diodes for 816 antenna nets; its route 37,009 after pass 0, 11,620 after pass 2
     - 447,597
     - 24
   * - 71
     - d979dfc (``ECO_ROUNDS`` 1), ``make eco`` in a copy of run 66's build from its detailed route, the round at 8
     - ECO round 1's route, in pass 24 when the work stopped
     - as run 69
     - as run 69
     - as run 69
     - as run 66
     - the same passes as run 69 as far as both ran; 396 after pass 16, 833 after pass 17, 258 after pass 19, 173 after pass 23
     - 447,597
     - 24
   * - B4
     - b539d34 (revision B in revision A's grid database, run 42's settings)
     - global route
     - -0.211 after the tree; -2.762 on the global route
     - -0.448 after the tree; -365.7 on the global route
     - +0.052 after the tree; -0.894 on the global route
     - 3,242
     - not routed
     - 452,155
     - B4
   * - B5
     - b539d34 with ``PLACE_DENSITY=0.80`` (kept for revision B)
     - global route
     - -0.149 after the tree; -3.134 on the global route
     - -0.633 after the tree; -2,263.2 on the global route
     - +0.050 after the tree; -0.904 on the global route
     - 1,745
     - not routed
     - 452,155
     - B4
   * - B6
     - b539d34 with ``PLACE_DENSITY=0.84``
     - global route
     - -0.445 after the tree; -5.357 on the global route
     - -1.601 after the tree; -929.9 on the global route
     - +0.043 after the tree; -0.981 on the global route
     - 1,998
     - not routed
     - 452,155
     - B4
   * - B7
     - 42239ab's global route stage, revision B in revision A's grid database, 3 threads
     - global route with two repair rounds
     - -3.134 on the global route; -1.528 after round 1; -2.667 after round 2
     - -2,263.2 on the global route; -6.1 after round 1; -2,938.3 after round 2
     - -0.904 on the global route; -0.147 after round 2
     - 1,745; 2,035 after round 2
     - not routed
     - 452,155
     - B4
   * - B8
     - 2159ddd (global route, antenna stage, route repair with a 0.3 ns margin), revision B in revision A's grid database, 3 threads
     - route repair
     - -2.970 after the antenna stage; -0.793 after round 1; -1.819 after round 2
     - -2,161.5 after the antenna stage; -16.5 after round 1; -10.1 after round 2
     - -0.910 after the antenna stage; +0.013 after round 2
     - 1,745 on the first route; 2,469 after round 2
     - not routed; 506 nets over an antenna ratio on the global route
     - 452,155
     - B4
   * - B9
     - 2a64da0 (reset trees with data_reset_n, useful skew, slow-corner wire values, port register clocks), revision B in revision A's grid database, 3 threads
     - route repair, stopped in round 2 when the session's work ended
     - -0.015 placed; -0.166 after the tree; -4.651 on the first route; -4.446 after the antenna stage; -1.444 after round 1
     - -0.770 after the tree; -11,137 on the first route; -9,600.7 after the antenna stage; -245.3 after round 1
     - +0.049 after the tree; -0.198 on the first route; -0.996 after the antenna stage; -0.089 after round 1
     - 1,709 on the first route; 2,174 after round 1
     - not routed; 950 antenna nets on the first route, 513 after one diode iteration
     - 452,155
     - 16
   * - B1
     - 481e90e (revision B, ``eco/revb.patch`` on 7639d02)
     - scan replacement
     - not timed
     - not timed
     - not timed
     - not placed
     - not placed
     - 476,762
     - B1
   * - B2
     - 555f35c (revision B in revision A's grid database of the same commit)
     - detailed placement
     - -0.377
     - -1.254
     - +0.125
     - not routed
     - not routed
     - 453,892
     - B2
   * - B3
     - 01fc6c0 (revision B in revision A's grid database, run 33's settings)
     - tree, repair and global route
     - -0.073 placed; -0.098 after the tree; -2.722 on the global route
     - -0.352 placed; -0.200 after the tree; -608.3 on the global route
     - +0.048 after the tree; -0.762 on the global route
     - 5,941
     - not routed
     - 453,892
     - B3
   * - B10
     - c9b3f0d, then with 6cdcf37's fanout trees (revision B in revision A's grid database, with the clock spine)
     - route repair, round 1; not detail-routed
     - -0.194 after the tree; -6.440 on the first route; -3.093 after round 1 (at c9b3f0d: -5.524 on the first route)
     - -0.597 after the tree; -10,753 on the first route; -7,017 after round 1
     - +0.051 after the tree; -0.329 on the first route; -0.024 after round 1
     - 1,581 on the first route; 2,164 after round 1
     - not routed; 495 nets over an antenna ratio on the route
     - 452,155
     - 17
   * - B11
     - c62fa40 (revision B with ``data_reset_n`` from a register, in revision A's grid database), 4 threads
     - route repair, both rounds and the antenna repair on the last route; not detail-routed
     - -0.115 placed; -0.251 after the tree; -3.829 on the first route; -0.799 after round 1; -0.973 after round 2; -0.956 after the antenna repair
     - -0.300 placed; -0.839 after the tree; -485.1 on the first route; -10.5 after round 1; -10.1 after round 2; -10.5 after the antenna repair
     - +0.100 placed; +0.048 after the tree; -0.001 on the first route; +0.037 after round 1; +0.047 after round 2 and the antenna repair
     - 1,341 on the first route; 1,919 after round 1; 1,923 after round 2
     - not routed; 993 antenna nets on the first route, 25 after the last antenna repair; 111 slew and 7 capacitance pins on the last route
     - 452,388
     - B5
   * - B12
     - b2b4b90 and af8888c (revision B with the four mends, in run 60's grid database), 4 threads, the router at 12
     - detailed route, stopped after 2 passes
     - -0.105 placed; -0.236 after the tree; -3.094 on the first route; -1.327 after round 1; -1.045 after round 2
     - -0.388 placed; -0.604 after the tree; -617.8 on the first route; -71.6 after round 2
     - +0.107 placed; +0.050 after the tree; -0.017 on the first route; +0.052 after round 2
     - 1,314 on the first route; 1,941 after round 1; 2,055 after round 2
     - 58,893 router markers after 2 passes; 506 antenna nets on the last route
     - 459,108
     - 21
   * - B13
     - e3d8e52 (revision B with the four mends, no diodes on the first route, in run 62's grid database), 4 threads, the router at 7
     - detailed route, stopped after pass 9
     - -0.105 placed; -0.236 after the tree; -3.094 on the first route; -0.635 after round 1; -0.730 after round 2
     - -0.388 placed; -617.8 on the first route; -24.3 after round 1; -9.618 after round 2
     - +0.107 placed; +0.050 after the tree; -0.017 on the first route; +0.024 after round 2
     - 1,314 on the first route; 1,386 after round 1; 1,577 after round 2
     - 61,903 router markers after pass 0, 5,605 after pass 9; 909 antenna nets on the last route
     - 459,108
     - 21
   * - B14
     - 352e9e0 with ``DETAIL_ROUTE_ITERATIONS=16 ECO_ROUNDS=0`` (revision B, run B13's route repair), ``make revb-final``, the router at 7
     - detailed route, stopped in pass 12
     - -0.730 after round 2 (run B13)
     - -9.618 after round 2
     - +0.024 after round 2
     - 1,577 after round 2
     - 61,903 router markers after pass 0 (run B13 repeated to pass 9), 4,601 after pass 10, 3,900 after pass 11
     - 459,108
     - 22
   * - B15
     - 03370f7 (``REVB_ROUTE_ITERATIONS`` 3), ``make revb-final`` from run B13's route repair, the router at 7; sign-off at afd4f06 and 64cf0e2
     - sign-off run (SIGNOFF FAIL: routing, antenna, drc, lvs, slack, clocks and electrical failed; frozen passes; SIGNOFF OPEN with the pending rows of 64cf0e2)
     - -0.730 after round 2 (run B13); -1.427 extracted at ss in sign-off
     - -9.618 after round 2
     - +0.024 after round 2; -0.013 at ff in sign-off (7 endpoints)
     - 1,577 after round 2
     - 21,260 router markers after pass 3; in sign-off 15,346 routing faults, 4,969 violations of the kit's deck, 705 shorted nets in lvs, 854 antenna nets
     - 459,108
     - 22
   * - B16
     - 76bf7d8 (revision B with the seven mends, ``REVB_PLACE_DENSITY`` 0.80) in run 66's grid database, ``make revb-final``, 4 threads
     - detailed route, stopped during pass 0
     - -0.390 placed; -8.177 on the first route; -1.887 after round 2
     - -1.835 placed; -444.2 on the first route; -46.9 after round 2
     - -0.504 on the first route; -0.022 after round 2
     - 2,790 on the first route; 4,368 after round 1; 5,506 after round 2
     - not routed
     - 459,223
     - 23
   * - B17
     - 2bdd3c1 (``REVB_PLACE_DENSITY`` 0.84, ``REVB_ROUTE_ITERATIONS`` 6) in run 66's grid database, ``make revb-final``, 4 threads, the router at 7; sign-off at 1eb5cb9 and a42ebbf
     - sign-off run (SIGNOFF FAIL with run B15's pending rows: routing, drc, slack and electrical failed; SIGNOFF OPEN with run B17's rows)
     - -0.175 placed; -2.168 on the first route; -1.790 after round 1; -3.403 after round 2
     - -1.700 placed; -286.6 on the first route; -51.1 after round 2
     - -0.085 on the first route; +0.010 after round 2
     - 1,668 on the first route; 1,968 after round 1; 3,840 after round 2
     - 106,820 router markers after pass 0, 51,107 after pass 6
     - 459,223
     - 23
