Run 42 rebuilt from the netlist, and the first ECO round on it (run 43)
=======================================================================

Run 43 rebuilt revision A from committed files on an empty build folder (36b0d5c,
``make detail-route`` then ``make final``, 4 threads to the global route and 12 for the
router). Every stage repeated run 41 and 42's figures exactly:

- scan netlist 41,670 instances, 9,232 scan flops, 439,699.2 um2;
- after the tree and its repair, setup -0.001 ns and hold +0.051 ns with 582 hold buffers,
  ``clk`` spread 0.263 ns and ``s_axi_aclk`` 0.179 ns at ss, every port group and SRAM clock
  pin within its limit;
- global route 12 / 662 / 122 / 76 gcells on met1 to met4 by place (890 by the router's
  count), setup -2.817 ns (TNS -548.6 ns), hold -0.141 ns;
- detailed route with zero router markers after 14 passes (the same counts per pass as run
  42), then 866 nets and 1,122 pins over their antenna ratio.

The detailed route took 49 minutes for the whole ``make detail-route`` on this machine.

ECO round 1
-----------

The ECO stage now repairs antennas in each round as well (``ECO_ANTENNA_ROUNDS`` 3, up to
``ECO_ROUNDS`` 3), and a round passes its database through only when timing is within its
margins and no net breaks an antenna ratio. The figures that round 1 read on the routed
database, extracted with the nominal rules in a session of its own::

    ECO FIGURES input: setup WNS -3.639 ns TNS -1148.928 ns (slow), hold WNS -0.175 ns
    TNS -5.509 ns (fast), 707 slew, 197 capacitance, 81 router markers, 866 antenna nets,
    59527 cells without fill

The router check in that session found 81 markers on the database that the router had
written with none. They were not read in detail.

The repair added 418 cells and resized or moved 315. ``repair_design`` could not buffer the
core reset synchronizer's output (RSZ-0075 on ``u_core_reset_sync/u_bypass/X`` and
``place4821/X``) or three estimator nets, setup repair ended at -0.115 ns against its
0.1 ns margin, and hold repair inserted 401 buffers (hold +0.050 ns). The legalizer moved
one cell 213.5 um. 1,729 nets lost their wires and went back to the router.

The router did not take the rest of the route as it stood. Its markers after passes 0 to 17
were 49,119 / 25,162 / 21,684 / 14,275 / 10,816 / 9,088 / 7,873 / 6,149 / 4,002 / 2,976 /
1,761 / 1,253 / 775 / 651 / 629 / 508 / 479 / 1,091, close to a route from scratch (run 42:
44,867 after pass 0), over 2 hours 15 minutes. The run was stopped in pass 18 at the end of
the working session, so no ECO database, final views or sign-off run came out of it. The
cause of the full reroute (the incremental global route rewriting guides of unchanged nets,
or the router not keeping wires that no longer match their guides) was not found.

What is open
------------

- The reset tree's slew on extracted wires, which ``repair_design`` did not buffer in place;
  a buffer tree for this net before the route would take it out of the ECO.
- The ECO's reroute: a round must keep the wires of unchanged nets, or it costs as much as
  the detailed route. Compare the guides of unchanged nets before and after
  ``global_route -end_incremental`` on the routed database.
- The 81 markers that a separate session's check finds on the router's clean database.
