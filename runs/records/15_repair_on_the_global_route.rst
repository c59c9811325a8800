Repair on the global route, antenna stage and the first sign-off run on a routed database (runs 44 to 46)
========================================================================================================

Run 44: run 43 repeated
-----------------------

The build folder was empty at the start, and ``make detail-route`` rebuilt revision A from
committed files (ef38d1e, 4 threads to the global route, 12 for the router) in 48 minutes
20 seconds. The figures were run 43's at every stage: global route 890 gcells of overflow by
the router's count, setup -2.817 ns (TNS -548.6 ns) and hold -0.141 ns on the global route,
router markers 44,867 / 27,765 / 25,155 / 8,849 / 2,939 / 1,289 / 583 / 304 / 210 / 144 /
32 / 1 / 1 / 0 after passes 0 to 13, then 866 nets and 1,122 pins over their antenna ratio.

Why setup falls on the global route
-----------------------------------

The worst path on run 44's global route starts at the core reset synchronizer and runs
through its buffer tree into the front ends. The same path read on the same database with
the two parasitic estimates (``estimate_parasitics -placement`` and ``-global_routing``,
slow corner):

.. list-table::
   :header-rows: 1

   * - driver
     - load, placement estimate (pF)
     - load, global route (pF)
     - slew on the global route (ns)
   * - ``u_core_reset_sync/u_bypass`` (mux2_8)
     - 0.270
     - 0.616
     - 1.555
   * - ``place4821`` (buf_2)
     - 0.099
     - 0.354
     - 2.658
   * - ``g_track[15].u_fe/place4095`` (buf_2, one register)
     - 0.079
     - 0.315
     - 2.386

The placement estimate draws each net's tree straight across the macros, and the route
takes it round them through the west strip and the gaps. With the placement estimate the
database has no slew or capacitance violation and this path has +2.729 ns; on the global
route it has -2.817 ns, and 530 pins break their slew limit and 150 their capacitance
limit. The flow repaired timing on the global route only without overflow, and the route
keeps overflow along the macros' pin edges (run record 12), so the repair never ran.

Repair on a route with overflow
-------------------------------

Each test below read run 44's global route database in a session of its own (3 threads or
fewer, beside the router):

- The stage's own repair (``global_route -start_incremental``, ``repair_design``): the
  incremental router stopped with ``GRT-0183`` (heap underflow during 3D maze routing) on a
  front end net.
- Without the incremental route, ``repair_design`` passed and ``repair_timing -setup``
  stopped with ``GRT-0232`` (routing congestion too high) when the resizer routed the nets
  it had changed.
- With ``grt::set_allow_congestion 1`` set first, the repair went through: 147 buffers and
  110 resized cells for slew and capacitance, 67 buffers, 362 resized cells and 112 pin
  swaps for setup, 4 hold buffers. The legalized database, routed again from the start,
  read setup -0.442 ns (TNS -4.8 ns), hold +0.020 ns, 26 slew and 15 capacitance
  violations.
- A second round on that database reached -0.007 ns before its route and -0.132 ns
  (TNS -0.59 ns) after it, hold -0.036 ns, 16 slew and 7 capacitance violations.

The global route stage (``global_route.tcl``) now repairs in ``ROUTE_REPAIR_ROUNDS`` (2)
rounds, each routed again from the start, with the router set to accept overflow where the
resizer calls it while ``ROUTE_ALLOW_OVERFLOW`` is set. The tables and the congestion map are
written for every route (``route_tables.tcl``), the last one kept.

``global_route -grid_origin {0 800}``, which would put each macro's top edge on a gcell line,
gave the same route to the last figure (890 gcells, setup -2.817 ns): the router kept the
gcell grid that the database already held.

Antenna repair
--------------

On run 44's routed database (12 threads for the router, 2 for the rest):

- ``repair_antennas`` with 5 iterations warned ``GRT-0121`` (one iteration only when the
  routing source is the detailed route) and inserted 4,485 / 1,564 / 911 / 505 / 332 diodes,
  7,797 for 866 nets: the detailed wires do not change between iterations, so each iteration
  adds diodes to the same nets again. The ECO rounds and the detailed route's antenna rounds
  now run one iteration.
- With one iteration it inserted 4,485 diodes, moved no cell and removed the wires of 1,302
  nets. The detailed route of that database (5 iterations' diodes) counted some 40,000
  markers during pass 0, as a route from the start does, and was stopped.
- With the wires of 300 nets spread over the design removed and nothing else changed, the
  router's pass 0 left 574 markers and pass 1 95, in 3.5 minutes.

The router keeps the wires of the nets it is not asked to route; the cost of a reroute grows
with the long nets that a repair opens across the design, not with the cells it adds. How
the router chooses what to rip up in pass 0 was not read in its source.

On the global route the repair's own incremental route stopped with ``GRT-0232`` although the
router had been set to accept overflow. The new antenna stage (``antennas.tcl``, between the
global and the detailed route) then keeps the diodes, routes the whole design again from the
start and checks the result. On the database of the second repair round above: 887 nets over
their ratio before, 3,896 diodes and 428 jumpers by the repair, 479 nets after the new route,
and setup from -0.132 ns to -0.706 ns.

Run 45: the new route stages from run 44's database after the tree
------------------------------------------------------------------

``make detail-route`` at 4 threads up to the antenna stage and 12 for the router, from run
44's clock-repaired database (unchanged stages kept):

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - slew / capacitance violations
     - overflow (router's count)
   * - first global route
     - -2.817
     - -548.6
     - -0.141
     - 530 / 150
     - 890
   * - repair round 1 and its route
     - -0.235
     - -2.2
     - -0.019
     - 28 / 15
     - 880
   * - repair round 2 and its route
     - -0.356
     - -1.8
     - +0.046
     - 11 / 5
     - 929
   * - antenna repair and its route
     - -0.678
     - -2.7
     - +0.018
     - not read
     - 1,053

Round 1 inserted 131 buffers for slew and capacitance, 72 for setup and 289 for hold, and
resized 482 cells; round 2 15, 12 and 106 buffers and 49 resized cells. The antenna stage
found 898 nets over their ratio, inserted 442 jumpers and 3,807 diodes, and left 485 nets
after its new route. The worst path after it is again the core reset synchronizer's tree,
now six buffers of about 1 ns each into ``g_slice[7].u_slice/read_address[2]``; the other
paths below -0.1 ns are the estimators' product registers.

The detailed route (12 threads, 41 minutes for the router) reached zero markers after 22
passes: 49,032 / 32,331 / 29,492 / 10,878 / 3,893 / 1,442 / 930 / 676 / 478 / 377 / 200 /
141 / 122 / 107 / 100 / 99 / 82 / 147 / 10 / 6 / 6 / 0 (run 44: 14 passes). Wire length
met1 793,474, met2 952,072, met3 659,874, met4 235,675 um. Then 450 nets and 558 pins were
over their antenna ratio (run 44: 866 and 1,122).

The final views were made with ``ECO_ROUNDS=0`` (``make signoff ECO_ROUNDS=0`` at 42239ab,
the commit of this run's flow), which takes the routed database through unchanged. The
flow's timing on the extracted wires (``finish.tcl``, nominal rules): setup -0.667 ns
(TNS -8.3 ns), hold -0.046 ns (TNS -0.046 ns). Run 43's routed database read -3.639 ns
(TNS -1,148.9 ns) and -0.175 ns.

Sign-off of run 45
------------------

``make signoff ECO_ROUNDS=0 SIGNOFF_JOBS=11 SIGNOFF_RECORD=--record`` at 42239ab took 17.5
minutes and ended::

    SIGNOFF FAIL koror_tsm (not signed off): 13 passed; failed: gatesim, equiv, rtl,
    structure, crossings, routing, power, ir, drc, lvs, parasitics; open: antenna, slack,
    clocks, electrical

Every item of routing, drc, lvs, power, ir, rtl, structure, crossings, equiv and gatesim
passed, and each of these classes failed only on its pending row ("nothing fails under the
pending row ...: remove the row"). This is the first sign-off run that read a routed
database of the design since run 7. Its figures:

.. list-table::
   :header-rows: 1

   * - class
     - run 45
     - run 7
   * - drc (KLayout deck, 236 rules)
     - 0
     - 116,124
   * - lvs
     - 0 opens, 0 shorts, 0 port faults
     - 1,730 shorts
   * - ir (static, feed points at the met5 strap ends)
     - VDD 0.176% (3.16 mV), VSS 0.157% (2.83 mV), limit 3%
     - not run
   * - power, workload at tt_025C_1v80
     - 127.7 mW, 100% of pins annotated
     - not run
   * - antenna
     - 450 nets (worst ``g_track[5].u_fe/net7357`` on met2, ratio 1,243.8 of 400)
     - 1,002 nets
   * - setup, func, ss
     - -1.037 ns (lead chain, ``g_track[4].u_fe/lead`` to track 2's holding gate; estimator
       product registers -1.020 ns), 212 of 19,302 endpoints, TNS -70.7 ns
     - -14.729 ns
   * - hold, func, ff
     - -0.0008 ns, one endpoint (``u_axil_regs/irq``)
     - -1.291 ns
   * - shift mode
     - setup -4.587 ns on 3 outputs (``s_axi_aresetn`` to ``s_axi_wready``), hold -0.444 ns
       at ss (``scan_in[15]`` to ``u_axi_reset_sync/stage_1``)
     - not read
   * - slew and capacitance, func, ss
     - 769 pins over slew (worst 3.66 ns on ``u_axil_regs/_4225_/C2`` and its diode), 66 over
       capacitance
     - 2,989 and 668
   * - port skew at ss
     - ``clk`` 0.560 ns (limit 0.5, one of 1,262 registers), ``s_axi_aclk`` 0.763 ns (limit
       0.72, ``u_axil_regs/irq``)
     - 0.676 and 1.507 ns

The own checks on the final netlist all passed: four-state reset on the RTL and the netlist,
scan shift through all 16 chains, the floorplan held to the plan, and the clock report at
both corners. Each of their fault runs failed as it must.

The shift-mode setup miss is a path from ``s_axi_aresetn`` through the bypass of the AXI
reset synchronizer and the register block's logic to the ready outputs, timed against the
20 ns reset bound less the 20 ns output budget. The tester strobes only ``scan_out`` while
the chains shift and holds the resets still, so the shift SDC now sets these paths false,
with that reason. The hold miss on ``scan_in[15]`` is left: the flow repairs hold in the
function mode only, where the scan inputs carry other budgets.

Run 46: antennas first, then the route repair with a margin
-----------------------------------------------------------

Run 45's antenna stage came after the repair rounds, and its diodes and new route took setup
from -0.356 ns back to -0.678 ns. A test on run 45's database after that stage (one repair
round with a 0.3 ns setup margin, then a new route) read +0.038 ns before any diode moved,
hold -0.238 ns and 105 slew violations. The stages are now the global route alone, the
antenna stage, then the route repair (``route_repair.tcl``) in ``ROUTE_REPAIR_ROUNDS`` (2)
rounds with ``ROUTE_SETUP_MARGIN`` (0.3 ns), each routed again from the start. Run 46 took
run 45's database after the tree through them (2159ddd's flow, 4 threads, in a separate build
folder, then copied into the build folder for the detailed route):

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - slew / capacitance violations
     - antenna nets
     - overflow (router's count)
   * - global route
     - -2.817
     - -548.6
     - -0.141
     - 530 / 150
     - not read
     - 890
   * - antenna stage (3,990 diodes, 461 jumpers)
     - -2.036
     - -558.7
     - -0.156
     - not read
     - 935 before, 443 after
     - 931
   * - repair round 1 and its route
     - -1.625
     - -125.9
     - -0.275
     - 120 / 21
     - 477
     - 1,068
   * - repair round 2 and its route
     - -0.107
     - -0.2
     - +0.046
     - 81 / 10
     - 487
     - 1,068

Round 1 inserted 160 buffers for slew and capacitance and 129 for setup and resized 724
cells; round 2 inserted 19, 25 and 201 hold buffers and resized 87. Each new route still
moves the result by more than the margin in either direction (round 1: -1.625 ns).

Run 46's detailed route (12 threads) counted 49,892 / 32,721 / 29,243 / 11,393 / 4,702 /
2,902 / 1,699 / 1,407 / 923 / 742 / 515 / 278 / 237 / 187 / 187 / 157 / 144 / 281 markers
after passes 0 to 17 in 90 minutes (run 45: 107 after pass 13, zero after pass 21). It was
still running at the end of the working session, so run 46 has no routed database and no
sign-off run yet.
