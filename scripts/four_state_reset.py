import argparse
import json
import os
import re
import sys

from simulation import CheckError, ICARUS_DEFINES, kit_models, require_file, run, strip_physical, verilog_of

parser = argparse.ArgumentParser()
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--design", help="design description, whose RTL files are simulated")
source.add_argument("--netlist", help="gate-level netlist (.v, or .odb written out first)")
parser.add_argument("--root", default=".", help="folder that the design's file paths start from")
parser.add_argument("--sram-model", required=True)
parser.add_argument("--harness", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=900)
arguments = parser.parse_args()

TOP = "four_state_tb"


def sources():
    if arguments.netlist is not None:
        require_file(arguments.netlist, "netlist")
        netlist = verilog_of(arguments.netlist, arguments.work, arguments.timeout)
        simulated = os.path.join(arguments.work, "netlist.v")
        removed = strip_physical(netlist, simulated, kit_models()["cells"])
        print(f"netlist {arguments.netlist}: {removed} port-less physical cells left out")
        return [simulated], []
    require_file(arguments.design, "design")
    design = json.load(open(arguments.design))
    files = [os.path.join(arguments.root, path) for path in design.get("files") or []]
    if not files:
        raise CheckError(f"{arguments.design} lists no files")
    for path in files:
        require_file(path, "RTL file")
    options = [f"-I{os.path.join(arguments.root, path)}" for path in design.get("inc") or []]
    options += [f"-D{define}" for define in design.get("defines") or []]
    print(f"RTL of {arguments.design}: {len(files)} files")
    return files, options


# OUTPUT
# Every line of the harness is read, and a line that fits no pattern fails the check.
def judge(log_path):
    failures = []
    start = None
    result = None
    firsts = []
    for line in open(log_path, errors="replace").read().splitlines():
        if not line.strip():
            continue
        if line.startswith("FOUR_STATE START "):
            start = line
        elif line.startswith("FOUR_STATE FIRST "):
            firsts.append(line[len("FOUR_STATE FIRST "):])
        elif line.startswith("FOUR_STATE UNKNOWN "):
            failures.append(line[len("FOUR_STATE UNKNOWN "):])
        elif line.startswith("FOUR_STATE RESULT "):
            found = re.fullmatch(r"FOUR_STATE RESULT core_from_edge=(\d+) axi_from_edge=(\d+) "
                                 r"samples=(\d+) idle_cycles=(\d+) unknown=(\d+)", line)
            if not found:
                failures.append(f"unparsed result line: {line}")
                continue
            result = [int(value) for value in found.groups()]
        else:
            failures.append(f"unparsed line: {line}")

    # The unknown start proves that the simulation is four-state and that nothing was set
    # before the resets.
    if start is None:
        failures.append("the harness printed no start line")
    elif not re.search(r"=[01]*[xz]", start):
        failures.append(f"no control output was unknown before the first edge: {start}")
    if result is None:
        failures.append("the harness printed no result line, so the simulation did not finish")
    else:
        core_from, axi_from, samples, idle_cycles, unknown = result
        if samples < idle_cycles:
            failures.append(f"only {samples} of {idle_cycles} cycles were sampled")
        if unknown:
            failures.append(f"{unknown} samples of control outputs were unknown")
    return failures, firsts, start, result


def main():
    os.makedirs(arguments.work, exist_ok=True)
    require_file(arguments.harness, "harness")
    require_file(arguments.sram_model, "SRAM model")
    models = kit_models()
    files, options = sources()

    binary = os.path.join(arguments.work, f"{TOP}.vvp")
    compile_log = os.path.join(arguments.work, "compile.log")
    command = ["iverilog", "-g2012", "-o", binary, "-s", TOP] + ICARUS_DEFINES + options
    command += [arguments.harness, arguments.sram_model, models["primitives"], models["cells"]] + files
    compile_seconds = run(command, compile_log, arguments.timeout)

    run_log = os.path.join(arguments.work, "run.log")
    run_seconds = run(["vvp", "-n", binary], run_log, arguments.timeout)

    failures, firsts, start, result = judge(run_log)
    print(start)
    for line in firsts:
        print("after reset: " + line)
    if result:
        print(f"core outputs checked from clk edge {result[0]}, AXI outputs from clk edge {result[1]}, "
              f"{result[2]} samples, {result[4]} unknown")
    print(f"compile {compile_seconds:.1f} s, simulation {run_seconds:.1f} s, log {run_log}")
    for failure in failures:
        print("FAIL " + failure)
    print("four_state_reset: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


try:
    sys.exit(main())
except CheckError as error:
    print(f"FAIL {error}")
    print("four_state_reset: FAIL")
    sys.exit(1)
