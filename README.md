# Koror-TSM

Koror-TSM is the track stitcher of a linear tape drive SoC. It takes the detected byte streams
of 16 read channels, places every byte at its offset in a per-track buffer across dropouts,
holds the tracks against the formatter's data-set sync, and sends each data set to the ECC
decoder in codeword order with byte-erasure flags. It is one flat block, `koror_tsm`, in
sky130hd at 12.0 ns (83.33 MHz) at ss_100C_1v60, with eight `sky130_sram_2kbyte_1rw1r_32x512_8`
macros as the fragment buffer.

![Layout of run 66 (routed at 5e57783, through a whole sign-off run at 45c7416) without fill: SRAM macros in blue, cells coloured by unit, routing on met1 to met4 (flow/layout_picture.py --units --routing)](runs/pictures/layout_units.png)

This is revision A. It is **not signed off**. The RTL was frozen at commit e8d1e84 and changed
after the first route, at 8a72924, for the track map and the chained interfaces, and since
for routing: the register block's dropout counters at cb24ba5 (proven sequentially equal to
the block before) and the order of the read chains at 9e30c39 (record 13). The front end and
the deskew unit were then mended for seven data-path faults, four at b2b4b90 (record 21) and
three more in the front end at 5e57783 (record 23), each with a bench case that fails before
its mend and passes after it. The kept floorplan is two columns of four macros (candidate A,
records 07 to 13).

The layout figures below come from run 66 (`make final` at 5e57783, then `make -k
power-sources signoff-command own-checks SIGNOFF_RECORD=--record` and, with its pending rows,
`make signoff-command SIGNOFF_RECORD=--record` at 45c7416; record 23), the first database
with all seven mends. Its detailed route **stops after pass 16 with 204 router markers**
(`DETAIL_ROUTE_ITERATIONS` 16 since 4868a6a, 1 hour 58 minutes of routing), and its ECO
rounds were off (`ECO_ROUNDS` 0), so the routed database went to the final views unchanged.
Since d979dfc the ECO stage runs one round on the routed database (record 24): it repairs
setup, slew and capacitance, and routes again the nets of every router marker of its input
with the nets around it, since a round's router sees only the nets that the round takes out.
No final database of that flow has gone through a sign-off run yet.
Of sign-off's 193 routing faults, 119 lie within 100 um of the core's west edge in C1 and C3
and 65 in C1 beside the centre gap. The sign-off run gives SIGNOFF OPEN (not signed off): 22
classes pass, among them the logic checks (equiv, rtl, gatesim), parasitics, corners, static
IR drop (0.157%) and power (127.4 mW); open are routing (193 faults, 48 shorts), drc (61
violations of the kit's deck), lvs (25 shorted nets), antenna (816 nets), slack (setup -0.737
ns at ss, 14 endpoints, on the core reset's fanout tree to a front end in C1, then -0.531 ns
on an estimator's partial products; hold +0.041 ns), clocks (20 clock pins over 150 ps at tt:
six lead registers clocked early from clock pad and upper tree nets, the worst at 207 ps, and
seven registers on each of two clock group buffers with 7 loads; record 24) and electrical (9 slew and 2 capacitance pins at ss). `signoff/pending` names
each failing item of run 66 with its figure (with run 64's rows the same run reads SIGNOFF
FAIL), so that a later run shows which of them it clears. The project's own checks pass on the
final netlist: four-state reset, scan shift through all 16 chains, the floorplan check and the
clock report.

The RTL before the mends had a clean route: run 52 (6b3935f) reached zero markers after 33
passes in about 80 minutes, and run 59 (922c895) repeated it from an empty build and signed
it off with drc, lvs, routing and clocks passing, 395 antenna nets, setup -0.389 ns and one
slew and one capacitance pin (record 20). With the first four mends the router left 759
markers after pass 16 (run 64, record 22); run 66's placement and repair rounds came out
better (setup -0.104 ns and 1,204 gcells of overflow after the repair rounds, against -1.007
ns and 1,427), and its route left 204. Run 67, the same route to pass 32, could not have ended
within the working session and was stopped after pass 8. A density cap over the channels'
west ends (record 22) and stretching each region's estimator 0 east (record 23: study
overflow 2,289 against 816) both made the channels worse.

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
On run 66's routed database one ECO round (timing and the input's 257 markers, runs 69 and
71) left 18,731 markers after its route's first pass and 173 after pass 23, at 3 to 27
minutes a pass, and did not reach its pass 32 within the working session; with the diodes in
the same round (run 70) the first pass left 37,009.
Three clusters hold 194 of run 66's 257 markers, at 89% to 96% cell density (record 24).

`runs/studies/channel_end_cap.patch` (the density cap of run 65) applies to 352e9e0, and
`runs/studies/unit_fence.patch` (a fence for one unit, record 24) applies to ffb305b; both are
outside the build and CI.

![Congestion of run 66's global route after its repair rounds (flow/picture.py congestion), which run 66 routed](runs/pictures/congestion_run66.png)

## Targets and results

| target | limit | result | run, commit |
|---|---|---|---|
| merge throughput, `merge_words_per_cycle` | at least 1.0 | 1.0 | bench workload run, dd26e8b |
| restore latency, `restore_latency_cycles` | at most 4 | 4 in every run | bench, dd26e8b |
| bench runs | all pass | 12 of 12 runs, 19 cases | `signoff --only lock,design,bench,coverage,mutants`, 2521b92 |
| coverage, lines and branches | 90% and 90% | 99.7% and 99.7% (749 of 751 lines, 301 of 302 branches) | `signoff --only coverage`, 45c7416 |
| mutants, all and control | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; both survivors are equivalent under the channel rules and listed in the testbench note | `signoff --only mutants`, 2521b92 |
| cells at synthesis | about 36,000, ceiling 72,000 | 42,604 at `FRAG_ENTRIES` = 2 with the seven mends (sign-off's count), 447,597 um2 after scan replacement (41,670 at 9e30c39; 48,286 with the delay script; 51,226 before the track map) | run 66, 5e57783 |
| utilization, plan's definition | 44% at the outline's freeze | 40.09% in the frozen outline (439,699 um2 of 1,096,727 um2) | run 41 |
| outline | 3:2, taller than wide | 1,534.32 x 2,301.48 um die, 3,531,207 um2 | run 7, RTL freeze |
| west strip | at least 40 um | 67.88 um, with a centre gap of 30 um | run 41 |
| setup at ss, func, placed | WNS no worse than -0.60 ns | -0.126 ns, TNS -0.585 ns | run 41 |
| stall path (lead chain of a region, deskew, write grant), placed at ss | one cycle | +0.059 ns of 12.0 ns, 5.7 ns in the chain's eight hops | run 14, record 08 |
| port registers against their mean, after the tree | 3% of the period or 500 ps | 0.267 ns at ss in sign-off (`clocks`; run 59, before the mends: 0.239 ns) | run 66 |
| SRAM clock pins against their partners | | at most 0.150 ns at ss | run 41 |
| setup and hold after the tree and repair | 0 or better | -0.473 ns at ss and +0.050 ns at ff after the tree; on the global route -1.276 ns before the repair rounds, -0.104 ns (TNS -0.190 ns) and +0.064 ns after them | run 66, 5e57783 |
| global route overflow | none | 1,204 gcells after run 66's repair rounds (1,074 on its first route, most of its met2 overflow over the macro rows); 66,736 in run 7 | runs 66, 7 |
| detailed route | no violation | stopped after pass 16 with 204 router markers; in sign-off 193 routing faults (48 shorts), 61 violations of the kit's deck, 25 shorted nets in lvs, 816 nets over an antenna ratio (run 52, before the mends: 0 markers after 33 passes, 0 deck violations, 395 antenna nets) | run 66, 5e57783 |
| logic checks on the placed netlist (size, structure, crossings, equiv, rtl, gatesim) | pass | all pass | partial sign-off run, 54ca133 |
| setup at ss, func, extracted, sign-off | 0 or better | -0.737 ns, 14 endpoints, TNS -3.29 ns, on the core reset's fanout tree to `g_track[8].u_fe`, then a gap estimator's partial products at -0.531 ns (run 59, before the mends: -0.389 ns, 13 endpoints) | run 66 |
| hold at ff and tt, extracted, sign-off | 0 or better | met at ss, tt and ff in both modes, worst +0.041 ns at ff | run 66 |
| static IR drop | 3% per rail | worst rail 0.157% (2.8 mV) | run 66 |
| power, workload at tt | | 127.4 mW | run 66 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 22 classes pass (the logic checks, parasitics, corners, ir, power and the rest); routing, drc, lvs, antenna, slack, clocks and electrical are open, each failing item named in `signoff/pending` (run 59, before the mends: SIGNOFF OPEN with 26 classes passing); own checks: four-state reset, scan shift, floorplan and clock report pass | run 66, `make final` at 5e57783, `make -k power-sources signoff-command own-checks` and `make signoff-command` at 45c7416 |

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
  so far built only from an earlier final database that does not route clean. The front
  end's proof (`tb/formal/track_fe.sby`, two tasks, outside CI) passes on the mended RTL.
- Open: a clean route of the RTL with all seven mends (5e57783). Run 66 went through a whole
  sign-off run (SIGNOFF OPEN) with its detailed route stopped after pass 16 at 204 markers
  (`DETAIL_ROUTE_ITERATIONS` 16, two hours of routing), and the ECO rounds off; every failing
  item is in `signoff/pending` (record 23). The faults lie where the write channels are
  fullest: within 100 um of the core's west edge in C1 and C3, on nets of each region's
  estimator 0, the state stores and the reset and clock buffers beside them, and in C1 beside
  the centre gap. The placer fills C1 and C3 to its 0.80 target from the channel pins east
  and leaves C1's east 400 um empty. Tried without a cleaner route: density 0.76 (the
  estimators spilled into the west strips, run 60), a fence for the state stores (the global
  placer stopped), the placer's routability mode (twice the study overflow; record 21), a
  density cap over the channels' west ends (record 22), and stretching each region's
  estimator 0 east (record 23, study overflow 2,289 against 816). A longer route of run 66's
  repair (run 67, to pass 32) did not fit in the working session. Three clusters hold 194 of
  the 257 markers that the router's check reads, at 89% to 96% cell density; routing their
  nets again with every other wire kept came down to 173 markers after 23 passes (run 71),
  passes 18 to 23 at 14 to 27 minutes each (record 24). A route that ends clean needs fewer cells
  in those places, from the RTL or the floorplan, or more router passes.
- Open: the setup miss. In run 66 the worst path runs from the core reset synchronizer
  through 7.1 ns of the reset's fanout tree to `g_track[8].u_fe` in C1
  (-0.737 ns), and the next is a gap estimator's partial products (-0.531 ns), about 12 ns
  of logic at ss against the 12.0 ns clock; the estimator needs an RTL rebalance with its
  effect on the estimate latency, and the reset tree a faster path into the channels, and
  neither change has been made. On run 66's extracted wires the ECO round's sizing (21 cells
  up, 3 pin swaps) reads +0.113 ns before its route (runs 68 and 69); no ECO round on run 66
  has finished its route. The antenna nets (816) wait for the ECO's diode round, which waits
  for a round without markers: every diode repair tried after the route repair stalled the
  detailed router in the crowded channel ends (records 19, 20 and 24).
- Open: revision B's layout with the seven mends. Revision B has a specification, review,
  patch, bench and synthesis, and a layout in the outline, rows, macro places and pins of
  revision A's grid database, which run 66's final database keeps (its frozen digest is the
  same). Since run B11 its data path takes its reset from a register of its own (record B5).
  With the seven mends it spilled region 1 across row 3 again at density 0.80 (run B16:
  5,506 gcells of overflow after the repair rounds); study routes at 0.80, 0.82 and 0.84
  overflowed 1,727, 1,031 and 1,029 gcells, so since 2bdd3c1 it places at 0.84 and routes to
  pass 6 (record 23). Run B17's first route overflowed 1,668 gcells, but its second repair
  round took that to 3,840 and setup from -1.790 to -3.403 ns, and its detailed route went
  from 106,820 markers after pass 0 to 51,107 after pass 6 in 3 hours 11 minutes. Its
  sign-off run reads SIGNOFF FAIL with run B15's pending rows: 23 classes pass, among them
  frozen, the logic checks, ir (0.179%) and power (128.8 mW); routing (15,621 shorts), drc
  (7,663 deck violations), lvs (403 shorted nets, 24 wires touching a macro's inner met1),
  antenna (904 nets), slack (setup -6.183 ns on region 1's estimator 0, 90 endpoints; hold
  -0.114 ns at tt on 64 channel-input paths), clocks (7 clock pins over 150 ps at tt) and
  electrical (166 slew and 42 capacitance pins at ss) fail. `signoff/pending` names each
  failing item of run B17 in place of run B15's rows, and with them the same sign-off run
  reads SIGNOFF OPEN (`make revb-signoff-command` at a42ebbf). `make check-revb` passes, and so do the four-state reset, scan shift and clock report
  on its final netlist. Revision B needs a placement and repair that keep its channels out
  of overflow before its route can end clean: the second repair round is where run B17 lost
  most.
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
| bench runs, revision A's 19 cases and 10 legacy cases | all pass | 12 of 12 runs | `signoff run signoff/koror_tsm_revb.toml --only design,bench,coverage,mutants`, 2521b92 |
| `merge_words_per_cycle`, current and legacy format | at least 1.0 | 1.0 and 1.0 | the same run, 2521b92 |
| `restore_latency_cycles`, current and legacy format | at most 4 | 4 and 4 | the same run, 2521b92 |
| coverage, lines and branches | 90% and 90% | 99.7% and 99.7% (796 of 798 lines, 336 of 337 branches) | `signoff --only coverage`, 72c81ef |
| mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; the three survivors are listed in revision B's testbench note, two equivalent under the channel rules and one argued | `signoff --only mutants`, 2521b92 |
| cell area after scan replacement | 526,429 um2 (48%) | 459,223 um2 (41.87%), 43,761 cells, with the seven mends (459,108 um2 with four; 452,388 um2 before them; 476,762 um2 with the delay script, run B1) | run B16, 76bf7d8 |
| outline, macro places and pins | revision A's | as in revision A's grid database, at the grid and after detailed placement (`make check-revb`) | run B2, 555f35c |
| setup at ss, func, placed | WNS no worse than -0.60 ns | -0.175 ns, TNS -1.700 ns at density 0.84 (-0.390 ns at 0.80, run B16; run B11: -0.115 ns) | run B17, 2bdd3c1 |
| setup and hold after the tree and repair | 0 or better | -0.615 ns at ss and +0.044 ns at ff after the tree; -2.168 ns and -0.085 ns on the first route; -1.790 ns after repair round 1, -3.403 ns (TNS -51.1 ns) and +0.010 ns after round 2 (run B13, the four mends: -0.730 ns and +0.024 ns) | run B17, 2bdd3c1 |
| global route overflow | none | 1,668 gcells on the first route, 1,968 after repair round 1 and 3,840 after round 2 (run B16 at 0.80: 2,790 and 5,506; run B13: 1,314 and 1,577) | run B17, 2bdd3c1 |
| detailed route | no violation | stopped after pass 6 (`REVB_ROUTE_ITERATIONS` since 2bdd3c1) with 51,107 markers, 3 hours 11 minutes of routing; in sign-off 18,726 routing faults (15,621 shorts between nets), 7,663 violations of the kit's deck, 403 shorted nets in lvs, 904 antenna nets (run B15, the four mends: 21,260 markers after pass 3) | run B17, 2bdd3c1 |
| whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL with run B15's pending rows: 23 classes pass, frozen among them (outline, pins and pin order against run 66's final database); routing, drc, slack (setup -6.183 ns on an estimator's partial products, 90 endpoints; hold -0.114 ns at tt on channel inputs), electrical (166 slew and 42 capacitance pins at ss), antenna, lvs and clocks fail on the route stopped after pass 6. `signoff/pending` now names each of its failing items, and with those rows `make revb-signoff-command` at a42ebbf reads SIGNOFF OPEN with the same figures. `make check-revb`, the four-state reset, scan shift and clock report pass | run B17, `make -k revb-signoff-command check-revb check-revb-fault revb-own-checks` at 1eb5cb9 |

Runs B2 and B3 were laid in an earlier floorplan of revision A, with a 22 um centre gap and
a 75.88 um strip. Runs B10, B11 and B13 to B15 were laid in the current one (30 um gap, 67.88 um strip,
record 13), in revision A's grid database, and runs B16 and B17 in run 66's. The figures above are those of the runs named.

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
