The register block, rebuffer chains and the read chains (runs 37 to 40)
======================================================================

Record 12 left two causes for the router's markers: the register block's own nets at C3's
east end (1,611 of run 36's 2,391 markers) and the wires that the global route laid over the
macros beside the full centre gaps of rows 2 and 3. This record takes the register block at
its logic, reads the passages again, and changes the order of the read chains.

Where run 36's markers gathered
-------------------------------

Run 36's report (``build/s_pad/reports/route_drc.rpt``, 1,607 entries after the router's
last pass) was read in 10 um tiles: 1,064 entries lie within x = 1,150 to 1,400 um and
y = 1,550 to 1,850 um, and 61 tiles hold them, the densest ten (34 to 99 each) within
x = 1,220 to 1,300 um and y = 1,690 to 1,750 um. The nets named most often were traced back
to their drivers on run 36's global route database:

- ``net4962``, ``net4968``, ``net4974`` and their like (fanout 14 to 18): buffers on
  ``write_counter[t]``, the one-hot select of the dropout counter being written, which fed
  the 16-way AND-OR mux of all 16 counts into the shared ``selected_count``;
- ``net4673``, ``net4672``, ``net4677`` (fanout 35 to 49 through buf_4, behind buf_2 and
  nor2 gates): the decoded read address of the read mux, which selects among the same
  256 count bits;
- ``dropout_counts[k]``: each count bit fed its own counter, the shared mux and the read mux.

Both 256-input muxes and the shared written value's broadcast back to all 16 counters meet
in that 80 x 60 um area.

The dropout counters rewritten
------------------------------

Each counter now merges a write with its own count: the written bytes replace its count's
bytes under the strobes, and the result is taken plus one (saturating) when a dropout comes in
the same cycle, or as it is. Without a write the counter counts as before. The shared
``selected_count``, ``written`` and ``written_next`` are gone, so a count leaves its counter
only for the read mux, and ``write_counter[t]`` drives only counter t.

- Equivalence: ``make regs-equiv`` reads the block of 2382285 and the rewritten one into
  yosys, with the clock gate modelled as a wire so that the next states are compared at every
  edge, and proves them sequentially equal on every output and register (807 equivalence
  cells proven). ``make regs-equiv-fault`` drops the dropout from a write's increment and the
  proof then fails (512 cells unproven); both were run at cb24ba5.
- Function: ``signoff run --only lock,design,bench,coverage,mutants`` passed at cb24ba5 (16 of
  16 bench runs, 3 of 3 coverage items, 2 of 2 mutant items).
- Netlist (run 37): 41,670 instances and 439,699.2 um2 after scan replacement, against 41,794
  and 440,897.9 um2 before.

Placing the block again, then stretching it
-------------------------------------------

The first way tried to spread the block was to place its 2,713 cells again at a density of
0.40 with every other cell held (FIRM). The global placer counted 3,411,183 um2 of fixed area
in a core of 3,373,035 um2 (a utilization of -71.8%) and diverged (GPL-0305); the run was
stopped and the code withdrawn.

``PLACE_STRETCH_UNITS`` (``flow/stretch.tcl``, empty in the kept settings) moves a unit's cells
east after global placement: within the band of rows between the macro rows that holds the
unit's median cell, every cell east of the unit's west edge (the 5th percentile of their x)
moves to that edge plus its distance times the factor, within the core, and detailed
placement then legalizes them. On run 33's global placement, ``u_axil_regs:1.8`` took the
block from about 60% of each 25 um column of C3 (x = 1,175 to 1,340 um) to 31 to 39% (x =
1,175 to 1,450 um), into the east end of C3, which held 1 to 5% cells.

A chain of rebuffer cells
-------------------------

Run 37's setup after the tree was -0.435 ns on an estimator's product path
(``g_region[0].g_estimator[0].u_gap_est/product_1[7]``). The path runs through 24 buf_2 cells
in series (``rebuffer8088`` to ``rebuffer8111``), each driving only the next, 5.7 ns in all;
the placement repair had strung them. On run 37's database after the tree, removing the 24
gave -0.020 ns, and one more setup repair +0.007 ns with no new chain. The repair at placement,
after the tree and on the global route now removes every chain of 4 or more such buffers and
repairs setup again (``flow/rebuffer_chains.tcl``, 2176e52). ``remove_buffers`` strips every
buffer of the design, the clock tree's too, when its argument matches nothing; the first
attempt passed the database names and got -69.671 ns, so the script passes the timing
instances and checks the count removed.

Region adjustments in the gaps
------------------------------

The gaps hold no cells, so the reductions that model pin access and rails there are not
needed. On run 33's database, ``set_global_routing_region_adjustment`` of 0 on met2 to met4
over the eight gap keep-outs (otherwise the kept route settings, 3 threads) gave the router a
resource total of 112,782,627 (860,905 without) and 2,032 gcells of overflow (1,873 without):
not used.

Runs 37 and 38 at global route
------------------------------

Run 37 is the rewritten register block with the kept settings; run 38 the same with
``PLACE_STRETCH_UNITS=u_axil_regs:1.8`` (2,334 of the block's 2,614 cells moved east from
x = 1,168.6 um, the east-most to 1,466.4 um). Both were placed from the netlist, 4 threads,
``make global-route BUILD=build/r37`` and ``build/r38``, at cb24ba5 (before the rebuffer chains
were removed; both have run 37's chain of 24).

What fills the passages
-----------------------

Run 37's guides were read net by net at the middle of each macro row (the same count as the
stage's table). Row 3's centre gap carried 50 nets: 22 were slice 5's buffered inputs of its
read chain, driven by placement-repair buffers in C4 and C3 (x = 795 to 878 um) and ending at
slice 5's OR gates in C2, that is the north chain's hop from slice 6 in C4 to slice 5 in C2;
row 4's centre gap carried 19 more of that hop. Row 4's east gap carried 56 nets, 41 of them
the register block's AXI4-Lite nets to the north pins. The south chain's hop from slice 1 to
slice 2 passed rows 1 and 2 mostly in the west strip. 16 nets had guides inside a macro (at
least 7 um from its edges), such as ``u_axil_regs/net5366`` over slice 3, ``net5270`` over
slices 2 and 3 and a clock net over slice 3 on met4.

The north chain then ran 7, 6, 5, 4 and ended at slice 4 in C2's west half, so its word
crossed C2 back east to the merge. The chains OR the words (one slice captures in a cycle),
so their order is free: the south chain now runs 1, 0, 2, 3 and the north one 7, 6, 4, 5
(9e30c39), each crossing C2 once from west to east, with the hops from C0 and C4 in the west
column. Bench, coverage, mutants and the four-state RTL check passed on it.

Runs 39 and 40 at global route
------------------------------

Run 39 is the reordered chains with the kept settings; run 40 the same with ``A_CENTRE_GAP``
30 um, which narrows the west strip from 75.88 to 67.88 um (the east gap stays 30 um). Both at
9e30c39's RTL with the rebuffer chains removed (none formed in either), placed from the netlist,
4 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 37
     - run 38
     - run 39
     - run 40
   * - setup WNS / TNS placed (ns)
     - -0.488 / -0.620
     - -0.488 / -0.620
     - -0.282 / -0.747
     - -0.126 / -0.585
   * - setup WNS after the tree (ns)
     - -0.435
     - -0.252
     - -0.023
     - -0.028
   * - hold WNS after the tree (ns), hold buffers
     - +0.052, 631
     - +0.044, 649
     - +0.050, 603
     - +0.038, 557
   * - clk skew, s_axi_aclk skew at ss (ns)
     - 0.302, 0.291
     - 0.237, 0.165
     - 0.236, 0.243
     - 0.222, 0.144
   * - overflow met1 / met2 / met3 / met4, total
     - 147 / 1,204 / 251 / 204, 1,806
     - 202 / 1,157 / 265 / 138, 1,762
     - 117 / 1,220 / 281 / 198, 1,816
     - 49 / 883 / 158 / 172, 1,262
   * - met3 overflow in C2 (gcells)
     - 161
     - 171
     - 164
     - 56
   * - centre gap rows 2, 3, 4: nets, vertical use
     - 50, 50, 42; 87, 87, 79 of 90
     - 51, 50, 41; 88, 87, 78 of 90
     - 51, 51, 34; 88, 88, 71 of 90
     - 62, 66, 55; 106, 110, 99 of 112
   * - west strip rows 2, 3, 4: vertical use
     - 183, 198, 193 of 248
     - 181, 198, 198 of 248
     - 182, 208, 165 of 248
     - 184, 208, 163 of 225
   * - nets with guides inside a macro
     - 16
     - not read
     - 19
     - 5
   * - setup WNS / TNS on the global route (ns)
     - -5.886 / -2,620.2
     - -5.127 / -1,458.4
     - -1.440 / -190.5
     - -2.929 / -437.2

Reordering the chains alone (run 39) emptied row 4's centre gap by 8 nets, but the router
filled row 3's again with other nets and the overflow stayed at 1,816. With the wider centre
gap (run 40) the gaps of rows 2 and 3 took 12 and 16 more nets, the nets over the macros fell
from 19 to 5, C2's met3 overflow from 164 to 56 gcells, and the overflow to 1,262; row 3's west
strip, now 67.88 um, kept 48 gcells on met2 and 37 on met4.

Detailed routes of runs 37, 38 and 40
-------------------------------------

Each took its own global route (with overflow, against the flow's rule, to read where the
router's markers now gather) through the router's passes with
``DETAIL_ROUTE_ITERATIONS=64 ROUTE_THREADS=7``, two at a time, beside the placements of runs
39 to 41; the 15 cores were oversubscribed at times, so the times below are long.

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 16
     - 17
     - 18
   * - run 34 (record 12)
     - 47,660
     - 30,459
     - 29,101
     - 11,178
     - 4,617
     - 2,780
     - 2,179
     - 1,535
     - 1,442
     -
     -
     -
     -
     -
     -
     -
   * - run 38
     - 44,528
     - 27,586
     - 26,047
     - 8,445
     - 3,335
     - 1,752
     - 1,111
     - 726
     - 588
     - 525
     - 348
     - 187
     - 153
     - 146
     - 400
     - 200

Run 37's route was stopped in pass 2 (46,316 and 28,577 markers after passes 0 and 1) and run
40's in pass 2 (43,356 and 26,144), to give their threads to runs 38 and 41. Run 38's was
stopped in pass 19 (about 196 markers in that pass) after 2 hours 55 minutes; it wrote no
database. Its reports after passes 8 and 16 (``build/r38/reports/route_drc.rpt-8.rpt`` and
``-16.rpt``) were read against the floorplan:

- After pass 8, 588 markers: 319 in C2 (294 naming the merge's nets, x = 900 to 1,250 um,
  where the skid buffer's words and the chain ends meet), 177 inside the macros of row 2
  (shorts into slices 2 and 3's obstructions), 46 in C3 and 37 in C1. Only 6 lie in the
  stretched register block (x = 1,150 to 1,514 um in C3), against 915 of run 34's 1,442 at the
  same pass.
- After pass 16, 146 markers, 145 of them inside the macros of row 2, on four nets that the
  global route laid over them (``net5210``, ``net5264``, ``net5258`` and
  ``u_axil_regs/net5366``, with the macros' obstructions and the supply rings). The merge's
  markers were gone.

The register block's markers went with the rewritten counters and the stretch. What the
router did not clear in 16 passes are the wires that the global route laid over macros: its
repair works in windows around each marker and does not move a net from over a macro to a
passage far away.

Run 41: the three changes together
----------------------------------

Run 41 is 9e30c39's RTL with ``A_CENTRE_GAP=30`` and ``PLACE_STRETCH_UNITS=u_axil_regs:1.8``
(2,336 of 2,619 cells moved east from x = 1,166.4 um), placed from the netlist, 4 threads:
placed -0.126 ns (TNS -0.585 ns), after the tree -0.001 ns and +0.051 ns at ff with 582 hold
buffers, ``clk`` spread 0.263 ns and ``s_axi_aclk`` 0.179 ns at ss, every port group and SRAM
clock pin within its limit; on the global route 41 / 892 / 140 / 335 gcells of overflow on
met1 to met4 (1,408; 1,428 by the router's own count), setup -2.009 ns. By place in the map:
797 along the macros' top and bottom edges, 292 inside the macros, 31 beside their west and
east edges, 288 outside them. Six nets had guides inside a macro, among them
``event_dropped[15]`` over slices 4 and 5 and the clock net ``clknet_0_clock_gates_clk_net``
over slice 4 on met3 and met4. Its detailed route, at 12 threads, gave 43,579 / 26,546 /
23,201 / 7,788 / 2,980 / 1,321 markers after passes 0 to 5 (run 38: 1,752 after pass 5) and
was stopped in pass 6 for the route below.

Capacity in the gaps
--------------------

Run 38's last markers and run 41's six nets over the macros point at the gaps, where the
global router plans on the same reduced capacity as over the cells (met2 0.2, met3 0.1,
met4 0.1), although no cell or pin uses their tracks. Region adjustments are broken in this
router: with the layers at 0 and the kept reductions set again over the channels and strips
(``set_global_routing_region_adjustment``, run 41's database), the derated resources came
out at 51,905,513 on met2 against 328,088 available (a reduction of -15,720%), as with the
first attempt above; the run was stopped. With lower reductions on every layer instead, met1
0.3, met2 0.1, met3 0.05, met4 0 (run 41's database after the tree, 3 threads), the router
left 26 / 662 / 125 / 77 gcells of overflow (890; 1,428 with the kept reductions) and no net
with a guide inside a macro.

Run 42: the lower reductions kept
---------------------------------

Run 42 is run 41's database after the tree taken through the flow's global route stage with
``ROUTE_LAYER_ADJUSTMENTS`` met1 0.3, met2 0.1, met3 0.05, met4 0 (now the kept setting;
``make global-route BUILD=build/r42`` on a copy of run 41's build, 4 threads). Overflow 12 /
662 / 122 / 76 gcells on met1 to met4 (872); by place in the map, 794 along the macros' top
and bottom edges, none inside a macro, 5 beside their west and east edges and 73 outside them
(C2's met3 mostly); no net has a guide inside a macro. Centre gaps of rows 2, 3 and 4: 102,
104 and 95 of 112 tracks; west strips 165, 193 and 150 of 225. A second database with met2
kept at 0.2 (the other layers as run 42, not a flow run) kept 930 gcells and no net over a
macro either.

Setup on run 42's global route is -2.817 ns (TNS -548.6 ns): the worst paths run from the
core reset synchronizer's output through its buffer tree (``u_bypass`` mux2_8 driving
0.616 pF, then ``place4821`` buf_2 driving 0.354 pF at a slew of 2.66 ns) and into the front
ends' holding-gate enables (-2.05 ns). The stage repairs timing on the global route only
when no gcell overflows, and the pin-edge rows still do, so this repair waits for the ECO
stage on the routed database, or for a route stage that tells the pin-edge rows apart.

Its detailed route was started at the kept 12 threads with ``DETAIL_ROUTE_ITERATIONS=64``
(``make detail-route BUILD=build/r42``). Markers after passes 0 to 8: 44,867 / 27,765 /
25,155 / 8,849 / 2,939 / 1,289 / 583 / 304 / 210 (run 38: 588 after pass 8, run 34: 1,442),
in 63 minutes to pass 8. The report after pass 8 (``build/r42/reports/route_drc.rpt-8.rpt``)
holds no marker inside a macro: 107 lie in C3 (between the nets of track 6's state store and
front end and track 4's front end), 92 in C2 (85 naming the merge's nets) and 11 in C1, all
met1 and met2 shorts and spacing between cells' own nets.

The route went on: 144 / 32 / 1 / 1 / 0 markers after passes 9 to 13, and the stage wrote
its database with no router marker (``build/r42/route/4_detail_route.odb``, 63 minutes for the
router at 12 threads; wire length met1 784,916, met2 936,158, met3 651,095, met4 224,430 um).
This is the first database of the design routed to zero markers. The stage's antenna check
then found 866 nets and 1,122 pins over their ratio (``reports/detail_route_antennas.txt``):
the antenna repair on the global route waits for a route without overflow, and the kept
settings add no antenna rounds after the detailed route (``ANTENNA_ROUTE_ROUNDS`` 0). The ECO
stage, the finish, the GDS and the sign-off run were not run on this database in this session.
