# Koror-TSM

Koror-TSM is the track stitcher of a linear tape drive SoC. It takes the detected byte streams
of 16 read channels, places every byte at its offset in a per-track buffer across dropouts,
holds the tracks against the formatter's data-set sync, and sends each data set to the ECC
decoder in codeword order with byte-erasure flags. It is one flat block, `koror_tsm`, in
sky130hd at 12.0 ns (83.33 MHz) at ss_100C_1v60, with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros as the fragment buffer.

![Layout of run 64 (routed at 352e9e0, through a whole sign-off run at c66991c) without fill: SRAM macros in blue, cells coloured by unit, routing on met1 to met4 (flow/layout_picture.py --units --routing)](runs/pictures/layout_units.png)

This is revision A. It is **not signed off**. The RTL was frozen at commit e8d1e84 and changed
after the first route, at 8a72924, for the track map and the chained interfaces, and since
for routing: the register block's dropout counters at cb24ba5 (proven sequentially equal to
the block before) and the order of the read chains at 9e30c39 (record 13). At b2b4b90 the
front end and the deskew unit were mended for four data-path faults, each with a bench case
that fails before the mend and passes after it (record 21). The kept floorplan is two
columns of four macros (candidate A, records 07 to 13).

The layout figures below come from run 64 (`make final` from an empty build through runs 62
and 63, then `make -k power-sources signoff-command own-checks SIGNOFF_RECORD=--record`;
records 21 and 22), the first database of the mended RTL to go through a whole sign-off run. Its detailed route
**stops after pass 16 with 759 router markers** (`DETAIL_ROUTE_ITERATIONS` 16 since 4868a6a):
the mended RTL's route needs 10 to 17 minutes a pass from pass 8 on and had taken three hours
to get there, most of what stays lies where the write channels are fullest (within 120 um of
the core's west edge in C1 and C3, and in C1 beside the centre gap), and the ECO rounds are off
(`ECO_ROUNDS` 0), so the routed database goes to the final views unchanged. Its sign-off run
gives SIGNOFF OPEN (not signed off): 22 classes pass, among them the logic checks (equiv, rtl,
gatesim), parasitics, corners, static IR drop (0.167%) and power (127.7 mW); open are routing
(704 faults, 180 shorts), drc (205 violations of the kit's deck), lvs (58 shorted nets, two
wires touching a macro's inner met1), clocks (3 clock pins over 150 ps at tt), antenna (817
nets), slack (setup -1.339 ns at ss on a gap estimator's partial products, 20 endpoints; hold
+0.040 ns) and electrical (12 slew and 5 capacitance pins at ss). `signoff/pending` names each
failing item of run 64 with its figure (without those rows the same run reads SIGNOFF FAIL),
so that a later run shows which of them it clears. The project's own checks pass on the final netlist:
four-state reset, scan shift through all 16 chains, the floorplan check and the clock report.

The RTL before the mends had a clean route: run 52 (6b3935f) reached zero markers after 33
passes in about 80 minutes, and run 59 (922c895) repeated it from an empty build and signed
it off with drc, lvs, routing and clocks passing, 395 antenna nets, setup -0.389 ns and one
slew and one capacitance pin (record 20). The mends add about 7,700 um2, mostly to the front
ends in the channels' west ends, and the router then leaves 759 markers after pass 16
(record 21). A density cap over the channels' west ends (record 22) pushed the cells into
C2 and over the macros' wires, or, at 60% over the first 130 um, gave a route that ran no
faster (run 65).

Since run 47 the clock tree is built per channel from a spine through the centre passage
(5d309d7): the whole-die tree had put its upper buffers into the centre channel, and the
router took their nets round the die's west edge on met1 and met2 (record 17). Clock buffers
left without loads are taken out (2848f80), which had stopped run 49 in the detailed route.
The estimators stay on ABC's own script: the delay script took the worst path off them but
doubled the first route's overflow (run 50). The detailed route's antenna rounds are off:
with every guide kept each round is a new route of the whole design, and with the other
nets' guides cleared run 51 left 6,968 nets open. The route repair's antenna diodes on its
last route (9f4a447, with jumpers first since 341eaab) stalled the detailed route (runs 57
and 58, record 19) and are off since 1f46253; since e3d8e52 the first route gets no diodes
either (`ANTENNA_GLOBAL_ITERATIONS` 0): its 5,413 diodes had cost 247 gcells of overflow and
0.27 ns of setup after the repair rounds (run 62). The ECO round keeps the wires of the nets
it does not change (d2e7b9d); in run 59 each of its three attempts was dropped (record 20).
The ECO's two rounds of 6b67a81 (diodes at no ratio margin in the first, a repair on their
routed wires in the second) have never run on a routed database; 4868a6a turns them off
while the route leaves markers, since each round's route works through every marker left.

![Congestion of run 63's global route after its repair rounds (flow/picture.py congestion), which run 64 routed](runs/pictures/congestion_run64.png)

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
| port registers against their mean, after the tree | 3% of the period or 500 ps | 0.305 ns at ss in sign-off (`clocks`; run 59, before the mends: 0.239 ns) | run 64 |
| SRAM clock pins against their partners | | at most 0.150 ns at ss | run 41 |
| setup and hold after the tree and repair | 0 or better | -0.373 ns at ss and +0.045 ns at ff after the tree (run 62); on the global route -2.142 ns before the repair rounds, -1.007 ns (TNS -4.835 ns) and +0.047 ns after them | run 63, e3d8e52 |
| global route overflow | none | 1,427 gcells after run 63's repair rounds (1,108 on its first route), nearly half of them in the gcells over the macro rows, on met2 and met4, and the centre gaps' met4; 66,736 in run 7 | runs 63, 7 |
| detailed route | no violation | stopped after pass 16 with 759 router markers; in sign-off 704 routing faults (180 shorts), 205 violations of the kit's deck, 58 shorted nets in lvs, 817 nets over an antenna ratio (run 52, before the mends: 0 markers after 33 passes, 0 deck violations, 395 antenna nets) | run 64, 352e9e0 and 4868a6a |
| logic checks on the placed netlist (size, structure, crossings, equiv, rtl, gatesim) | pass | all pass | partial sign-off run, 54ca133 |
| setup at ss, func, extracted, sign-off | 0 or better | -1.339 ns, 20 endpoints, TNS -10.1 ns, on a gap estimator's partial products (run 59, before the mends: -0.389 ns, 13 endpoints) | run 64 |
| hold at ff and tt, extracted, sign-off | 0 or better | met at ss, tt and ff in both modes, worst +0.040 ns at ff | run 64 |
| static IR drop | 3% per rail | worst rail 0.167% (3.0 mV) | run 64 |
| power, workload at tt | | 127.7 mW | run 64 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 22 classes pass (the logic checks, parasitics, corners, ir, power and the rest); routing, drc, lvs, clocks, antenna, slack and electrical are open, each failing item named in `signoff/pending` (run 59, before the mends: SIGNOFF OPEN with 26 classes passing); own checks: four-state reset, scan shift, floorplan and clock report pass | run 64, `make final` at 352e9e0, `make -k power-sources signoff-command own-checks` at c66991c, `make signoff-command` at 19e3fc4 |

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
- Open: a clean route of the mended RTL (b2b4b90). Run 64 went through a whole sign-off run (SIGNOFF
  OPEN) with its detailed route stopped after pass 16 at 759 markers (`DETAIL_ROUTE_ITERATIONS` 16, three hours of
  routing), and the ECO rounds off; every failing item is in `signoff/pending` (record 22).
  The markers lie where the write channels are fullest: within 120 um of the core's west
  edge in C1 and C3, on nets of each region's estimator 0 and the state stores beside it,
  and in C1 beside the centre gap, on `g_track[1].u_fe`. The placer fills C1 and C3 to its
  0.80 target from the channel pins east and leaves C1's east 400 um empty, and the repair
  rounds take the west ends to 80-110% of their area. Tried without a faster route: density
  0.76 (the estimators spilled into the west strips, run 60), a fence for the state stores
  (the global placer stopped), the placer's routability mode (twice the study overflow;
  record 21), and a density cap over the channels' west ends (record 22): over 300 um or the
  whole channel it moved cells into C2 and wires over the macros (study overflow 3,491 and
  27,659 against 757); at 60% over 130 um (run 65) the route's markers fell by a quarter
  over its first passes, but it ran no faster after pass 10. A route of the mended RTL that
  ends clean needs fewer cells in those places, from the RTL or the floorplan, which is
  the next layout's first task.
- Open: the setup miss, one gap estimator's partial products, about 12 to 13 ns of logic at
  ss against the 12.0 ns clock, behind the same crowded west ends; it needs an RTL
  rebalance of the estimator with its effect on the estimate latency, and that change has
  not been made. The antenna nets (817) wait for the ECO's diode round, which is off while
  the route leaves markers: every diode repair tried after the route repair stalled the
  detailed router in the crowded channel ends (records 19 and 20).
- Open: revision B's layout. Revision B has a specification, review, patch, bench and
  synthesis, and a layout in the outline, rows, macro places and pins of revision A's grid
  database, which run 64's final database keeps (its frozen digest is the same). Since run
  B11 its data path takes its reset from a register of its own (record B5). With the four
  mends and no diodes on the first route its route repair ends at -0.730 ns (run B13). Its
  detailed route is slower than revision A's: run B14 took 3.6 hours to pass 11 (3,900
  markers) and over 40 minutes a pass after it, so since 03370f7 revision B's route stops
  after pass 3 (`REVB_ROUTE_ITERATIONS`), and run B15 takes that route to the final views for
  revision B's first sign-off run (record 22): SIGNOFF FAIL, with the frozen class (outline,
  pins and pin order against run 64's final database), the logic checks, ir and power
  passing, and the route's 21,260 markers making routing, drc and lvs fail (15,346 routing
  faults, 4,969 deck violations, 705 shorted nets); setup -1.427 ns, hold -0.013 ns at ff on 7
  channel-input paths, 854 antenna nets, 4 clock and 23 slew or capacitance pins. `make
  check-revb` passes, and so do the four-state reset, scan shift and clock report on its final
  netlist. With a pending row for each failing item, `make revb-signoff-command` at
  64cf0e2 reads the same figures with SIGNOFF OPEN.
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
| detailed route | no violation | stopped after pass 3 (run B15, since 03370f7); run B14 reached 3,900 markers after pass 11 in 3.6 hours and was stopped; run B13 stopped after pass 9 at 5,605 | runs B15, B14 and B13 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN with the pending rows of 64cf0e2 (SIGNOFF FAIL before them): 23 classes pass, frozen among them; routing, drc, lvs, antenna, slack (setup -1.427 ns, hold -0.013 ns), clocks and electrical fail on the route stopped after pass 3; `make check-revb` passes | run B15, afd4f06 and 64cf0e2 |

Runs B2 and B3 were laid in an earlier floorplan of revision A, with a 22 um centre gap and
a 75.88 um strip. Runs B10, B11 and B13 to B15 were laid in the current one (30 um gap, 67.88 um strip,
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
