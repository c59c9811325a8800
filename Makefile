include flow/settings.mk

.DEFAULT_GOAL := place

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

DESIGN ?= designs/koror_tsm.json
BUILD ?= build/flow
KIT_DIR ?= build/flow/kit
SIGNOFF_CONFIG ?= signoff/koror_tsm.toml
FLOW_DIR = flow
PYTHON ?= python3
OPENROAD ?= openroad

export TMPDIR = /tmp
export FLOW_DIR BUILD KIT_DIR PLATFORM_DIR CELL_LIB_DIR SRAM_NAME SLOW_CORNER FAST_CORNER
export CLOCK_PERIOD_PS ABC_DRIVER ABC_LOAD_FF DONT_USE SYNTH_DONT_USE SYNTH_DELAY_UNITS FRAG_ENTRIES
export SCAN_CHAINS SCAN_CHAIN_AXI SCAN_GATE_CELL SCAN_TILE
export FLOORPLAN FLOORPLAN_FROM DIE_SIZE DIE_ASPECT CORE_SIZE CORE_MARGIN UTILIZATION MACRO_HALO MANUFACTURING_GRID PLACE_SITE
export A_WEST_STRIP_MIN A_CENTRE_GAP A_EAST_GAP A_CHANNEL_HEIGHTS A_STRIP_DENSITY A_WEST_PIN_SHIFT A_NORTH_PIN_OFFSET MACRO_ROW_OFFSET MACRO_ROW_GRID
export B_ORIENT B_PASSAGES B_CHANNEL_HEIGHTS B_MACRO_SLOTS STUDY_AREA PLACE_PADDING_REVB PLACE_PADDING_UNITS PLACE_STRETCH_UNITS
export PIN_LAYER_SIDES PIN_LAYER_ENDS PIN_DEPTH PIN_TRACK_STEP
export TAP_CELL TAP_DISTANCE RAIL_LAYER STRAP_LAYER_VERTICAL STRAP_LAYER_HORIZONTAL
export STRAP_WIDTH STRAP_PITCH_VERTICAL STRAP_PITCH_HORIZONTAL
export THREADS PLACE_DENSITY FANOUT_TREE_NETS PLACE_ROUTABILITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER SUPPLY_LAYER
export SETUP_SLACK_MARGIN

# DESIGN
design_field = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; print(" ".join(value) if isinstance(value, list) else value)' $(DESIGN) $(1))
DESIGN_TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)
export DESIGN_TOP RTL_FILES RTL_INCLUDES RTL_DEFINES

FUNC_SDC = constraints/koror_tsm.func.sdc
SHIFT_SDC = constraints/koror_tsm.shift.sdc
export FUNC_SDC SHIFT_SDC

# STAGE KEYS
# A stage runs again when the hash of its scripts, settings and input stage changes.
# The key is part of the stamp's name, so a build folder kept between checkouts is
# reused exactly as far as nothing upstream has changed.
key = $(firstword $(shell (echo '$(1) $(3)'; cat $(2)) | sha1sum))
settings_of = $(foreach name,$(1),$(name)=$($(name)))

STAMPS = $(BUILD)/stamps
kit_key := $(call key,kit,$(FLOW_DIR)/kit_views.py,$(call settings_of,SRAM_DIR SRAM_NAME))
synth_key := $(call key,$(kit_key),$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script,\
    $(call settings_of,DESIGN_TOP RTL_FILES RTL_INCLUDES RTL_DEFINES SLOW_CORNER CLOCK_PERIOD_PS ABC_DRIVER \
    ABC_LOAD_FF DONT_USE SYNTH_DONT_USE SYNTH_DELAY_UNITS FRAG_ENTRIES))
scan_key := $(call key,$(synth_key),$(FLOW_DIR)/scan.tcl $(FLOW_DIR)/libraries.tcl,$(call settings_of,FAST_CORNER DONT_USE))
# With FLOORPLAN_FROM the floorplan key holds the digest of what the floorplan and pin stages
# take from that database (FROZEN_DIGEST), not the database or its name, so that revision A's
# grid and final databases give the same key when their outline, rows, macros, blockages and
# pins agree. The floorplan stage stops if the digest does not match the database.
FROZEN_DIGEST = $(BUILD)/frozen_digest.txt
floorplan_key := $(call key,$(scan_key),$(FLOW_DIR)/floorplan.py $(FLOW_DIR)/settings.py $(if $(FLOORPLAN_FROM),$(FROZEN_DIGEST)),\
    $(call settings_of,FLOORPLAN $(if $(FLOORPLAN_FROM),FROZEN_DIGEST) DIE_SIZE CORE_SIZE CORE_MARGIN MACRO_HALO MANUFACTURING_GRID PLACE_SITE \
    $(if $(filter A,$(FLOORPLAN)),A_WEST_STRIP_MIN A_CENTRE_GAP A_EAST_GAP A_CHANNEL_HEIGHTS A_STRIP_DENSITY \
    A_WEST_PIN_SHIFT A_NORTH_PIN_OFFSET MACRO_ROW_OFFSET MACRO_ROW_GRID,B_ORIENT B_PASSAGES B_CHANNEL_HEIGHTS B_MACRO_SLOTS)))
pins_key := $(call key,$(floorplan_key),$(FLOW_DIR)/pins.py $(FLOW_DIR)/settings.py,\
    $(call settings_of,FLOORPLAN PIN_LAYER_SIDES PIN_LAYER_ENDS PIN_DEPTH PIN_TRACK_STEP))
grid_key := $(call key,$(pins_key),$(FLOW_DIR)/grid.tcl,\
    $(call settings_of,FLOORPLAN TAP_CELL TAP_DISTANCE RAIL_LAYER STRAP_LAYER_VERTICAL STRAP_LAYER_HORIZONTAL STRAP_WIDTH \
    STRAP_PITCH_VERTICAL STRAP_PITCH_HORIZONTAL SUPPLY_LAYER))
global_key := $(call key,$(grid_key),$(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/stretch.tcl $(FLOW_DIR)/padding.tcl $(FLOW_DIR)/libraries.tcl \
    $(FLOW_DIR)/timing.tcl $(FUNC_SDC),$(call settings_of,THREADS STUDY_AREA PLACE_PADDING_REVB PLACE_PADDING_UNITS PLACE_STRETCH_UNITS PLACE_DENSITY PLACE_ROUTABILITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER))
stitch_key := $(call key,$(global_key),$(FLOW_DIR)/scan_stitch.py $(FLOW_DIR)/settings.py,\
    $(call settings_of,SCAN_CHAINS SCAN_CHAIN_AXI SCAN_GATE_CELL SCAN_TILE))
repair_key := $(call key,$(stitch_key),$(FLOW_DIR)/repair.tcl $(FLOW_DIR)/fanout_trees.tcl $(FLOW_DIR)/rebuffer_chains.tcl $(FLOW_DIR)/libraries.tcl $(FLOW_DIR)/timing.tcl $(FUNC_SDC),\
    $(call settings_of,THREADS SETUP_SLACK_MARGIN DONT_USE FANOUT_TREE_NETS))
detail_key := $(call key,$(repair_key),$(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/padding.tcl $(FLOW_DIR)/report_place.tcl \
    $(FLOW_DIR)/report_channels.py,\
    $(call settings_of,THREADS))

SYNTH_NETLIST = $(BUILD)/synth/$(DESIGN_TOP).v
SCAN_ODB = $(BUILD)/scan/$(DESIGN_TOP).odb
FLOORPLAN_ODB = $(BUILD)/floorplan/1_macros.odb
PINS_ODB = $(BUILD)/floorplan/2_pins.odb
GRID_ODB = $(BUILD)/floorplan/3_grid.odb
GLOBAL_ODB = $(BUILD)/place/1_global.odb
STITCH_ODB = $(BUILD)/place/2_stitched.odb
REPAIR_ODB = $(BUILD)/place/3_repaired.odb
PLACED_ODB = $(BUILD)/place/4_placed.odb
LOGS = $(BUILD)/logs
openroad_run = $(OPENROAD) -exit -no_init -threads $(THREADS)
python_run = $(OPENROAD) -python -exit

.PHONY: kit synth scan floorplan pins grid place global stitch repair detail early check-floorplan \
    check-floorplan-fault ci-function ci-flow ci-checks clean-flow picture layout-units-picture

kit: $(STAMPS)/kit.$(kit_key)
synth: $(STAMPS)/synth.$(synth_key)
scan: $(STAMPS)/scan.$(scan_key)
floorplan: $(STAMPS)/grid.$(grid_key)
pins: $(STAMPS)/pins.$(pins_key)
grid: $(STAMPS)/grid.$(grid_key)
global: $(STAMPS)/global.$(global_key)
stitch: $(STAMPS)/stitch.$(stitch_key)
repair: $(STAMPS)/repair.$(repair_key)
detail: $(STAMPS)/detail.$(detail_key)
place: detail

include scripts/checks.mk

# KIT VIEWS
$(STAMPS)/kit.$(kit_key):
	@mkdir -p $(STAMPS) $(KIT_DIR)
	rm -f $(STAMPS)/kit.*
	$(PYTHON) $(FLOW_DIR)/kit_views.py --lef $(SRAM_DIR)/lef/$(SRAM_NAME).lef \
	    --lib $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib --out $(KIT_DIR)
	touch $@

# SYNTHESIS
$(STAMPS)/synth.$(synth_key): $(STAMPS)/kit.$(kit_key)
	@mkdir -p $(BUILD)/synth $(LOGS)
	rm -f $(STAMPS)/synth.* $(STAMPS)/scan.*
	SYNTH_DIR=$(BUILD)/synth yosys -q -l $(LOGS)/synth.log -c $(FLOW_DIR)/synth.tcl
	@grep -A6 "=== design hierarchy ===" $(BUILD)/synth/stat.txt | tail -1
	@grep "Chip area for top module" $(BUILD)/synth/stat.txt
	touch $@

# SCAN REPLACEMENT
$(STAMPS)/scan.$(scan_key): $(STAMPS)/synth.$(synth_key)
	@mkdir -p $(BUILD)/scan $(LOGS)
	rm -f $(STAMPS)/scan.*
	NETLIST=$(SYNTH_NETLIST) OUTPUT=$(SCAN_ODB) $(openroad_run) $(FLOW_DIR)/scan.tcl | tee $(LOGS)/scan.log
	touch $@

# FLOORPLAN, PINS, GRID
$(STAMPS)/floorplan.$(floorplan_key): $(STAMPS)/scan.$(scan_key) | $(FLOORPLAN_FROM)
	@mkdir -p $(BUILD)/floorplan $(LOGS)
	rm -f $(STAMPS)/floorplan.*
ifneq ($(FLOORPLAN_FROM),)
	INPUT=$(FLOORPLAN_FROM) OUTPUT=$(BUILD)/floorplan/frozen_digest.txt $(python_run) $(FLOW_DIR)/frozen_digest.py
	cmp $(BUILD)/floorplan/frozen_digest.txt $(FROZEN_DIGEST) || \
	    (echo "$(FROZEN_DIGEST) is not the digest of $(FLOORPLAN_FROM); the revb- targets write it"; exit 1)
endif
	INPUT=$(SCAN_ODB) OUTPUT=$(FLOORPLAN_ODB) PLAN=$(BUILD)/floorplan/plan.json \
	    $(python_run) $(FLOW_DIR)/floorplan.py | tee $(LOGS)/floorplan.log
	touch $@

$(STAMPS)/pins.$(pins_key): $(STAMPS)/floorplan.$(floorplan_key) | $(FLOORPLAN_FROM)
	rm -f $(STAMPS)/pins.*
	INPUT=$(FLOORPLAN_ODB) OUTPUT=$(PINS_ODB) PLAN=$(BUILD)/floorplan/plan.json \
	    $(python_run) $(FLOW_DIR)/pins.py | tee $(LOGS)/pins.log
	touch $@

$(STAMPS)/grid.$(grid_key): $(STAMPS)/pins.$(pins_key)
	rm -f $(STAMPS)/grid.*
	INPUT=$(PINS_ODB) OUTPUT=$(GRID_ODB) $(openroad_run) $(FLOW_DIR)/grid.tcl | tee $(LOGS)/grid.log
	touch $@

# PLACEMENT
$(STAMPS)/global.$(global_key): $(STAMPS)/grid.$(grid_key)
	@mkdir -p $(BUILD)/place $(BUILD)/reports
	rm -f $(STAMPS)/global.*
	INPUT=$(GRID_ODB) OUTPUT=$(GLOBAL_ODB) $(openroad_run) $(FLOW_DIR)/global_place.tcl | tee $(LOGS)/global_place.log
	touch $@

$(STAMPS)/stitch.$(stitch_key): $(STAMPS)/global.$(global_key)
	rm -f $(STAMPS)/stitch.*
	INPUT=$(GLOBAL_ODB) OUTPUT=$(STITCH_ODB) CHAINS=$(BUILD)/reports/scan_chains.txt \
	    $(python_run) $(FLOW_DIR)/scan_stitch.py | tee $(LOGS)/scan_stitch.log
	touch $@

$(STAMPS)/repair.$(repair_key): $(STAMPS)/stitch.$(stitch_key)
	rm -f $(STAMPS)/repair.*
	INPUT=$(STITCH_ODB) OUTPUT=$(REPAIR_ODB) $(openroad_run) $(FLOW_DIR)/repair.tcl | tee $(LOGS)/repair.log
	touch $@

$(STAMPS)/detail.$(detail_key): $(STAMPS)/repair.$(repair_key)
	rm -f $(STAMPS)/detail.*
	INPUT=$(REPAIR_ODB) OUTPUT=$(PLACED_ODB) $(openroad_run) $(FLOW_DIR)/detail_place.tcl | tee $(LOGS)/detail_place.log
	INPUT=$(PLACED_ODB) $(openroad_run) $(FLOW_DIR)/report_place.tcl | tee $(BUILD)/reports/place_timing.txt
	INPUT=$(PLACED_ODB) PLAN=$(BUILD)/floorplan/plan.json \
	    $(python_run) $(FLOW_DIR)/report_channels.py | tee $(BUILD)/reports/channels.txt
	touch $@

# CHECKS
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

check-floorplan: place
	$(python_run) scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.mk --netlist $(SCAN_ODB) \
	    --placed $(PLACED_ODB) --limits signoff/koror_tsm.limits.toml --floorplan $(FLOORPLAN)

# The floorplan check must reject a placed design whose macro 2 is mirrored like row 1.
check-floorplan-fault: place
	@mkdir -p $(BUILD)/fault
	printf '%s\n' 'read_db $(PLACED_ODB)' \
	    'foreach inst [[ord::get_db_block] getInsts] {' \
	    '    if {[string match {g_slice?\[2?\]*} [$$inst getName]] && [[$$inst getMaster] isBlock]} { $$inst setPlacementStatus PLACED; $$inst setOrient MX; $$inst setPlacementStatus FIRM }' \
	    '}' 'write_db $(BUILD)/fault/mirrored_macro.odb' > $(BUILD)/fault/mirror_macro.tcl
	$(OPENROAD) -exit -no_init $(BUILD)/fault/mirror_macro.tcl > $(BUILD)/fault/mirror_macro.log
	! $(python_run) scripts/check_floorplan.py --settings $(FLOW_DIR)/settings.mk --netlist $(SCAN_ODB) \
	    --placed $(BUILD)/fault/mirrored_macro.odb --limits signoff/koror_tsm.limits.toml --floorplan $(FLOORPLAN) \
	    > $(BUILD)/fault/check_floorplan.log 2>&1
	grep "^FAIL macro 2 " $(BUILD)/fault/check_floorplan.log

# PICTURE
# The placement picture of the README, a generated file that is committed.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

picture: place
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/layout_picture.py --odb $(PLACED_ODB) --output runs/pictures/placed.png

# The routed picture reads the final database as it stands and never starts the flow.
layout-units-picture:
	test -s $(FINAL_ODB)
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/layout_picture.py --odb $(FINAL_ODB) --units --routing --height 900 \
	    --output runs/pictures/layout_units.png

# CONTINUOUS INTEGRATION
# Each target is one step of .ci/run, which counts them.
CI_OUT = build/signoff/ci

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function -j 8

ci-flow: early check-floorplan check-floorplan-fault

ci-checks: place
	$(MAKE) four-state-rtl four-state-fault regs-equiv regs-equiv-fault
	$(MAKE) four-state-netlist scan-shift scan-shift-fault CHECK_NETLIST=$(PLACED_ODB)

clean-flow:
	rm -rf $(BUILD)/stamps

# BACK END
include flow/backend.mk
include flow/views.mk

# REVISION B
# Revision B is revision A's tracked sources with eco/revb.patch applied, in a copy under
# build/revb/src. The copy is made again when the patch or a source changes, and a patch that
# does not apply exactly stops the build.
REVB_SOURCE = build/revb/src
REVB_DESIGN = designs/koror_tsm_revb.json
REVB_PARTS = rtl model tb tests
REVB_INPUTS := $(shell git ls-files $(REVB_PARTS))

.PHONY: revb-source revb-synth revb-function revb-patch check-revb check-revb-fault

revb-source: $(REVB_SOURCE)/.patched

$(REVB_SOURCE)/.patched: eco/revb.patch $(REVB_INPUTS)
	rm -rf $(REVB_SOURCE)
	mkdir -p $(REVB_SOURCE)
	git ls-files -z $(REVB_PARTS) | xargs -0 cp --parents -t $(REVB_SOURCE)
	patch -d $(REVB_SOURCE) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch --quiet < eco/revb.patch
	touch $@

revb-synth: revb-source
	$(MAKE) synth scan DESIGN=$(REVB_DESIGN) BUILD=build/revb/flow
	grep "^scan netlist" build/revb/flow/logs/scan.log

revb-function: revb-source
	signoff run signoff/koror_tsm_revb.toml --only design,bench,coverage,mutants --out build/signoff/revb -j 4

# After an edit of the copy, the patch is written again from it against revision A's files.
revb-patch:
	rm -f build/revb/index
	GIT_INDEX_FILE=$(CURDIR)/build/revb/index git read-tree HEAD
	GIT_INDEX_FILE=$(CURDIR)/build/revb/index git --work-tree=$(REVB_SOURCE) add -A $(REVB_PARTS)
	GIT_INDEX_FILE=$(CURDIR)/build/revb/index git --work-tree=$(REVB_SOURCE) diff --cached HEAD -- $(REVB_PARTS) > eco/revb.patch

# FROZEN OUTLINE
# Revision B's layout must keep revision A's outline, macro places and pins, and its cells
# must fit in 48% of revision A's free area. Both databases may be set, and the check also
# runs on placed or floorplan databases.
REVA_ODB ?= build/flow/final/koror_tsm.odb
REVB_ODB ?= build/revb/flow/final/koror_tsm.odb
REVB_NETLIST ?= build/revb/flow/scan/koror_tsm.odb
REVB_UTILIZATION = 0.48
check_revb_run = $(python_run) scripts/check_revb_frozen.py --netlist $(REVB_NETLIST) --utilization $(REVB_UTILIZATION)

check-revb:
	$(check_revb_run) --frozen $(REVA_ODB) --revision $(REVB_ODB)

# The check must pass on revision A against a copy of itself, and reject the copy once macro 2
# is moved one site to the east.
check-revb-fault:
	@mkdir -p build/revb/fault
	printf '%s\n' 'read_db $(REVA_ODB)' \
	    'foreach inst [[ord::get_db_block] getInsts] {' \
	    '    if {[string match {g_slice?\[2?\]*} [$$inst getName]] && [[$$inst getMaster] isBlock]} {' \
	    '        set origin [$$inst getLocation]' \
	    '        $$inst setPlacementStatus PLACED' \
	    '        $$inst setLocation [expr {[lindex $$origin 0] + 460}] [lindex $$origin 1]' \
	    '        $$inst setPlacementStatus FIRM' \
	    '    }' \
	    '}' 'write_db build/revb/fault/moved_macro.odb' > build/revb/fault/move_macro.tcl
	$(OPENROAD) -exit -no_init build/revb/fault/move_macro.tcl > build/revb/fault/move_macro.log
	$(check_revb_run) --frozen $(REVA_ODB) --revision $(REVA_ODB) > build/revb/fault/unchanged.log 2>&1
	! $(check_revb_run) --frozen $(REVA_ODB) --revision build/revb/fault/moved_macro.odb > build/revb/fault/check.log 2>&1
	grep -F 'FAIL macro g_slice\[2\]' build/revb/fault/check.log

# REVISION B LAYOUT
# Revision B's layout runs the flow's own stages under build/revb/flow, and its floorplan and
# pin stages take the outline, rows, macro places and pins from REVA_ODB. For example,
# make revb-global runs revision B through global placement. The padding that stands in for
# revision B's growth on revision A's netlist stays off, since revision B's own cells are placed.
REVB_BUILD = build/revb/flow
REVB_STAGES = revb-floorplan revb-global revb-place revb-clock-repair revb-global-route revb-antennas revb-route-repair \
    revb-route revb-eco revb-final
# Revision B's growth in region 1 does not fit in C3 at revision A's density and spills
# across row 3 into C2 (run record B4). With the front end's seven mends it spilled again at
# 0.80: region 1's estimator 0 lay 30% in row 3's west strip and the study route overflowed
# 1,727 gcells, 217 of them over the macros on met2; at 0.84 the estimator lies 94% in C3
# and the study route overflows 1,029 gcells, 7 over the macros (run record 23).
REVB_PLACE_DENSITY = 0.84
# Revision B's data path is reset by data_reset_n, the data reset register (the core reset
# gated by a format change, one cycle ahead).
REVB_FANOUT_TREE_NETS = core_reset_n data_reset_n axi_reset_n
# Revision B's router and ECO rounds run beside revision A's (ROUTE_THREADS in flow/backend.mk).
REVB_ROUTE_THREADS = 7
# Revision B's detailed route stops after pass 6. Run B14 took 3 hours 36 minutes to pass 11
# (3,900 markers), from pass 11 on over 40 minutes a pass with one thread working alone, and
# would not have reached pass 16 within a working session; revision B's sign-off run has to
# exist for its outline, pins and the classes that do not depend on a clean route, and its
# route's markers are listed. Run B15 stopped after pass 3 (21,260 markers, run record 22);
# run B13's pass 5 had left 9,721, about 80 minutes into its route.
REVB_ROUTE_ITERATIONS = 6
revb_flow = $(MAKE) DESIGN=$(REVB_DESIGN) BUILD=$(REVB_BUILD) FLOORPLAN_FROM=$(REVA_ODB) STUDY_AREA=reva \
    PLACE_DENSITY=$(REVB_PLACE_DENSITY) FANOUT_TREE_NETS="$(REVB_FANOUT_TREE_NETS)" ROUTE_THREADS=$(REVB_ROUTE_THREADS) \
    DETAIL_ROUTE_ITERATIONS=$(REVB_ROUTE_ITERATIONS)

ifeq ($(DESIGN) $(STUDY_AREA),$(REVB_DESIGN) revb)
$(error STUDY_AREA=revb pads revision A's netlist for studies, and revision B's own netlist is placed without it)
endif

.PHONY: $(REVB_STAGES)

$(REVB_STAGES): revb-%: revb-source $(REVA_ODB)
	@mkdir -p $(REVB_BUILD)
	INPUT=$(REVA_ODB) OUTPUT=$(REVB_BUILD)/frozen_digest.txt $(python_run) $(FLOW_DIR)/frozen_digest.py
	$(revb_flow) $*

# REVISION B SIGN-OFF
# The whole sign-off run of revision B with its own configuration, which holds its pins, pin
# order and outline to revision A's final database; the check of its macro places, pin list
# and utilization against the same database and that check's fault; and the project's own
# checks on revision B's final netlist, in folders of its own. make signoff runs all of it
# after revision A's.
REVB_SIGNOFF_CONFIG = signoff/koror_tsm_revb.toml
REVB_SIGNOFF_OUT = build/signoff/koror_tsm_revb
.PHONY: revb-signoff revb-signoff-command revb-own-checks

revb-signoff: revb-final
	$(MAKE) -k revb-signoff-command check-revb check-revb-fault revb-own-checks

revb-signoff-command: revb-final
	@mkdir -p $(REVB_BUILD)/reports
	signoff run $(REVB_SIGNOFF_CONFIG) -D frozen_start=$(REVA_ODB) --out $(REVB_SIGNOFF_OUT) -j $(SIGNOFF_JOBS) \
	    $(SIGNOFF_RECORD) | tee $(REVB_BUILD)/reports/signoff.txt

revb-own-checks: revb-final
	$(revb_flow) -k four-state-netlist scan-shift CHECK_NETLIST=$(REVB_ODB) CHECKS_DIR=build/revb/checks
	$(revb_flow) -k four-state-rtl CHECKS_DIR=build/revb/checks
	$(revb_flow) clock-report-final

# Revision A's own flow makes its final database when that is the one named.
ifeq ($(REVA_ODB),$(FINAL_ODB))
$(REVA_ODB): $(STAMPS)/finish.$(finish_key)
endif

# FLOORPLAN STUDY
# The placed database, without a clock tree, through a global route with the route
# stage's layer adjustments and fewer congestion iterations, and the figures that judge a
# floorplan: overflow, nets and tracks past every macro row and column, track use and
# density by region, placed timing and the congestion picture.
STUDY_CONGESTION_ITERATIONS = 10
study_key := $(call key,$(detail_key),$(FLOW_DIR)/study_route.tcl $(FLOW_DIR)/report_study.py $(FLOW_DIR)/report_units.py \
    $(FLOW_DIR)/picture.py,\
    $(call settings_of,THREADS ROUTE_LAYER_ADJUSTMENTS STUDY_CONGESTION_ITERATIONS MIN_ROUTING_LAYER MAX_ROUTING_LAYER))

.PHONY: study
study: $(STAMPS)/study.$(study_key)

$(STAMPS)/study.$(study_key): $(STAMPS)/detail.$(detail_key)
	@mkdir -p $(BUILD)/reports $(BUILD)/pictures
	rm -f $(STAMPS)/study.*
	INPUT=$(PLACED_ODB) REPORTS=$(BUILD)/reports ROUTE_CONGESTION_ITERATIONS=$(STUDY_CONGESTION_ITERATIONS) \
	    $(openroad_run) $(FLOW_DIR)/study_route.tcl | tee $(LOGS)/study_route.log
	$(PYTHON) $(FLOW_DIR)/report_study.py --plan $(BUILD)/floorplan/plan.json --route-log $(LOGS)/study_route.log \
	    --map $(BUILD)/reports/study_map.tsv --layers $(BUILD)/reports/study_layers.tsv \
	    --guides $(BUILD)/reports/study.guide --timing $(BUILD)/reports/place_timing.txt \
	    --channels $(BUILD)/reports/channels.txt > $(BUILD)/reports/study.txt
	INPUT=$(PLACED_ODB) PLAN=$(BUILD)/floorplan/plan.json $(python_run) $(FLOW_DIR)/report_units.py \
	    > $(BUILD)/reports/units.txt
	$(PYTHON) $(FLOW_DIR)/picture.py congestion --map $(BUILD)/reports/study_map.tsv --plan $(BUILD)/floorplan/plan.json \
	    --out $(BUILD)/pictures/congestion_study.png
	cat $(BUILD)/reports/study.txt
	touch $@
