# Koror-TSM

Koror-TSM is the track stitcher of a linear tape drive SoC. It takes the detected byte streams
of 16 read channels, places every byte at its offset in a per-track buffer across dropouts,
holds the tracks against the formatter's data-set sync, and sends each data set to the ECC
decoder in codeword order with byte-erasure flags. It is one flat block, `koror_tsm`, in
sky130hd at 12.0 ns (83.33 MHz) at ss_100C_1v60, with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros as the fragment buffer.

![Placed layout](runs/pictures/placed.png)

This is revision A. It is **not signed off**: the flow reaches detailed placement, and the
clock tree, routing, GDS and the whole sign-off run are still to come (see Status).

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| merge throughput, `merge_words_per_cycle` | 1.0 | 1.0 | bench, workload run |
| restore latency, `restore_latency_cycles` | 4 | 4 | bench, every run |
| bench runs | 12 pass | 12 pass | `signoff run --only design,bench` |
| coverage, lines and branches | 90%, 90% | PENDING | `signoff run --only coverage` |
| mutants, all and control | 26 of 30, 14 of 20 | PENDING | `signoff run --only mutants` |
| cells at synthesis (`FRAG_ENTRIES` = 2) | about 36,000 (ceiling 72,000) | PENDING | flow synthesis |
| utilization, plan's definition | 44% | PENDING | floorplan |
| outline | 3:2, taller than wide | PENDING | floorplan |
| setup at ss, func, placed | WNS no worse than -0.60 ns | PENDING | placement |
| hold at ff, placed | 0 | PENDING | placement |

Figures name the run that made them in [runs/](runs/README.rst).

## Status

- Closed: specification and interface, reference model, full RTL, self-checking bench with 12
  runs, constraints for both modes, the flow through detailed placement with scan stitching,
  the early sign-off run and the floorplan check in CI.
- Open: clock tree, routing, GDS and a whole sign-off run; the RTL freeze and the final
  outline; the `tool:` and target rows in `signoff/pending` once they exist.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and the quiet SRAM model |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | generated cases (see their README) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, scan, floorplan, grid and placement stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and pictures |

## Tools and commands

The `signoff` command installed on the machine is the project's sign-off and is required.
The flow also needs Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout and
the sky130A kit in `$PDK_ROOT`.

| command | does |
|---|---|
| `bash .ci/run` | the test command: function checks, flow through placement, early sign-off and own checks |
| `make place` | synthesis to detailed placement under `build/flow` |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pins, macros and layers against the plan |
| `make four-state`, `make scan-shift` | the own checks of `scripts/` |

`build/` is created by the flow. A stage is redone when the content of its inputs changes.
