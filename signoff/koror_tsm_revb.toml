# The power feed points, at both ends of every met5 strap, come from flow/power_sources.py.
include = ["signoff/koror_tsm.limits.toml", "signoff/koror_tsm.power.toml"]
design = "designs/koror_tsm_revb.json"
related_clocks = [["clk", "s_axi_aclk"]]

# A partial run on earlier databases sets -D database=PATH and -D frozen_start=PATH; sign-off
# takes the final ones.
[vars]
database = "build/revb/flow/final/koror_tsm.odb"
frozen_start = "build/flow/final/koror_tsm.odb"

[files]
synth = "build/revb/flow/synth/koror_tsm.v"
odb = "$database"
gds = "build/revb/flow/final/koror_tsm.gds"

# FROZEN OUTLINE
# Macro places and utilization are held by make check-revb, since revision B's netlist differs.
[frozen]
start = "$frozen_start"
keep = ["pins", "pin_order", "outline"]
reason = "revision B is built in revision A's frozen outline with its pin places"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/koror_tsm.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/koror_tsm.shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's view sets 0.04 ns on the SRAM address and mask pins, which no cell of the kit drives; they are held to the SDC's 1.5 ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after synthesis, and the chains and their scan_out gates are stitched after global placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "each raw reset enters only its own synchronizer of plain flops in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers in scan test, and the tester holds each reset still while the chains shift"

# CONSTANT AND UNREAD PORTS
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp", "s_axi_rdata[16]", "s_axi_rdata[17]", "s_axi_rdata[19]", "s_axi_rdata[21]",
    "s_axi_rdata[23]", "s_axi_rdata[26]", "s_axi_rdata[28]", "s_axi_rdata[29]", "s_axi_rdata[31]"]
reason = "responses are OKAY (0) or SLVERR (2) and a read never fails; bits 31:16 of every register but ID read 0, so the bits where ID holds 0 are constant"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wstrb[2]", "s_axi_wstrb[3]",
    "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]",
    "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
    "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "registers are word aligned, and no writable register has a bit above 15"
