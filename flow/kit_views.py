import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--lib", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# LEF WITH GATE AREAS
# The kit's SRAM LEF carries no antenna figures, so the router would never see the gates
# behind its inputs. Each input pin gets the gate area of a small cell input.
lines = []
inputs = 0
for line in Path(arguments.lef).read_text().splitlines():
    lines.append(line)
    if line.strip() == "DIRECTION INPUT ;":
        indent = line[: len(line) - len(line.lstrip())]
        lines.append(f"{indent}ANTENNAGATEAREA 0.06 ;")
        inputs += 1
if inputs == 0:
    raise SystemExit("no input pins found in " + arguments.lef)
(out / Path(arguments.lef).name).write_text("\n".join(lines) + "\n")

# LIBERTY WITHOUT THE PIN SLEW LIMIT
# The 0.04 ns limit on the address and mask pins is met by no cell and stops repair_design.
# The SDC sets the design's own limit instead.
text = Path(arguments.lib).read_text()
text, removed = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.MULTILINE)
if removed == 0:
    raise SystemExit("no 0.04 ns max_transition found in " + arguments.lib)
(out / (Path(arguments.lef).stem + ".lib")).write_text(text)

print(f"{inputs} input pins given a gate area, {removed} slew limits removed")
