Record 19: the detailed route's stall in the west end of C3, and jumpers on the last route
=========================================================================================

Runs 54 and 56 ended with the session before their routes finished, and their databases
were lost with the machine. Run 57 therefore rebuilt revision A from committed files, and
run 58 changed the antenna repair on the last route. Every figure below names the run or
study that made it.

Run 57: run 54 repeated from an empty build
-------------------------------------------

``make route-repair`` and ``make detail-route`` at 1418bc7, 4 threads and the router at 12.
The build folder was empty. Every figure up to the route repair repeated run 54's exactly:
the first route read setup -1.634 ns (TNS -111.075 ns) and hold -0.012 ns, the repair rounds
-0.195 and -0.152 ns, and the diodes on the last route (2,682, 894 and 444) took the nets over
their ratio from 432 to 22, at setup -0.139 ns and hold +0.053 ns. The stages up to the global
route took 18 minutes, the antenna stage 15 and the route repair 24.

1418bc7 stops the router after pass 52 (``DETAIL_ROUTE_ITERATIONS``), since run 54's passes
from 53 on took over 16 minutes each, and lets the ECO round route the markers that its own
route leaves again with every net within 5 um of them (``ECO_MARKER_ROUTES``).

The router's markers after each pass:

::

    51,889 33,811 31,360 12,613 5,771 3,243 1,901 1,551 1,180 960 448 314 240 197 143
    131 131 131 92 52 49 38 9 9 9 9 9 2 2

From pass 13 on most passes took 5 to 13 minutes with the CPU time close to the elapsed
time, so the router was working on one or two tiles. At pass 16, 122 of the 131 markers lay
in x 20 to 80 um, y 1,600 to 1,740 um, the west end of C3 just above row 3, where the west
pins, track 6's state store, its output buffers and cells of ``g_region[1].g_estimator[0]``
meet under a met4 strap. The two markers that stayed from pass 27 were met1 shorts between
``_0988_`` and ``_0991_`` of that estimator, the inputs of one ``nand2_1`` at x 44.2 um,
y 1,724.5 um, wedged between a scan flop and a hold buffer. The route was stopped after pass
28, as in run 54 it had not cleared these two in 20 passes.

That corner was full before any diode went in. Cell area over a 60 by 60 um window
(x 20 to 80 um, y 1,690 to 1,750 um), taps included:

.. list-table::
   :header-rows: 1

   * - database
     - cells
     - diodes
     - area used
   * - after the repair rounds (the route that run 52 routed clean)
     - 381
     - 15
     - 88.2%
   * - with run 57's 4,020 diodes on the last route
     - 416
     - 51
     - 90.0%
   * - with jumpers, then 2,508 diodes (run 58)
     - 397
     - 31
     - 89.4%

The diodes themselves were not at the markers: 29 of the 131 markers at pass 16 had a diode
within 3 um, against 28% of cells taken at random. So the link between the diodes and the
stall is that they took the last free sites and added connections in a corner that run 52's
route had only just cleared, and we have not shown it more directly than that.

Jumpers before diodes
---------------------

``repair_antennas`` can also move a wire to a higher layer near the gate (a jumper), which
needs no cell. Studies on run 57's route after its repair rounds (``route_repair.tcl`` with
``ROUTE_ANTENNA_ITERATIONS`` 0), every placed cell locked, 4 threads, timed on the global
route at ss:

.. list-table::
   :header-rows: 1

   * - repair
     - nets over their ratio after
     - diodes
     - setup WNS (ns)
     - hold WNS (ns)
     - slew / capacitance pins
   * - none
     - 432
     - 0
     - -0.152
     - +0.056
     - 0 / 0
   * - 3 iterations, diodes only (run 57)
     - 22
     - 4,020
     - -0.139
     - +0.053
     - not read
   * - 3 iterations, jumpers and diodes, one call
     - stopped with GRT-0183 after 309 jumpers and 2,285 diodes
     -
     -
     -
     -
   * - 1 iteration of jumpers, then 3 of diodes, one session
     - stopped with GRT-0183 in the diode step
     -
     -
     -
     -
   * - 1 iteration of jumpers, then 3 of diodes in a new session
     - 3 (302 after the jumpers)
     - 2,508 (2,285, 170, 53)
     - -0.136
     - +0.052
     - 0 / 2

GRT-0183 (heap underflow in the 3D maze route) came on ``g_track[5].u_fe/net5720`` both times.
341eaab moves the repair out of ``route_repair.tcl`` into ``route_antennas.tcl``, which the
route repair stage runs twice, once for jumpers and once for diodes.

Run 58: jumpers, then diodes
----------------------------

``make route-repair`` at 341eaab repeated the last study exactly: 309 jumpers on 275 nets,
302 nets left, then 2,508 diodes and 3 nets, setup -0.136 ns (TNS -0.355 ns) and hold +0.052
ns. Its database gave the same DEF and the same guides as the study's, so the detailed
route that had started on the study's database at the same settings and thread count is
this stage's route.

Its router's markers after each pass, as far as the route had gone when this record was
written:

::

    66,540 46,859 42,461 16,081 5,962 3,447 2,573 2,090 1,631 1,297 732 467 371 345 318
    230 211 660

That is no faster than run 57's route (960 after pass 9, 131 after pass 15), and the passes
from 4 on took 4 to 13 minutes. Its markers lay elsewhere. After pass 16, 151 of the 211
were in four 20 um squares at macro corners where the west strip and the centre gap open
into the channels: x 80 um, y 680 um (56, at row 2's south-west corner), x 80 um, y 1,600 um
(53, row 3's north-west corner), x 760 um, y 1,600 um (29) and x 760 um, y 1,180 um (13,
both at the centre gap). Four of the 211 had a diode within 3 um. Whether the jumpers'
segments brought them there has not been checked.

Channel density
---------------

Cell area in 20 um squares of run 57's repaired route is 70 to 110% across the whole of C1
and C3 and highest at their west ends, while C2 west of the centre holds almost nothing. A
study gave the west 120 um of C1 and C3 a partial blockage at a density of 0.6
(``build/s_chan``, run 57's stages up to the grid with the two blockages added):

.. list-table::
   :header-rows: 1

   * - figure
     - run 57
     - with the blockages
   * - placed setup WNS / TNS (ns)
     - -0.184 / -0.545
     - -0.112 / -0.443
   * - cell area at the channels' west ends, placed
     - 70 to 100%
     - 40 to 60%
   * - first route, overflow (gcells)
     - 982
     - 2,109 (572 on met2 over row 3's macros)
   * - first route, setup WNS / TNS (ns)
     - -1.634 / -111.1
     - -3.813 / -1,280.0
   * - first route, hold WNS (ns)
     - -0.012
     - -0.594
   * - wire length (um)
     - 3,470,099
     - 3,674,443

The cells pushed out of the channel ends went over row 3's macros' pin edges and into the
strip and gap beside row 3, so the route was worse on every figure, and the study was
stopped in its antenna stage. The blockages are not kept.

What is left
------------

- Run 58's detailed route, its ECO round and a sign-off run.
- The channels' density: C1 and C3 hold most of the logic at 70% or more from placement,
  and any repair's cells go there. A change to the floorplan's channel heights or to what C2
  holds, judged at the global route, is the next step; it has not been tried.
