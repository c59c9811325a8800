First placements
================

Two flow runs took the full RTL through detailed placement. The first (commit 28e1e97) mapped
the whole netlist with the delay script; the second (commit 247a84a) maps only the gap
estimators and the deskew that way. Both used 8 threads and the func SDC, with ideal clocks
and parasitics estimated from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - 28e1e97
     - 247a84a
   * - cells at synthesis
     - 63,228
     - 46,403
   * - cell area after scan replacement (um2)
     - 494,654
     - 445,803
   * - die (um)
     - 1,540.16 x 2,310.24
     - 1,515.46 x 2,273.19
   * - west strip (um)
     - 99.40
     - 75.02
   * - setup WNS at ss (ns)
     - +0.932
     - +0.049
   * - hold WNS at ff (ns)
     - +0.108
     - +0.125

Channel densities
-----------------

The placed density per channel of 247a84a (``build/flow/reports/channels.txt``), cells over
the channel's area, taps included:

::

   region                    height um     area um2    cells um2  density
   C0                            38.60      56875.5      18308.8    32.2%
   C1                           190.66     281129.4     144960.3    51.6%
   C2                            73.36     108086.1      56908.3    52.7%
   C3                           190.66     281129.4     150996.1    53.7%
   C4                            70.96     104613.6      43705.7    41.8%
   west strip, row 1            416.54      31248.8      18813.0    60.2%
   west strip, row 2            416.54      31248.8      18915.6    60.5%
   west strip, row 3            416.54      31248.8      20186.9    64.6%
   west strip, row 4            416.54      31248.8      15015.7    48.1%

C2 holds the deskew, the merge and four capture registers at 53%, against the 71% of the
first plan (R6). The strip is the fullest region. C0 is little used.

Paths of the review
-------------------

From ``build/flow/reports/place_timing.txt`` of 247a84a:

::

   lead register, deskew OR, stall, slice grant (R10)
   Startpoint: g_track[9].u_fe/lead$_SDFF_PN0_
   Endpoint: g_track[0].u_fe/event_dropped$_SDFF_PN0_
                                     2.091   slack (MET)

   SRAM read capture, dout1 after the falling edge
   Startpoint: g_slice[0].u_slice/u_sram/u_macro
   Endpoint: g_slice[0].u_slice/read_data[9]$_SDFFE_PN0P_
     1    0.013    0.008    0.490    6.490 v g_slice[0].u_slice/u_sram/u_macro/dout1[9]
     1    0.025    0.130    0.302    6.791 v g_slice[0].u_slice/wire7872/X (sky130_fd_sc_hd__buf_2)
     ...
                                     2.687   slack (MET)

   restore path, input register and output register
   Startpoint: ch_resync[11] (input port clocked by clk)
   Endpoint: g_track[11].u_state_store/lane_resync$_SDFF_PN0_
                                     5.031   slack (MET)
   Startpoint: g_track[2].u_state_store/ch_restore_state[7]$_SDFF_PN0_
   Endpoint: ch_restore_state[71] (output port clocked by clk)
                                     3.739   slack (MET)

The SRAM capture margin rests on the SRAM's typical view with a 10% derate, so it is an
estimate. The capture registers were placed up to four wire buffers from ``dout1``, which the
plan wanted within 30 um; the margin is large enough that this stays open for the clock tree
run.

Worst path and fix
------------------

The worst path of 247a84a was the lag compare:

::

   Startpoint: u_deskew/bound_lower[4]$_SDFF_PN0_
   Endpoint: g_track[7].u_fe/entry_count[1][0]$_SDFFCE_PN0P_
     3    0.168    0.748    1.219    1.219 ^ u_deskew/bound_lower[4]$_SDFF_PN0_/Q
     2    0.193    0.346    0.612    1.831 ^ place5459/X (sky130_fd_sc_hd__buf_12)
     8    0.099    0.434    0.736    2.567 ^ place5458/X (sky130_fd_sc_hd__buf_4)
     8    0.084    0.641    0.799    3.366 ^ place5457/X (sky130_fd_sc_hd__buf_2)
     ...                                    7.529 ^ g_slice[3].u_slice/place3655/X
     ...                                   11.105 v g_track[7].u_fe/entry_count[1][0]/D
                                     0.049   slack (MET)

The bounds spend 3.4 ns crossing the die before the compare, which then feeds the write
request, the slice's grant and the fragment state in the same cycle. With the clock tree's
skew still to come, we moved the broadcast off the path: each front end now takes its own
register copy of the bounds (commit f23440a). The bounds move at most one byte in six cycles,
so the extra cycle changes no outcome, and all 12 bench runs still pass.

Not checked in these runs: the clock tree, routing, and timing with extracted parasitics.
