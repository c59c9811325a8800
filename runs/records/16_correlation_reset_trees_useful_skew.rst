Sign-off correlation, reset trees, useful skew and port register clocks (runs 46 to 48)
=======================================================================================

Run 46 again: the detailed route repeats
-----------------------------------------

``make signoff`` at 29f1601 took run 46's stages (built at 2159ddd, with the same content
keys) through the detailed route again, 12 threads. The router's markers after passes 0 to
17 were 42,072 / 32,717 / 29,243 / 11,381 / 4,702 / 2,902 / 1,699 / 1,407 / 923 / 742 /
515 / 278 / 237 / 187 / 187 / 157 / 144 / 281: the same 281 after pass 17 as in the first
attempt (run record 15), so the router repeats exactly at a fixed thread count. The run was
stopped in pass 18, and its sign-off run was not made, in favour of run 47 below.

Why the flow's timing read better than sign-off's
-------------------------------------------------

Run 45's routed database was read again in the flow's timer, slow corner only, with three
sets of parasitics (worst setup slack, TNS):

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS (ns)
     - TNS (ns)
     - holding gate path (ns)
     - estimator product path (ns)
   * - flow's extraction, platform's nominal rules (``rcx_patterns.rules``)
     - -0.667
     - 
     - -0.404
     - -0.556
   * - flow's extraction, the kit's maximum rules (``rules.openrcx.sky130A.max.calibre``)
     - -1.020
     - -68.963
     - -1.02
     - -1.02
   * - sign-off run 45
     - -1.037
     - -70.7
     - -1.037
     - -1.020

Over all 48,236 nets, the maximum rules gave 6% more capacitance and 17% more resistance
than the nominal ones in sum (medians 10% and 12%). The global route's estimate had read
-0.678 ns on the same run, close to the nominal extraction, so every repair in the flow
aimed at a figure 0.35 to 0.6 ns better than the one that sign-off reads. Since b9bd081 the
slow corner's layer and via values are the platform's times 1.06 (capacitance) and 1.17
(resistance), and finish.tcl and the clock report extract with the kit's maximum (slow)
and minimum (fast) rules.

The clock report had read no wires
----------------------------------

On a routed database ``scripts/clock_report.tcl`` extracted the wires but never read the
result back, so its arrivals were those of a database without wires: run 45's report gave
a mean of 2.675 ns for clk at the slow corner where the timer reads 5.3 ns with the
extracted wires (sign-off: 5.275 ns), and its skew figures were meaningless. It now writes
and reads a SPEF, as finish.tcl does.

Paths that repair could not mend
--------------------------------

Run 45's 212 failing endpoints at sign-off fell into three groups:

- The lead chain: from each front end's lead register through the OR chain of eight front
  ends, the deskew's stall and its broadcast to the front ends' write state and holding
  gates (worst -1.037 ns at a holding gate, which is clocked 2.2 ns ahead of its
  registers, and -0.76 ns from lead register to lead register).
- The core reset: ``repair_design`` had strung the buffers of ``core_reset_n`` along its
  Steiner tree, each one feeding 38 to 53 loads and the next buffer, with slews near 1 ns;
  8.8 ns passed from the synchronizer's last stage to the far registers (-0.83 ns).
- The gap estimators' partial products: 12.3 ns of ripple-carry logic in cells of size 1
  (-1.02 ns).

Three changes address them (b9bd081):

- ``flow/fanout_trees.tcl``: the two synchronized resets get buffer trees built by grid
  levels, like a clock tree. On run 46's placement ``core_reset_n`` had 5,950 loads and 143
  buffers; its tree has 332 + 31 + 10 + 3 + 1 buffers, and the worst reset path gained
  1.04 ns at the placement estimate. A tree for the stall and the lead pulse, tried on the
  same database, read 0.5 ns worse than ``repair_design``'s buffering and was left out.
- Useful skew in ``clock_repair.tcl``: the 16 lead registers and the core reset
  synchronizer's last stage take their clock from up to three buffer levels above their
  leaf, each group aiming at 0.7 ns ahead of its own mean arrival. None of them is a port
  register. On run 47's tree the lead registers came 0.45 to 0.79 ns earlier and the reset
  stage 0.42 ns, at the placement estimate.
- The scan inputs are released from case analysis in the flow with a 0 ns minimum delay
  against their chain's clock, so that hold repair sees scan_in[15] into the AXI4-Lite
  reset synchronizer's first stage (sign-off run 45: -0.444 ns in shift; the flow read
  -0.12 ns there before repair).

Run 47
------

``make signoff SIGNOFF_RECORD=--record`` at b9bd081, 4 threads, 12 for the router, from a
build folder that held only the synthesis, scan and floorplan stages of the same keys.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - other
   * - placed (ideal clocks)
     - -0.184
     - -0.545
     - +0.099
     - reset trees: 5,950 loads, 155 old buffers out
   * - after the tree and repair
     - +0.001
     - 0
     - +0.050
     - 
   * - first global route
     - -2.993
     - -662.4
     - -0.565
     - 1,030 gcells of overflow, 536 slew and 157 capacitance violations
   * - antenna stage
     - -3.286
     - -630.8
     - -0.490
     - 900 antenna nets, 445 after one diode iteration
   * - route repair round 1
     - -0.491
     - -2.3
     - -0.520
     - 153 slew, 16 capacitance, 457 antenna nets
   * - route repair round 2
     - -0.320
     - -0.6
     - -0.102
     - 1,220 gcells of overflow, 88 slew, 11 capacitance, 453 antenna nets
   * - detailed route
     - 
     - 
     - 
     - 0 markers after 22 passes (43,788 after pass 0)
   * - finish, maximum rules
     - -0.813
     - -13.7
     - -0.332 (same wires at fast)
     - 
   * - sign-off
     - -0.815
     - -14.0
     - -0.052 (tt), -0.042 (ff)
     - 

The sign-off run passes drc (0), lvs, routing, ir (VDD 0.243%, VSS 0.197%), power
(129.1 mW), rtl, structure, crossings, equiv, gatesim and the rest, and leaves antenna,
slack, electrical and clocks open:

- slack: 72 endpoints against run 45's 212, TNS -14.0 ns against -70.7 ns. The worst are
  the estimators' partial products (-0.815 ns, 11 endpoints), the lead registers into the
  entry counts (-0.672 ns, 38) and into the holding gates (-0.428 ns, 12), and the reset
  stage into a few front end registers (-0.438 ns). Hold in shift on scan_in[15] is gone;
  10 and 11 endpoints miss hold by up to 0.052 ns at tt and ff inside the front ends.
- clocks: port skew 0.895 ns (clk) and 1.244 ns (s_axi_aclk), and clock slew 1,734 ps at tt
  on u_core_reset_sync/stage_4, which the useful skew put on the net of a level-5 buffer:
  that net and another such net run to the leaf buffers of whole regions, and on the routed
  wires their slew at tt is 1.5 to 1.73 ns at the leaf buffers' inputs (26 of them over the
  1.5 ns limit, against none in run 45). The 17 moved registers are the ones over the
  150 ps clock slew limit. Moving a register onto an upper net therefore needs a buffer of
  its own beside the upper net's loads, or a limit on its distance from them; neither is in
  b9bd081.
- electrical: 326 slew and 39 capacitance violations at ss (769 and 66 in run 45), four SRAM
  dout1 pins over 27.56 fF at tt (12), and the 16 scan_out ports, which are driven by the
  AND gates that hold them low in function mode: buffer_ports passes over them because
  test_mode is held by case analysis. This item failed in run 45 as well and was missed in
  its pending row.
- antenna: 423 nets (450).

The project's own checks: four-state reset on the final netlist, scan shift through all 16
chains and the floorplan check pass. The clock report, which now reads the extracted wires
with the kit's rules, fails at the slow corner on the same port registers as sign-off
(0.899 ns for clk, 1.227 ns for s_axi_aclk) and on g_slice[1]'s clk1, 0.998 ns before its
partner registers; its skew for clk is 2.005 ns (3.995 to 6.000 ns) where the placement
estimate gave 0.26 ns. The tree's upper levels are built and balanced on the placement
estimate, and the routed wires spread them.

Useful skew for the gap estimators (not kept)
---------------------------------------------

On run 47's repaired global route the paths into the estimators' 128 input registers had
3.2 ns to spare and their partial products missed by 0.32 ns. The input registers were
tried as a third useful-skew group on run 48's tree (at d54696d):

- moved straight onto nets up to three levels above their leaves, a state store register
  ended 0.839 ns after the mean of clk, and the clock report stopped the stage;
- behind a leaf buffer of their own on the chosen net, they came 0.118 ns earlier on
  average, some 0.2 ns later;
- with that buffer taken from one level higher, the high nets' new wires put state store
  registers up to 1.38 ns after the mean.

The group was left out (8095c18); the clock_repair stage keeps the buffer for more than
CLOCK_EARLY_FANOUT (4) registers of one group on one net, which no group reaches now.

Port registers on the route's wires
-----------------------------------

``flow/port_clocks.tcl`` (e0c6661) holds each port register within its limit less 0.15 ns
of its clock's mean: a late one moves to the net above its leaf buffer, an early one gets a
pad stage of its own. On run 46's repaired route it would have moved 58 registers (57 state
store registers up to 0.528 ns early, and u_axil_regs/irq 0.715 ns late). Called at the
start of a route repair round, the next ``estimate_parasitics -global_routing`` stopped with
EST-0104 (inconsistent parasitics), since the moved clock pins no longer match the route;
since 97a0208 it runs after the round's repair, just before the round's new route. After
useful skew it also runs on the placement estimate in clock_repair.tcl, where on run 48's
tree it found every port register within 0.16 ns.
Balanced in the last round, the moves broke hold: run 48's first route repair (at 97a0208)
moved registers in both rounds and read setup -0.319 ns but hold -0.508 ns (TNS -27.7 ns)
after its second round, against -0.102 ns in run 47, since the moves came after that
round's hold repair. Since 2a64da0 the last round moves none. Run 48 with that change then read
-0.282 ns and hold -0.119 ns after round 1 (port offsets 0.585 ns for clk and 1.105 ns for
s_axi_aclk before its moves, 0.436 ns and 0.716 ns on the next route), and -0.320 ns with
hold -0.495 ns (TNS -23.6 ns) after round 2, which moved nothing. The failing hold paths
lie inside the front ends between registers of one leaf group and the registers behind
their holding gates, whose clock arrives 1.7 ns later at the slow corner on the new route:
the new route alone moved the gated branches. Run 48 was not detail-routed.

An ECO round on run 47's routed database
----------------------------------------

With the ECO rounds now extracting each corner with the kit's rules (97a0208), one round
(``ECO_ROUNDS=1``, setup repaired without buffering, 8 threads) was run on a copy of run
47's routed database. Its figures before the repair matched the sign-off run's at the slow
corner (setup -0.813 ns, TNS -13.7 ns; hold -0.022 ns at the fast corner with the minimum
rules, sign-off -0.042 ns). The repair added 53 cells (hold buffers), resized or moved 77
and opened the wires of 331 nets; the detailed router then reported 31,139, 16,967 and
14,905 markers after its first three passes (about 2.5 minutes each), the course of a
whole new route, and the round was stopped there so that run 48 could have the cores.
Opening 331 nets costs the router as much as the design's first route (records 14 and 15
found the same with 1,302 nets).

Clock nets on the routed wires
------------------------------

Run 47's final database holds 2,581 clock nets with 237,929 um of wire. The longest are
single clkbuf_16 stages of the tree's upper levels that drive a few loads over routes two to
four times their half-perimeter, round the macro rows:

.. list-table::
   :header-rows: 1

   * - net
     - routed wire (um)
     - half-perimeter (um)
     - loads
   * - ``clknet_2_1_0_clock_gates_clk_net``
     - 4,341
     - 1,203
     - 2
   * - ``clknet_1_0_0_clock_centre_s_axi_aclk_net``
     - 3,686
     - 1,150
     - 3
   * - ``clknet_5_2_0_clock_centre_clk_net``
     - 2,738
     - 1,336
     - 9
   * - ``clknet_5_26_0_clock_centre_clk_net``
     - 2,645
     - 1,122
     - 9
   * - ``clknet_5_6_0_clock_centre_clk_net``
     - 2,387
     - 1,405
     - 22

The tree builder sized and balanced these stages on the placement estimate, which draws
them straight across the macros. On the routed wires such a stage reaches its loads with
1.5 to 1.73 ns of slew at tt (sign-off's electrical check lists 26 leaf buffer inputs over
1.5 ns), the registers' arrivals spread over 2.0 ns at the slow corner, and each new global
route moves whole branches by several hundred picoseconds, which is what moved hold in
run 48's second round and the port registers in every run. The registers that the useful
skew hangs on such nets inherit their slew. A tree with repeaters on its long stages, built
or checked on the route's own wires, is the next step for the clocks, electrical and hold
items.

A test of repeaters on the long stages, on run 47's repaired tree (2_clock_repaired.odb), each
variant routed again from the start and read on the global route's wires at the slow
corner:

.. list-table::
   :header-rows: 1

   * - tree
     - worst register clock slew (ns)
     - registers over 0.3 ns
     - clk arrivals (ns)
     - setup WNS (ns)
     - hold WNS (ns)
   * - as built (run 47)
     - 1.949
     - 16
     - 4.506 to 6.285
     - -2.993
     - -0.565
   * - ``repair_clock_nets -max_wire_length 400`` (98 buffers in 50 nets)
     - 0.426
     - 10
     - 4.459 to 7.035
     - -2.645
     - -1.204

The repeaters take the slew down, but added after the tree's padding they unbalance it
(arrivals spread over 2.6 ns, hold -1.2 ns). They belong before the branch padding in
clock_tree.tcl, so that the padding balances the repeated stages; that has not been run.

The repeaters were then tried inside clock_tree.tcl, with ``repair_clock_nets`` before the
leaves are grouped and the branches padded, on run 47's placement (a scratch copy of the
stage, not committed). At a maximum wire length of 400 um it put 95 buffers on 42 nets and
the stage then stopped where an SRAM clock pin joins its leaf (``dbITerm_connect`` with no
net found); at 700 um it put 34 buffers on 25 nets and stopped in the branch padding
(integer overflow). The stage's traversals assume that every stage of the tree is a clock
buffer at a leaf or above it, which the repeaters break; that is to be mended first.

For reference, run 47's tree before the clock repair stage (no useful skew), routed again
from the start: worst register clock slew 0.229 ns at the slow corner, none over 0.3 ns,
clk arrivals 4.489 to 5.514 ns, setup -2.891 ns and hold -0.876 ns before any repair. The
16 registers over 0.3 ns after the clock repair stage are the useful skew's.

Revision B on this flow (run B9)
--------------------------------

Revision B was taken through the same stages at 2a64da0, 3 threads, in revision A's grid
database. Its reset trees: ``core_reset_n`` 1,550 loads (80 + 8 buffers), ``data_reset_n``
(the core reset gated by a format change, which resets revision B's datapath) 3,200 loads
(205 + 27 + 10 + 4 + 1) and ``axi_reset_n`` 39. After the tree and its repair setup was
-0.166 ns and hold +0.049 ns on the placement estimate; the first global route read
-4.651 ns (TNS -11,137 ns) with 1,709 gcells of overflow, and the antenna stage -4.446 ns
and hold -0.996 ns, with 513 antenna nets left of 950. Revision A's first route read
-2.993 ns in run 47: revision B's denser region 1 (record B4) costs more on the route's
wires. Its first route repair round read -1.444 ns (TNS -245.3 ns) and hold -0.089 ns on
its new route, with 2,174 gcells of overflow, 194 slew and 35 capacitance violations and 548
antenna nets (run B8: -0.793 ns after its first round). Revision B is not detail-routed.
