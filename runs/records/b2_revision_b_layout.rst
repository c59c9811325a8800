Revision B in revision A's layout
=================================

Run B2 took revision B through detailed placement with the outline, rows, macro places and
pins of revision A's own database, at commit 555f35c. Revision A's final database does not
exist yet in the frozen outline, so its grid database stood in for it. All runs used 2
threads.

.. list-table::
   :header-rows: 1

   * - command
     - what it built
     - time
   * - ``make grid``
     - revision A to its grid, ``build/flow/floorplan/3_grid.odb``
     - 1 min 27 s
   * - ``make revb-synth``
     - revision B's synthesis and scan replacement
     - 1 min 23 s
   * - ``make revb-floorplan REVA_ODB=build/flow/floorplan/3_grid.odb``
     - revision B's floorplan, pins and grid
     - 19 s
   * - ``make revb-global REVA_ODB=build/flow/floorplan/3_grid.odb``
     - revision B's global placement
     - 12 min 14 s
   * - ``make revb-place REVA_ODB=build/flow/floorplan/3_grid.odb``
     - scan stitching, repair and detailed placement
     - 6 min 27 s

The floorplan stage printed::

    cell area 453891.6 um2 over a free area of 1096727.2 um2, utilization 41.39%
    from build/flow/floorplan/3_grid.odb: die, core, 830 rows and 8 macros, 12 placement blockages as planned

and the pin stage ``pins from build/flow/floorplan/3_grid.odb: 1392 ports, 1392 shapes``.
Revision B's ``plan.json`` differs from revision A's only in the cell area and the
utilization. ``make check-revb`` passed on revision B's grid database and again on its placed
database, with the lines given in the flow notes. A one-off comparison of the two grid
databases found the same 830 rows, 12 placement blockages, 13,224 taps and 70,570 supply
wire shapes.
``make check-revb-fault`` still failed on macro 2 moved by one site:

::

    FAIL macro g_slice\[2\].u_slice/u_sram/u_macro: sky130_sram_2kbyte_1rw1r_32x512_8 at (96.580, 695.160) R0 in revision B, sky130_sram_2kbyte_1rw1r_32x512_8 at (96.120, 695.160) R0 in revision A

For comparison, revision A was placed at the same commit with ``make global`` and ``make
place``, and it gave run 18's placed figures again. The global figures below come from
``flow/report_place.tcl`` on each global database.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - cell area entering placement, utilization
     - 440,898 um2, 40.20%
     - 453,892 um2, 41.39%
   * - setup WNS and TNS at ss after global placement
     - -2.021 and -23.737 ns
     - -3.059 and -60.447 ns
   * - setup WNS and TNS at ss, placed
     - -0.061 and -0.094 ns
     - -0.377 and -1.254 ns
   * - hold WNS at ff, placed
     - +0.124 ns
     - +0.125 ns
   * - stall path, placed
     - +0.044 ns (lead of front end 4 to front end 12)
     - -0.205 ns (lead of front end 0 to front end 6)
   * - placed cells with taps and buffers, density of the free area
     - 480,901 um2, 43.8%
     - 497,239 um2, 45.3%
   * - density in C1, C2, C3
     - 54.9%, 40.3%, 58.6%
     - 57.0%, 41.9%, 60.2%
   * - density in the west strip beside rows 1 to 4
     - 35.0%, 35.5%, 38.8%, 40.1%
     - 37.6%, 35.4%, 39.1%, 43.2%

The densities are from ``reports/channels.txt`` of the detailed placement. The worst placed
paths of both revisions end in the estimators' products. In revision B the worst is
``g_region[1].g_estimator[0].u_gap_est/product_0[19]`` (-0.377 ns) and the third is the stall
path into ``g_track[6].u_fe/entry_count[1][0]`` (-0.205 ns). Front end 6 takes legacy lane 6,
so the stall path now ends in one of the front ends that revision B grows.

Not done: the clock tree, the route and an early sign-off run of revision B, and a path by
path comparison of the placed timing with revision A's. The floorplan and pin stages have not
yet read a final database. Its detailed placement makes the partial blockages soft, which the
comparison of blockages leaves aside, since it takes only their boxes and densities.
