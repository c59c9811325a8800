import os
import re
import shutil
import subprocess
import time


class CheckError(Exception):
    pass


# KIT MODELS
def kit_models():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckError("PDK_ROOT is not set")
    folder = os.path.join(root, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
    paths = {name: os.path.join(folder, file) for name, file in (
        ("primitives", "primitives.v"), ("cells", "sky130_fd_sc_hd.v"), ("ports", "sky130_fd_sc_hd__blackbox.v"))}
    for path in paths.values():
        if not os.path.isfile(path):
            raise CheckError(f"kit model {path} is missing")
    return paths


# The kit's functional models need FUNCTIONAL. UNIT_DELAY delays every flop output by 1 ns and
# leaves logic and clock gates at zero delay, so a clock through buffers and gates never races
# its data.
ICARUS_DEFINES = ["-DFUNCTIONAL", "-DUNIT_DELAY=#1"]


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} {path or '(none given)'} does not exist")


def require_tool(name):
    if shutil.which(name) is None:
        raise CheckError(f"{name} is not on PATH")


def run(command, log_path, timeout):
    require_tool(command[0])
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = open(log_path, errors="replace").read().splitlines()[-10:]
        raise CheckError(f"{command[0]} exited with {result.returncode} after {seconds:.1f} s, see {log_path}:\n  "
                         + "\n  ".join(tail))
    return seconds


# PHYSICAL CELLS
# Taps, fill and decaps have no ports. Icarus takes minutes over 14,000 of them, so they are
# left out of the copy that is simulated.
def portless_cells(cell_models):
    text = open(cell_models).read()
    return set(re.findall(r"^module\s+(\S+)\s*\(\s*\)\s*;", text, re.M))


def strip_physical(netlist, output, cell_models):
    portless = portless_cells(cell_models)
    if not portless:
        raise CheckError(f"no port-less cells found in {cell_models}")
    pattern = re.compile(r"^\s*(\S+)\s+\S+\s*\(\s*\)\s*;\s*$")
    removed = 0
    with open(netlist) as source, open(output, "w") as target:
        for line in source:
            found = pattern.match(line)
            if found and found.group(1) in portless:
                removed += 1
                continue
            target.write(line)
    return removed


# DATABASE TO VERILOG
def verilog_of(netlist, work, timeout):
    if not netlist.endswith(".odb"):
        return netlist
    output = os.path.join(work, os.path.basename(netlist)[:-4] + ".v")
    script = os.path.join(work, "write_verilog.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {netlist}\nwrite_verilog {output}\n")
    run(["openroad", "-exit", "-no_init", "-threads", "4", script], os.path.join(work, "write_verilog.log"), timeout)
    return output
