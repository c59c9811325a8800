# Koror-TSM revision A: the specification's limits
kind = "block"
kit = "sky130hd"
cells = 72000                      # ceiling, twice the 36,000-cell estimate

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # grid straps on met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# CLOCKS
[[timing.clock]]
name = "s_axi_aclk"                # core clock divided by two upstream
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "*"                         # scan shift at 20 MHz
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

# PORT BUDGETS
[[timing.port]]
name = ["ch_*"]                    # read channels and state return, west
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["ds_*"]                    # data-set sync, north
modes = ["func"]
input_ns = [0.0, 5.4]

[[timing.port]]
name = ["m_*"]                     # merged stream to the ECC decoder, east
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["s_axi_*", "irq"]          # AXI4-Lite on s_axi_aclk, north
modes = ["func"]
input_ns = [0.0, 9.6]
output_ns = [0.0, 9.6]

[[timing.port]]
name = ["*"]                       # tester side in scan shift
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# DRIVERS AND LOADS
[[timing.port]]
name = ["clk", "s_axi_aclk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["ch_*"]                    # channels spread along the west side
load_ff = 30.0

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15.0

# GOALS
[[goal]]
figure = "bench_merge_words_per_cycle"    # FIGURE merge_words_per_cycle, workload run
min = 1.0

[[goal]]
figure = "bench_max_restore_latency_cycles"   # FIGURE restore_latency_cycles, every run that prints it
max = 4

[[goal]]
figure = "die_area_um2"            # outline fixed at RTL freeze: 1,534.32 x 2,301.48 um at 44%
max = 3531207
