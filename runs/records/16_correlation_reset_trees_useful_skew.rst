Sign-off correlation, reset trees, useful skew and port register clocks (runs 46 to 48)
=======================================================================================

Run 46 again: the detailed route repeats
-----------------------------------------

``make signoff`` at 29f1601 took run 46's stages (built at 2159ddd, with the same content
keys) through the detailed route again, 12 threads. The router's markers after passes 0 to
17 were 42,072 / 32,717 / 29,243 / 11,381 / 4,702 / 2,902 / 1,699 / 1,407 / 923 / 742 /
515 / 278 / 237 / 187 / 187 / 157 / 144 / 281: the same 281 after pass 17 as in the first
attempt (run record 15), so the router repeats exactly at a fixed thread count. The run was
stopped in pass 18, and its sign-off run was not made, in favour of run 47 below.

Why the flow's timing read better than sign-off's
-------------------------------------------------

Run 45's routed database was read again in the flow's timer, slow corner only, with three
sets of parasitics (worst setup slack, TNS):

.. list-table::
   :header-rows: 1

   * - parasitics
     - WNS (ns)
     - TNS (ns)
     - holding gate path (ns)
     - estimator product path (ns)
   * - flow's extraction, platform's nominal rules (``rcx_patterns.rules``)
     - -0.667
     - 
     - -0.404
     - -0.556
   * - flow's extraction, the kit's maximum rules (``rules.openrcx.sky130A.max.calibre``)
     - -1.020
     - -68.963
     - -1.02
     - -1.02
   * - sign-off run 45
     - -1.037
     - -70.7
     - -1.037
     - -1.020

Over all 48,236 nets, the maximum rules gave 6% more capacitance and 17% more resistance
than the nominal ones in sum (medians 10% and 12%). The global route's estimate had read
-0.678 ns on the same run, close to the nominal extraction, so every repair in the flow
aimed at a figure 0.35 to 0.6 ns better than the one that sign-off reads. Since b9bd081 the
slow corner's layer and via values are the platform's times 1.06 (capacitance) and 1.17
(resistance), and finish.tcl and the clock report extract with the kit's maximum (slow)
and minimum (fast) rules.

The clock report had read no wires
----------------------------------

On a routed database ``scripts/clock_report.tcl`` extracted the wires but never read the
result back, so its arrivals were those of a database without wires: run 45's report gave
a mean of 2.675 ns for clk at the slow corner where the timer reads 5.3 ns with the
extracted wires (sign-off: 5.275 ns), and its skew figures were meaningless. It now writes
and reads a SPEF, as finish.tcl does.

Paths that repair could not mend
--------------------------------

Run 45's 212 failing endpoints at sign-off fell into three groups:

- The lead chain: from each front end's lead register through the OR chain of eight front
  ends, the deskew's stall and its broadcast to the front ends' write state and holding
  gates (worst -1.037 ns at a holding gate, which is clocked 2.2 ns ahead of its
  registers, and -0.76 ns from lead register to lead register).
- The core reset: ``repair_design`` had strung the buffers of ``core_reset_n`` along its
  Steiner tree, each one feeding 38 to 53 loads and the next buffer, with slews near 1 ns;
  8.8 ns passed from the synchronizer's last stage to the far registers (-0.83 ns).
- The gap estimators' partial products: 12.3 ns of ripple-carry logic in cells of size 1
  (-1.02 ns).

Three changes address them (b9bd081, d54696d):

- ``flow/fanout_trees.tcl``: the two synchronized resets get buffer trees built by grid
  levels, like a clock tree. On run 46's placement ``core_reset_n`` had 5,950 loads and 143
  buffers; its tree has 332 + 31 + 10 + 3 + 1 buffers, and the worst reset path gained
  1.04 ns at the placement estimate. A tree for the stall and the lead pulse, tried on the
  same database, read 0.5 ns worse than ``repair_design``'s buffering and was left out.
- Useful skew in ``clock_repair.tcl``: the 16 lead registers, the core reset synchronizer's
  last stage and the estimators' 128 input registers take their clock from up to three
  buffer levels above their leaf, each group aiming at 0.7 ns ahead of its own mean
  arrival. None of them is a port register. On run 46's tree the lead registers moved from
  4.65 to 4.81 ns to 3.88 to 4.26 ns at the slow corner, and the worst holding gate path
  went to +0.57 ns at the placement estimate.
- The scan inputs are released from case analysis in the flow with a 0 ns minimum delay
  against their chain's clock, so that hold repair sees scan_in[15] into the AXI4-Lite
  reset synchronizer's first stage (sign-off run 45: -0.444 ns in shift; the flow now reads
  -0.12 ns there before repair).
