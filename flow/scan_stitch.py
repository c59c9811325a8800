import os
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.environ["FLOW_DIR"])
import settings

tech_view = Tech()
design = Design(tech_view)
design.readDb(settings.text("INPUT"))
block = design.getBlock()
db = design.getTech().getDB()
chains = int(settings.number("SCAN_CHAINS"))
axi_chain = int(settings.number("SCAN_CHAIN_AXI"))


def port_net(name):
    term = block.findBTerm(name)
    if term is None:
        raise SystemExit(f"port {name} is missing")
    net = term.getNet()
    if net is None:
        net = odb.dbNet_create(block, name)
        term.connect(net)
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_scan_flop(master):
    names = {mterm.getName() for mterm in master.getMTerms()}
    return {"SCD", "SCE", "CLK", "Q"} <= names


# CLOCK DOMAINS
# Each flop's clock is followed back through clock gates and buffers to its port.
def clock_port(net):
    for _ in range(64):
        terms = list(net.getBTerms())
        if terms:
            return terms[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        inputs = [iterm for iterm in inst.getITerms()
                  if iterm.isInputSignal() and iterm.getNet() is not None
                  and iterm.getMTerm().getName() in ("CLK", "A")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


flops = []
for inst in block.getInsts():
    if not is_scan_flop(inst.getMaster()):
        continue
    if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdlclkp"):
        continue
    flops.append(inst)

domains = {"clk": [], "s_axi_aclk": []}
for inst in flops:
    port = clock_port(inst.findITerm("CLK").getNet())
    if port not in domains:
        raise SystemExit(f"{inst.getName()} is clocked from {port}, not from clk or s_axi_aclk")
    domains[port].append(inst)

# SYNCHRONIZERS
# The stages of a reset synchronizer follow one another in their chain, so that the scan
# path out of each stage goes to the next stage and a chain never ends on a first stage.
def flop_sinks(inst):
    return [iterm.getInst() for iterm in inst.findITerm("Q").getNet().getITerms()
            if iterm.getMTerm().getName() == "D" and is_scan_flop(iterm.getInst().getMaster())]


reset_nets = {port_net(name).getName() for name in ("rst_n", "s_axi_aresetn")}
stages = {}
for inst in flops:
    data = inst.findITerm("D").getNet()
    if data is None or data.getName() not in reset_nets:
        continue
    group = [inst]
    while len(flop_sinks(group[-1])) == 1 and len(group) < 8:
        group.append(flop_sinks(group[-1])[0])
    if len(group) < 2:
        raise SystemExit(f"synchronizer stage {inst.getName()} feeds no single flop")
    stages[inst.getName()] = group
later_stages = {inst.getName() for group in stages.values() for inst in group[1:]}
if len(stages) != 2:
    raise SystemExit(f"expected two reset synchronizers, found {len(stages)}")


# ORDER BY CLOCK BRANCH AND PLACEMENT
# A shift path between two branches of the tree sees their skew, and at the fast corner
# most such paths needed a hold buffer. So the flops of each gated clock net are kept
# together, and the ungated flops are grouped in square tiles that the tree's sink clusters
# roughly follow. Groups are taken in horizontal bands from south to north, west to east
# and back again, each group in the same sweep, and the path is cut into chains of equal
# length.
def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def sweep(items, bands, position):
    ys = [position(item)[1] for item in items]
    low, high = min(ys), max(ys) + 1
    height = (high - low) / bands
    def rank(item):
        x, y = position(item)
        band = min(int((y - low) / height), bands - 1)
        return band, x if band % 2 == 0 else -x
    return sorted(items, key=rank)


def branches(insts, port):
    tile = int(settings.number("SCAN_TILE") * block.getDbUnitsPerMicron())
    groups = {}
    for inst in insts:
        if inst.getName() in later_stages:
            continue
        net = inst.findITerm("CLK").getNet()
        if net.getName() == port:
            x, y = centre(inst)
            key = ("tile", x // tile, y // tile)
        else:
            key = ("net", net.getName())
        groups.setdefault(key, []).append(inst)
    units = []
    for members in groups.values():
        height = max(centre(inst)[1] for inst in members) - min(centre(inst)[1] for inst in members)
        bands = max(1, round(height / tile * 4))
        ordered = sweep(members, bands, centre)
        units.append([stages.get(inst.getName(), [inst]) for inst in ordered])
    return units


def order(insts, port, bands):
    def position(unit):
        xs, ys = zip(*(centre(atom[0]) for atom in unit))
        return sum(xs) // len(xs), sum(ys) // len(ys)
    return sweep(branches(insts, port), bands, position)


def cut(units, count):
    atoms = [atom for unit in units for atom in unit]
    total = sum(len(atom) for atom in atoms)
    result = [[] for _ in range(count)]
    done = 0
    for atom in atoms:
        result[min(done * count // total, count - 1)].extend(atom)
        done += len(atom)
    return result


core_chains = cut(order(domains["clk"], "clk", 2 * (chains - 1)), chains - 1)
axi_chains = cut(order(domains["s_axi_aclk"], "s_axi_aclk", 4), 1)
ordered = core_chains[:axi_chain] + axi_chains + core_chains[axi_chain:]

# STITCH
scan_enable = port_net("scan_en")
test_mode = port_net("test_mode")
gate_master = db.findMaster(settings.text("SCAN_GATE_CELL"))
report = []
for chain, insts in enumerate(ordered):
    if not insts:
        raise SystemExit(f"chain {chain} is empty")
    previous = port_net(f"scan_in[{chain}]")
    for inst in insts:
        for pin, net in (("SCE", scan_enable), ("SCD", previous)):
            iterm = inst.findITerm(pin)
            if iterm.getNet() is not None:
                iterm.disconnect()
            iterm.connect(net)
        previous = inst.findITerm("Q").getNet()

    # The chain end reaches its port through an AND with test_mode, which holds the
    # port low in function mode.
    out_term = block.findBTerm(f"scan_out[{chain}]")
    old = out_term.getNet()
    if old is not None:
        out_term.disconnect()
        if not list(old.getBTerms()) and all(iterm.isOutputSignal() for iterm in old.getITerms()):
            for iterm in list(old.getITerms()):
                tie = iterm.getInst()
                iterm.disconnect()
                if all(other.getNet() is None or other.getSigType() in ("POWER", "GROUND")
                       for other in tie.getITerms()):
                    odb.dbInst_destroy(tie)
            odb.dbNet_destroy(old)
    out_net = block.findNet(f"scan_out[{chain}]")
    if out_net is None:
        out_net = odb.dbNet_create(block, f"scan_out[{chain}]")
    out_term.connect(out_net)
    gate = odb.dbInst_create(block, gate_master, f"scan_out_gate_{chain}")
    gate.findITerm("A").connect(previous)
    gate.findITerm("B").connect(test_mode)
    gate.findITerm("X").connect(out_net)
    pin_box = out_term.getBBox()
    row_bottom = block.getCoreArea().yMin()
    gate.setLocation(pin_box.xMin(), row_bottom)
    gate.setPlacementStatus("PLACED")
    report.append(f"chain {chain:2d}: {len(insts):5d} flops, {'s_axi_aclk' if chain == axi_chain else 'clk'}, "
                  f"{insts[0].getName()} to {insts[-1].getName()}")

design.writeDb(settings.text("OUTPUT"))
with open(settings.text("CHAINS"), "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
print(f"stitched {len(flops)} flops into {len(ordered)} chains")
