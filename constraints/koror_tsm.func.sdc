# CLOCKS
# s_axi_aclk is clk divided by two upstream with coincident rising edges, so paths between
# the two are timed as ordinary synchronous paths.
create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name s_axi_aclk -period 24.0 [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its delays carry a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 [get_ports {clk s_axi_aclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [all_inputs -no_clocks]
set_load 0.015 [all_outputs]
set_load 0.030 [get_ports {ch_restore_state[*] ch_restore_valid[*]}]

# The kit's SRAM view asks 0.04 ns on its address and mask pins, which no cell meets.
# Those pins are held to this limit instead.
set_max_transition 1.5 [current_design]

# TEST CONTROLS
# Function mode: scan shift off and the reset synchronizers in use.
set_case_analysis 0 [get_ports test_mode]
# Function mode: every scan flop takes its functional input and every clock gate its enable.
set_case_analysis 0 [get_ports scan_en]
# Function mode: the scan inputs have no use and are held low.
set_case_analysis 0 [get_ports {scan_in[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival s_axi_aclk]

# Read channels, west
set channel_inputs [get_ports {ch_byte[*] ch_byte_valid[*] ch_resync[*] ch_dropout[*] ch_state[*]}]
set channel_outputs [get_ports {ch_restore_state[*] ch_restore_valid[*]}]
set_input_delay {*}$clk_outside -max 5.4 $channel_inputs
set_input_delay {*}$clk_outside -min 0.0 $channel_inputs
set_output_delay {*}$clk_outside -max 6.0 $channel_outputs
set_output_delay {*}$clk_outside -min 0.0 $channel_outputs

# Data-set sync, north
set_input_delay {*}$clk_outside -max 5.4 [get_ports ds_sync]
set_input_delay {*}$clk_outside -min 0.0 [get_ports ds_sync]

# Merged stream, east
set stream_outputs [get_ports {m_data[*] m_erasure[*] m_valid}]
set_input_delay {*}$clk_outside -max 4.2 [get_ports m_ready]
set_input_delay {*}$clk_outside -min 0.0 [get_ports m_ready]
set_output_delay {*}$clk_outside -max 4.2 $stream_outputs
set_output_delay {*}$clk_outside -min 0.0 $stream_outputs

# AXI4-Lite, north
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready
    s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid irq}]
set_input_delay {*}$axi_outside -max 9.6 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 9.6 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# RESETS
# rst_n and s_axi_aresetn are asynchronous at the pins and enter only the first stage of
# their two-flop synchronizers. The bound keeps that wire short. A late sample is absorbed
# by the second stage, so hold is not checked.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}]
set_false_path -hold -from [get_ports {rst_n s_axi_aresetn}]
