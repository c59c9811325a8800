Revision B through the clock tree and the global route (run B3)
===============================================================

Run B3 took revision B from its netlist through the floorplan, placement, the clock tree,
the repair after it and the global route, at 4 threads, with the settings of revision A's
run 33. Revision A's final database does not exist yet, so its grid database stood in for
it, as in run B2; the floorplan stage's key now holds the digest of what it takes from that
database (flow notes, revision B's layout), so these stages stand when the final database
has the same outline, macros and pins::

    make revb-global-route REVA_ODB=build/flow/floorplan/3_grid.odb

The floorplan stage printed::

    cell area 453891.6 um2 over a free area of 1096727.2 um2, utilization 41.39%
    from build/flow/floorplan/3_grid.odb: die, core, 830 rows and 8 macros, 12 placement blockages as planned

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - revision B (run B3)
     - revision A (run 33)
   * - setup WNS / TNS at ss after detailed placement (ns)
     - -0.073 / -0.352
     - -0.084 / (run 28)
   * - hold WNS at ff after detailed placement (ns)
     - +0.123
     - (run 28)
   * - clk spread at ss after the tree (ns)
     - 0.286 (4.152 to 4.439, 9,359 sinks)
     - 0.230 (4.175 to 4.404, 9,158 sinks)
   * - s_axi\_ port registers from their clock's mean (ns, limit 0.72)
     - 0.150, pass
     - 0.102, pass
   * - hold buffers after the tree
     - 647
     - 596
   * - setup WNS / TNS, hold WNS after repair (ns)
     - -0.098 / -0.200, +0.048
     - -0.007 / -0.007, +0.048
   * - global route overflow met1 / met2 / met3 / met4, total
     - 579 / 3,719 / 588 / 1,055, 5,941
     - 199 / 1,194 / 247 / 233, 1,873
   * - nets and vertical use past row 3: west strip, centre gap, east gap
     - 184 (251 / 248), 53 (91 / 90), 49 (69 / 90)
     - 141 (207 / 248), 51 (88 / 90), 43 (63 / 90)
   * - nets and vertical use past row 2: west strip, centre gap, east gap
     - 144 (209 / 248), 53 (90 / 90), 34 (54 / 90)
     - 84 (158 / 248), 50 (87 / 90), 31 (52 / 90)
   * - global route wire (um), nets
     - 3,826,194, 49,449
     - 3,559,537, 47,666
   * - setup WNS / TNS, hold WNS on the global route (ns)
     - -2.722 / -608.3, -0.762
     - -4.904 / -533.4, -0.339

The global route's overflow by place (the route stage's table)::

    met1  565  row 3 macro: 231, C2: 159, row 2 macro: 140, row 2 centre gap: 4, row 1 macro: 3, C3: 2, row 3 centre gap: 1
    met2 3719  row 3 macro: 2025, row 2 macro: 689, row 4 macro: 121, row 3 centre gap: 108, row 1 macro: 107, row 3 west strip: 91, ...
    met3  584  C2: 268, row 2 macro: 107, row 3 macro: 66, C1: 32, C3: 22, C4: 13, ...
    met4 1052  row 3 macro: 554, row 2 macro: 328, row 3 west strip: 47, row 1 macro: 25, ...

Reading
-------

Revision B's tree and repair come out close to revision A's, and its placed setup misses by
0.073 ns (run B2, at commit 555f35c: -0.377 ns). Its route does not: 43 more nets pass row 3
in the west strip, where the passage is now full (251 of 248 tracks), and 60 more pass row 2
there.

The guides of both global routes were then read net by net from the databases
(``build/flow/route/3_global_route.odb`` and revision B's), counting every net with a met2 or
met4 guide across the middle of a row within the west strip, each net named by the units of
its pins. This count is a little higher than the route stage's table, which counts the nets
at the middle line within the passage's tracks:

.. list-table::
   :header-rows: 1

   * - nets past the middle of the row in the west strip
     - row 2, A
     - row 2, B
     - row 3, A
     - row 3, B
   * - all
     - 91
     - 151
     - 152
     - 202
   * - only gap estimator pins (region 0's estimator 0 at row 2, region 1's at row 3), with
       top-level buffers
     - 1
     - 37
     - 64
     - 76
   * - only state store pins (track 11 at row 2, tracks 4 and 5 at row 3), with ports and
       top-level buffers
     - 21
     - 37
     - 34
     - 58
   * - only slice 2 pins
     - 28
     - 26
     - 0
     - 0

Revision B's state stores, which hold the legacy detectors, bring 16 and 24 more nets past
the rows, and in revision B region 0's estimator 0 spreads into the strip beside row 2 as
region 1's does beside row 3 in both revisions, with its own nets running along the strip.
Row 3's macro gcells carry 2,025 of the 3,719 on met2, the wires that the router laid over
macro 4 with the strip full. The estimators spread into the strip because the write channels
sit at the density target (run record 08); their nets along the strip are the largest single
share of the wires past rows 2 and 3 there. Revision B's detailed route was not run.
