# Koror-TSM

Koror-TSM is the track stitcher of a linear tape drive SoC. It takes the detected byte streams
of 16 read channels, places every byte at its offset in a per-track buffer across dropouts,
holds the tracks against the formatter's data-set sync, and sends each data set to the ECC
decoder in codeword order with byte-erasure flags. It is one flat block, `koror_tsm`, in
sky130hd at 12.0 ns (83.33 MHz) at ss_100C_1v60, with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros as the fragment buffer.

![Placement of commit e8d1e84: standard cells grey, SRAM macros blue](runs/pictures/placed.png)

This is revision A. It is **not signed off**. The flow reaches detailed placement under CI,
and the clock tree with its repair has run once on the placed database; routing, the GDS and
a whole sign-off run are still to come, so only the function checks and the early sign-off run
have been judged by `signoff`.

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| merge throughput, `merge_words_per_cycle` | at least 1.0 | 1.0 | bench workload run, c4ce9c0 |
| restore latency, `restore_latency_cycles` | at most 4 | 4 in every run | bench, c4ce9c0 |
| bench runs | all pass | 12 of 12, 10.2 s of simulation | `signoff --only bench`, c4ce9c0 |
| coverage, lines and branches | 90% and 90% | 100% and 99.7% | `signoff --only coverage`, c4ce9c0 |
| mutants, all and control | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | `signoff --only mutants`, c4ce9c0 |
| cells at synthesis | about 36,000, ceiling 72,000 | 51,234 at `FRAG_ENTRIES` = 2 | run 4, e8d1e84 |
| utilization, plan's definition | 44% | 43.98% | run 4, e8d1e84 |
| outline | 3:2, taller than wide | 1,534.32 x 2,301.48 um die | run 4, e8d1e84 |
| west strip | at least 40 um | 93.88 um | run 4, e8d1e84 |
| setup at ss, func, placed | WNS no worse than -0.60 ns | +0.551 ns, TNS 0 | run 4, e8d1e84 |
| hold at ff, placed | WNS 0 or better | +0.125 ns | run 4, e8d1e84 |
| `ch_` input and output budgets, placed | 5.4 and 6.0 ns outside | +4.999 and +3.731 ns slack | run 4, e8d1e84 |
| port registers against their mean, after the tree | 3% of the period or 500 ps | `ch_` 0.175 ns, `s_axi_` 0.621 ns of 0.72 at ss | run 5, e8d1e84 |
| setup and hold after the tree and repair | 0 or better | +0.127 ns at ss, +0.129 ns at ff | run 5, e8d1e84 |
| static IR drop, DRC, LVS, antennas, extracted timing | limits of the specification | not run yet | |

Placed timing uses ideal clocks and parasitics estimated from placement. Run numbers refer to
the table in [runs/](runs/README.rst), which also has a record of each run that decided
something. The cell count is above the 36,000 estimate: the four gap estimators alone are
about a quarter of the cells (run record 03), and the enables of the flops are muxes so that
scan replacement needs no other cell.

## Status

- Closed: specification, interface description, integration notes and the review table;
  the reference model and generated cases; the full RTL; the self-checking bench with 12
  runs; constraints for the `func` and `shift` modes; the flow through detailed placement with
  scan stitching into 16 chains; the early sign-off run, the floorplan check, the four-state
  reset check and the scan shift check, all in CI.
- In progress: the back-end stages after placement (`flow/backend.mk`: clock tree, repair,
  global and detailed route, fill, GDS). The clock tree and its repair ran on run 4's
  database (run 5); the later stages have not yet run to the end on this design.
- Open: routing, GDS and a whole sign-off run; the RTL freeze and the final outline; the
  estimators' size.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and a quiet SRAM model |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | cases written by the generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, scan, floorplan, grid, placement and picture stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | the design description read by `signoff` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and pictures |

## Tools and commands

The `signoff` command installed on the machine is the project's sign-off and is required. The
flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout's Python
module (`$PYTHON_EXE`) and the sky130A kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `bash .ci/run` | the test command: function checks, the flow through placement, the early sign-off run, the floorplan check and the own checks |
| `make place` | synthesis to detailed placement under `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | outline, macros, pins, channels, layers and chains against the plan |
| `make four-state-rtl`, `make scan-shift CHECK_NETLIST=...` | the own checks of `scripts/` |
| `make picture` | the placement picture above |
| `make clock`, `make route`, `make gds` | the back-end stages, in development |

A stage of the flow is redone when the content of its inputs changes.
