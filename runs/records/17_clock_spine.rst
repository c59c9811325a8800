Clock spine, estimators on the delay script, antenna rounds (runs 49 to 51)
==========================================================================

Run 49: the commit after run 47, stopped in the detailed route
--------------------------------------------------------------

``make signoff`` at 74c2326 (run 47's flow with the port register balancing in the route
repair, the scan outputs' port buffers and no port moves in the last round), 4 threads,
the router at 10, from run 47's stages up to the global placement. Its first global route
kept 1,023 gcells of overflow and read setup -2.433 ns (TNS -505.5 ns) and hold -0.565 ns;
the antenna stage took the nets over their ratio from 911 to 445. The route repair read
-0.294 ns (TNS -0.962 ns) and hold -0.135 ns after its first round, and -0.427 ns (TNS
-0.702 ns) and hold -0.108 ns after its second, with 1,256 gcells of overflow and 466
antenna nets. The detailed route stopped before its first pass::

    [ERROR DRT-0222] Pin clock_group_655/X is not visited by any guide
    [ERROR DRT-0222] Pin clock_group_656/X is not visited by any guide
    [ERROR DRT-0222] Pin clock_group_657/X is not visited by any guide

The first round's port register balancing had moved every register of these three group
buffers one level up (the AXI reset synchronizer's four stages, 0.669 to 0.711 ns after
the mean of s_axi_aclk, and ``irq``, 1.067 ns after it), and a buffer with no load drives a
net with a single pin, which the global router leaves without a guide. Since 2848f80 such a
buffer is taken out after the useful skew and after each port register move.

Where the clock's wires went
----------------------------

Run 47's final database was read layer by layer (an odb script over every clock net's
wires). Of 238 mm of clock wire, 54 mm lay on met1 and 68 mm on met2, although the clock
nets are given met3 to met4 (``MIN_CLOCK_LAYER``). The worst were eight nets of the tree's
fifth level:

.. list-table::
   :header-rows: 1

   * - net
     - driver (um)
     - loads (um)
     - routed
   * - ``clknet_5_2_0_clock_centre_clk_net``
     - 647, 1117
     - 9 leaf buffers at y 34 to 45
     - 2,737 um: met1 1,114, met2 1,311, met3 312
   * - ``clknet_5_6_0_clock_centre_clk_net``
     - 99, 1117
     - 21 loads at y 39 to 603
     - 2,386 um: met1 421, met2 1,398, met3 505
   * - ``clknet_5_28_0_clock_centre_clk_net``
     - 519, 1176
     - 23 loads at y 1,609 to 1,726
     - 2,370 um: met1 785, met2 693, met3 776

The tree builder balances over the whole die, so the branch points of its upper levels
fall on the macros, and legalization put those buffers into the centre channel (C2, y
1,111.7 to 1,185.1 um), two macro rows away from their leaves. The macros block met1 to
met4, so such a net can cross a row only in the west strip or in one of the two 30 um
passages. The global router's guides already held the detours: ``clknet_5_2_0`` ran on met1
from x 621 to x 62, down the die's west edge on met2 (x 0 to 7 um) and back along the south
strip. The guides were the same on a new global route of run 47's ``2_clock_repaired.odb``
(``clknet_5_2_0``: 2,249 um of met1 and met2 guides beyond one gcell) and no better with
``-resistance_aware`` (2,657 um) or with ``-use_cugr`` (1,229 um; setup -7.265 ns). The
router does not hold these nets to the clock layers, and the clock nets' slew and their
delays follow the detours.

The spine
---------

clock_tree.tcl now builds one tree per channel (5d309d7). The centre buffer at the die centre
feeds a spine: one buffer in each channel beside the centre passage, each fed by the buffer
of the next channel towards the centre, so that the only clock nets that cross a macro row
are the spine's two-pin nets along the passage. Each channel's spine buffer feeds two taps,
one for the channel's registers and one for its clock gates, and the tree builder builds
from the taps. A register or gate beside a macro row, in the west strip, belongs to the
nearest channel. On run 49's placement (74c2326), clk had 125, 1,477, 593, 1,603 and 128
register sinks in channels C0 to C4, and 5, 186, 4, 198 and 7 gates; s_axi_aclk had 17
registers and 2 gates in C0, C3 and C4.

Both trees were taken through the repair after the tree and a new global route (10
congestion iterations, the route stage's layer adjustments), 4 threads; figures at the
slow corner on the global route's parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - clock nets with over 100 um of met1 or met2 guides
     - worst register clock slew (ns)
     - clk register arrivals (ns)
     - setup WNS / TNS (ns)
     - hold WNS / TNS (ns)
   * - whole-die tree, run 47's ``2_clock_repaired.odb`` (b9bd081)
     - 321; worst 2,249 um
     - 1.949
     - 4.506 to 6.285
     - -2.993 / -662.4
     - -0.565 / -17.1
   * - spine, run 49's ``4_placed.odb`` (5d309d7's clock stages); 982 gcells of overflow
     - 363; worst 524 um, on the group net that an SRAM read clock joined
     - 0.387
     - 4.724 to 6.174; 1% to 99%: 5.447 to 5.845
     - -1.634 / -111.1
     - -0.012 / -0.029

The two rows start from different placements (run 47's and run 49's, which differ in the
scan outputs' port buffers), so they compare the trees only roughly. The clock nets with
met1 and met2 guides are now leaf nets, whose detours are a few hundred micrometres. The
target of the branch padding rose from 4.73 ns to 5.23 ns on the placement estimate, since
the outer channels sit two spine stages from the centre.

Estimators on the delay script (run 50, not kept)
-------------------------------------------------

Run 47's worst setup path ran 11.87 ns from an estimator's ``input_frequency[0]`` through
20 cells, most of them size 1 (``xor2_1`` at 0.95 ns of slew, six ``a21o_1`` in a carry
chain), into ``product_0[19]``. ABC's area script had been kept for the estimators because
their products had over 1 ns to spare at ss before wires (run record 08); with wires they
were the worst paths of runs 45 and 47. A tighter delay target for ABC's own script changed
nothing (13,398 um2 per estimator at both ``-D 8000`` and ``-D 6000``, scratch syntheses),
so run 50 (5d309d7) mapped the estimators with the delay script: 18,695 um2 per estimator
against 13,135 um2. Its netlist after scan replacement had 48,162 instances and 461,940.5
um2 of cells, 42.12% of the frozen outline's free area (run 50's scan and floorplan
stages), 24,404 um2 under the budget of 486,344 um2 (the frozen 482,344 um2 and +4,000
um2). Its first global route, with the spine, kept 2,530 gcells of overflow (met2 1,557,
714 of them along macro row 3's pin edge; met4 456; met3 257; met1 243) and read setup
-6.858 ns (TNS -135.7 ns), hold -1.473 ns and 722 slew violations; clk's register arrivals
spread from 6.024 to 7.264 ns between the 1% and 99% points. The spine's test above, on
the smaller netlist, kept 982 gcells, and run 49's first route (the whole-die tree) 1,023.
Run 50 was stopped in its antenna stage, and the estimators went back to ABC's own script
(c9b3f0d; its message gives the spine test's overflow as 1,023, which is run 49's).

Antennas and electrical margins
-------------------------------

Run 47's route repair routed the design again from the start in each of its rounds after the
antenna stage, and the detailed route had no antenna round (``ANTENNA_ROUTE_ROUNDS`` 0), so
423 nets came to sign-off over their ratio. The detailed route now adds diodes on its own
wires and routes again, up to twice. The route repair's repair_design keeps 30% on the slew
limits and 20% on the capacitance limits, against the diodes at the far ends of long nets
(136 of the slew pins in run 47's sign-off run) and the four SRAM ``dout1`` pins over the
view's 27.56 fF at tt.

Routing only what changed
-------------------------

The ECO round on run 47's routed database had sent the router through a whole new route
(run record 16): its track assignment took some 370,000 wires, although the round had
opened 331 nets. The router routes every net that has guides. Two tests on run 47's
``4_detail_route.odb``, 4 threads:

- Five nets opened, the guides of the 48,855 others cleared: track assignment took 40
  wires, and the router left 9 markers after its first pass and none after its second.
- One antenna round: repair_antennas with a margin of 30% found 789 nets over their ratio
  (check_antennas: 423), inserted 2,762 diodes and moved no cell; those 789 nets were opened
  and the guides of the 48,071 others cleared. The router's markers after passes 0 to 5
  were 20,323 / 4,738 / 3,968 / 1,726 / 1,153 / 849 (the whole route of run 46: 42,072 /
  32,717 / 29,243 / 11,381 / 4,702 / 2,902), about 2 to 5 minutes a pass, and
  check_antennas then found 70 nets over their ratio.

``flow/route_changed.tcl`` holds the procedure, and the detailed route's antenna rounds use
it (``ANTENNA_ROUTE_ROUNDS`` 2, in run 51; off again since 6b3935f, see run 51 below). The cleared guides are saved and put back once the router is
done, since the ECO rounds restore the global route from them: on run 47's
``3_repaired_route.odb`` all 455,787 guide boxes of 48,860 nets came back unchanged (2,001
nets compared box by box).

Run 51
------

``make final`` and the revision A part of ``make signoff`` (``power-sources
signoff-command own-checks``) at c9b3f0d, 4 threads, the router at 10, from run 49's stages
up to the detailed placement (the same content keys). The clock stages and the first global
route repeated the spine's test exactly (setup -1.634 ns, TNS -111.1 ns, hold -0.012 ns,
982 gcells). The antenna stage took the nets over their ratio from 960 to 432 on the route.
The route repair read, after its two rounds:

.. list-table::
   :header-rows: 1

   * - run
     - after round 1
     - after round 2
     - overflow after round 2
   * - 47 (whole-die tree)
     - -0.491 ns, TNS -2.251 ns; hold -0.520 ns
     - -0.320 ns, TNS -0.577 ns; hold -0.102 ns
     - 1,220
   * - 49 (whole-die tree, 74c2326)
     - -0.294 ns, TNS -0.962 ns; hold -0.135 ns
     - -0.427 ns, TNS -0.702 ns; hold -0.108 ns
     - 1,256
   * - 51 (spine)
     - -0.195 ns, TNS -0.848 ns; hold +0.004 ns
     - -0.152 ns, TNS -0.404 ns; hold +0.056 ns
     - 1,178

Round 1 found every port register within its limit less ``PORT_CLOCK_MARGIN`` (clk: worst
0.339 ns from its mean of 5.600 ns; s_axi_aclk: 0.406 ns from 6.399 ns) and moved none.
The detailed route reached zero markers after 31 passes at 10 threads (about 80 minutes).
Its two antenna rounds then opened 779 and 91 nets, with the guides of all others cleared
(route_changed.tcl), and each ended with zero markers.

Sign-off (SIGNOFF FAIL; ``runs/signoff.csv`` holds the run's figures):

- routing, lvs and parasitics fail: 6,968 of 48,647 signal nets are open (for example
  ``ch_state[463]``: ``hold8932/A`` does not reach its port; ``net9232`` in 24 pieces). The
  router had routed only the touched nets, and nets without a guide lost wires where it
  did; its marker count does not see such opens. The five-net test above had checked the
  opened nets only.
- antenna: 4 nets (run 47: 423), the worst ``net6990`` on met4 at ``u_axil_regs/_2266_/B``
  (ratio 5,776.89 of 4,173.56).
- slack: setup -0.226 ns at ss (5 endpoints, TNS -0.692 ns), on an estimator's
  ``input_frequency[0]`` to ``product_0[19]`` (run 47: -0.815 ns, 72 endpoints); hold
  -0.385 ns at ss, -0.374 ns at tt and -0.294 ns at ff, in the register block
  (``write_data`` to ``irq_status`` and ``rotation``, 33 to 165 endpoints). These figures
  are taken on a database with open nets.
- clocks: port skew of clk 0.518 ns against 0.5 (10 of 1,262 port registers; run 47:
  0.895 ns); s_axi_aclk's port skew and the clock slew pass (run 47: 1.244 ns and 1,734 ps).
- electrical: no pin over its limits, so the pending row fails as stale.
- drc, ir, power, the logic checks, crossings, equiv, gatesim, rtl, mutants, coverage and
  bench pass.

The own clock report failed at the slow corner on one item; the four-state reset and scan
shift checks ran on the same open database. Run 52 below routes run 51's repaired route
again without the antenna rounds.

Run 52
------

``make final`` and the revision A part of ``make signoff`` at 6b3935f (``ANTENNA_ROUTE_ROUNDS``
0), 4 threads and the router at 14, from run 51's repaired route (the same content keys up
to the route repair). The router's markers after each pass were those of run 51 at 10
threads, pass for pass (49,520 / 32,993 / 30,412 / 10,744 / 4,530 / ...), and reached zero
after 33 passes in about 85 minutes. The flow's timing after extraction read setup -0.388
ns (TNS -1.756 ns) and hold -0.030 ns.

Sign-off: SIGNOFF FAIL, 25 classes passed; ``runs/signoff.csv`` holds its figures.

- drc (0), lvs, routing, parasitics, ir, power (126.7 mW), crossings, equiv, gatesim, rtl,
  mutants, coverage, bench and the rest pass.
- clocks: every item passes (port skew 0.239 ns, clock slew 148 ps; run 47: 0.895 ns and
  1,734 ps); the class fails only on its pending row, which no longer has anything to
  hold and is removed.
- slack: setup -0.389 ns at ss in func, 13 endpoints, TNS -1.807 ns, worst on a gap
  estimator's ``input_frequency[0]`` to ``product_0[19]`` (run 47: -0.815 ns, 72 endpoints,
  TNS -14.0 ns). Hold is met at every corner in both modes (worst +0.019 ns; run 47:
  -0.052 ns at tt).
- electrical: one pin over its slew limit (``g_track[1].u_fe/_0968_/A``, 1.583 ns of 1.5) and
  one over its capacitance limit (``_1812_/Y`` of an estimator, 45.48 of 44.87 fF), at ss
  (run 47: 326 and 39, with four SRAM ``dout1`` pins over at tt).
- antenna: 395 nets (run 47: 423), the worst ``bound_lower[3]`` on met2 at ``place5599/A``
  (1,286.4 of 400).

The own checks pass on the final netlist: four-state reset, scan shift through all 16
chains (and its fault), the floorplan check (and its fault) and the clock report at both
corners (``ch_`` registers within 0.240 ns of their mean at ss, ``s_axi_`` within 0.153 ns).

What is left: the estimators' partial products (0.389 ns), which the delay script cannot
take without doubling the first route's overflow (run 50), and the 395 antenna nets, which
no repair stage reaches without a new route of the whole design.

Revision B with the spine (run B10)
-----------------------------------

Revision B was taken through the same flow in revision A's grid database (``make
revb-route-repair REVA_ODB=build/flow/floorplan/3_grid.odb``, 3 threads). At c9b3f0d its
first global route kept 1,539 gcells of overflow and read setup -5.524 ns (TNS -9,780 ns)
and hold -0.285 ns (run B9 at 2a64da0: -4.651 ns, TNS -11,137 ns, 1,709 gcells). Its worst
path ran from the core reset synchronizer through the core reset's tree to the gate of
``data_reset_n`` (the core reset gated by a format change), which hung on one of that
tree's leaves (``fanout_core_reset_n_1_80``), and then through the data reset's own tree:
the gate's output reached 13.068 ns at ss on the route. Most of the 9,780 ns lay on the
merge's ``buffer_words`` (125 endpoints) and the slices' ``capture`` registers (124).
Since 982643e a load that drives another listed net stays on the driven net ahead of
every level of the tree; on revision B's placement after repair the gate's output then
came at 3.826 ns instead of 5.293 ns, and the worst endpoint behind it read +0.465 ns
instead of +0.009 ns (placement estimate).

The run was taken again with that change (the stages up to the route repair are those of
6cdcf37). Its first global route kept 1,581 gcells of overflow and read setup -6.440 ns
(TNS -10,753 ns) and hold -0.329 ns: the paths through the data reset into the merge's
``buffer_words`` improved from -3.209 to -1.266 ns, but the worst path still ran through
both trees and then a placement buffer (``buf_2``) that drove 0.389 pF into
``g_track[12].u_fe/event_lag_out`` (2.557 ns). The first round of the route repair read
-3.093 ns (TNS -7,017 ns) and hold -0.024 ns, with 2,164 gcells of overflow and 495 antenna
nets on its route. The run was stopped in its second round to give the cores to run 52,
and revision B is still not detail-routed.
