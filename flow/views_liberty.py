import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--ground", required=True)
arguments = parser.parse_args()

text = Path(arguments.input).read_text()

# AREA STATEMENT
# write_timing_model leaves the semicolon off the cell's area, which stricter readers refuse.
text, count = re.subn(r"^(\s*area : [0-9.]+)\s*$", r"\1;", text, count=1, flags=re.MULTILINE)
if count == 0 and not re.search(r"^\s*area : [0-9.]+;", text, flags=re.MULTILINE):
    raise SystemExit(f"{arguments.input}: no area statement")

# SUPPLY PINS
# The model lists the block's supply ports as plain inputs. They become pg_pin groups with
# a voltage map at the corner's supply.
voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)\s*;", text, flags=re.MULTILINE)
if voltage is None:
    raise SystemExit(f"{arguments.input}: no nom_voltage")
supplies = {arguments.power: ("primary_power", voltage.group(1)), arguments.ground: ("primary_ground", "0.0")}
for name, (kind, volts) in supplies.items():
    pattern = (r'^(\s*)pin\("' + re.escape(name) + r'"\) \{\s*direction : input;\s*'
               r"capacitance : 0\.0+;\s*\}\s*$")
    replacement = (rf'\1pg_pin("{name}") {{\n\1  pg_type : {kind};\n'
                   rf'\1  voltage_name : "{name}";\n\1}}')
    text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != 1:
        raise SystemExit(f"{arguments.input}: supply pin {name} found {count} times")

maps = "".join(f"\\1voltage_map ({name}, {volts});\n" for name, (kind, volts) in supplies.items())
text = re.sub(r"^(\s*)(nom_voltage\s*:.*\n)", r"\1\2" + maps, text, count=1, flags=re.MULTILINE)

Path(arguments.output).write_text(text)
print(f"{arguments.output}: supplies {', '.join(supplies)} at {voltage.group(1)} V as pg_pin")
