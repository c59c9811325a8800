import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--pin-layers", nargs="+", required=True)
parser.add_argument("--obstruction-layers", nargs="+", required=True)
parser.add_argument("--supply-layer", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--ground", required=True)
arguments = parser.parse_args()

lines = Path(arguments.input).read_text().splitlines()
failures = []

# MACRO, PINS AND OBSTRUCTIONS
width = height = None
pins = {}
obstruction_start = obstruction_end = None
obstructions = {}
pin = layer = None
section = None
for number, line in enumerate(lines):
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE":
        width, height = float(words[1]), float(words[3])
    elif words[0] == "PIN" and section is None:
        pin = words[1]
        pins[pin] = {"use": None, "shapes": []}
        section = "pin"
    elif section == "pin" and words[0] == "USE":
        pins[pin]["use"] = words[1]
    elif section == "pin" and words[:2] == ["END", pin]:
        section = None
    elif words[0] == "OBS" and section is None:
        obstruction_start = number
        section = "obstruction"
    elif section == "obstruction" and words == ["END"]:
        obstruction_end = number
        section = None
    elif words[0] == "LAYER" and section is not None:
        layer = words[1]
    elif words[0] == "RECT" and section is not None:
        box = tuple(float(value) for value in words[1:5])
        if section == "pin":
            pins[pin]["shapes"].append((layer, box))
        else:
            obstructions.setdefault(layer, []).append(box)
    elif section is not None and words[0] not in ("DIRECTION", "PORT", "END", "SHAPE"):
        failures.append(f"line {number + 1} not understood: {line.strip()}")

if width is None or obstruction_start is None or obstruction_end is None:
    raise SystemExit(f"{arguments.input}: no SIZE or no complete OBS section")

# SIGNAL PINS ON THEIR EDGE LAYERS
supplies = {arguments.power: "POWER", arguments.ground: "GROUND"}
for name, record in pins.items():
    if name in supplies:
        continue
    if record["use"] in ("POWER", "GROUND"):
        failures.append(f"supply pin {name} is not {' or '.join(supplies)}")
    layers = {shape[0] for shape in record["shapes"]}
    if not layers or not layers <= set(arguments.pin_layers):
        failures.append(f"pin {name} on {sorted(layers)}, not on {' or '.join(arguments.pin_layers)}")

# OBSTRUCTIONS OVER THE WHOLE BLOCK
whole = (0.0, 0.0, width, height)
for name in arguments.obstruction_layers:
    if whole not in obstructions.get(name, []):
        failures.append(f"no obstruction over the whole block on {name}")

# SUPPLY STRAPS
# Each supply must reach both the west and the east edge on the supply layer, since the chip
# grid continues the straps from there.
straps = []
for name, use in supplies.items():
    record = pins.get(name)
    if record is None or record["use"] != use:
        failures.append(f"no {use} pin {name}")
        continue
    across = [box for layer, box in record["shapes"] if layer == arguments.supply_layer
              and box[0] <= 0 and box[2] >= width]
    if not across:
        failures.append(f"{name} has no strap across the block on {arguments.supply_layer}")
    for layer, box in record["shapes"]:
        if layer != arguments.supply_layer:
            failures.append(f"{name} has a shape on {layer}")
        elif not any(strap[1] <= box[1] and box[3] <= strap[3] for strap in across):
            failures.append(f"{name} shape {box} lies outside its straps")
    straps += across
    print(f"{name}: {len(across)} straps across the block on {arguments.supply_layer}")

if failures:
    for failure in failures:
        print("FAIL " + failure)
    raise SystemExit(f"{arguments.input}: {len(failures)} problems")

# SUPPLY LAYER BETWEEN THE STRAPS
# The supply layer holds metal fill between the straps, so the bands between them stay
# obstructed while the straps themselves are left open as the supply pins.
bands = []
bottom = 0.0
for strap in sorted(straps, key=lambda box: box[1]):
    if strap[1] > bottom:
        bands.append((0.0, bottom, width, strap[1]))
    bottom = max(bottom, strap[3])
if bottom < height:
    bands.append((0.0, bottom, width, height))

kept = []
skip = False
for line in lines[obstruction_start + 1:obstruction_end]:
    words = line.split()
    if words and words[0] == "LAYER":
        skip = words[1] == arguments.supply_layer
    if not skip:
        kept.append(line)
indent = re.match(r"\s*", lines[obstruction_start + 1]).group(0)
kept.append(f"{indent}LAYER {arguments.supply_layer} ;")
for band in bands:
    kept.append(f"{indent} RECT  {band[0]:g} {band[1]:g} {band[2]:g} {band[3]:g} ;")

output = lines[:obstruction_start + 1] + kept + lines[obstruction_end:]
Path(arguments.output).write_text("\n".join(output) + "\n")
print(f"{len(pins)} pins, {len(bands)} obstruction bands on {arguments.supply_layer}")
