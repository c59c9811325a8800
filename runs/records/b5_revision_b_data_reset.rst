Revision B's data reset from a register (run B11)
=================================================

Cause
-----

In run B10 revision B's first global route missed setup by 6.440 ns (TNS -10,753 ns). Its
worst paths ran from the core reset synchronizer through the core reset's fanout tree into the
gate ``data_reset_n = core_reset_n && !format_restart``, which hung on a leaf of that tree, and
then through the data reset's own tree into the merge's ``buffer_words`` and the slices'
``capture`` registers. Both resets are synchronous, so nothing needs the gate to act within
the cycle: the data path's reset can be a register whose input is computed one cycle ahead.

Fix
---

``data_reset_n`` is now a flop at the top, loaded at every edge with the core reset of the
next cycle and the restart that the register block decodes in the current cycle
(``core_reset_n && format_write && value change``, which was the input of the old restart
register). The old restart register is gone. The data reset's tree now starts at a flop, and
the core reset's tree no longer carries it.

The first form of the change drew the core reset synchronizer away from ``rst_n``, and we
placed five variants through global placement and the scan stitch before one held:

.. list-table::
   :header-rows: 1

   * - variant
     - synchronizer placed at (um from the south edge)
     - scan stitch
   * - flop, with a ``test_mode`` bypass mux on its output, fed from a new third-stage output of the synchronizer
     - 1,170
     - stopped
   * - the same with the bypass leg on ``rst_n``
     - 1,136
     - stopped
   * - the same with the bypass leg on ``core_reset_n`` alone
     - 1,136
     - stopped
   * - a copy of the synchronizer's output for the old gate (no flop)
     - 1,121
     - stopped
   * - flop without a bypass, fed from the third-stage output
     - 566 with the old restart register left in, 1,151 without it
     - passed, then stopped
   * - flop without a bypass, with the third stage copied in the register block (kept)
     - 27
     - passed

Each stopped stitch printed::

    expected two reset synchronizers, found 1

since the placer's timing repair had put a ``buf_12`` (``wire4121`` and the like) between the
``rst_n`` port and the first stage. In revision A and at the start commit the synchronizer has
two wires that leave the south edge, the look-ahead to the register block and the core reset to
its tree, and the pins hold it. Any further net between the synchronizer and the data reset's
driver (a third-stage output, or ``test_mode`` once a bypass mux sat beside the flop) was
enough to pull it to the die centre with that driver. The kept form sends only the second stage
north, through the bypass mux that used to carry the look-ahead. The register block copies the
third stage from it and rebuilds the look-ahead there (``core_reset_early_n && next_reset_n``),
so the synchronizer still has one wire north.

In function mode every cycle at the ports is as before. A simulation with the 12 bench runs
compared ``data_reset_n`` with the old gate (restart delayed by one register) and the rebuilt
look-ahead with ``stage_2 && stage_3`` at every edge, with 22 to 164 reset cycles and up to 2
restarts a run, and found no difference. The data reset flop and the copied third stage are
scan flops that ``test_mode`` does not bypass. In test mode the data path therefore takes
``rst_n`` on the second edge after it is sampled, and the look-ahead rises one edge after
``rst_n``. The specification's revision B section states this. The bench gained a test-mode
check of both bypasses at the AXI4-Lite readies, because the new draw placed a mutant on the
AXI4-Lite bypass (``reset_raw_n`` stuck at 1 at ``u_bypass/A1``), and that mutant survived the
bench until the check was added.

Results
-------

``make revb-function`` passes: 14 design items, 16 bench items, coverage, and mutants with the
three survivors that the start commit also has, all in ``tsm_track_fe``. The scan stage
printed::

    scan netlist: 42997 instances, 9433 scan flops, 0 plain flops, cell area 452154.9 um2
    scan netlist: 43031 instances, 9434 scan flops, 0 plain flops, cell area 452387.6 um2

(the start commit, then the kept change). The added flop is the register block's copy of the
third stage. The area is 41.25% of the frozen outline's free area, against the 48% limit of
526,429 um2. The layout was then run with 4 threads, in a copy of revision A's grid database
from the start commit's build::

    make revb-route-repair REVA_ODB=build/flow/floorplan/3_grid.odb THREADS=4

.. list-table::
   :header-rows: 1

   * - figure
     - run B10
     - run B11
   * - setup WNS / TNS after the tree (ns)
     - -0.194 / -0.597
     - -0.251 / -0.839
   * - hold WNS after the tree (ns)
     - +0.051
     - +0.048
   * - setup WNS / TNS on the first global route (ns)
     - -6.440 / -10,753
     - -3.829 / -485.1
   * - hold WNS on the first global route (ns)
     - -0.329
     - -0.001
   * - overflow on the first global route (gcells)
     - 1,581
     - 1,341
   * - paths through the data reset on the first route: worst slack (ns)
     - -1.266 into the merge's ``buffer_words``, behind the core reset's tree
     - -1.601, 2 of 8,116 endpoints failing
   * - paths through the core reset on the first route: worst slack (ns)
     - (on the worst path)
     - +2.805 (1,643 endpoints)
   * - antenna stage: nets over their ratio before / after, setup WNS / TNS (ns)
     - (not read)
     - 993 / 451, -3.104 / -631.8
   * - setup WNS / TNS, hold WNS after repair round 1 (ns)
     - -3.093 / -7,017, -0.024
     - -0.799 / -10.5, +0.037
   * - overflow after repair round 1 (gcells)
     - 2,164
     - 1,919
   * - setup WNS / TNS, hold WNS after repair round 2 (ns)
     - stopped
     - -0.973 / -10.1, +0.047
   * - after the antenna repair on the last route: setup WNS / TNS, hold WNS (ns)
     - stopped
     - -0.956 / -10.5, +0.047
   * - after the antenna repair on the last route: antenna nets, slew / capacitance pins
     - stopped
     - 25, 111 / 7

On the first route the data reset flop's output reaches the leaves of its tree at 10.50 ns
(clock at the flop 5.91 ns). Its two failing endpoints are not held up by the tree: they end
at ``g_track[15].u_fe/event_lead_out`` behind a placement ``buf_4`` that drives 0.957 pF with
a 3.9 ns slew, which the global route stage does not repair.

The worst path is now the lead chain::

    Startpoint: g_track[0].u_fe/lead$_SDFF_PN0_
    Endpoint: g_track[15].u_fe/event_lead_out$_SDFF_PN0_
         1    0.360    1.574    1.827   13.207 v g_track[11].u_fe/_1974_/X (sky130_fd_sc_hd__or2_2)
         1    0.957    1.672    0.871   17.436 v g_track[15].u_fe/place4568/X (sky130_fd_sc_hd__buf_4)
                       3.717    1.795   19.231 v g_track[15].u_fe/event_lead_out$_SDFF_PN0_/D (sky130_fd_sc_hd__sdfxtp_2)
                                        -3.829   slack (VIOLATED)

The next ones run from the deskew's ``oldest_half`` through a placement ``buf_2`` that drives
0.345 pF at a 2.6 ns slew (-2.869 ns). Of the 596 failing endpoints most are front-end
registers, 16 of each kind, behind the stall broadcast. These long nets are what the route
repair is for.

The route repair (58 minutes) took these nets in hand. Its last route keeps 1,923 gcells of
overflow (met2 1,157, of which 614 in the macro rows, as in earlier runs) and 4,066
diodes from three antenna iterations. On its database the paths through the data reset read
+0.800 ns at worst and those through the core reset +2.043 ns. The 23 endpoints that still
fail are the gap estimators' partial products (``product_0`` and ``product_1`` bits 16 to 19),
behind about twenty gates from ``input_frequency``, with no long net on the path::

    Startpoint: g_region[1].g_estimator[0].u_gap_est/input_frequency[5]$_SDFF_PN0_
    Endpoint: g_region[1].g_estimator[0].u_gap_est/product_1[18]$_SDFF_PN0_
                                        -0.956   slack (VIOLATED)

That is the class of path on which revision A's run 52 missed sign-off (-0.389 ns on one
estimator).

Not run or not checked
----------------------

- The detailed route, the ECO and sign-off of revision B. Revision B is still not
  detail-routed, and the slew and capacitance pins and 25 antenna nets above are those of the
  global route.
- Gate-level simulation, equivalence and the crossing check on revision B's new netlist. The
  function-mode equivalence of the change rests on the bench and on the simulation compare
  above, which was a working copy and is not kept. The four-state check passed on the RTL and
  on the route repair's database (0 unknown in 400 samples), and the scan shift check passed
  on that database (16 chains, 9,434 flops).
- The timing of the estimators' partial products, which this change does not touch.

