Record 22: the mended RTL's first sign-off runs, with the routes stopped early
==============================================================================

The mended RTL's detailed route took longer than a working session (record 21), so no
database of it had been through a sign-off run. Run 64 takes run 63's route repair through passes 0 to 16
of the detailed route and on to the final views and a whole sign-off run; run B14 does the
same for revision B. The studies and run 65 try a density cap over the write channels' west
ends, where most of the router's markers lie. Every figure below names the run that made it.

Run 64: run 63's route repair through pass 16, the final views and a sign-off run
---------------------------------------------------------------------------------

``make final DETAIL_ROUTE_ITERATIONS=16 ECO_ROUNDS=0`` at 352e9e0 (4868a6a commits these
values, with the same stage keys), from run 63's route repair database (its content keys
unchanged), the router at 8 threads beside run B14 and the studies. The route repeated run
63's passes exactly, 58,685 markers after pass 0 to 759 after pass 16, in about 3 hours 10
minutes, and the routed database went unchanged to the final views and the GDS.

The 759 markers are 326 met1 shorts, 191 met1 spacing faults, 134 met2 shorts, 82 met2
spacing faults and 26 on met3. 203 lie within 120 um of the core's west edge in C1 and 232
in C3, on nets of each region's ``g_estimator[0]`` and of the state stores beside it, and 282
lie further east in C1, 213 of them on nets of ``g_track[1].u_fe`` at x 728 to 772 um, y 490
to 554 um, against the centre gap of row 1.

``make -k power-sources signoff-command own-checks SIGNOFF_RECORD=--record`` at c66991c (the
flow files of 4868a6a) on run 64's final database, about 15 minutes for the sign-off command:

::

    SIGNOFF FAIL koror_tsm (not signed off): 22 passed; failed: routing, drc, lvs, clocks;
    open: antenna, slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

19e3fc4 writes a pending row for each failing item, and ``make signoff-command
SIGNOFF_RECORD=--record`` at 19e3fc4 on the same database then read every figure again
unchanged, with::

    SIGNOFF OPEN koror_tsm (not signed off): 22 passed; open: routing, antenna, drc, lvs,
    slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - class
     - run 64
     - run 59 (RTL before the mends, route with zero markers)
   * - routing
     - 704 faults (286 met1, 127 met2 and 12 met3 shorts, 279 spacing faults), 180 shorts
       between nets; 647 of the 704 lie in the three places above
     - pass
   * - drc (the kit's deck)
     - 205 (132 m1.2, 60 m2.2, 7 m3.2, 6 others)
     - 0
   * - lvs
     - 58 shorted nets; two wires touch the inner met1 of row 2's west macro at its edge
     - pass
   * - antenna
     - 817 nets over their ratio
     - 395
   * - setup at ss, func
     - -1.339 ns, 20 endpoints, TNS -10.1 ns, ``g_region[0].g_estimator[0]``'s
       ``input_elapsed[2]`` to ``product_0[19]``
     - -0.389 ns, 13 endpoints
   * - hold, worst corner
     - +0.040 ns at ff
     - +0.019 ns
   * - electrical at ss
     - 12 slew pins (worst 2.519 ns on ``g_track[6].u_state_store/_224_/Y``), 5 capacitance
       pins
     - 1 and 1
   * - clocks
     - fails: 3 clock pins over 150 ps at tt (worst ``g_track[7].u_fe/lead``, 248 ps); port
       skew 0.305 ns; the cause of the slew was not read
     - pass
   * - static IR drop, power
     - 0.167% (3.0 mV), 127.7 mW
     - 0.161%, 126.7 mW

The other 22 classes pass, among them the logic checks (equiv, rtl, gatesim), parasitics,
corners, sdc, exceptions, bench, coverage and mutants. ``signoff/pending`` names each failing
item of run 64 by its item key, with its figure. The project's own checks on the final
netlist pass: four-state reset, scan shift through all 16 chains, the floorplan check and the
clock report at both corners (``clk`` skew 1.253 ns at ss with the lead registers' useful
skew), and each of their fault cases fails as it should.

Studies: a density cap over the write channels' west ends
---------------------------------------------------------

Each study is ``make study`` at b51e10c (the cap as a floorplan setting: ``A_CHANNEL_ENDS``
C1 C3, ``A_CHANNEL_END_LENGTH`` and ``A_CHANNEL_END_DENSITY``, a partial blockage from the
core's west edge over each channel between the strips' halos), from the netlist of run 62,
4 threads, beside run 64's route. The placed density is read from the placed database in 25 um squares and
by channel, cells counted at their origin, taps left out (a scratch script, not kept).

On run 62's placement (no cap) C1 and C3 are filled to 70% to 80% in every column from the
west edge to x = 1,075 um, and C1 holds no cell east of x = 1,100 um: the placer fills the
channels to its density target (0.80) from the channel pins east and leaves the rest empty.
After run 63's route repair the same columns hold 78% to 88%, up to 107% in one square, and
the first 300 um of C1 hold 13,926 um2 of ``g_region[0].g_estimator[0]``.

.. list-table::
   :header-rows: 1

   * - study
     - overflow (router's total)
     - placed setup (ns)
     - placed density of C1's columns: first 300 um, then to x = 1,100 um
     - cells in C0, C1, C2, C3, C4 (% of each channel)
   * - none (run 62's placement, ``PLACE_DENSITY`` 0.80; record 21's study: 757)
     - 757
     - -0.260
     - 61% to 80%, then 62% to 83%
     - 17.6, 53.8, 25.8, 61.4, 18.0
   * - 70% over 300 um
     - 3,491 (1,267 met2 gcells over a macro)
     - -0.051
     - 47% to 62%, then 67% to 83%
     - 18.2, 52.9, 32.0, 58.9, 23.4
   * - 65% over 300 um
     - none: the study's global route stopped with GRT-0229 (an edge usage of 65,535)
     - not read
     - 44% to 57%, then 68% to 82%
     - 20.9, 52.7, 33.1, 58.5, 24.0
   * - 65% over the whole of C1 and C3
     - 27,659 (14,604 met2 gcells over a macro)
     - -1.252
     - 45% to 60% over the whole channel
     - 40.8, 47.3, 63.7, 47.8, 54.1

A cap over 300 um empties the first 300 um to about 55%, but the cells move into the next
columns, which stay at the placer's target, and into C2: C1's east end stays empty and the
overflow over the macros grows fourfold. A cap over the whole channel spreads C1 and C3 evenly
to about 50% and pushes cells into C0, C2 and C4 (C2 from 26% to 64%), whose wires then cross the macros.
The channels' cells are drawn to the channel pins and to each other across C2, so a cap moves
them out of C1 and C3 before it moves them east. None of these caps is kept. The 60% cap over
130 um (record 21: 872) is the only one near the study without a cap, and run 65 takes it
through the detailed route.

Run 65: the 60% cap over 130 um through the detailed route
----------------------------------------------------------

``make final`` at b51e10c (``runs/studies/channel_end_cap.patch`` on 352e9e0, cap 0.60 over
the first 130 um of C1 and C3) from the netlist of run 62, 4 threads and the router at 8,
beside runs 64 and B14. The cap took the first 130 um of C1 to 40% to 57% per column, and
the next 100 um to 73% to 83%; the channel totals stayed within 2% of run 62's (C1 53.2%, C2
26.9%, C3 60.1%).

.. list-table::
   :header-rows: 1

   * - step
     - run 63 (no cap)
     - run 65 (60% over 130 um)
   * - placed setup after the repair (ns)
     - -0.260
     - -0.102
   * - first route: overflow (gcells), setup (ns)
     - 1,108, -2.142
     - 1,350, -1.557
   * - after repair round 2: overflow, setup / hold (ns)
     - 1,427, -1.007 / +0.047
     - 1,650, -1.651 / +0.005
   * - router markers after passes 0 to 7
     - 58,685 39,363 36,683 18,190 10,568 7,062 5,356 4,461
     - 52,798 36,327 33,368 15,000 7,532 5,127 3,847 3,164
   * - after passes 8 to 16
     - 3,977 3,122 1,720 1,222 988 898 863 828 759
     - 2,929 2,491 1,730 1,198 1,156 1,148, stopped in pass 14

The cap gave a quarter fewer markers over passes 0 to 9, but the passes took as long as run
63's (pass 8 ended 87 minutes into the route, run 63's after 84), and from pass 11 on the
markers fell more slowly than run 63's: 1,148 after pass 13 against 898. The route was
stopped in pass 14 to free the cores for revision B's route. Its repair rounds
ended worse than run 63's (-1.651 ns and 1,650 gcells against -1.007 ns and 1,427). The cap
is not kept; the patch stays in ``runs/studies/`` with the studies' scripts.

Run B14: revision B's route through pass 11
-------------------------------------------

``make revb-final REVA_ODB=build/flow/floorplan/3_grid.odb DETAIL_ROUTE_ITERATIONS=16
ECO_ROUNDS=0`` at 352e9e0, from run B13's route repair database, the router at 7 threads
beside run 64. It repeated run B13's passes 0 to 9 and went on:

::

    61,903 44,431 41,587 21,260 13,174 9,721 7,954 7,332 6,538 5,605 4,601 3,900

Pass 10 took 31 minutes and pass 11 44 minutes, most of each with one thread working
alone, and pass 11 ended 3 hours 36 minutes into the route. At that pace pass 16 would have
ended some 3.5 hours later, too late for a sign-off run within the working session, and the
route was stopped in pass 12. Revision B routes more slowly than revision A (3,122 markers after pass
9 in run 64 against 5,605), with the same crowded channel ends and its own growth in the
state stores and front ends of tracks 0 to 7.

Run B15: revision B's route stopped after pass 3, and its first sign-off run
---------------------------------------------------------------------------

03370f7 sets ``REVB_ROUTE_ITERATIONS`` to 3, and ``make revb-final`` at 03370f7 took run
B13's route repair database (the same content keys) through passes 0 to 3 (61,903 44,431
41,587 21,260 markers, as in runs B13 and B14) in about an hour, and on to the final views.
``make -k revb-signoff-command check-revb check-revb-fault revb-own-checks
SIGNOFF_RECORD=--record`` at afd4f06, against run 64's final database, about 17 minutes for
the sign-off command:

::

    SIGNOFF FAIL koror_tsm_revb (not signed off): 23 passed; failed: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

The frozen class (outline, pins and pin order against run 64's final database) passes, and so
do the logic checks, parasitics, corners, ir (0.169%) and power (128.7 mW). The route's
markers make the rest: 15,346 routing faults and 5,064 shorts between nets, 4,969 violations
of the kit's deck, 705 shorted nets in lvs and five wires touching a macro's inner met2;
854 antenna nets; setup -1.427 ns (210 endpoints) on region 1's estimator 0 and hold -0.013
ns at ff on 7 channel-input paths (``ch_state[131]`` into ``g_track[4].u_state_store``); 4
clock pins over 150 ps at tt (worst ``u_core_reset_sync/stage_4``, 334.8 ps; the cause was not
read); 20 slew and 3 capacitance pins at ss. ``make check-revb`` passes (macro places, pin list
and the 48% limit against run 64's final database) and its fault case fails as it should;
the four-state reset check, scan shift through all 16 chains and the clock report at both
corners pass on revision B's final netlist. 64cf0e2 writes a pending row
for each failing item of revision B, and ``make revb-signoff-command SIGNOFF_RECORD=--record``
at 64cf0e2 then read the same figures with::

    SIGNOFF OPEN koror_tsm_revb (not signed off): 23 passed; open: routing, antenna, drc,
    lvs, slack, clocks, electrical; not applicable: rebuilt, levels, faults, record

Not run
-------

- A detailed route of either revision that ends with zero markers; the ECO rounds on a
  routed database.
- Runs B14 and 65 were stopped before their last pass; no database of them was written.

