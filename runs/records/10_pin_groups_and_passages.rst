Pin groups and passages of floorplan A
======================================

Run 18 (record 08) left 5,059 gcells of overflow on the placed database without a clock
tree, over macro rows 2 and 3 beside the centre gap. Runs 20 to 31 are studies (``make
study``, 4 threads, placed without the tree) of changes aimed at that overflow, all on the
netlist of the kept settings (41,794 cells, 440,897.9 um2 after scan replacement, 40.20% of
the free area), each with its settings on make's command line. The placements of runs 26,
28 and 30 then went on through the tree to the global route. Run 28's settings are kept.

Where the wires past row 3 come from
------------------------------------

The global route's guides of runs 18 and 21 were read net by net, with each cell's unit taken
from its instance name and repair buffers followed through to the cells they drive. Of the 436
nets that cross the middle of row 3 in run 21:

.. list-table::
   :header-rows: 1

   * - nets past row 3
     - count
     - where they pass
   * - state stores and their port buffers
     - 151
     - west strip
   * - inside slices 4 and 5
     - 79
     - east gap 38, strip 18, over macro 4 17, centre gap 6
   * - inside front ends
     - 63
     - east gap 20, centre gap 18, strip 17, over macro 4 6
   * - inside the registers
     - 38
     - centre gap 17, over macro 4 11
   * - all others (buses between units)
     - 105
     - all passages

The read chain of the north macros (33 wires from C4 to C2 through the east gap) is part of
the slice count, as planned. The rest of that count is not: in run 21, 32 nets run from
front end 4's ``write_data`` register, placed in C2 at y = 1,142 um, to slice 4's write mux
beside ``din0`` in C3, straight over macro 4. Region 1's front end cells in C2 rose from
3,884 um2 (run 18) to 6,615 um2 (run 21). Their pull comes from the west edge: region 1's pin
group is centred on C3's middle, and at 827 um it reaches down beside row 3, so the state
stores of its first tracks (4 and 5) lie beside row 3, as close to C2 as to C3. Their lane
bytes and the packers that take them then land in C2, and the packers' write words cross
row 3 back to the slices.

Runs
----

- Run 20: C2 taller, 90.44 um, C1 and C3 218 um (C2 used 93% of its horizontal tracks).
- Run 21: run 20 with a centre gap of 30 um and an east gap of 26 um (strip 71.88 um).
- Run 22: run 21 at a density target of 0.68.
- Run 23: channel pins on every met3 track (``PIN_TRACK_STEP`` 1), so that each region's
  group is 413 um instead of 827 um.
- Runs 24 and 25: run 23 with run 21's and with run 21's gaps alone.
- Run 26: each region's group moved 200 um away from C2 (``A_WEST_PIN_SHIFT``), which puts
  the groups against the die corners: tracks 0 to 3 and 8 to 11 from y = 0 to 826 um, tracks 4
  to 7 and 12 to 15 from 1,475 to 2,301 um. Run 18's groups ran from 170 to 995 and from 1,301
  to 2,127 um.
- Runs 27 and 28: run 26 with C2 at 80.26 um, and run 26 with the north pins centred 550 um
  east of the centre gap, under the empty east end of C3.
- Run 29: run 28 with C2 at 87.16 um (C1 and C3 218.26 um).
- Runs 30 and 31: run 28 with a macro halo of 6 and of 10 um instead of 2 um, since most of
  run 28's met2 overflow in C1, C3 and C4 lay in single gcells along the macros' pin edges,
  where the placer packs cells up to 2 um from the pins.

.. list-table::
   :header-rows: 1

   * - run
     - overflow met1 / met2 / met3 / met4, total (gcells)
     - met2 over macros (gcells)
     - centre gap rows 2 and 3 (vertical use at the middle)
     - placed setup WNS at ss (ns)
   * - 18 (record 08)
     - 1,128 / 3,151 / 461 / 319, 5,059
     - 2,131
     - 99%, 103%
     - -0.061
   * - 20
     - 758 / 5,817 / 548 / 618, 7,741
     - 4,553
     - see the study report
     - -0.016
   * - 21
     - 705 / 5,912 / 374 / 435, 7,426
     - 4,535
     - 100%, 103% (30 um)
     - -0.071
   * - 22
     - 520 / 7,970 / 384 / 863, 9,737
     - 6,123
     - see the study report
     - -0.941
   * - 23
     - 1,053 / 7,093 / 425 / 963, 9,534
     - 4,887
     - 100%, 103%
     - -0.120
   * - 24
     - 1,161 / 10,989 / 560 / 1,776, 14,486
     - 6,744
     - see the study report
     - -0.101
   * - 25
     - 1,101 / 7,640 / 504 / 918, 10,163
     - 5,039
     - see the study report
     - -0.216
   * - 26
     - 429 / 1,840 / 227 / 391, 2,887
     - 921
     - 96%, 100%
     - -0.064
   * - 27
     - 458 / 2,495 / 303 / 285, 3,541
     - 1,487
     - 97%, 100%
     - -0.030
   * - 28 (kept)
     - 80 / 838 / 82 / 66, 1,066
     - 86
     - 93%, 94%
     - -0.084
   * - 29
     - 526 / 1,460 / 339 / 131, 2,456
     - 608
     - 96%, 97%
     - -0.071
   * - 30
     - 95 / 520 / 154 / 131, 900
     - 264
     - 93%, 97%
     - -0.121
   * - 31
     - 106 / 1,346 / 59 / 222, 1,733
     - 888
     - 90%, 100%
     - -0.106

The reports are in ``runs/studies`` (``run20_A6.txt`` to ``run31_A17.txt``), the pictures of
runs 21, 23, 26 and 28 in ``runs/pictures`` (``congestion_A7.png``, ``congestion_A9.png``,
``congestion_A12.png``, ``congestion_A14.png``), and the route stage's picture of run 28 with
the tree in ``congestion_run28.png``.

A taller C2 or a wider centre gap drew more cells into C2 and more wires across row 3
(run 21: 63 and 66 nets in a centre gap of 112 tracks, against 52 and 55 in 68), and the
overflow over macro 4 doubled. Pins on every track (run 23) made the groups shorter than the
state stores, which the strip holds to 45%, so the stores spread away from their pins and the
strip beside rows 2 and 3 filled (274 and 300 of 248 tracks in its fullest gcell row). Moving
the groups away from C2 (run 26) kept the state stores of region 1 beside C3 and row 4 and cut
the overflow to 2,887 gcells, with met2 over macros down from 2,131 to 921. C2 taller again
on top of that (run 27) drew cells into C2 once more and left 3,541.

In run 26 the registers still sat in C3 beside the centre gap (mean x 715 um in run 18), under
the north pins, and sent their wires to the deskew and merge in C2 and to region 0 through the
centre gap of row 3, while C3's east fifth stayed empty. Run 28 centres the north pins 550 um
east of the centre gap (``A_NORTH_PIN_OFFSET``). The registers followed them (98% of their
cells east of x = 1,100 um, mean x 1,250 um), their wires to C2 took the east gap (55 nets past
row 4 there, 41 past row 3), and the overflow fell to 1,066 gcells, none of it in long
wires over the macros: met2 over macros 86 gcells, the rest scattered in the channels and
C2's horizontal tracks (98% at the middle of the east column). C3 holds 62% of its area in
cells, C2 30%. Placed setup is -0.084 ns (TNS -0.408 ns). Run 28's settings are kept. A
taller C2 on top of them (run 29) failed a third time: 228 nets then crossed the middle of
C2's east column instead of 202, its tracks were as full (98%), and the overflow rose to
2,456 gcells.

A halo of 6 um (run 30) took the met2 overflow in C1, C3 and C4 from 110, 111 and 117 gcells
to 27, 33 and 59, but more wires crossed the macros beside the centre gap (met2 over macros
264 gcells instead of 86), for 900 gcells in all. At 10 um (run 31) the channels lost more
area than the pin edges gained, and the overflow over macros rose to 888 gcells.
Run 30 went on through the tree and the route stage with the settings below (699 hold
buffers, setup -0.155 ns and hold +0.051 ns after repair) and left 2,187 gcells at global
route (met1 353, met2 1,323, met3 276, met4 235), against 2,056 with the 2 um halo, so the
halo stays at 2 um.

Router trials on run 18's placement
-----------------------------------

- The global route with 30 congestion iterations instead of the study's 10 left more overflow,
  8,041 gcells (met1 2,768, met2 4,647): the extra iterations move wires onto met1 and do not
  converge. The flow's stage then used 20.
- Per-region adjustments (``set_global_routing_region_adjustment``) were tried to give the
  placement-blocked gaps their full met2 and met4 while the cell areas keep the layer
  adjustments. The router's resource table then showed met2 and met4 with 52 million
  resources (a reduction of -15,771%), so the command did not act as a capacity reduction
  on this build, and the trial was dropped.

Run 26 with the tree
--------------------

Run 26's placement went on through the tree, its repair and the global route at 4 threads
(``THREADS`` is now 4, the count that the studies ran at, so that the stage repeats the
study's placement exactly).

::

   after the tree and repair    setup WNS -0.703 ns (TNS -4.230), hold WNS +0.106 ns
   hold repair                  1,777 endpoints, 1,559 buffers
   clock report                 pass at both corners
                                clk 9,158 sinks, 4.439 to 6.037 ns at ss (spread 1.598 ns)
                                s_axi_aclk 74 sinks, 4.830 to 5.196 ns at ss
   global route, 20 iterations  21,023 gcells over capacity (met1 6,101, met2 10,674,
                                met3 2,078, met4 2,170), over rows 3 and 2 mostly

Setup repair before hold reached -0.017 ns; the hold buffers then took it to -0.703 ns. The
tree and the 1,559 hold buffers, with the stage's 20 congestion iterations, took the overflow
from 2,887 to 21,023 gcells: the router laid long wires over the macros of rows 2 and 3
again (the picture of the stage shows them across the west macros of both rows).

The same database routed again with 10 congestion iterations (the study's count, with the
study's script) left 6,372 gcells (met1 702, met2 4,245, met3 623, met4 802). With run 18's
placement, 30 iterations had left 8,041 against 5,059 at 10. The router's extra iterations
with congestion allowed end on their last result, not their best, and past about 10 they
add overflow on this block.

Run 28 with the tree
--------------------

Run 28's placement went through the same stages (``build/flow``, 4 threads).

::

   after the tree and repair    setup WNS -0.028 ns (TNS -0.036), hold WNS +0.142 ns
   hold repair (margin 0.15)    1,260 endpoints, 1,381 buffers
   clock report                 pass at both corners
                                clk 9,158 sinks, 4.516 to 5.248 ns at ss (spread 0.732 ns)
                                s_axi_aclk 74 sinks, 4.805 to 5.795 ns at ss

Its global route, with the same database routed three times:

.. list-table::
   :header-rows: 1

   * - congestion iterations
     - overflow met1 / met2 / met3 / met4, total (gcells)
   * - 5
     - 252 / 7,801 / 246 / 2,623, 10,922
   * - 10
     - 171 / 1,343 / 340 / 273, 2,127
   * - 20 (the stage's setting then)
     - 2,294 / 3,664 / 841 / 471, 7,270

At 10 iterations the wires over the macros are a handful beside the centre gap of rows 2
and 3; the rest lies in C2's horizontal tracks (met3 206 gcells, met1 100) and in single
gcells of the write channels and C4 (met2 139, 132 and 125). The stage now runs 10
iterations (``ROUTE_CONGESTION_ITERATIONS``).

The hold buffers are the other load that the tree brings. In trials of a revised tree on
run 19's placement (not in the flow), the repair inserted 1,112 buffers at a margin of 0.15 ns,
774 at 0.10 and 605 at 0.05 (setup after repair -0.050, -0.128 and -0.151 ns). Since the ECO stage now repairs
hold on the routed and extracted wires with 0.05 ns, the repair after the tree uses the same
margin (``HOLD_SLACK_MARGIN``).

With these two settings the stage was run again on run 28's placement: the repair after the
tree inserted 847 hold buffers (824 endpoints) and left setup at -0.006 ns (TNS -0.010) and
hold at +0.044 ns, and the global route left 2,056 gcells (met1 199, met2 1,311, met3 302,
met4 244). Halving the hold buffers moved the overflow little, so they were not its cause.
Read net by net, only six wires still cross rows 2 and 3 over the macros (a leaf clock net,
a register net, two merge nets whose cells the placer put in C3, a buffered front end net
and a top-level flop's input). The rest lies in C2's horizontal tracks (met3 170 gcells,
met1 82), where 103 of the 176 nets that cross the east column's middle are the merge's own:
the merge and its skid buffer lie stretched along the 73 um channel. The gcells at the
macros' pin edges make up most of what the stage's table counts over the macros. Setup on
the global route's wires reads -4.454 ns (TNS -1,933.8 ns), with the detoured wires of the
overflow; the repair on the global route waits for a route without overflow.

What is open
------------

The global route with the tree still overflows (2,056 gcells in run 28), so detailed routing
was not started. What is left lies in C2's horizontal tracks, which the merge's own nets fill
at the east column, in a few wires over rows 2 and 3 beside the centre gap, and in single
gcells along the macros' pin edges. A taller C2 failed three times, since it draws cells and
wires into C2; the merge's datapath (its skid buffer and output muxes) is the demand there.
