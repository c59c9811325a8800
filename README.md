# Koror-TSM

Koror-TSM is the track stitcher of a linear tape drive SoC. It takes the detected byte streams
of 16 read channels, places every byte at its offset in a per-track buffer across dropouts,
holds the tracks against the formatter's data-set sync, and sends each data set to the ECC
decoder in codeword order with byte-erasure flags. It is one flat block, `koror_tsm`, in
sky130hd at 12.0 ns (83.33 MHz) at ss_100C_1v60, with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros as the fragment buffer.

![Layout of run 47 (commit b9bd081) without fill: SRAM macros in blue, cells coloured by unit, routing on met1 to met4 (flow/layout_picture.py --units --routing)](runs/pictures/layout_units.png)

This is revision A. It is **not signed off**. The RTL was frozen at commit e8d1e84 and changed
after the first route, at 8a72924, for the track map and the chained interfaces, and since
for routing: the register block's dropout counters at cb24ba5 (proven sequentially equal to
the block before) and the order of the read chains at 9e30c39 (record 13). The kept
floorplan is two columns of four macros (candidate A, records 07 to 13).

The figures below come from run 47 (commit b9bd081, `make signoff`, record 16). Its routed
database has zero router markers, and its sign-off run gives SIGNOFF OPEN (not signed off):
drc (0 violations), lvs, routing, static IR drop (0.24% on VDD), power (129.1 mW), rtl,
structure, crossings, equiv, gatesim and the other classes pass, and antenna (423 nets),
slack (setup -0.815 ns at ss on the gap estimators' partial products and the lead chain,
hold -0.052 ns at tt), electrical (326 slew pins at ss, 16 unbuffered scan outputs) and
clocks (port skew 0.895 ns for `clk` against 0.5, clock slew 1,734 ps at tt on registers that
the useful skew hangs on upper clock nets) stay open, each with its figure in
`signoff/pending`. Of the project's own checks, four-state reset, scan shift through all 16
chains and the floorplan check pass on the final netlist, and the clock report fails on the
same port registers as sign-off and on one SRAM read clock (0.998 ns from its partners).
Run 47 is the first run in which the flow's slow corner reads the kit's maximum extraction
rules, as sign-off does: the flow's own timing after extraction read -0.813 ns where sign-off
read -0.815 ns. The table is run 47's. Later commits balance the port registers' clocks in the route repair
(97a0208, 2a64da0), extract each corner with the kit's rules in the ECO rounds, and give the
scan outputs port buffers (ee94419); none of them has been through a whole `make signoff`.
Run 48, which balanced the port registers on its global route, read hold -0.495 ns after
its last repair round and was not detail-routed: the clock tree's upper stages, balanced on
the placement estimate, run two to four times their half-perimeter on the routed wires, and
each new route moves whole branches (record 16). The global route keeps about 1,200 gcells of overflow
along the macros' pin edges, which the detailed router clears. The ECO rounds are off
(`ECO_ROUNDS` 0), because a repair on the routed database sends the router through a new
route of the whole design (records 14 to 16). Revision B has not been detail-routed; run B9 took it through this flow to its route
repair (records B4 and 16).

![Congestion of run 47's global route after its repair rounds](runs/pictures/congestion_run47.png)

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| merge throughput, `merge_words_per_cycle` | at least 1.0 | 1.0 | bench workload run, dd26e8b |
| restore latency, `restore_latency_cycles` | at most 4 | 4 in every run | bench, dd26e8b |
| bench runs | all pass | 12 of 12 | `signoff --only bench`, 9e30c39 |
| coverage, lines and branches | 90% and 90% | 100% and 99.7% | `signoff --only coverage`, 9e30c39 |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the two survivors are listed in the testbench note | `signoff --only mutants`, 9e30c39 |
| cells at synthesis | about 36,000, ceiling 72,000 | 41,670 at `FRAG_ENTRIES` = 2, estimators mapped for area (41,794 before the register block's counters were rewritten; 48,286 with the delay script; 51,226 before the track map) | runs 37 to 41, RTL of 9e30c39 |
| utilization, plan's definition | 44% at the outline's freeze | 40.09% in the frozen outline (439,699 um2 of 1,096,727 um2) | run 41 |
| outline | 3:2, taller than wide | 1,534.32 x 2,301.48 um die, 3,531,207 um2 | run 7, RTL freeze |
| west strip | at least 40 um | 67.88 um, with a centre gap of 30 um | run 41 |
| setup at ss, func, placed | WNS no worse than -0.60 ns | -0.126 ns, TNS -0.585 ns | run 41 |
| stall path (lead chain of a region, deskew, write grant), placed at ss | one cycle | +0.059 ns of 12.0 ns, 5.7 ns in the chain's eight hops | run 14, record 08 |
| port registers against their mean, after the tree | 3% of the period or 500 ps | `clk` 0.895 ns (35 of 1,262 registers over) and `s_axi_aclk` 1.244 ns of 0.72 at ss in sign-off (`clocks`); the clock report reads 0.899 and 1.227 ns on the same database and fails | run 47, b9bd081 |
| SRAM clock pins against their partners | | at most 0.150 ns at ss | run 41 |
| setup and hold after the tree and repair | 0 or better | +0.001 ns at ss, +0.050 ns at ff, 570 hold buffers at a margin of 0.05 ns; clock report passes at both corners on the placement estimate, `clk` spread 1.028 ns at ss with the useful skew's registers (0.263 ns without, run 41), mean insertion 4.468 ns | run 47, b9bd081 |
| global route overflow | none | 1,220 gcells after run 47's repair rounds (1,030 on its first route), nearly all in the gcell rows along the macros' pin edges; 890 and none over the macros on run 44's first route; 66,736 in run 7 | runs 47, 44, 7 |
| detailed route | no violation | 0 router markers after 22 passes and 0 violations of the kit's deck in sign-off; 423 nets over an antenna ratio | run 47, b9bd081 |
| logic checks on the placed netlist (size, structure, crossings, equiv, rtl, gatesim) | pass | all pass | partial sign-off run, 54ca133 |
| setup at ss, func, extracted, sign-off | 0 or better | -0.815 ns, 72 endpoints, TNS -14.0 ns (run 45: -1.037 ns, 212 endpoints) | run 47, b9bd081 |
| hold at ff and tt, extracted, sign-off | 0 or better | -0.042 ns at ff and -0.052 ns at tt, 11 and 10 endpoints in the front ends, in both modes; `scan_in[15]` in shift now met | run 47, b9bd081 |
| static IR drop | 3% per rail | VDD 0.243% (4.37 mV), VSS 0.197% (3.55 mV) | run 47, b9bd081 |
| power, workload at tt | | 129.1 mW | run 47, b9bd081 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: drc, lvs, routing, ir, power and the logic checks pass, antenna, slack, electrical and clocks open (`signoff/pending`, `runs/signoff.csv`); own checks: four-state reset, scan shift and floorplan pass, the clock report fails | run 47, b9bd081, `make signoff` |

Placed timing uses ideal clocks and parasitics estimated from placement; timing after the
tree uses the propagated clocks with parasitics from placement. Run numbers refer to the
table in [runs/](runs/README.rst), which also has a record of each run that decided
something. The cell count is above the 36,000 estimate: the four gap estimators alone are
about a quarter of the cells (run record 03), and the enables of the flops are muxes so that
scan replacement needs no other cell.

## RTL freeze and outline

The RTL of revision A was frozen at commit e8d1e84. Runs 5 to 7 found no fault in it; the
routing miss lies with the floorplan and the estimators' size, and any later RTL change must
cite its report. The first route's overflow (run records "Congestion past the macro rows" and
"First route to the final views") led to one such change at 8a72924: macro m holds tracks m
and m + 8, and the estimator requests and results, the read words and the lead, completion
and erasure bits are chained through their units (the specification's "Units and buses").
Its netlist has 463,139 um2 of cells after scan replacement (`make synth scan floorplan` at
8a72924), and the outline below stays as frozen. The outline was computed from the frozen
netlist's cell area after scan replacement (482,344 um2) at 44% of the core less the macros,
as a 3:2 die, taller than wide. `flow/floorplan.py` now takes this die as `DIE_SIZE` and stops
if the core comes out different:

| quantity | value |
|---|---|
| die | 1,534.32 x 2,301.48 um, 3,531,207 um2 |
| core | 1,494.08 x 2,257.60 um, 3,373,035 um2 |
| macros | 8 x 683.1 x 416.54 um, 2,276,308 um2 |
| west strip | 75.88 um (candidate A as kept in run record 08) |

This die area is the value for a `die_area_um2` goal in the limits.

## Status

- Closed: specification, interface description, integration notes and the review table;
  the reference model and generated cases; the full RTL; the self-checking bench with
  12 runs; constraints for the `func` and `shift` modes; the flow from RTL to GDS with scan
  stitching into 16 chains, the clock tree built from the die centre and the power grid;
  the early sign-off run, the floorplan check, the four-state reset check and the scan shift
  check in CI, with coverage and mutants; `make signoff`; `make views` for the hand-off views,
  so far built only from an earlier final database that does not route clean.
- Open: the sign-off classes antenna, slack, electrical and clocks of revision A (run 47,
  `signoff/pending`, record 16), and the own clock report. The routed database has zero
  router markers and passes drc, lvs and routing. Its antenna nets come from one diode
  iteration on the global route, whose own incremental route stops on the overflow along
  the macros' pin edges. Its setup miss lies on the estimators' partial products and the
  lead chain; the clock tree's upper levels, balanced on the placement estimate, spread to
  2.0 ns of skew on the routed wires, which is what the port skew and the useful skew's
  clock slew come from. The ECO rounds exist (`make eco`, `ECO_ROUNDS`)
  but are off, since run 43's first round rerouted nearly the whole design (record 14).
  Revision B has a specification, review, patch, bench and synthesis, and a layout through
  the global route and its repair rounds in the outline, rows, macro places and pins of
  revision A's grid database, which stands in for revision A's final database until that is
  signed off (runs B4 to B7). It has not been detail-routed.
- The clock tree was rebuilt around the clock gates (record 11: `clk` spread at ss from 1.595
  to 0.281 ns on run 19's placement, run 32, and 0.230 ns on the kept placement, run 33).

## Revision B

Revision B adds reading of the previous format generation: 8 legacy tracks on channels 0 to 7,
their resync pattern found in the byte stream, their rotation over 8 tracks, and both track
spaces of one macro for each legacy track. The specification's section Revision B describes it
and the design review's table Revision B plan review holds its findings. Revision A's sources
stay as they are, and revision B's changes to them are `eco/revb.patch`, which make applies to
a copy under `build/revb/src`.

| target | limit | revision B | run, commit |
|---|---|---|---|
| bench runs, revision A's 12 cases and 5 legacy cases | all pass | 12 of 12 runs | `make revb-function`, c05808d |
| `merge_words_per_cycle`, current and legacy format | at least 1.0 | 1.0 and 1.0 | `make revb-function`, c05808d |
| `restore_latency_cycles`, current and legacy format | at most 4 | 4 and 4 | `make revb-function`, c05808d |
| coverage, lines and branches | 90% and 90% | 100% and 99.7% | `make revb-function`, c05808d |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; the three survivors are listed in revision B's testbench note | `make revb-function`, c05808d |
| cell area after scan replacement | 526,429 um2 (48%) | 453,892 um2 (41.4%), 43,275 cells, with the estimators mapped for area; 476,762 um2 (43.5%) with the delay script | `make revb-synth` at 9cd6f6e; run B1, 481e90e |
| outline, macro places and pins | revision A's | as in revision A's grid database, at the grid and after detailed placement (`make check-revb`) | run B2, 555f35c |
| setup at ss, func, placed | WNS no worse than -0.60 ns | -0.073 ns, TNS -0.352 ns (run B2 at 555f35c: -0.377 ns) | run B3, 01fc6c0 |
| setup and hold after the tree and repair | 0 or better | -0.098 ns at ss, +0.048 ns at ff, 647 hold buffers; `clk` spread 0.286 ns at ss, `s_axi_` registers 0.150 ns of 0.72 | run B3, 01fc6c0 |
| global route overflow | none | 5,941 gcells, row 3's west strip at 251 of 248 tracks (record B3) | run B3, 01fc6c0 |

Runs B2 and B3 were laid in revision A's floorplan with a 22 um centre gap and a 75.88 um
strip; revision A's floorplan now has a 30 um gap and a 67.88 um strip (record 13), so their
digest no longer matches, and revision B is to be laid again on the new grid. Its patch was
written again on the rewritten counters and the reordered read chains; the figures above are
those of the runs named.

| command | does |
|---|---|
| `make revb-source` | copies `rtl/`, `model/`, `tb/` and `tests/` to `build/revb/src` and applies the patch, stopping if a hunk fails |
| `make revb-function` | design, bench, coverage and mutants of revision B |
| `make revb-synth` | synthesis and scan replacement of revision B under `build/revb/flow` |
| `make revb-patch` | writes the patch again from an edited copy |
| `make check-revb` | outline, macro places and pins against revision A's final database, and the 48% area limit |
| `make revb-signoff` | revision B's final database, then its whole sign-off run (`signoff/koror_tsm_revb.toml`, into `build/signoff/koror_tsm_revb`), `check-revb` and its fault, and the four-state reset, scan shift and clock report on its final netlist |
| `make revb-floorplan`, `revb-global`, `revb-place`, `revb-clock-repair`, `revb-global-route`, `revb-route`, `revb-eco`, `revb-final` | revision B's flow under `build/revb/flow` to that stage, with the outline, rows, macro places and pins of `REVA_ODB` (revision A's final database unless another is named), keyed on their digest (`flow/frozen_digest.py`) |

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and a quiet SRAM model |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | cases written by the generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the flow stages from synthesis to GDS, and the pictures |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `designs/` | the design description read by `signoff` |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table, run records and pictures |
| `eco/` | revision B's changes to `rtl/`, `model/`, `tb/` and `tests/` as a patch |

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
| `make clock`, `make global-route`, `make route`, `make gds` | the back-end stages to the GDS |
| `make signoff` | the GDS, then the whole sign-off run and the project's own checks on the final database, then the same for revision B (`make revb-signoff`) |
| `make views`, `make revb-views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) from a revision's final database |
| `make clock-report` | skew and insertion delay after the tree |

A stage of the flow is redone when the content of its inputs changes.
