Clock tree balance on run 19's placement
=======================================

Run 19 stopped at the clock report: the tree of ``clk`` spread 1.595 ns at ss, one
``s_axi_`` register sat 0.731 ns from its clock's mean (limit 0.72), and the repair needed
1,854 hold buffers. We took the placed database of run 19 (``build/flow/place/4_placed.odb``
of commit 07fe94f's settings) and ran ``flow/clock_tree.tcl``, ``flow/clock_repair.tcl`` and
``scripts/clock_report.tcl`` on it directly, at 2 threads, with the environment that the
Makefile exports. Parasitics are estimated from the placement throughout. Trial 0 is the flow
of fa1a2d3 and gives run 19's figures again. Trial 17 is the flow of commit 5fe5903, run 32
in the table of runs.

Where the spread came from
--------------------------

Trial 0's tree at ss, from the clock report:

::

   clock           period  sinks earliest     mean   latest     skew
   clk             12.000   9158    4.549    5.416    6.144    1.595
   s_axi_aclk      24.000     74    4.610    5.057    5.721    1.111
   s_axi_         s_axi_aclk          74   -0.468    0.731    0.731    0.720  FAIL

We listed every register's clock path with its arrival at each stage (late arrivals at ss
below). The tree builder had split each clock into a tree for the 400 gates of ``clk`` and a
tree for its 3,926 ungated registers, and balanced the two at the root.

- The ungated registers arrived from 5.332 to 5.831 ns. Their tree was reached from the pin
  through three pad stages and four of the tree builder's delay buffers, which happened to
  run up to the centre (y = 24 to 1,128 um), not through the trunk.
- The gates' clock inputs arrived from 3.773 to 5.618 ns, and their 5,232 registers from
  4.777 to 6.451 ns. The gate tree had only 49 leaves for the whole die (an average path of
  2,590 um) and delay buffers on its branches that zigzagged. One branch
  to track 4 ran from 356, 1,177 um over 84, 1,373 and 310, 1,604 and 338, 1,177 to its leaf
  at 350, 1,642 um, with stages of +0.51, +1.02 and +0.76 ns. That is the late end of the
  tree.
- Below every gate the tree builder put two levels of ``clkbuf_16``, 1,304 of the 1,869 in the
  tree, even for eight registers. These subtrees were even (0.49 to 0.92 ns) and added no
  spread, only area.
- The branch padding aimed at the 0.9 quantile of a spread of 1.6 ns, so it raised the early
  gates and the whole register tree (three stages after the pin buffer) but left the top
  tenth late. Padding cannot pull a late branch in.
- On ``s_axi_aclk`` the 17 ungated registers came last (5.871 to 6.007 ns), behind seven pad
  stages and three delay buffers, while 40 gated ones came at 4.840 to 4.943 ns. The failing
  ``write_response_error`` is one of the 17. They lie from the reset synchronizer by the south
  pin to the registers under the north pins, and in later trials the tree builder drove them
  from two branch points over wires of up to 1,100 um.

The trunk itself, whose pin buffer, two repeaters and centre buffer take 1.45 ns, and the
SRAM leaves, within 0.14 ns of their partners, were not causes.

Changes
-------

``flow/clock_tree.tcl`` and the CLOCK TREE settings of ``flow/backend.mk`` at 5fe5903:

- Clock gates are taken off before the tree is built, sized to ``sdlclkp_4``, and drive their
  registers through group buffers (``clkbuf_8``, at most ``CLOCK_GROUP_FANOUT`` = 10 registers
  within ``CLOCK_GROUP_SPAN`` = 100 um of a group's first register).
- The trunk is built first. Each clock then gets two trees from the die centre, one for its
  registers and one for its gates, in one call of the tree builder with
  ``-no_insertion_delay``. The trunk's centre buffers only drive the tree builder's own root
  buffers and are taken out again, one stage less on every path.
- A leaf of the tree with a register more than 100 um from its buffer has all its registers
  grouped, with repeaters where the group lies more than ``CLOCK_TRUNK_SPACING`` away.
- Branch padding aims at the 0.99 quantile of ``clk`` for both clocks, with a step of
  0.2 ns, in three rounds. The database is legalized after the tree and after every round,
  because a pad stage measured 0.16 ns on top of the cell it feeds and 0.21 to 0.25 ns once
  legalized (trial 11). A gate whose registers come in more than half a step late first
  moves up one level of the gate tree. SRAM clock pins are not counted in the padding.
- The insertion match gives stages only to the earlier clock, and only while it is behind by
  three quarters of a stage.
- Every cell of the tree is fixed (``FIRM``) at the end, because the repair's legalization
  moved a pad stage by 57 um and made its registers 0.17 ns late (trial 14).
- The gate clustering settings (``CLOCK_GATE_CLUSTER_SIZE``, ``CLOCK_GATE_CLUSTER_DIAMETER``)
  are gone. They act only where gates and registers share a net (trial 9).

Trials
------

Trial numbers are those of this record. Spread and mean are the clock report's at ss after
the tree.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - ``clk`` spread, mean (ns)
     - result
   * - 0
     - flow of fa1a2d3
     - 1.595, 5.416
     - ``s_axi_`` fails after repair (0.731 of 0.72)
   * - 1
     - gates off the tree, sized up, driving their registers directly, each joined to the
       register tree by arrival; trunk built before the tree
     - 0.778, 4.778
     - gates with 32 to 49 registers gave edges up to 0.75 ns at typical
   * - 2
     - group buffers; gates join only inner nets of the register tree
     - 0.395, 4.813
     - late gates raised the padding's target from 4.27 to 5.11 ns, 1,524 pad stages
   * - g1 to f2
     - gates, then feed buffers for 16 gates each, tapped from the register tree's wires at
       the arrival that meets their delay
     - not reported
     - the gates' load moved the register tree's 0.99 quantile from 4.27 to between 4.79 and
       4.86 ns; 14 of 44 feeds still landed more than 0.1 ns late with wires up to 300 um away,
       where only the last level of the register tree passes; not kept
   * - 3
     - a tree of their own for the gates from a second root at the centre
     - 0.488, 4.229
     - kept as the structure
   * - 4
     - pad step 0.2 ns, three rounds, late gates lifted
     - 0.333, 4.473
     -
   * - 5
     - both clocks padded towards the later target
     - 0.421, 5.043
     - the targets ran away (4.59 to 5.31 ns), ``s_axi_`` failed; not kept
   * - 6
     - ``s_axi_aclk`` padded towards the target of ``clk``
     - 0.321, 4.267
     - ``s_axi_aclk`` spread 0.801; 1,275 of 2,560 pins driven straight by gates above
       0.11 ns at typical, up to 0.14
   * - 7, 8
     - every gate through group buffers; far registers of a leaf grouped, in trial 8 with
       repeaters
     - 0.529, 4.278 and 0.660, 4.727
     - trial 7 failed on the ``s_axi_aclk`` reset synchronizer (0.737 ns), 1,100 um from its
       buffer; trial 8 failed on one SRAM ``clk1`` (-0.522 ns), since a leaf that kept near
       registers beside a group could not be padded
   * - 9
     - gate clustering 30 and 250 or 400 um
     - 0.660, 4.727
     - no change
   * - 10
     - a leaf with a far register has all its registers grouped
     - 0.304, 4.728
     - passes; ``s_axi_aclk`` 0.414 ns later than ``clk`` once legalized
   * - 11, 12
     - legalized after every padding round and in the insertion match
     - 0.236, 4.761
     - passes; after repair 0.269
   * - 13, 14
     - centre buffers taken out after the tree; insertion match on the early clock only
     - 0.281, 4.546
     - passes; the repair moved a pad stage, 0.354 after repair
   * - 15 to 17
     - tree fixed before the repair
     - 0.281, 4.546
     - passes at both corners before and after repair (commit 5fe5903)
   * - 18
     - SRAM clock pins only on the tree builder's leaves
     - 0.281, 4.546
     - the same figures, 1,076 hold buffers; not kept (below)

Trials e1 to e5 tried the tree builder's own options on the register tree alone. Sink
clusters of 30 within 100 or 150 um cut a level but made the leaves slower (no gain). A
second call of the tree builder in one session stops with ``CTS-0065`` unless it is given
``-wire_unit``, and with larger gate clusters it built one level of 900 um wires that was no
faster.

Before and after
----------------

Figures after ``clock_repair.tcl`` from the clock report and the repair log, trial 0 and
trial 17.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 0 (fa1a2d3)
     - trial 17 (5fe5903)
   * - ``clk`` at ss: earliest, mean, latest, spread (ns)
     - 4.549, 5.416, 6.144, 1.595
     - 4.424, 4.546, 4.704, 0.281
   * - ``clk`` at ff
     - 1.795, 2.139, 2.432, 0.637
     - 1.735, 1.787, 1.845, 0.111
   * - ``s_axi_aclk`` at ss: mean, spread (ns)
     - 5.077, 1.198
     - 4.656, 0.165
   * - ``s_axi_aclk`` at ff
     - 2.006, 0.472
     - 1.773, 0.097
   * - largest port register offset at ss (``ch_``, ``s_axi_``)
     - 0.307, 0.731 (fail)
     - 0.113, 0.110
   * - largest SRAM pin difference at ss, ff
     - 0.140, 0.058
     - 0.110, 0.057
   * - clock report, ss and ff
     - fail, pass
     - pass, pass
   * - hold endpoints below the margin, hold buffers
     - 2,165, 1,854
     - 1,072, 1,081
   * - setup WNS, TNS at ss (ns)
     - -0.352, -1.181
     - -0.105, -0.247
   * - hold WNS at ff after repair (ns)
     - +0.148
     - +0.145
   * - design area after repair (um2, macros and taps included)
     - 2,823,500
     - 2,797,605
   * - clock tree cells, with the gates (um2)
     - 2,416 cells, 55,045
     - 2,620 cells, 36,882
   * - clock pins over 150 ps at typical, after the tree (placement estimate)
     - 18: 17 ``s_axi_aclk`` flops, the SRAM of slice 1 (0.176 ns)
     - 1: the SRAM of slice 1 (0.183 ns)
   * - tree stage, repair stage (s, 2 threads)
     - 174, 211
     - 194, 161

The new tree holds 542 ``clkbuf_16``, 671 ``clkbuf_8`` group buffers, 1,005 ``clkbuf_2`` pad
stages and the 402 gates. The worst setup path after repair is now an estimator's product
(``g_region[1].g_estimator[0].u_gap_est/product_2[16]``, -0.105 ns), whose data path takes
11.1 ns. The enables of the clock gates, worst at -1.973 ns before repair in trial 0, now
miss by at most 0.009 ns after it.

Insertion delay
---------------

The latest branches are now the gated ones. In trial 17 the trunk (pin buffer and two
repeaters) takes 1.13 ns, the gate tree's root, three levels of ``clkbuf_16`` (0.43 to
0.57 ns each) and its leaves bring the gates' clock inputs to 3.13 to 4.26 ns, and the gate
and its group buffer add 0.36 and 0.31 ns. The register tree has neither, so its paths
carry 3 to 7 pad stages (5 in the middle), about 1 ns, to meet them. A lower
insertion needs a faster distribution to the gates than the tree builder's H-tree over the
channels.

Hold margin
-----------

The repair with other margins on trial 16's tree, which is trial 17's:

.. list-table::
   :header-rows: 1

   * - ``HOLD_SLACK_MARGIN`` (ns)
     - hold endpoints, buffers
     - setup WNS, TNS (ns)
     - hold WNS (ns)
     - design area (um2)
   * - 0.15
     - 1,072, 1,081
     - -0.105, -0.247
     - +0.145
     - 2,797,605
   * - 0.10
     - 748, 748
     - -0.114, -0.256
     - +0.100
     - 2,794,272
   * - 0.05
     - 622, 623
     - -0.126, -0.283
     - +0.051
     - 2,793,021

The 0.05 ns hold uncertainty of the SDC is in the flow's timing as well, so it leaves the
margin for the error of the placement estimate alone. The only measure of that error is the
global route below, which overflows. On its wires the hold slack of one endpoint in ten fell
by more than 0.109 ns and of one in a hundred by more than 0.585 ns. The repair on the global
route runs only on a route without overflow, so until the route is clean the margin of the
tree stage is the only hold repair before sign-off. The margin stays at 0.15 ns for that
reason. It costs 458 buffers and 4,584 um2 over a margin of 0.05 ns, and it should be set
again from a global route without overflow.

Global route
------------

We routed trial 0's and trial 15's repaired databases globally (the flow's
``ROUTE_LAYER_ADJUSTMENTS`` and 20 congestion iterations, without the flow's repair) and read
the timing on the global route's wires. Trial 15 gave the same figures as trial 17.

.. list-table::
   :header-rows: 1

   * - figure
     - trial 0
     - trial 15
   * - overflow met1 / met2 / met3 / met4, total (gcells)
     - 11,063 / 15,057 / 2,624 / 2,751, 31,495
     - 9,790 / 11,821 / 2,183 / 2,324, 26,118
   * - wire length (um)
     - 4,458,055
     - 4,291,827
   * - ``clk`` and ``s_axi_aclk`` flops at ff, placement: earliest, latest (ns)
     - 1.706, 2.311
     - 1.648, 1.753
   * - the same on the global route
     - 2.256, 3.502
     - 1.894, 3.298
   * - setup WNS at ss, hold WNS at ff on the global route (ns)
     - -17.044, -1.678
     - -5.146, -2.342
   * - hold endpoints below zero on the global route
     - 971
     - 685
   * - hold slack change, placement to global route: 1%, 10%, median (ns)
     - -0.907, -0.148, +0.010
     - -0.585, -0.109, +0.012

The new tree and its fewer hold buffers take 5,377 gcells of overflow and 166 mm of wire
off the route, but the route still overflows. On its wires every flop's clock comes at least
0.52 ns later at ss and the spread at ff grows to 1.4 ns, whatever the tree was at
placement, so the tree's balance holds only on a route that leaves the clock nets short
paths. The worst hold endpoint on trial 15's route is ``u_axil_regs/write_request`` at
-2.342 ns.

The kept placement with the new tree
------------------------------------

Run 33 is the flow of 7667ec3 on run 28's placement (record 10), at 4 threads, with the
hold margin of 0.05 ns:

::

   clk at ss                 4.175 to 4.404 ns (mean 4.294, spread 0.230 ns)
   s_axi_aclk at ss          4.226 to 4.411 ns (spread 0.185 ns)
   clock report              pass at both corners
   hold repair               595 endpoints, 596 buffers (847 with the old tree)
   after repair              setup WNS -0.007 ns, hold WNS +0.048 ns
   global route              1,873 gcells (met1 199, met2 1,194, met3 247, met4 233),
                             against 2,056 with the old tree
   timing on the route       setup WNS -4.904 ns (TNS -533.4 ns), hold WNS -0.339 ns

The repair on the global route still waits for a route without overflow, and the worst
setup path again runs through buffers that drive detoured wires. The picture of the stage
is ``runs/pictures/congestion_run33.png``.

What was not checked
--------------------

- No detailed route or extraction was run. The figures above use the placement estimate,
  except for those of the global route.
- The clock nets are routed with the rest and, on this congested route, lose their balance.
  Routing them first, or on reserved tracks, was not tried.
- Clock pin slew at the typical corner was read on the placement estimate only. The clock
  pin of slice 1's SRAM stays over 150 ps (0.176 ns in trial 0, 0.183 ns in trial 17).
  Trial 18 kept SRAM pins off the group buffers and put that pin on a leaf of the tree
  builder at 0.173 ns. A buffer of its own was not tried.
- The shift mode and the sign-off command were not run on these databases.
