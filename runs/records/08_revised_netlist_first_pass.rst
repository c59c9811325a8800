Revised netlist: first pass and two-column studies
==================================================

Run 8 takes the netlist of the revised track map (macro m holds tracks m and m + 8, the region
interfaces chained through the front ends) through candidate A of the floorplan revision and
on to the global route with the clock tree, at 4 threads. Runs 9 and 10 are global-route
studies of the same arrangement, placed without the tree, each with one set of changes that
the previous run's maps called for.

Netlist
-------

Synthesis of the revised RTL gives 48,286 cells and 463,139.2 um2 after scan replacement,
19,205 um2 below the frozen 482,344 um2 (budget +4,000 um2). Most of the saving is in the
estimators, whose result bus carries the 10 bits that the front ends use, and in the
arbiters. In the frozen outline this is 42.23% of the free area (1,096,727.2 um2).

Scan order and hold
-------------------

The chains now keep each gated clock net's flops together and take the ungated flops in
60 um tiles (``SCAN_TILE``). On run 4's global placement this cut the shift paths between
clock nets from 4,333 to 519 of 9,354. After run 8's tree, at ff with the placement
estimate, the endpoints within the 0.15 ns hold margin were:

.. list-table::
   :header-rows: 1

   * - endpoints below 0.15 ns hold slack
     - run 5 (old chain order)
     - run 8
   * - scan inputs (SCD)
     - 1,293
     - 207
   * - data inputs (D)
     - 1,038
     - 1,544
   * - hold buffers inserted
     - 1,805
     - 1,416

The data-input count rose with the new netlist and tree. Most of those paths are short
register-to-register paths within one branch spread of 0.25 ns, and about 40% of them
(645) had negative slack.

Run 8
-----

Candidate A at its first settings (channel heights 30, 238.7, 50.1, 238.7 and 33.9 um, west
strip 83.88 um, centre gap 14 um, east gap 30 um, strip beside the rows held to 45%).

::

   placed (estimate, ideal clocks)        setup WNS +0.001 ns, hold WNS +0.123 ns
   after the tree and its repair          setup WNS -0.045 ns, hold WNS +0.148 ns
   global route                           24,392 gcells over capacity, setup WNS -12.031 ns

The stall path (lead register, the eight-hop lead chain of one region, the deskew's OR, the
slices' write grant and back into a front end's packer) had +0.059 ns at ss on the placed
database with ideal clocks. The eight ``or2_2`` hops of the chain take 5.7 ns of its 11.1 ns.

The nets whose guides cross each macro row were sorted by name. A large share were
unit-internal nets of units that the placer had spread across a row: 82 estimator nets past
row 4 and 46 past row 1, for example, because the write channels were near the placement
density target and the estimators spilled into the west strip beside the rows.

Runs 9 and 10
-------------

Run 9 maps the estimators with ABC's own script instead of the delay script (their worst
path keeps 1.114 ns at ss before wires; 440,897.9 um2 after scan replacement, 40.20%),
raises the placement density target to 0.68 so that the write channels hold their units,
widens the centre gap to 22 um (at 14 um it carried 34 nets on 45 tracks) and makes C2
70.44 um tall (it was at 99% of its horizontal tracks).

.. list-table::
   :header-rows: 1

   * - figure
     - run 8 study (placed, no tree)
     - run 9
     - run 10
   * - overflow met1 / met2 / met3 / met4
     - 2,669 / 17,446 / 796 / 2,007
     - 674 / 4,311 / 339 / 466
     - RUN10_OVERFLOW
   * - total overflow
     - 22,918
     - 5,790
     - RUN10_TOTAL
   * - nets past row 4 in the west strip
     - 227
     - 196
     - RUN10_ROW4
   * - placed setup WNS at ss
     - -0.094
     - -0.094
     - RUN10_WNS
