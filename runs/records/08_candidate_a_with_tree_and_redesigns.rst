Candidate A with the tree, and further designs of A
===================================================

Record 07 kept candidate A as first designed, with 22,918 gcells of overflow on the placed
database without a clock tree. Run 14 takes that arrangement through the clock tree and its
repair to the global route, with the flow's new chain order and the repair on the global
route, at 4 threads. Runs 15 to 18 are studies (``make study``, 4 threads, placed without
the tree) of designs of A that change the causes that record 07 and run 14 point at. All ran
on the netlist of the revised track map (RTL of 7639d02).

Run 14: the tree and the global route
-------------------------------------

Run 14 is commit ef5774f (the flow of 8f936e1 with the floorplan of 43cd3d8), ``make
global-route THREADS=4``.

::

   placed (estimate, ideal clocks)        setup WNS +0.001 ns, hold WNS +0.123 ns
   after the tree and its repair          setup WNS -0.045 ns, hold WNS +0.148 ns
   global route                           24,392 gcells over capacity, setup WNS -12.031 ns

The tree passed the clock report at both corners (port registers and SRAM clock pins with
their partners). The chains now keep each gated clock net's flops together and take the
ungated flops in 60 um tiles (``SCAN_TILE``); on run 4's global placement this cut the shift
paths between clock nets from 4,333 to 519 of 9,354. After run 14's tree, at ff with the
placement estimate, the endpoints within the 0.15 ns hold margin were:

.. list-table::
   :header-rows: 1

   * - endpoints below 0.15 ns hold slack
     - run 5 (old netlist, old chain order)
     - run 14
   * - scan inputs (SCD)
     - 1,293
     - 207
   * - data inputs (D)
     - 1,038
     - 1,544
   * - hold buffers inserted
     - 1,805
     - 1,416

Of the 1,544 data inputs, 645 had negative slack before repair. The data-input count comes
with the new netlist and its tree, whose registers arrive between 4.75 and 6.0 ns at ss
(8,247 of 9,232 between 5.5 and 6.0 ns), and it is where the remaining hold buffers go.

The stall path (a lead register, the eight-hop lead chain of its region, the deskew's OR,
the slices' write grant and back into a front end's packer) had +0.059 ns at ss on the
placed database with ideal clocks. The eight ``or2_2`` hops of the chain take 5.7 ns of its
11.1 ns:

::

   g_track[4].u_fe/lead$_SDFF_PN0_/Q (sdfxtp_1)            0.605
   g_track[4].u_fe/_1899_/X (or2_2)                        1.491
   ...
   g_track[15].u_fe/_1899_/X (or2_2)                       6.274
   u_deskew/_0932_/Y (nand2_4)                             7.362
   g_slice[2].u_slice/_374_/Y (a211oi_1)                   8.864
   g_track[2].u_fe/packer_mask[1]$_SDFFE_PP0P_/D          11.108   slack +0.059

Runs 15 to 18: further designs of A
-----------------------------------

Record 07 found that most nets past the macro rows are the own nets of units that the placer
laid across a row, because the write channels sat just under the placement density target
and their units spilled into the strip. Its second design (run 12) capped the strip at 25%,
and the state stores then left their pins. Run 15 instead makes the channels hold their
units and widens the narrow places:

- the estimators are mapped by ABC's own script instead of the delay script, which takes
  each from 18,700 to 13,100 um2 (440,897.9 um2 after scan replacement, 40.20% of the free
  area); their worst path keeps 1.114 ns at ss before wires and scan;
- the placement density target rises from 0.60 to 0.68;
- the centre gap grows from 14 to 22 um (at 14 um it carried 34 nets on 45 tracks), the strip
  shrinks to 75.88 um;
- C2 grows to 70.44 um (it used 99% of its horizontal tracks), C1 and C3 shrink to 228 um.

Run 16 changes run 15 further (centre gap 26 um, strip held to 30%, C2 82.44 um, C1 and C3
222 um). Runs 17 and 18 keep run 15's floorplan and try the placer alone: run 17 adds the
placer's routability mode (``PLACE_ROUTABILITY``), run 18 a density target of 0.76.

.. list-table::
   :header-rows: 1

   * - run
     - overflow met1 / met2 / met3 / met4, total (gcells)
     - worst passages past a row (vertical use at the row's middle)
     - C2 horizontal use
     - placed setup WNS at ss (ns)
   * - 8 (record 07)
     - 2,669 / 17,446 / 796 / 2,007, 22,918
     - strip row 4 100%, centre gap 104%
     - 99%
     - -0.094
   * - 15
     - 674 / 4,311 / 339 / 466, 5,790
     - strip row 4 99%, row 3 97%; centre gap row 3 101%
     - 90 to 96%
     - -0.094
   * - 16
     - 852 / 8,077 / 503 / 990, 10,422
     - strip row 3 103%, row 2 98%; centre gap row 3 104%
     - 78 to 99%
     - -0.007
   * - 17
     - 1,062 / 6,962 / 393 / 742, 9,159
     - strip row 3 104%, row 4 98%; centre gap row 3 103%
     - 96%
     - -0.056
   * - 18
     - 1,128 / 3,151 / 461 / 319, 5,059
     - strip row 4 97%, row 3 92%; centre gap row 3 103%, row 2 99%
     - 93%
     - -0.061

Runs 15 and 16 ran at commit ef5774f, runs 17 and 18 at 50f3391, each with its settings
given on make's command line. The full reports are in ``runs/studies`` and the pictures in
``runs/pictures`` (``congestion_A3.png``, ``congestion_A4.png``,
``congestion_A3_routability.png`` and ``congestion_A5.png`` for runs 15 to 18).

Run 15 cut the overflow to a quarter. Its nets past row 4 fell from 541 to 394, and the
estimator nets past row 1 from 46 to none. What remains lies over rows 2 and 3 beside the
centre gap (``congestion_A3.png``): the wires between C2, which holds the deskew and the
merge at the die centre, and the front ends and slices of C1 and C3 take the centre gap,
and the registers, which the placer keeps in C3 rather than under the north pins in C4,
send 20 to 31 nets of their own through the centre gaps of rows 3 and 4. Region 1's first
estimator still lay 29% in the strip beside row 4, and 79 estimator nets passed row 4. Run 16's
strip cap again moved state stores from their pins (the nets past row 2 in the strip rose
from 145 to 158) and doubled the overflow. The placer's routability mode (run 17) left more
than run 15: it spread cells out of the strip beside row 2 but into that beside row 3, where
196 nets then passed. The higher density target (run 18) kept the write channels' units in
place (the strip beside rows 3 and 4 at 39 and 40% of its area) and left the least overflow,
5,059 gcells, a fifth of run 8's.

Choice
------

The flow takes run 18's settings (commit 07fe94f): estimators mapped by ABC's own script,
placement density target 0.76, centre gap 22 um, west strip 75.88 um, channels 30, 228,
70.44, 228 and 35 um as set (C0 plus C1 258 um, under 295.7). This is still not a route:
the overflow lies over macro rows 2 and 3 beside the centre gap, where the wires between C2
(deskew and merge at the die centre) and the units of C1 and C3 meet the registers' own
wires, and C2 uses 93% of its horizontal tracks. The registers still lie 87% in C3 and send 38
nets through the centre gap of row 4 and 14 through that of row 3, and region 1's estimators
66 nets past row 4. These are the next work: the registers held under the north pins in C4,
the estimators whole in C3, and the centre of C2 relieved.

On run 18's placed database the stall path keeps +0.044 ns at ss with ideal clocks (to
``g_track[12].u_fe/entry_count[1][0]``), its eight hops again 5.7 ns.

Run 19: the kept settings with the tree
---------------------------------------

Run 19 (commit 07fe94f, ``make global-route`` at 8 threads) took run 18's settings through
the clock tree and its repair, and stopped there: the clock report after the repair failed
at ss on one AXI4-Lite port register,

::

   s_axi_         s_axi_aclk          74   -0.468    0.731    0.731    0.720  FAIL
   FAIL s_axi_ register u_axil_regs/write_response_error$_SDFFE_PN0P_/CLK is 0.731 ns from the mean of s_axi_aclk

The repair found 2,165 endpoints with hold misses at ff and inserted 1,854 hold buffers (run
14: 1,788 and 1,416), and left setup at -0.352 ns at ss (run 14: -0.045 ns); hold ended at
+0.148 ns. So the denser placement costs the tree: more registers lie close together on
short paths between branches, and the registers' leaf at the far end of C3 came out late.
The global route with the tree was not reached.

Units held whole in their channels
----------------------------------

In run 18's global placement the registers' cells reach from y = 493 to 2,272 um, and only
236 of their 2,695 cells lie in C4, which fits the late ``s_axi_`` register of run 19.

A further trial moved the cells of the registers, and of the estimators that lay outside
their write channel, into C4, C1 and C3 after run 18's global placement, packed row by row
at 60% beside the unit's other cells. The detailed placement then failed (``DPL-0036``): C4,
36 um tall, cannot take the registers (21,258 um2 had to move) beside the port buffers and
the capture of macros 6 and 7. The script was not kept in the flow.

What was not checked
--------------------

- Runs 15 to 18 have no clock tree. In run 7 the tree and its hold buffers tripled the
  overflow of the placed database, and in run 14 they added 6%.
- The estimators' area mapping was timed before wires only; on run 15's placement the worst
  path was again an estimator's multiplier (-0.094 ns).
- No detailed route was run on any of them.
