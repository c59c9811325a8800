# CLOCK TREE
# Every clock gate drives its registers through group buffers, at most CLOCK_GROUP_FANOUT
# registers within CLOCK_GROUP_SPAN um each, and a pad stage takes about 0.2 ns at ss once
# legalized (run record 11).
CLOCK_TRUNK_CELL = sky130_fd_sc_hd__clkbuf_16
CLOCK_BUFFERS = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
CLOCK_TRUNK_SPACING = 500
CLOCK_GATE_CELL = sky130_fd_sc_hd__sdlclkp_4
CLOCK_GROUP_FANOUT = 10
CLOCK_GROUP_SPAN = 100
CLOCK_MACRO_RADIUS = 150
CLOCK_PORT_PATTERNS = ch_* m_* ds_* s_axi_* irq
CLOCK_LEAF_CELL = sky130_fd_sc_hd__clkbuf_8
CLOCK_PAD_CELL = sky130_fd_sc_hd__clkbuf_2
CLOCK_PAD_STEP = 0.2
CLOCK_PAD_QUANTILE = 0.99
CLOCK_DELAY_CELL = sky130_fd_sc_hd__clkdlybuf4s50_1
CLOCK_DELAY_STEP = 0.8
CLOCK_BALANCE_STAGES = 16
# The lead registers and the core reset synchronizer's last stage are clocked this much
# ahead of their group's mean arrival at the slow corner (useful skew, clock_repair.tcl).
CLOCK_EARLY_NS = 0.7
CLOCK_EARLY_FANOUT = 4

# REPAIR AFTER THE TREE
# Hold is repaired at the fast corner with the ECO's margin. The ECO on the routed wires
# mends what routing and extraction move, and each 0.05 ns of margin here cost some 200 to
# 300 hold buffers in the passages that the route is short of (run record 10). Record 11 argues for 0.15 ns while the
# route overflows; the ECO stage takes that role.
HOLD_SLACK_MARGIN = 0.05

# GLOBAL ROUTE AND ANTENNAS
# met1 and met2 lose much of their capacity to pin access and the rails, so the global
# router plans on less of them than on met3 and met4. The gaps beside the macro rows hold no
# cells, and there the reductions only pushed wires over the macros, which the detailed
# router does not move (run 38); region adjustments are broken in this router, so met2 to
# met4 are reduced less everywhere: run 41's database then kept no net over a macro and 872
# gcells of overflow, 794 of them along the macros' pin edges (run 42, run record 13).
ROUTE_LAYER_ADJUSTMENTS = met1 0.3 met2 0.1 met3 0.05 met4 0
# The router's extra iterations end on their last result, not their best, and past 10 they
# added overflow on every placement tried (run record 10).
ROUTE_CONGESTION_ITERATIONS = 10
ROUTE_REPAIR_TIMING = 1
# The route is repaired after the antenna stage, so that the diodes' load is timed, in
# rounds that each end with a new route from the start. Setup is repaired with a margin for
# what the new route moves (run record 15).
ROUTE_REPAIR_ROUNDS = 2
# Iterations of the antenna repair on the last round's route (route_antennas.tcl), first
# with jumpers, then with diodes; 0 leaves a step out. Both are out: with 4,020 diodes
# (run 57) or 309 jumpers and 2,508 diodes (run 58) on that route, the detailed route's
# passes took 4 to 13 minutes from pass 10 on and still held 2 and 226 markers after passes
# 28 and 18, where the same route without them reached zero markers after 33 passes in
# about 85 minutes (run 52; run record 19). Diodes on the routed wires stalled the ECO
# round's route as well at a 30% margin (ECO_DIODE_ROUNDS below).
ROUTE_ANTENNA_JUMPERS = 0
ROUTE_ANTENNA_ITERATIONS = 0
ROUTE_SETUP_MARGIN = 0.3
# Each round first moves the clock of every port register that lies further than its limit
# less this margin from its clock's mean arrival (port_clocks.tcl).
PORT_CLOCK_MARGIN = 0.15
# The route repair's repair_design keeps these margins (percent) on the slew and capacitance
# limits: run 47's sign-off run found 326 pins over their slew limit at ss, most of them
# diodes at the far end of long nets, and four SRAM dout1 pins over the view's 27.56 fF at
# tt, where the route repair had left none.
ROUTE_SLEW_MARGIN = 30
ROUTE_CAP_MARGIN = 20

# A route that keeps overflow or router markers fails its stage unless these are set. They
# are set while the floorplan does not route clean, so that the final views and a whole
# sign-off run exist, with every violation listed.
ROUTE_ALLOW_OVERFLOW = 1
DETAIL_ROUTE_ALLOW_MARKERS = 1
ANTENNA_DIODE = sky130_fd_sc_hd__diode_2
ANTENNA_MARGIN = 30
# Iterations of the diode repair on the first route (antennas.tcl); 0 leaves it out. One
# iteration put 5,413 diodes into run 62's first route at the margin above, and the new route
# that followed overflowed 1,426 gcells for 1,108 and read setup -2.851 ns for -2.142 ns,
# and each repair round's new route undid much of what they mended (runs 52 and 59 signed
# off 395 antenna nets). The ECO's diode round repairs the antennas on the routed wires
# instead (ECO_DIODE_ROUNDS).
ANTENNA_GLOBAL_ITERATIONS = 0

# DETAILED ROUTE
# The router alone runs at a thread count of its own, since it takes most of the flow's time
# and repeats exactly at any fixed count. Revision A routes at 8 and revision B at 7
# (REVB_ROUTE_THREADS), so that both routes and their ECO rounds share the 15 cores side by
# side.
ROUTE_THREADS = 8
# Run 34 took run 33's route through 9 of the router's 64 passes in 2.5 hours and 47,660
# markers fell to 1,442, most of them in the register block (run record 12). Run 42 reached
# zero markers after 14 of 64 passes in 63 minutes (run record 13). The antenna rounds stay
# off: with the other nets' guides cleared (route_changed.tcl) run 51's two rounds took
# sign-off's antenna nets to 4, but the router tore wires of 6,968 nets that it had no
# guide for and left them open (run record 17); with every guide kept, each round is a new
# route of the whole design.
# Every route that reached zero markers did so by pass 44 (run 53). Run 54's route kept two
# met1 shorts from pass 33 to pass 52, and from pass 53 the router took over 16 minutes a
# pass on its stubborn tiles alone, so the route stopped after pass 52 and the ECO round
# routed the remaining markers again (run record 18).
# The mended RTL's route (run 63) took three hours to pass 16, 10 to 17 minutes a pass with
# two to three threads busy in the write channels' west ends, and held 759 markers after
# pass 16 and 1,636 after pass 17. The route now stops after pass 16, so that a routed
# database of both revisions exists and goes through a sign-off run within a working session; the markers
# it leaves are listed in the sign-off run (run record 22).
DETAIL_ROUTE_ITERATIONS = 16
ANTENNA_ROUTE_ROUNDS = 0

# ECO ON THE ROUTED DATABASE
# Each round extracts with the kit's maximum rules for the slow corner and its minimum rules
# for the fast one, as sign-off does (eco_extract.tcl), and both repairs keep a margin for
# what the round's rerouting moves. Hold paths are short, and their margin is half the
# setup one. Each round starts from the one before it, and the result is the last round that
# leaves no figure worse than the routed database, or that database itself.
# Every detailed route of a round is a new route of the whole design from the guides (run
# records 14 to 16), about as long as the first one. One round therefore does all of its
# work ahead of a single route: sizing, slew and capacitance repair, hold buffers and the
# antenna diodes, judged on the routed wires. Run 52's routed database missed setup by
# 0.389 ns on one estimator, behind an a21oi_1 that drove 45.5 fF at a slew of 1.50 ns,
# with one other slew pin and 395 antenna nets (run record 17).
# Each round's route keeps the wires of every net that the round does not change, and works
# through its changes and the input's markers (ECO_INPUT_MARKERS) at three to six minutes a
# pass. Round 1 repairs timing, slew and capacitance and routes the markers again. A second
# round would add the antenna diodes on the routed wires (ECO_DIODE_ROUNDS); round 1 alone
# took about 2 hours 45 minutes to its route's pass 19 on run 66's routed database (258 markers),
# and with the diodes in round 1 the route's first pass left 37,009 markers where round 1
# alone left 18,731 (run record 24).
# With 0 the routed database goes to the final views unchanged.
ECO_ROUNDS = 1
ECO_SETUP_MARGIN = 0.1
ECO_HOLD_MARGIN = 0.05
# Slew and capacitance margins of the round's repair (percent). The margins stood for the
# whole new route that the round made before it kept the other nets' wires. With the route
# repair's margins (30% and 20%) on run 52's routed database the repair found 172 slew pins
# where sign-off had found one, and put 33 buffers into 60 nets, among them clkbuf_1 cells
# on the long read_row nets across row 3, whose nets then read slews of up to 19 ns after
# the route (run 59, run record 20). Only the pins over their limits are repaired.
ECO_SLEW_MARGIN = 0
ECO_CAP_MARGIN = 0
# Setup is repaired by sizing, pin swaps and cloning only, unless this is 1: a buffer on a
# long net reopens its wires.
ECO_SETUP_BUFFERING = 0
# Rounds of antenna repair and route after a round's route, each a whole route again.
ECO_ANTENNA_ROUNDS = 0
# Markers that the round's route leaves are routed again with their surroundings
# (eco_round.tcl), up to this many times, while no more than ECO_MARKER_LIMIT are left.
ECO_MARKER_ROUTES = 2
ECO_MARKER_RADIUS = 5
ECO_MARKER_LIMIT = 50
# With 1, the markers that the round's input holds are routed again in the round's route,
# with the same radius (eco_round.tcl): the round's router sees only the nets that the round
# takes out.
ECO_INPUT_MARKERS = 1
# Passes of each detailed route of a round.
ECO_ROUTE_ITERATIONS = 32
# Unchanged cells within this many um of a new or resized cell are legalized with it
# (eco_round.tcl).
ECO_MOVE_WINDOW = 15
# With 1, the round's route keeps the wires of every net whose pins and cells it did not
# change (eco_round.tcl), and a route that stops with DRT-1231 is run again up to
# ECO_ROUTE_RETRIES times with the named cells' nets taken out too. With 0 every signal
# wire is taken out first, which costs a whole route (run record 18). With the wires of 300
# nets taken out and nothing else changed, the router's first two passes left 95 markers in
# 3.5 minutes (run record 15).
ECO_ROUTE_KEEP_WIRES = 1
ECO_ROUTE_RETRIES = 3
# Rounds that add antenna diodes, and their margin on the ratio (percent). On run 52's
# routed database the round's 2,686 diodes for 395 nets at a 30% margin left the router at
# 438 markers after pass 10 (run 59), where 1,309 diodes at no margin routed clean after 22
# passes and left 66 nets, but their nets were sized on wire-load estimates and read setup
# -2.497 ns with 46 slew pins (run record 20). The diodes go in after the timing round, and
# the diode round is kept only if its routed figures are no worse (eco.tcl).
ECO_DIODE_ROUNDS = 2
ECO_ANTENNA_MARGIN = 0

# FINISH
FILL_CELLS = sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
CELL_GDS = $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

export CLOCK_TRUNK_CELL CLOCK_BUFFERS CLOCK_TRUNK_SPACING CLOCK_GATE_CELL CLOCK_GROUP_FANOUT CLOCK_GROUP_SPAN
export CLOCK_MACRO_RADIUS CLOCK_PORT_PATTERNS CLOCK_LEAF_CELL CLOCK_PAD_CELL CLOCK_PAD_STEP CLOCK_PAD_QUANTILE CLOCK_DELAY_CELL
export CLOCK_DELAY_STEP CLOCK_BALANCE_STAGES CLOCK_EARLY_NS CLOCK_EARLY_FANOUT HOLD_SLACK_MARGIN ROUTE_LAYER_ADJUSTMENTS ROUTE_CONGESTION_ITERATIONS
export ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_GLOBAL_ITERATIONS DETAIL_ROUTE_ITERATIONS ANTENNA_ROUTE_ROUNDS FILL_CELLS
export ROUTE_THREADS ROUTE_ALLOW_OVERFLOW DETAIL_ROUTE_ALLOW_MARKERS ROUTE_REPAIR_TIMING ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN
export ROUTE_REPAIR_ROUNDS ROUTE_ANTENNA_JUMPERS ROUTE_ANTENNA_ITERATIONS ROUTE_SETUP_MARGIN PORT_CLOCK_MARGIN ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN
export ECO_ANTENNA_ROUNDS ECO_SETUP_BUFFERING ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_MARKER_ROUTES ECO_MARKER_RADIUS ECO_MARKER_LIMIT
export ECO_ROUTE_KEEP_WIRES ECO_ROUTE_RETRIES ECO_DIODE_ROUNDS ECO_ANTENNA_MARGIN ECO_INPUT_MARKERS ECO_ROUTE_ITERATIONS ECO_MOVE_WINDOW

# STAGE KEYS
clock_key := $(call key,$(detail_key),$(FLOW_DIR)/clock_tree.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/timing.tcl \
    $(FUNC_SDC) scripts/clock_report.tcl,$(call settings_of,THREADS CLOCK_TRUNK_CELL CLOCK_BUFFERS \
    CLOCK_TRUNK_SPACING CLOCK_GATE_CELL CLOCK_GROUP_FANOUT CLOCK_GROUP_SPAN CLOCK_MACRO_RADIUS CLOCK_PORT_PATTERNS \
    CLOCK_LEAF_CELL CLOCK_PAD_CELL CLOCK_PAD_STEP CLOCK_PAD_QUANTILE CLOCK_DELAY_CELL CLOCK_DELAY_STEP CLOCK_BALANCE_STAGES DONT_USE))
clock_repair_key := $(call key,$(clock_key),$(FLOW_DIR)/clock_repair.tcl $(FLOW_DIR)/port_clocks.tcl $(FLOW_DIR)/rebuffer_chains.tcl scripts/clock_report.tcl,\
    $(call settings_of,THREADS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN DONT_USE CLOCK_EARLY_NS CLOCK_EARLY_FANOUT PORT_CLOCK_MARGIN CLOCK_PORT_PATTERNS CLOCK_PAD_CELL CLOCK_LEAF_CELL))
global_route_key := $(call key,$(clock_repair_key),$(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/route_tables.tcl $(FLOW_DIR)/picture.py,\
    $(call settings_of,THREADS ROUTE_LAYER_ADJUSTMENTS ROUTE_CONGESTION_ITERATIONS ROUTE_ALLOW_OVERFLOW \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER))
antennas_key := $(call key,$(global_route_key),$(FLOW_DIR)/antennas.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/timing.tcl,\
    $(call settings_of,THREADS ROUTE_LAYER_ADJUSTMENTS ROUTE_CONGESTION_ITERATIONS ROUTE_ALLOW_OVERFLOW ANTENNA_DIODE ANTENNA_MARGIN ANTENNA_GLOBAL_ITERATIONS))
route_repair_key := $(call key,$(antennas_key),$(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/route_antennas.tcl $(FLOW_DIR)/port_clocks.tcl $(FLOW_DIR)/route_tables.tcl $(FLOW_DIR)/rebuffer_chains.tcl \
    $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/timing.tcl $(FUNC_SDC),$(call settings_of,THREADS ROUTE_LAYER_ADJUSTMENTS ROUTE_CONGESTION_ITERATIONS \
    ROUTE_REPAIR_TIMING ROUTE_REPAIR_ROUNDS ROUTE_ANTENNA_JUMPERS ROUTE_ANTENNA_ITERATIONS ANTENNA_DIODE ANTENNA_MARGIN ROUTE_SETUP_MARGIN ROUTE_SLEW_MARGIN ROUTE_CAP_MARGIN PORT_CLOCK_MARGIN CLOCK_PORT_PATTERNS CLOCK_PAD_CELL HOLD_SLACK_MARGIN ROUTE_ALLOW_OVERFLOW DONT_USE))
detail_route_key := $(call key,$(route_repair_key),$(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/route_changed.tcl,\
    $(call settings_of,ROUTE_THREADS DETAIL_ROUTE_ITERATIONS DETAIL_ROUTE_ALLOW_MARKERS ANTENNA_ROUTE_ROUNDS ANTENNA_DIODE ANTENNA_MARGIN))
eco_key := $(call key,$(detail_route_key),$(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_round.tcl $(FLOW_DIR)/eco_extract.tcl \
    $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/timing.tcl $(FUNC_SDC),$(call settings_of,THREADS ROUTE_THREADS ECO_ROUNDS ECO_SETUP_MARGIN \
    ECO_HOLD_MARGIN DONT_USE ROUTE_LAYER_ADJUSTMENTS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER \
    DETAIL_ROUTE_ITERATIONS DETAIL_ROUTE_ALLOW_MARKERS ECO_ANTENNA_ROUNDS ECO_SETUP_BUFFERING ECO_SLEW_MARGIN ECO_CAP_MARGIN \
    ECO_MARKER_ROUTES ECO_MARKER_RADIUS ECO_MARKER_LIMIT ECO_ROUTE_KEEP_WIRES ECO_ROUTE_RETRIES ECO_DIODE_ROUNDS ECO_ANTENNA_MARGIN ANTENNA_DIODE \
    ECO_INPUT_MARKERS ECO_ROUTE_ITERATIONS ECO_MOVE_WINDOW))
finish_key := $(call key,$(eco_key),$(FLOW_DIR)/finish.tcl,$(call settings_of,THREADS FILL_CELLS))
gds_key := $(call key,$(finish_key),$(FLOW_DIR)/stream_gds.py $(FLOW_DIR)/picture.py,\
    $(call settings_of,PLATFORM_DIR CELL_GDS SRAM_GDS))

ROUTE = $(BUILD)/route
FINAL = $(BUILD)/final
REPORTS = $(BUILD)/reports
PICTURES = $(BUILD)/pictures
CLOCK_ODB = $(ROUTE)/1_clock_tree.odb
CLOCK_REPAIR_ODB = $(ROUTE)/2_clock_repaired.odb
GLOBAL_ROUTE_ODB = $(ROUTE)/3_global_route.odb
ANTENNAS_ODB = $(ROUTE)/3_antennas.odb
ROUTE_REPAIR_ODB = $(ROUTE)/3_repaired_route.odb
DETAIL_ROUTE_ODB = $(ROUTE)/4_detail_route.odb
ECO_ODB = $(ROUTE)/5_eco.odb
FINAL_ODB = $(FINAL)/$(DESIGN_TOP).odb
FINAL_GDS = $(FINAL)/$(DESIGN_TOP).gds
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CELL_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

.PHONY: clock clock-repair global-route antennas route-repair detail-route route eco finish gds final clock-report check-clock-fault

clock: $(STAMPS)/clock.$(clock_key)
clock-repair: $(STAMPS)/clock_repair.$(clock_repair_key)
global-route: $(STAMPS)/global_route.$(global_route_key)
antennas: $(STAMPS)/antennas.$(antennas_key)
route-repair: $(STAMPS)/route_repair.$(route_repair_key)
detail-route: $(STAMPS)/detail_route.$(detail_route_key)
route: detail-route
eco: $(STAMPS)/eco.$(eco_key)
finish: $(STAMPS)/finish.$(finish_key)
gds: $(STAMPS)/gds.$(gds_key)
final: gds

# The skew report runs in a session for each corner and fails on a miss.
clock_report = for corner in slow fast; do INPUT=$(1) CORNER=$$corner $(openroad_run) scripts/clock_report.tcl \
    | tee $(REPORTS)/$(2)_$$corner.txt || exit 1; done

# CLOCK TREE
$(STAMPS)/clock.$(clock_key): $(STAMPS)/detail.$(detail_key)
	@mkdir -p $(ROUTE) $(REPORTS) $(LOGS)
	rm -f $(STAMPS)/clock.*
	INPUT=$(PLACED_ODB) OUTPUT=$(CLOCK_ODB) $(openroad_run) $(FLOW_DIR)/clock_tree.tcl | tee $(LOGS)/clock_tree.log
	$(call clock_report,$(CLOCK_ODB),clock_tree)
	touch $@

$(STAMPS)/clock_repair.$(clock_repair_key): $(STAMPS)/clock.$(clock_key)
	rm -f $(STAMPS)/clock_repair.*
	INPUT=$(CLOCK_ODB) OUTPUT=$(CLOCK_REPAIR_ODB) $(openroad_run) $(FLOW_DIR)/clock_repair.tcl | tee $(LOGS)/clock_repair.log
	$(call clock_report,$(CLOCK_REPAIR_ODB),clock_repaired)
	touch $@

clock-report: clock-repair
	$(call clock_report,$(CLOCK_REPAIR_ODB),clock_repaired)

# The skew report must reject the placed database, whose registers hang on the clock ports.
check-clock-fault: place
	@mkdir -p $(BUILD)/fault
	! INPUT=$(PLACED_ODB) CORNER=slow $(openroad_run) scripts/clock_report.tcl > $(BUILD)/fault/clock_report.log 2>&1
	grep "^FAIL clk: .* no tree is built" $(BUILD)/fault/clock_report.log

# ROUTING
$(STAMPS)/global_route.$(global_route_key): $(STAMPS)/clock_repair.$(clock_repair_key)
	@mkdir -p $(PICTURES)
	rm -f $(STAMPS)/global_route.*
	INPUT=$(CLOCK_REPAIR_ODB) OUTPUT=$(GLOBAL_ROUTE_ODB) REPORTS=$(REPORTS) \
	    $(openroad_run) $(FLOW_DIR)/global_route.tcl | tee $(LOGS)/global_route.log
	$(PYTHON) $(FLOW_DIR)/picture.py congestion --map $(REPORTS)/congestion_map.tsv --plan $(BUILD)/floorplan/plan.json --out $(PICTURES)/congestion.png
	touch $@

$(STAMPS)/antennas.$(antennas_key): $(STAMPS)/global_route.$(global_route_key)
	rm -f $(STAMPS)/antennas.*
	INPUT=$(GLOBAL_ROUTE_ODB) OUTPUT=$(ANTENNAS_ODB) REPORTS=$(REPORTS) \
	    $(openroad_run) $(FLOW_DIR)/antennas.tcl | tee $(LOGS)/antennas.log
	touch $@

$(STAMPS)/route_repair.$(route_repair_key): $(STAMPS)/antennas.$(antennas_key)
	rm -f $(STAMPS)/route_repair.*
	INPUT=$(ANTENNAS_ODB) OUTPUT=$(ROUTE_REPAIR_ODB) REPORTS=$(REPORTS) \
	    $(openroad_run) $(FLOW_DIR)/route_repair.tcl | tee $(LOGS)/route_repair.log
	for step in jumpers diodes; do INPUT=$(ROUTE_REPAIR_ODB) OUTPUT=$(ROUTE_REPAIR_ODB) REPORTS=$(REPORTS) STEP=$$step \
	    $(openroad_run) $(FLOW_DIR)/route_antennas.tcl | tee $(LOGS)/route_$$step.log || exit 1; done
	$(PYTHON) $(FLOW_DIR)/picture.py congestion --map $(REPORTS)/congestion_map.tsv --plan $(BUILD)/floorplan/plan.json --out $(PICTURES)/congestion.png
	touch $@

$(STAMPS)/detail_route.$(detail_route_key): $(STAMPS)/route_repair.$(route_repair_key)
	rm -f $(STAMPS)/detail_route.*
	INPUT=$(ROUTE_REPAIR_ODB) OUTPUT=$(DETAIL_ROUTE_ODB) REPORTS=$(REPORTS) THREADS=$(ROUTE_THREADS) \
	    $(OPENROAD) -exit -no_init -threads $(ROUTE_THREADS) $(FLOW_DIR)/detail_route.tcl | tee $(LOGS)/detail_route.log
	touch $@

# ECO
# Rounds of repair on the extracted wires of the routed database, each rerouting only the
# nets that it changed. The SPEF of every round stays in route/eco.
$(STAMPS)/eco.$(eco_key): $(STAMPS)/detail_route.$(detail_route_key)
	rm -f $(STAMPS)/eco.*
	INPUT=$(DETAIL_ROUTE_ODB) OUTPUT=$(ECO_ODB) WORK=$(ROUTE)/eco REPORTS=$(REPORTS) OPENROAD=$(OPENROAD) \
	    $(openroad_run) $(FLOW_DIR)/eco.tcl | tee $(LOGS)/eco.log
	touch $@

# FINAL VIEWS
$(STAMPS)/finish.$(finish_key): $(STAMPS)/eco.$(eco_key)
	@mkdir -p $(FINAL)
	rm -f $(STAMPS)/finish.*
	INPUT=$(ECO_ODB) OUTPUT_DIR=$(FINAL) $(openroad_run) $(FLOW_DIR)/finish.tcl | tee $(LOGS)/finish.log
	touch $@

$(STAMPS)/gds.$(gds_key): $(STAMPS)/finish.$(finish_key)
	rm -f $(STAMPS)/gds.*
	$(PYTHON) $(FLOW_DIR)/stream_gds.py --def $(FINAL)/$(DESIGN_TOP).def --top $(DESIGN_TOP) \
	    --lyt $(PLATFORM_DIR)/sky130hd.lyt --lyt-copy $(FINAL)/klayout.lyt \
	    --lef $(TECH_LEF) $(CELL_LEF) $(KIT_DIR)/$(SRAM_NAME).lef --gds $(CELL_GDS) $(SRAM_GDS) \
	    --out $(FINAL_GDS) | tee $(LOGS)/stream_gds.log
	$(PYTHON) $(FLOW_DIR)/picture.py layout --gds $(FINAL_GDS) --lyp $(PLATFORM_DIR)/sky130hd.lyp \
	    --out $(PICTURES)/layout.png
	touch $@

# SIGN-OFF
# The whole sign-off run and the project's own checks on the final database. With -k every
# check runs, and the target fails if any of them fails. SIGNOFF_RECORD=--record writes the
# run's figures to runs/signoff.csv.
SIGNOFF_JOBS = 12
SIGNOFF_OUT = build/signoff/koror_tsm
SIGNOFF_RECORD =

.PHONY: signoff signoff-command own-checks power-sources floorplan-final

signoff: final
	$(MAKE) -k power-sources signoff-command own-checks $(if $(filter $(REVB_DESIGN),$(DESIGN)),,revb-signoff)

# The committed feed points must be those of the grid just built.
power-sources: grid
	INPUT=$(GRID_ODB) OUTPUT=$(REPORTS)/power_sources.toml $(python_run) $(FLOW_DIR)/power_sources.py
	diff signoff/koror_tsm.power.toml $(REPORTS)/power_sources.toml

signoff-command: final
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) | tee $(REPORTS)/signoff.txt

floorplan-final: final
	$(python_run) scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.mk --netlist $(SCAN_ODB) \
	    --placed $(FINAL_ODB) --limits signoff/koror_tsm.limits.toml --routed | tee $(REPORTS)/floorplan_final.txt

own-checks: final
	$(MAKE) -k four-state-rtl four-state-fault floorplan-final check-floorplan-fault check-clock-fault
	$(MAKE) -k four-state-netlist scan-shift scan-shift-fault CHECK_NETLIST=$(FINAL_ODB)
	$(MAKE) clock-report-final

.PHONY: clock-report-final
clock-report-final: final
	$(call clock_report,$(FINAL_ODB),clock_final)
