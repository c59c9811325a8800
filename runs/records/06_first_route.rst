First route to the final views
==============================

Run 7 takes run 4's placement, rebuilt unchanged, through the clock tree and its repair
(the databases of run 5) and on through the route stages of commits dd26e8b and 5e5fe60, 8
threads, to the GDS. Since the floorplan does not route clean (record 05), the route stages carry
overflow and router markers forward instead of failing, so that the final views and a whole
sign-off run can exist with every violation listed.

Global route
------------

With the tree and the 1,805 hold buffers of the repair, the overflow is three times that of
the placed database without them (20,219 gcells), and it lies in the same places, across
macro rows 2 and 3 (``pictures/congestion_run7.png``):

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            245258        185318           75.56%            12 /  2 / 26358
   met2            251075        211840           84.37%             2 / 13 / 29748
   met3            215641        137632           63.82%            11 /  1 / 6849
   met4            135382         52835           39.03%             1 /  8 / 3781
   Total           847356        587625           69.35%            26 / 24 / 66736

   row  passage            x_um   nets   vertical use
   2    west strip         93.9    242      305 / 315
   2    east gap           20.0     34       66 / 68
   3    west strip         93.9    194      266 / 315

Antenna repair then found 1,901 violations and inserted 5,119 diodes, but the incremental
reroute that follows had not ended after 40 minutes on this congestion, so the stage now
leaves antenna repair to a route without overflow, and run 7 went on from the global route
database written before it. Timing read on the guides is meaningless here (setup -11.8 ns),
since the overflowing nets take long detours.

Detailed route
--------------

The first pass of the router took 40 minutes on 8 threads and left 421,420 violations:

::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing          0    107      0     72      0    389      0    267      0
   Metal Spacing        0      0  10995      0   7744      0  13400      0   6295
   Short                0      8 130378   5999  99380   7393  84622   4000  29475
   Total wire length = 4094456 um.

The stage is set to one pass (``DETAIL_ROUTE_ITERATIONS`` = 1), but the router ran its first
repair pass as well, which took another 44 minutes and left 306,654 violations:

::

   Viol/Layer        mcon   met1    via   met2   via2   met3   via3   met4
   Cut Spacing        123      0    332      0    106      0     88      0
   Metal Spacing        0  16862      0   6258      0  10651      0   5228
   Short                0 133860   1236  83412    491  33339   1099  13553
   Total wire length = 4046937 um.
   [INFO ANT-0002] Found 1002 net violations.
   [INFO ANT-0001] Found 1369 pin violations.

The stage's own count of markers in ``route_drc.rpt`` (23,491) counts the report's entries,
which group violations, and is not the router's figure.

Final views and GDS
-------------------

Fill, the final database, DEF, netlist and abstract, and the GDS then ran without error
(``pictures/layout.png``). The GDS holds 339 cells and 140,917 fill shapes. The flow's own
timing lines after ``extract_parasitics`` (setup +0.726 ns, hold -1.286 ns) equal those of a
test run of the same script on a database without wires, so the extracted parasitics did not
reach the flow's two timing corners, and those lines are not a result. Sign-off extracts the
parasitics on its own.

Whole sign-off run
------------------

``make signoff SIGNOFF_RECORD=--record`` then ran ``signoff run signoff/koror_tsm.toml``
whole on run 7's final database and GDS, 12 cores, in about 46 minutes. The verdict was
``SIGNOFF FAIL``: 14 checks passed, 15 failed or stopped, and five had nothing to judge.
Every miss is now a row of ``signoff/pending``, and the figures are in ``signoff.csv``. The
checks as they ended:

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, mutants, size, grid, macros, placement, corners, sdc,
       constrained, exceptions, goals (merge throughput 1.0, restore latency 4)
   * - fail, from the unfinished route
     - routing (38,216 violations by the check's own count), drc (116,124 violations of the
       kit's deck), antenna (1,002 nets), lvs (1,730 shorts,
       229,567 wires into the SRAM obstructions), slack (setup -14.729 ns at ss, hold
       -1.291 ns), electrical (2,989 slew and 668 capacitance misses at ss), clocks (port
       skew 0.676 ns on ``clk`` and 1.507 ns on ``s_axi_aclk``)
   * - error, final netlist unreadable
     - rtl, structure, crossings, equiv, gatesim (final netlist only), power, ir; parasitics
       fails for the same nets

The final netlist gives the trunk buffer ``clock_branch_clk_1_1`` and its output net one
name, which Yosys refuses (``Cannot add cell `\clock_branch_clk_1_1' because a signal with
the same name was already created``). The clock tree stage now names the nets apart (commit
dbd71c9); the databases have not been rebuilt with it. The same logic checks passed on the
placed netlist in a partial run at 54ca133, before the tree existed.

Own checks on the final database
--------------------------------

The project's own checks of ``make signoff`` were then run on run 7's final database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - four-state reset on the RTL, and its failure demonstration
     - pass; the demonstration fails as it must
   * - floorplan check of the routed database (``--routed``)
     - pass: utilization 0.4398, macros, gaps, pins, 16 chains, signals on met1 to met4;
       placed density 54.4% of the free area (596,302 um2 of cells without fill)
   * - four-state reset and scan shift on the final netlist
     - fail: Icarus refuses the netlist for the same reason as Yosys
       (``'clock_trunk_clk_1' has already been declared in this scope``)

The floorplan check first failed on every routed net, since it was written for the placed
database; it now takes ``--routed`` and then checks each signal wire's layers instead. The
skew script ran on the rebuilt clock tree of commit dbd71c9 at both corners and passed, but
that tree has not been routed, so it is not a figure of run 7.
