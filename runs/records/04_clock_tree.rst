Clock tree on the placed database of e8d1e84
============================================

The clock tree stage (``flow/clock_tree.tcl``) and the repair after it
(``flow/clock_repair.tcl``) ran on a copy of the placed database of run 4 (commit e8d1e84),
4 threads, with the func SDC sourced again once the tree was built so that the port budgets
follow it. Parasitics were still estimated from placement. The tree is buffered from the south
pin to the die centre and balanced from there; the SRAM clock pins are balanced against their
partners. ``scripts/clock_report.tcl`` gives the skew and insertion figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - ``clk`` sinks, insertion delay mean (earliest, latest) (ns)
     - 9,296 sinks, 5.111 (4.608, 5.983)
     - 2.038 (1.868, 2.357)
   * - ``s_axi_aclk`` sinks, insertion delay mean (ns)
     - 74 sinks, 4.856
     - 1.925
   * - ``s_axi_aclk`` less ``clk``, mean insertion (ns)
     - -0.255
     - -0.113
   * - ``ch_`` port registers, largest offset from their mean (ns), limit 0.5
     - 0.175
     - 0.105
   * - ``s_axi_`` port registers, largest offset (ns), limit 0.72
     - 0.621
     - 0.244
   * - SRAM ``clk0`` and ``clk1`` against their partners, largest difference (ns)
     - 0.079
     - 0.038

From the repair log:

::

   BEFORE REPAIR
   worst slack max -0.040
   tns max -0.040
   worst slack min -0.413
   AFTER REPAIR
   worst slack max 0.127
   tns max 0.000
   worst slack min 0.129
   tns min 0.000

The repair inserted 1,805 hold buffers, most on scan data paths (``SCD``), which the flow
times with ``scan_en`` left free so that shift paths get hold repair. The whole tree of ``clk``
spreads 1.375 ns at ss between gated and free branches; the sign-off limit binds only the port
registers, which pass (R8), and the SRAM clock pins follow their partners (R11).

The ``s_axi_`` registers are the closest to their limit, at 0.621 of 0.72 ns, and the two
clocks differ by 0.255 ns in mean insertion, which the paths between them see as skew.

Global route (``flow/global_route.tcl``, layer adjustments 0.45, 0.35, 0.15 and 0.15 on met1
to met4, 50 congestion iterations) then started on the repaired database. Pin access took 13
minutes; the router then spent the 50 congestion iterations and went on removing overflow,
dropping the clock nets' non-default rules one by one (GRT-0273), and had not finished after
about 40 minutes, when it was stopped with the session. So neither the overflow per layer nor
the congestion map against the cross-row bus list (R7) exists yet, and detailed routing, the
GDS and extraction were not run.
