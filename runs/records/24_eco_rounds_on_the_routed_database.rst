Record 24: ECO rounds on run 66's routed database
=================================================

Run 66 (record 23) left 204 markers after the router's pass 16, 257 in the router's own
check of the routed database, and its sign-off run read setup -0.737 ns, 9 slew and 2
capacitance pins and 816 antenna nets, with the ECO rounds off. This record takes the ECO
stage back into use on that database: what the stage now does, what its runs and two scratch
studies showed, and where the markers lie. Every figure names the run or commit that made it.

Where run 66's markers lie
--------------------------

The router's check (``drt::check_drc``) of run 66's ``4_detail_route.odb`` reads 257 markers
(134 shorts, 109 metal spacing, 13 non-sufficient metal overlap, 1 cut spacing). Three
clusters hold 194 of them. Cell density was read in each cluster's box widened by 5 um, cells
cut at the box's edge, taps counted (a scratch script, not kept):

.. list-table::
   :header-rows: 1

   * - cluster
     - markers
     - nets that recur
     - cells, density
   * - x 35 to 92, y 529 to 581 um: the west edge of C3, beside the west strip
     - 67 (29 met1 and 6 met2 shorts, 31 spacing)
     - ``net7115``, ``g_track[9].u_state_store/bit_index[0]``, ``g_region[0].g_estimator[0]``'s
       partial products
     - 469 cells, 96.0%
   * - x 23 to 83, y 1,663 to 1,761 um: the west edge of C1
     - 58 (24 met1 and 15 met2 shorts)
     - ``g_region[1].g_estimator[0]``'s ``input_elapsed[11]`` and partial products
     - 793 cells, 92.8%
   * - x 727 to 797, y 488 to 578 um: C3 beside the centre gap
     - 69 (49 met1 shorts)
     - ``g_track[1].u_fe``'s ``_0727_`` (25 markers), ``mark_index[1]`` (17)
     - 813 cells, 89.3%

The placer's target is 0.80; the repair buffers, the hold buffers (15, 41 and 2
``dlygate4sd3_1`` in the three boxes) and the taps take these squares to 89% to 96%. The
sign-off tool's notes on closing ("sky130hd at size") saw a final 68% route clean on met1 to
met4 and 74% not.

What the ECO stage now does
---------------------------

Three findings on run 66's database changed ``flow/eco_round.tcl`` (0d05b4a, 1317453):

- The router of a round sees only the nets whose wires the round takes out. Run 66's 257
  markers lie on nets that a timing round does not touch, so no ECO route could clear them.
  With ``ECO_INPUT_MARKERS`` 1 the round also takes out the nets of every marker of its input,
  and every net on a cell within ``ECO_MARKER_RADIUS`` (5 um) of it, and routes them in the
  same route as its own changes.
- With every unchanged cell locked, run 68's legalizer carried a resized ``buf_8`` of the
  core reset's fanout tree 90.8 um (record 23). The first attempt of runs 69 and 70 put each
  resized cell that had moved over 10 um back to its cell and place: 15 of the 21 had, among
  them that buffer, and the placement check then failed on 13 overlaps (DPL-0033). The
  stage now frees the unchanged cells within ``ECO_MOVE_WINDOW`` um of each new or resized
  cell. With the 15 carried sizes applied to run 66's database alone, a 15 um window kept
  every resized cell within 5.9 um of its place and moved 140 cells, the farthest by 47.6 um;
  30 and 50 um windows moved 174 and 210 cells, the farthest by 52.0 and 68.0 um. The window
  is 15 um. Diodes, which are legalized on their own, free no neighbours.
- Each route of a round runs ``ECO_ROUTE_ITERATIONS`` (32) passes, apart from the first
  route's ``DETAIL_ROUTE_ITERATIONS`` (16).

``ECO_ROUNDS`` is 1 (d979dfc): timing, slew and capacitance repair and the input's markers.
The diode round waits (below).

Runs 69 to 71
-------------

All three start from run 66's routed database. Runs 69 and 71 are the same round (timing and
markers, no diodes) at 8 threads; run 69 ran at 1317453 with ``ECO_ROUNDS`` 2, run 71 at
d979dfc with ``ECO_ROUNDS`` 1, and their passes agree marker for marker as far as both ran.
Run 70 ran diodes and timing in one round (``ECO_DIODE_ROUNDS=1``, 7 threads) in a copy of
the build.

The round read setup -0.735 ns (TNS -3.264 ns), hold +0.042 ns, 9 slew and 2 capacitance
pins, 257 markers and 816 antenna nets. Its repair sized 21 cells up and swapped 3 pins
(setup +0.113 ns on the round's own extraction, before its route) and added 3 cells, one of
them a hold buffer; legalizing moved 182 cells (the farthest by 47.6 um), and 481 changed nets and 2,182
nets around the input's markers lost their wires. Run 70 added 2,325 diodes for the 816 nets
first; its legalizing moved 215 cells, and 1,357 changed nets and 2,114 marker nets lost
their wires.

.. list-table::
   :header-rows: 1

   * - pass
     - run 69 / 71 markers
     - run 70 markers
     - scratch study: marker nets alone
   * - 0
     - 18,731
     - 37,009
     - 14,946
   * - 1
     - 8,318
     - 13,548
     - 6,747
   * - 2
     - 6,977
     - 11,620
     - 6,036
   * - 5
     - 2,831
     - stopped
     - 2,074
   * - 8
     - 1,807
     -
     - 942
   * - 10
     - 861
     -
     - 577, stopped
   * - 11
     - 696 (run 69 stopped in pass 12)
     -
     -
   * - 16
     - 396
     -
     -
   * - 17
     - 833
     -
     -
   * - 19
     - 258
     -
     -
   * - 21
     - 175
     -
     -
   * - 23
     - 173
     -
     -

Runs 69, 70 and 71 shared the cores (23 threads on 15 cores from 01:03 to 01:50: run 70's
round went on after its make had been stopped); run 69's passes 8 to 11 took 7 to 13 minutes.
Run 70's log ends after pass 2, and
runs 69 and 70 were stopped at 01:50, in run 69's pass 12, so that run 71 had the cores.
Run 71's passes 0 to 17 took 3 to 12 minutes each, passes 18 to 23 took 14 to 27 minutes
with two or three threads busy; pass 19 left 258 markers, one more than the round's input,
and pass 23 left 173. At that pace its 32 passes end after the working session, and it was
left running when the work stopped: no ECO round on run 66's database has finished, and none
has gone to the final views. Whether the round would be kept (no figure worse than the
input's, antenna nets among them) was therefore not read.

The scratch study took out the wires of the 257 markers' nets and of every net within 5 um
of them (2,384 nets) in run 66's database and routed them with all other wires kept, 8
threads; it was stopped after pass 10. A second scratch study gave each cell within 1 um of a
marker (197 cells) a free site on each side, all other cells locked: the legalizer moved 173
cells, the farthest by 144.6 um, and 575 nets lost their wires; its route read 10,456
markers after pass 0, 6,113 after pass 1, 4,304 after pass 4 and 3,697 after pass 7 (7
threads), where the first study had read 1,458 after pass 7, and it was stopped. Its moved
cells landed among wires that the study kept; the passes' markers were not read by place.

Clock pins over 150 ps at tt
----------------------------

Read with OpenSTA on run 66's final database with sign-off's tt parasitics (a scratch script,
not kept): 29 clock pins lie over 150 ps, 9 of them clock gates' cells (``u_cell/CLK``) and
20 registers, the 20 that sign-off lists:

- six lead registers: ``g_track[0]`` and ``g_track[8]`` at 207 ps on ``clock_pad_246``
  (``clkbuf_2``, 3 loads), ``g_track[6]`` and ``g_track[14]`` at 160 and 158 ps on
  ``clock_pad_438`` and ``clock_pad_434`` (``clkbuf_2``), ``g_track[4]``, ``[5]`` and
  ``[12]`` at 154 ps on ``clknet_3_1_0_clock_centre_clk_3`` (``clkbuf_16``, 5 loads);
- seven registers of ``g_slice[1]``'s read port at 174 ps on ``clock_group_676``
  (``clkbuf_8``, 7 loads);
- seven of ``g_track[1].u_fe``'s holding and write-mask registers at 155 to 156 ps on
  ``clock_group_285`` (``clkbuf_8``, 7 loads), in the cluster beside the centre gap.

The pad and group buffers can be sized up; the lead registers on ``clkbuf_16`` nets need a
leaf buffer of their own. Neither has been done.

Study: a fence for region 0's estimator 0
-----------------------------------------

Estimator 0 of each region is 40% to 46% of the cell area in the two west-edge clusters
(state stores 29% to 36%, port buffers 2%), and C1 holds no cell east of x = 1,100 um
(record 22). ``runs/studies/unit_fence.patch`` (applies to ffb305b, outside the build and
CI) adds ``PLACE_FENCE_UNITS``: a unit's cells form the group of an exclusive region over a
box, before global placement. ``make study`` with
``g_region[0].g_estimator[0].u_gap_est`` fenced into x 1,060 to 1,180 um, y 472 to 693 um of
C1 (1,759 cells, 13,880 um2, 52% of the box), 4 threads, from the netlist of the kept flow:
the global placer found the fence's free area too small for its target (GPL-0302, target
taken to -0.11), the fence's overflow stayed at 1.189 from the first iteration to iteration
4,990 while the wire length grew from 1.1e6 to 7.3e7 um, and the study was stopped. The
same placer had stopped on record 21's fence of the state stores. A fence in this placer
does not serve; the estimators would have to move by other means.

Placed and routed density of the channels' ends
-----------------------------------------------

Cell area in 25 um squares (cells cut at the squares' edges, taps counted; a scratch script,
not kept), over the first 400 um of C1 and C3 and over x 680 to 880 um beside the centre gap:

.. list-table::
   :header-rows: 1

   * - area
     - run 66 placed: mean, max, squares at 85% / 90% or more
     - run 66 routed (after the tree and the route repair)
     - study: 1 site of padding beside each cell of both estimators 0
   * - C1, first 400 um (128 squares)
     - 74.3%, 96.2%, 17 / 8
     - 81.7%, 98.2%, 65 / 42
     - 74.3%, 96.2%, 17 / 9
   * - C3, first 400 um (128 squares)
     - 73.9%, 96.4%, 14 / 8
     - 80.8%, 98.6%, 63 / 32
     - 73.9%, 96.2%, 14 / 8
   * - C1 beside the centre gap (64 squares)
     - 78.3%, 97.5%, 10 / 4
     - 84.1%, 98.5%, 27 / 16
     - 78.3%, 97.5%, 10 / 4
   * - C3 beside the centre gap (64 squares)
     - 77.3%, 86.4%, 1 / 0
     - 83.2%, 90.5%, 22 / 1
     - 77.3%, 86.4%, 1 / 0

The clock tree and the route repair add 5.8 to 7.4 points to each of these areas and take a
quarter to a third of the west squares to 90% or more. The padding study is ``make study`` at
4b88b57 with ``PLACE_PADDING_UNITS`` set to one site for ``g_region[0].g_estimator[0].u_gap_est``
and ``g_region[1].g_estimator[0].u_gap_est`` (1,759 cells each), 4 threads, from the kept
netlist: the legalizer moved cells by 3.8 um on average and 236.1 um at most, the squares
kept their cell area (the padding took free sites of the same squares), the study route
overflowed 811 gcells (816 without it, record 23) and placed setup stayed at -0.109 ns.
Whether the free sites beside the estimators' cells help the detailed router was not run.
