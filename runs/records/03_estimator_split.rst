Estimator product and the bound copies
======================================

Runs 3 and 4 of the run table took commits f23440a and e8d1e84 through detailed placement
with the flow of 247a84a (8 threads, func SDC, ideal clocks, parasitics from placement).

Run 3 (f23440a) added the front ends' copies of the window bounds. The lag compare was no
longer the worst path, but an estimator's 16 x 8 partial product missed setup:

::

   Startpoint: g_estimator[0].u_gap_est/input_frequency[1]$_SDFF_PN0_
   Endpoint: g_estimator[0].u_gap_est/product_low[21]$_SDFF_PN0_
     2    0.078    1.254    1.147    2.425 v g_estimator[0].u_gap_est/_3473_/Y (sky130_fd_sc_hd__nand2_1)
     ...
                                    11.761   data arrival time
                                    -0.425   slack (VIOLATED)

The product stage is pure logic, 30 cells deep, stretched by placement. In run 2 the same
stage had passed with +0.8 ns only because the placer happened to keep it tighter. Commit
e8d1e84 splits the product into four 16 x 4 partial products, summed with the rounding in the
third stage, so the pipeline keeps three stages. Run 4 then met setup at ss:

::

   SETUP AT THE SLOW CORNER
   worst slack max 0.551
   tns max 0.000
   HOLD AT THE FAST CORNER
   worst slack min 0.125

   Startpoint: g_estimator[0].u_gap_est/done_track[1]$_SDFF_PN0_
   Endpoint: g_track[5].u_fe/position[9]$_SDFFE_PN0P_
                                     0.551   slack (MET)

The worst path is now the estimate's return through the arbiter's result mux into the
position adder of a front end.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3, f23440a
     - run 4, e8d1e84
   * - cells at synthesis
     - 47,322
     - 51,234
   * - cell area after scan replacement (um2)
     - 457,473
     - 482,344
   * - die (um)
     - 1,521.90 x 2,282.85
     - 1,534.32 x 2,301.48
   * - west strip (um)
     - 81.46
     - 93.88
   * - setup WNS at ss (ns)
     - -0.425
     - +0.551
   * - hold WNS at ff (ns)
     - +0.125
     - +0.125

The split costs about 3,900 cells and 25,000 um2, since the four estimators keep the delay
script and the four partial products are registered. The estimators are now about a quarter
of the cells, against the plan's estimate of 4 x 900. Mapping them with the area script now
that the stage is shallow, or sharing one adder tree, is left for the RTL freeze.

Placed density per channel in run 4 (``build/flow/reports/channels.txt``):

::

   region                    height um     area um2    cells um2  density
   C0                            38.60      57603.5      17763.3    30.8%
   C1                           197.56     295034.4     150077.7    50.9%
   C2                            87.16     130088.0      69783.2    53.6%
   C3                           190.66     284725.3     148979.1    52.3%
   C4                            77.46     115663.4      47964.8    41.5%
   west strip, row 1            416.54      39104.8      23735.3    60.7%
   west strip, row 2            416.54      39104.8      23921.7    61.2%
   west strip, row 3            416.54      39104.8      24523.5    62.7%
   west strip, row 4            416.54      39104.8      17558.1    44.9%

The review paths in run 4: lead register to the write grant (R10) +2.063 ns, SRAM ``dout1``
to the capture register +1.961 ns (an estimate on the typical SRAM view), ``ch_resync`` to
its input register +4.999 ns, the restore output register to ``ch_restore_state`` +3.731 ns.

Not run: the clock tree, routing, and timing with extracted parasitics.
