Revision B's first synthesis
============================

Run B1 took revision B through synthesis and scan replacement with ``make revb-synth`` at
481e90e, which applies ``eco/revb.patch`` to revision A's sources at 7639d02 in a copy under
``build/revb/src``. For comparison, revision A's revised RTL at 7639d02 went through the same
stages with ``make synth scan``. Both used the flow of 7639d02 and 4 threads. The scan stage
reports:

::

   scan netlist: 48286 instances, 9232 scan flops, 0 plain flops, cell area 463139.2 um2
   scan netlist: 50134 instances, 9433 scan flops, 0 plain flops, cell area 476762.3 um2

The first line is revision A and the second revision B. Revision B adds 13,623 um2, 1,848 cells
and 201 flops, against 9,350 um2 in the estimate of the specification's section Revision B.
The units were compared from the hierarchy of each ``stat.txt``, with 6.26 um2 added per flop
for scan replacement. Their sums fall 53 um2 short of the scan stage's totals in both:

.. list-table::
   :header-rows: 1

   * - unit
     - revision A (um2)
     - revision B (um2)
     - added (um2)
     - added flops
   * - state stores 0 to 7
     - 23,555
     - 25,737
     - 2,182
     - 32
   * - front ends 0 to 7
     - 126,633
     - 134,954
     - 8,321
     - 152
   * - front ends 8 to 15
     - 126,508
     - 127,224
     - 716
     - 0
   * - estimators and arbiters
     - 77,952
     - 79,790
     - 1,838
     - 12
   * - deskew, merge, slices, registers, top, state stores 8 to 15
     - 108,438
     - 109,005
     - 567
     - 5

Against the frozen outline's free area of 1,096,727 um2, revision B uses 43.5%, and the limit
of 48% (526,429 um2) leaves 49,667 um2. No change was needed before layout. The front ends 0 to
7 came out 30% above their estimate, in the wider compares and the lookup of the second track
space, and the estimators, estimated at 150 um2, keep one more bit of their product and sum.

Both scan netlists were also timed once at ss_100C_1v60 in func mode with ideal clocks and no
wires (OpenSTA on the scan databases, the flow's libraries and SDC), which only ranks paths.
Revision B's worst path runs from front end 4's lead register through the lead chain of its
region, the stall and slice 6's grant into front end 6's entry count, 10.30 ns with 0.85 ns of
slack, where revision A's revised netlist has 1.05 ns on the same kind of path. The legacy
pattern's compare reaches channel 3's read stage at 4.08 ns and front end 3's packer at 5.61
ns, so the restore path keeps more than 7 ns before wires. The lead chain, not revision B's
logic, is the path to watch at placement.

``signoff run signoff/koror_tsm_revb.toml --only gatesim`` on the synthesized netlist passes
all 12 runs from 3 random starts and from all ones; its part on the final netlist cannot run,
since there is no layout.

Not run: floorplan, placement and placed timing of revision B.
