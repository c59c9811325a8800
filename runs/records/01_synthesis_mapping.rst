Synthesis mapping and FRAG_ENTRIES
==================================

The first syntheses of the full RTL decided the logic mapping of the flow and the value of
``FRAG_ENTRIES``. They were run with one-off Yosys scripts on the RTL of commits f8ac30b and
d4acd45 (``read_slang`` with kept hierarchy, ``synth -booth``, ``dfflibmap``, then ABC), each
netlist then buffered by ``repair_design`` in OpenROAD on an empty floorplan and timed at
ss_100C_1v60 with ideal clocks, no wires and 0.36 ns of uncertainty. Resets were left out of
timing there because the unbuffered reset net dominates without placement. These scripts are
not part of the flow; the flow's own synthesis is recorded in the run table.

Cells and area
--------------

Cells count the eight macros and the clock gates. Area is the standard-cell area, macros
excluded.

.. list-table::
   :header-rows: 1

   * - RTL
     - mapping
     - ``FRAG_ENTRIES``
     - cells
     - cell area (um2)
     - worst setup slack (ns)
     - worst path
   * - f8ac30b
     - ``abc -D 12000``
     - 2
     - 35,714
     - 351,788
     - -4.25
     - estimator product, 16 x 16 in one stage
   * - f8ac30b
     - ``abc -D 12000``
     - 3
     - 37,842
     - 374,960
     -
     -
   * - f8ac30b
     - ``abc -D 12000``
     - 4
     - 39,642
     - 397,002
     -
     -
   * - f8ac30b
     - Kogge-Stone adders, ``abc -D 12000``
     - 2
     - 35,547
     - 352,478
     - -2.67
     - bound register, lead compare, OR of 16 leads, stall, front-end flop
   * - f8ac30b
     - Sklansky adders, ``abc -D 12000``
     - 2
     - 35,817
     - 351,545
     - -1.67
     - estimator product
   * - d4acd45
     - Sklansky adders, ``abc -D 12000``
     - 2
     - 37,006
     - 359,361
     - -2.85
     - estimator 16 x 8 partial product
   * - d4acd45
     - Sklansky adders, ``abc -D 12000``
     - 3
     - 38,941
     - 382,141
     -
     -
   * - d4acd45
     - as above, delay script on the estimators
     - 2
     - 40,577
     - 369,170
     - +2.04
     - deskew accumulator
   * - d4acd45
     - as above, delay script on the estimators and the deskew
     - 2
     - 40,708
     - 369,472
     - +2.12
     - front-end packer

Diagnosis and fixes
-------------------

The window check sat on one combinational path from the bound registers through a 10-bit
compare in every front end, the OR of 16 leads and the stall back into the grant. The compare
was mapped as a ripple of ``maj3`` cells (about 5 ns), so the path needed 14.1 ns before any
wire. We registered the lead comparison in the front end (d4acd45): the stall path now starts
at a flop, and a word is written from the cycle after it was checked.

The gap estimator's 16 x 16 product took 13 to 15.6 ns in one stage whatever the adder
structure. We split it into two 16 x 8 partial products added in the rounding stage, which
keeps the three-stage pipeline, and map the estimators and the deskew with the delay script
(``map -B 0.9`` with buffering and sizing). The rest keeps the area-recovering map. Mapping
the whole design with the delay script gave 63,228 cells and 438,991 um2 at
``FRAG_ENTRIES`` = 2, 19% more area for no path that needs it.

The flow's synthesis
--------------------

The flow maps as decided above (``flow/synth.tcl``), with the enable flops of the kit left
out so that scan replacement needs no new cell; the enables become muxes, which adds cells.
Its counts on the RTL of commit 247a84a, from ``make synth`` with ``FRAG_ENTRIES`` given on
the command line:

.. list-table::
   :header-rows: 1

   * - ``FRAG_ENTRIES``
     - cells
     - cell area (um2)
   * - 2
     - 46,403
     - 390,127
   * - 3
     - 48,933
     - 414,016
   * - 4
     - 51,090
     - 436,698

Scan replacement then brings the area at ``FRAG_ENTRIES`` = 2 to 445,803 um2, which sets the
outline (record 02). The west strip is 75.02 um wide, above its 40 um floor (R9).

``FRAG_ENTRIES``
----------------

At the first synthesis (f8ac30b) the counts were 35,714, 37,842 and 39,642 cells for 2, 3 and
4. The value 2 is nearest the 36,000-cell estimate and stays nearest with the final mapping, so
the RTL default is 2 from d4acd45 on. Each step of ``FRAG_ENTRIES`` moves the count by about
2,000 cells and the area by about 23,000 um2.
