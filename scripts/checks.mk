PYTHON ?= python3
DESIGN ?= designs/koror_tsm.json
SCAN_CHAINS ?= 16
SCAN_CHAIN_AXI ?= 15

CHECKS_DIR ?= build/checks
SRAM_MODEL ?= tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Netlists under check, .v or .odb. Both checks run on the final netlist at sign-off.
CHECK_NETLIST ?=
FOUR_STATE_NETLIST ?= $(CHECK_NETLIST)
SCAN_NETLIST ?= $(CHECK_NETLIST)

four_state_run = $(PYTHON) scripts/four_state_reset.py --sram-model $(SRAM_MODEL) --harness scripts/four_state_tb.sv
scan_shift_run = $(PYTHON) scripts/scan_shift.py --sram-model $(SRAM_MODEL) --harness scripts/scan_shift_tb.sv \
    --chains $(SCAN_CHAINS) --axi-chains $(SCAN_CHAIN_AXI)

.PHONY: four-state four-state-rtl four-state-netlist four-state-fault scan-shift scan-shift-fault

# FOUR-STATE RESET
four-state: four-state-rtl four-state-netlist

four-state-rtl:
	@mkdir -p $(CHECKS_DIR)/four_state/rtl
	$(four_state_run) --design $(DESIGN) --work $(CHECKS_DIR)/four_state/rtl

four-state-netlist:
	@mkdir -p $(CHECKS_DIR)/four_state/netlist
	$(four_state_run) --netlist "$(FOUR_STATE_NETLIST)" --work $(CHECKS_DIR)/four_state/netlist

# The check must report s_axi_bvalid unknown once the reset of its register is removed.
four-state-fault:
	rm -rf $(CHECKS_DIR)/four_state/fault
	@mkdir -p $(CHECKS_DIR)/four_state/fault
	cp -r rtl $(CHECKS_DIR)/four_state/fault/rtl
	sed -i '0,/write_response_valid <= 1.b0;/{//d}' $(CHECKS_DIR)/four_state/fault/rtl/tsm_axil_regs.sv
	! cmp -s rtl/tsm_axil_regs.sv $(CHECKS_DIR)/four_state/fault/rtl/tsm_axil_regs.sv
	! $(four_state_run) --design $(DESIGN) --root $(CHECKS_DIR)/four_state/fault \
	    --work $(CHECKS_DIR)/four_state/fault/run > $(CHECKS_DIR)/four_state/fault/check.log 2>&1
	cat $(CHECKS_DIR)/four_state/fault/check.log
	grep -q "^FAIL s_axi_bvalid = x" $(CHECKS_DIR)/four_state/fault/check.log

# SCAN SHIFT
scan-shift:
	@mkdir -p $(CHECKS_DIR)/scan/netlist
	$(scan_shift_run) --netlist "$(SCAN_NETLIST)" --work $(CHECKS_DIR)/scan/netlist

# The check must reject the netlist once the middle flop of chain 5 takes its scan data
# from chain 6.
scan-shift-fault:
	rm -rf $(CHECKS_DIR)/scan/fault
	@mkdir -p $(CHECKS_DIR)/scan/fault
	$(scan_shift_run) --netlist "$(SCAN_NETLIST)" --work $(CHECKS_DIR)/scan/fault \
	    --break-chain 5 --output $(CHECKS_DIR)/scan/fault/broken_chain.v
	! $(scan_shift_run) --netlist $(CHECKS_DIR)/scan/fault/broken_chain.v --work $(CHECKS_DIR)/scan/fault \
	    > $(CHECKS_DIR)/scan/fault/check.log 2>&1
	cat $(CHECKS_DIR)/scan/fault/check.log
	grep -q "^FAIL chain 5 starts at port scan_in\[6\]" $(CHECKS_DIR)/scan/fault/check.log
	grep -q "^FAIL scan_out\[5\] does not repeat the pattern" $(CHECKS_DIR)/scan/fault/check.log

# REGISTER BLOCK EQUIVALENCE
# The register block's counters were rewritten after the RTL freeze (run record 13). The
# version of REGS_GOLD_COMMIT is the reference; yosys proves the two sequentially equal on
# every output and register. The internal count_next changed meaning, so it is renamed in
# the copy under check.
REGS_GOLD_COMMIT ?= 2382285
regs_equiv_run = (cd $(1) && yosys -q -l equiv.log $(CURDIR)/scripts/regs_equiv/equiv.ys > /dev/null)

.PHONY: regs-equiv regs-equiv-fault

define regs_equiv_copy
	rm -rf $(1)
	@mkdir -p $(1)
	git show $(REGS_GOLD_COMMIT):rtl/tsm_axil_regs.sv | sed 's/^module tsm_axil_regs/module gold_regs/' > $(1)/gold.sv
	sed 's/^module tsm_axil_regs/module gate_regs/; s/count_next/count_load/g' rtl/tsm_axil_regs.sv > $(1)/gate.sv
	grep -q '^module gold_regs' $(1)/gold.sv
	grep -q '^module gate_regs' $(1)/gate.sv
	cp scripts/regs_equiv/clock_gate_model.sv $(1)/
endef

regs-equiv:
	$(call regs_equiv_copy,$(CHECKS_DIR)/regs_equiv/run)
	$(call regs_equiv_run,$(CHECKS_DIR)/regs_equiv/run)
	grep "Equivalence successfully proven" $(CHECKS_DIR)/regs_equiv/run/equiv.log

# The check must fail once a write with a dropout no longer counts the dropout.
regs-equiv-fault:
	$(call regs_equiv_copy,$(CHECKS_DIR)/regs_equiv/fault)
	sed -i 's/assign step = !counter_write || dropout_event\[t\];/assign step = !counter_write;/' $(CHECKS_DIR)/regs_equiv/fault/gate.sv
	grep -q 'assign step = !counter_write;' $(CHECKS_DIR)/regs_equiv/fault/gate.sv
	! $(call regs_equiv_run,$(CHECKS_DIR)/regs_equiv/fault)
	grep "unproven .equiv cells" $(CHECKS_DIR)/regs_equiv/fault/equiv.log
