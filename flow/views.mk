# HAND-OFF VIEWS
VIEWS = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views_work

# Sign-off extracts with the OpenRCX rules fitted to Calibre, so the hand-off SPEF uses the
# same rules. The slow corner takes the max rules, the fast one the min rules.
RCX_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
RCX_RULES_VARIANT = calibre
PHYSICAL_CELLS = $(FILL_CELLS) $(TAP_CELL)
SUPPLY_POWER = VDD
SUPPLY_GROUND = VSS
export RCX_RULES RCX_RULES_VARIANT PHYSICAL_CELLS

views_key := $(call key,$(gds_key),$(FLOW_DIR)/views.mk $(FLOW_DIR)/views_abstract.tcl $(FLOW_DIR)/views_lef.py \
    $(FLOW_DIR)/views_extract.tcl $(FLOW_DIR)/views_timing.tcl $(FLOW_DIR)/views_liberty.py $(FLOW_DIR)/views_sdc.tcl \
    $(FLOW_DIR)/views_read.tcl $(FLOW_DIR)/views_models.tcl $(FUNC_SDC) $(SHIFT_SDC),\
    $(call settings_of,CELL_LIB_DIR SLOW_CORNER FAST_CORNER SRAM_NAME RCX_RULES RCX_RULES_VARIANT PHYSICAL_CELLS \
    PIN_LAYER_SIDES PIN_LAYER_ENDS MIN_ROUTING_LAYER MAX_ROUTING_LAYER SUPPLY_LAYER SUPPLY_POWER SUPPLY_GROUND))

routing_layers = $(foreach index,$(shell seq $(subst met,,$(MIN_ROUTING_LAYER)) $(subst met,,$(MAX_ROUTING_LAYER))),met$(index))
sta_run = sta -no_init -exit -threads $(THREADS)
UNDRIVEN_SDC = $(VIEWS_WORK)/$(notdir $(basename $(FUNC_SDC))).undriven.sdc

extract_view = INPUT=$(FINAL_ODB) CORNER=$(1) RULES=$(RCX_RULES).$(1).$(RCX_RULES_VARIANT) \
    OUTPUT=$(VIEWS)/$(DESIGN_TOP).$(1).spef $(openroad_run) $(FLOW_DIR)/views_extract.tcl | tee $(LOGS)/views_extract_$(1).log
timing_view = INPUT=$(FINAL_ODB) CORNER=$(1) SPEF=$(VIEWS)/$(DESIGN_TOP).$(2).spef SDC=$(UNDRIVEN_SDC) \
    LIBRARY=$(DESIGN_TOP)__$(1) OUTPUT=$(VIEWS_WORK)/$(DESIGN_TOP)__$(1).lib \
    $(openroad_run) $(FLOW_DIR)/views_timing.tcl | tee $(LOGS)/views_timing_$(1).log
liberty_view = $(PYTHON) $(FLOW_DIR)/views_liberty.py --input $(VIEWS_WORK)/$(DESIGN_TOP)__$(1).lib \
    --output $(VIEWS)/$(DESIGN_TOP)__$(1).lib --power $(SUPPLY_POWER) --ground $(SUPPLY_GROUND)
sdc_view = INPUT=$(FINAL_ODB) SDC=$(1) SLOW_SPEF=$(VIEWS)/$(DESIGN_TOP).max.spef FAST_SPEF=$(VIEWS)/$(DESIGN_TOP).min.spef \
    OUTPUT=$(VIEWS)/$(DESIGN_TOP).$(2).sdc $(openroad_run) $(FLOW_DIR)/views_sdc.tcl | tee $(LOGS)/views_sdc_$(2).log
read_view = NETLIST=$(VIEWS)/$(DESIGN_TOP).v SPEF=$(VIEWS)/$(DESIGN_TOP).max.spef SDC=$(VIEWS)/$(DESIGN_TOP).$(1).sdc \
    CORNER=$(SLOW_CORNER) $(sta_run) $(FLOW_DIR)/views_read.tcl | tee $(LOGS)/views_read_$(1).log

.PHONY: views revb-views

views: $(STAMPS)/views.$(views_key)

revb-views: revb-source
	$(MAKE) views DESIGN=$(REVB_DESIGN) BUILD=build/revb/flow

$(STAMPS)/views.$(views_key): $(STAMPS)/gds.$(gds_key)
	rm -f $(STAMPS)/views.*
	rm -rf $(VIEWS) $(VIEWS_WORK)
	@mkdir -p $(STAMPS) $(VIEWS) $(VIEWS_WORK) $(LOGS)
	test -s $(FINAL_ODB)
	test -s $(FINAL_GDS)
	cp $(FINAL_GDS) $(VIEWS)/

# ABSTRACT AND NETLISTS
	INPUT=$(FINAL_ODB) LEF=$(VIEWS_WORK)/$(DESIGN_TOP).lef NETLIST=$(VIEWS)/$(DESIGN_TOP).v \
	    POWER_NETLIST=$(VIEWS)/$(DESIGN_TOP).power.v $(openroad_run) $(FLOW_DIR)/views_abstract.tcl \
	    | tee $(LOGS)/views_abstract.log
	$(PYTHON) $(FLOW_DIR)/views_lef.py --input $(VIEWS_WORK)/$(DESIGN_TOP).lef --output $(VIEWS)/$(DESIGN_TOP).lef \
	    --pin-layers $(PIN_LAYER_SIDES) $(PIN_LAYER_ENDS) --obstruction-layers $(routing_layers) \
	    --supply-layer $(SUPPLY_LAYER) --power $(SUPPLY_POWER) --ground $(SUPPLY_GROUND)

# PARASITICS
	$(call extract_view,max)
	$(call extract_view,nom)
	$(call extract_view,min)

# TIMING MODELS
# The clock ports' driving cell would be counted into every arc of the model, so the
# models are written from a copy of the functional SDC without set_driving_cell.
	grep -v '^set_driving_cell ' $(FUNC_SDC) > $(UNDRIVEN_SDC)
	! grep -n 'set_driving_cell' $(UNDRIVEN_SDC)
	$(call timing_view,$(SLOW_CORNER),max)
	$(call timing_view,$(FAST_CORNER),min)
	$(call liberty_view,$(SLOW_CORNER))
	$(call liberty_view,$(FAST_CORNER))

# CONSTRAINTS BY MODE
	$(call sdc_view,$(FUNC_SDC),func)
	$(call sdc_view,$(SHIFT_SDC),shift)

# READ BACK
	TECH_LEF=$(TECH_LEF) LEF=$(VIEWS)/$(DESIGN_TOP).lef SLOW_LIB=$(VIEWS)/$(DESIGN_TOP)__$(SLOW_CORNER).lib \
	    FAST_LIB=$(VIEWS)/$(DESIGN_TOP)__$(FAST_CORNER).lib $(openroad_run) $(FLOW_DIR)/views_models.tcl \
	    | tee $(LOGS)/views_models.log
	$(call read_view,func)
	$(call read_view,shift)
	ls -l $(VIEWS)
	touch $@
