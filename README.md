# Koror-TSM

Koror-TSM is the track stitcher of a linear tape drive SoC. It takes the detected byte streams
of 16 read channels, places every byte at its offset in a per-track buffer across dropouts,
holds the tracks against the formatter's data-set sync, and sends each data set to the ECC
decoder in codeword order with byte-erasure flags. It is one flat block, `koror_tsm`, in
sky130hd at 12.0 ns (83.33 MHz) at ss_100C_1v60, with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros as the fragment buffer.

![Layout of run 59 (commit 922c895; the same database as run 52's, 6b3935f) without fill: SRAM macros in blue, cells coloured by unit, routing on met1 to met4 (flow/layout_picture.py --units --routing)](runs/pictures/layout_units.png)

This is revision A. It is **not signed off**. The RTL was frozen at commit e8d1e84 and changed
after the first route, at 8a72924, for the track map and the chained interfaces, and since
for routing: the register block's dropout counters at cb24ba5 (proven sequentially equal to
the block before) and the order of the read chains at 9e30c39 (record 13). At b2b4b90 the
front end and the deskew unit were mended for four data-path faults, each with a bench case
that fails before the mend and passes after it (record 21). The kept floorplan is two
columns of four macros (candidate A, records 07 to 13).

**The layout figures below are of the RTL before b2b4b90.** The mended RTL has been placed,
clocked, globally routed and repaired, since e3d8e52 without diodes on the first route (run
63): the route repair ends at setup -1.007 ns (TNS -4.835 ns) and 1,427 gcells of overflow
(run 60, with the diodes and at density 0.76: -3.076 ns and 2,247). Its detailed route fell
from 58,685 markers after the first pass to 759 after pass 16, over about three hours, and was
not finished: most of what stays lies in the write channels' west ends, where each region's
first gap estimator and its state stores are packed to 80-110% of the area. Revision B's
route (run B13) was stopped after pass 9 at 5,605 markers (record 21). No database of the
mended RTL has reached sign-off, so `make signoff` at this commit does not yet give the
figures below.

The layout figures come from run 59 (commit 922c895, `make detail-route`, `make final` and
`make -k power-sources signoff-command own-checks SIGNOFF_RECORD=--record`, from an empty build
through runs 57 and 58, record 20), which rebuilt run 52's database (commit 6b3935f, record 17)
exactly and repeated its sign-off figures. Its sign-off run gives SIGNOFF OPEN (not signed
off): 26 classes pass, among them drc (0 violations), lvs, routing, parasitics, static
IR drop (VDD and VSS well under 3%), power (126.7 mW) and the logic checks. The clocks class
passes every item (port skew 0.239 ns, clock slew 148 ps; in run 52 it failed only on a stale
pending row, removed since). Open, each with its figure in
`signoff/pending`: antenna (395 nets), slack (setup -0.389 ns at ss on one gap estimator's
partial products, 13 endpoints; hold met at every corner) and electrical (one slew pin and
one capacitance pin at ss). The project's own checks pass on the final netlist: four-state
reset, scan shift through all 16 chains, the floorplan check and the clock report.

Since run 47 the clock tree is built per channel from a spine through the centre passage
(5d309d7): the whole-die tree had put its upper buffers into the centre channel, and the
router took their nets round the die's west edge on met1 and met2 (record 17). Clock buffers
left without loads are taken out (2848f80), which had stopped run 49 in the detailed route.
The estimators stay on ABC's own script: the delay script took the worst path off them but
doubled the first route's overflow (run 50). The detailed route's antenna rounds are off:
with every guide kept each round is a new route of the whole design, and with the other
nets' guides cleared run 51 left 6,968 nets open. Commits after 6b3935f change revision B's
nested reset trees (6cdcf37, no change for revision A's trees), the records and this README;
none of them has been through a whole `make signoff`. Revision B's detailed route has not
been finished; run B10 took it with the spine to its first route repair round (record 17).
The route repair's antenna diodes on its last route (9f4a447, with jumpers first since
341eaab) stalled the detailed route (runs 57 and 58, record 19) and are off since 1f46253. The
ECO round keeps the wires of the nets it does not change (d2e7b9d); in run 59 each of its three
attempts was dropped, so that final database is the routed one (record 20). Since 6b67a81 the
ECO has two rounds, diodes at no ratio margin in the first and a repair on their routed wires
in the second; it has not yet run on a routed database. Since e3d8e52 the first route gets no
diodes either (`ANTENNA_GLOBAL_ITERATIONS` 0): its 5,413 diodes had cost 247 gcells of
overflow and 0.27 ns of setup after the repair rounds (run 62), and the ECO's diode round on
the routed wires takes their place.

![Congestion of run 51's global route after its repair rounds, which run 52 routed](runs/pictures/congestion_run52.png)

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| merge throughput, `merge_words_per_cycle` | at least 1.0 | 1.0 | bench workload run, dd26e8b |
| restore latency, `restore_latency_cycles` | at most 4 | 4 in every run | bench, dd26e8b |
| bench runs | all pass | 12 of 12 runs, 16 cases | `signoff --only lock,design,bench,coverage`, 0ecb633 |
| coverage, lines and branches | 90% and 90% | 99.7% and 99.3% | the same run |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the two survivors are listed in the testbench note | `signoff --only mutants`, fb22ede |
| cells at synthesis | about 36,000, ceiling 72,000 | 42,620 at `FRAG_ENTRIES` = 2 after the mends, 447,402 um2 after scan replacement (41,670 at 9e30c39; 48,286 with the delay script; 51,226 before the track map) | run 60, b2b4b90 |
| utilization, plan's definition | 44% at the outline's freeze | 40.09% in the frozen outline (439,699 um2 of 1,096,727 um2) | run 41 |
| outline | 3:2, taller than wide | 1,534.32 x 2,301.48 um die, 3,531,207 um2 | run 7, RTL freeze |
| west strip | at least 40 um | 67.88 um, with a centre gap of 30 um | run 41 |
| setup at ss, func, placed | WNS no worse than -0.60 ns | -0.126 ns, TNS -0.585 ns | run 41 |
| stall path (lead chain of a region, deskew, write grant), placed at ss | one cycle | +0.059 ns of 12.0 ns, 5.7 ns in the chain's eight hops | run 14, record 08 |
| port registers against their mean, after the tree | 3% of the period or 500 ps | 0.239 ns at ss in sign-off (`clocks`, 1,262 `clk` registers); the clock report reads `ch_` within 0.240 ns and `s_axi_` within 0.153 ns of their means at ss (run 47: 0.895 and 1.244 ns) | runs 52 (6b3935f) and 59 (922c895) |
| SRAM clock pins against their partners | | at most 0.150 ns at ss | run 41 |
| setup and hold after the tree and repair | 0 or better | -0.039 ns at ss, +0.049 ns at ff on the placement estimate; on the global route -1.634 ns and -0.012 ns before the repair rounds, -0.152 ns and +0.056 ns after them (run 47: -0.320 and -0.102 ns) | run 51, c9b3f0d |
| global route overflow | none | 1,178 gcells after run 51's repair rounds (982 on its first route), nearly all in the gcell rows along the macros' pin edges; 66,736 in run 7 | runs 51, 7 |
| detailed route | no violation | 0 router markers after 33 passes and 0 violations of the kit's deck in sign-off; 395 nets over an antenna ratio | runs 52 (6b3935f) and 59 (922c895) |
| logic checks on the placed netlist (size, structure, crossings, equiv, rtl, gatesim) | pass | all pass | partial sign-off run, 54ca133 |
| setup at ss, func, extracted, sign-off | 0 or better | -0.389 ns, 13 endpoints, TNS -1.807 ns, on a gap estimator's partial products (run 47: -0.815 ns, 72 endpoints); the flow's own extracted timing read -0.388 ns | runs 52 (6b3935f) and 59 (922c895) |
| hold at ff and tt, extracted, sign-off | 0 or better | met at ss, tt and ff in both modes, worst +0.019 ns (run 47: -0.052 ns at tt) | runs 52 (6b3935f) and 59 (922c895) |
| static IR drop | 3% per rail | worst rail 0.161% (2.89 mV) | runs 52 (6b3935f) and 59 (922c895) |
| power, workload at tt | | 126.7 mW | runs 52 (6b3935f) and 59 (922c895) |
| whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 26 classes pass (drc, lvs, routing, clocks, parasitics, ir, power, the logic checks and the rest); antenna, slack and electrical open (`signoff/pending`, `runs/signoff.csv`); own checks: four-state reset, scan shift, floorplan and clock report pass | run 59, 922c895, `make final` and `make -k power-sources signoff-command own-checks` (run 52, 6b3935f: the same figures) |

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
  stitching into 16 chains, the clock tree built from the die centre along a spine of one
  buffer per channel, and the power grid;
  the early sign-off run, the floorplan check, the four-state reset check and the scan shift
  check in CI, with coverage and mutants; `make signoff`; `make views` for the hand-off views,
  so far built only from an earlier final database that does not route clean.
- Open: a layout of the mended RTL (b2b4b90). Run 63 took it through the route repair
  (setup -1.007 ns, 1,427 gcells of overflow) and 16 of the detailed route's 52 passes, at 8
  threads beside revision B's route, to 759 markers, and its route was not finished (run 52,
  before the mends: zero after 33 passes).
  The remaining markers lie mostly in the west ends of C1 and C3, on nets of each region's
  estimator 0 and the state stores beside it. At density 0.76 those estimators spilled into
  the west strips and filled the strip beside row 3 (run 60); a fence that kept the strips
  for the state stores stopped the global placer, and the placer's routability mode doubled the study
  route's overflow (record 21). Fewer cells in the channels' west ends is the next layout's
  first task.
- Open: the sign-off items antenna nets, setup in func at ss and four slew and capacitance
  items of revision A's last signed database (run 59, before the mends; `signoff/pending`,
  which names each failing item, records 17 and 20). That database has zero router markers and passes
  drc, lvs, routing and parasitics, and the clocks class passes every item. Its antenna nets
  come from one diode iteration on the global route, which each repair round's new route
  undid, and its setup miss lies behind one estimator's `a21oi_1` that drives 45.5 fF, which
  is also the capacitance pin. Run 59 (922c895) repeated run 52's sign-off figures
  from an empty build. Every way tried of adding diodes after the route repair stalled the
  detailed router in the crowded channel ends: on the last global route (4,020 diodes, run
  57; jumpers and 2,508 diodes, run 58; record 19) and on the routed wires (2,686 diodes, run
  59's first ECO attempt, 438 markers after pass 10). The ECO round without diodes routed its
  79 changed nets clean in 27 minutes and took setup from -0.388 to -0.277 ns and hold from
  -0.004 to +0.047 ns, but left 401 antenna nets for 395 and was dropped (record 20). The
  setup miss is one estimator's partial products in the west end of C3, about 11 ns of
  logic at ss, and the antenna class needs room for diodes where the channels are fullest;
  a lower placement density alone made the first route overflow three times as much.
  Revision B has a specification, review, patch, bench and synthesis, and a layout through
  the route repair in the outline, rows, macro places and pins of revision A's grid database,
  which stands in for revision A's final database until that is signed off (runs B4 to B13).
  Since run B11 its data path takes its reset from a register of its own (record B5): the
  first route reads -3.829 ns instead of -6.440 ns. With the four mends and no diodes on the
  first route the route repair ends at -0.730 ns (run B13), and its detailed route was
  stopped after pass 9 at 5,605 markers. `make signoff` runs
  revision B's sign-off after revision A's (`make revb-signoff`); it has not yet been run.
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
| bench runs, revision A's 16 cases and 8 legacy cases | all pass | 12 of 12 runs | `make revb-function`, 92b6be7 |
| `merge_words_per_cycle`, current and legacy format | at least 1.0 | 1.0 and 1.0 | `make revb-function`, 92b6be7 |
| `restore_latency_cycles`, current and legacy format | at most 4 | 4 and 4 | `make revb-function`, 92b6be7 |
| coverage, lines and branches | 90% and 90% | 99.7% and 99.4% | `make revb-function`, 92b6be7 |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30 (one more proved equivalent), 19 of 20; the two survivors are listed in revision B's testbench note | `make revb-function`, 92b6be7 |
| cell area after scan replacement | 526,429 um2 (48%) | 459,108 um2 (41.86%), 43,841 cells, with the four mends (452,388 um2 before them; 476,762 um2 with the delay script, run B1) | run B13, e3d8e52 |
| outline, macro places and pins | revision A's | as in revision A's grid database, at the grid and after detailed placement (`make check-revb`) | run B2, 555f35c |
| setup at ss, func, placed | WNS no worse than -0.60 ns | -0.115 ns, TNS -0.300 ns (run B3 at 01fc6c0: -0.073 ns) | run B11, c62fa40 |
| setup and hold after the tree and repair | 0 or better | -0.236 ns at ss and +0.050 ns at ff after the tree; -3.094 ns and -0.017 ns on the first route; -0.730 ns (TNS -9.618 ns) and +0.024 ns after the route repair (run B11 before the mends: -0.956 ns and +0.047 ns) | run B13, e3d8e52 |
| global route overflow | none | 1,314 gcells on the first route, 1,577 after the route repair (run B11: 1,341 and 1,923; run B3: 5,941) | run B13, e3d8e52 |
| detailed route | no violation | not finished: 5,605 markers after pass 9, when it was stopped | run B13, e3d8e52 |

Runs B2 and B3 were laid in an earlier floorplan of revision A, with a 22 um centre gap and
a 75.88 um strip. Runs B10, B11 and B13 were laid in the current one (30 um gap, 67.88 um strip,
record 13), in revision A's grid database. The figures above are those of the runs named.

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
