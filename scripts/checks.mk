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
