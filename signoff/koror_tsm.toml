# The power feed points, at both ends of every met5 strap, come from flow/power_sources.py.
include = ["signoff/koror_tsm.limits.toml", "signoff/koror_tsm.power.toml"]
design = "designs/koror_tsm.json"
related_clocks = [["clk", "s_axi_aclk"]]

# A partial run on an earlier database sets -D database=PATH; sign-off takes the final one.
[vars]
database = "build/flow/final/koror_tsm.odb"

[files]
synth = "build/flow/synth/koror_tsm.v"
odb = "$database"
gds = "build/flow/final/koror_tsm.gds"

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
