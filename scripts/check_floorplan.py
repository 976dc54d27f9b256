import os
import re
import sys
import tomllib

import odb

# TARGETS
# From the specification, for each level that this script knows.
TARGETS = {
    "gbp_tile": {
        "utilisation_pct": 58.0,
        "growth_pct": (8.0, 24.0),
        "pin_edge": "south",
        "chains": 16,
        "chain_flops": 700,
        "slvt_pct": 35.0,
    },
}

level, database, settings_file = sys.argv[1], sys.argv[2], sys.argv[3]
target = TARGETS[level]
signoff = {}
files = [f"signoff/{level}.toml"]
while files:
    with open(files.pop(), "rb") as handle:
        part = tomllib.load(handle)
    include = part.pop("include", [])
    files += [include] if isinstance(include, str) else include
    for key, value in part.items():
        signoff.setdefault(key, value)
settings = {}
with open(settings_file) as handle:
    for line in handle:
        match = re.match(r"(\w+)\s*:?=\s*(.*)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip()

if not os.path.isfile(database):
    sys.exit(f"check_floorplan: no database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def check(passed, text):
    print(("PASS " if passed else "FAIL ") + text)
    if not passed:
        failures.append(text)


def bounds(box):
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def inside(inner, outer):
    (x0, y0, x1, y1), (u0, v0, u1, v1) = bounds(inner), bounds(outer)
    return x0 >= u0 and y0 >= v0 and x1 <= u1 and y1 <= v1


def overlap(first, second):
    (x0, y0, x1, y1), (u0, v0, u1, v1) = bounds(first), bounds(second)
    return x0 < u1 and u0 < x1 and y0 < v1 and v0 < y1


def routing_level(name):
    return tech.findLayer(name).getRoutingLevel()


# UTILISATION
# The outline is sized from the scan netlist with room for the growth that
# the tree and repair bring. Before routing the utilisation must leave that
# room, and no more than the largest growth allows.
area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() not in ("CORE_SPACER", "BLOCK") and not master.getName().startswith(("FILLER", "DECAP")):
        area += master.getWidth() * master.getHeight()
utilisation = 100.0 * area / (core.dx() * core.dy())
wanted = target["utilisation_pct"]
low, high = target["growth_pct"]
check(float(settings["UTILISATION"]) == wanted,
      f"flow sizes the core for {settings['UTILISATION']}% (target {wanted}%)")
check(low <= float(settings["GROWTH"]) <= high,
      f"flow allows {settings['GROWTH']}% growth (range {low} to {high}%)")
routed = any(net.getWire() is not None for net in block.getNets() if not net.isSpecial())
if routed:
    check(abs(utilisation - wanted) <= 2.0, f"routed utilisation {utilisation:.1f}% (target {wanted} +- 2%)")
else:
    floor = wanted / (1 + high / 100)
    check(floor <= utilisation <= wanted,
          f"placed utilisation {utilisation:.1f}% (between {floor:.1f} and {wanted}%)")

# THRESHOLD FLAVOURS
cells = [inst.getMaster().getName() for inst in block.getInsts()
         if inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP") and not inst.getMaster().isBlock()]
slvt = 100.0 * sum(name.endswith("_SL") for name in cells) / len(cells)
check(slvt <= target["slvt_pct"], f"SLVT {slvt:.1f}% of {len(cells)} cells (at most {target['slvt_pct']}%)")

# KEEP-OUTS
# Every cell lies inside the core, clear of the pin margin, and of every
# macro's halo.
outside = [inst.getName() for inst in block.getInsts()
           if not inst.getMaster().isBlock()
           and not inside(inst.getBBox(), core)]
check(not outside, f"{len(outside)} cells outside the core {outside[:3]}")
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
intruders = 0
for macro in macros:
    halo = macro.getHalo()
    box = macro.getBBox()
    if halo is not None:
        box = odb.Rect(box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                       box.xMax() + halo.xMax(), box.yMax() + halo.yMax())
    for inst in block.getInsts():
        if not inst.getMaster().isBlock() and overlap(box, inst.getBBox()):
            intruders += 1
check(intruders == 0, f"{intruders} cells inside macro halos")

# MACROS
turned = [macro.getName() for macro in macros if macro.getOrient() not in ("R0", "MX", "MY", "R180")]
check(not turned, f"{len(macros)} macros, {len(turned)} turned off their pin axis {turned[:3]}")

# PINS
# Every signal pin lies on the long edge named for the level, on one layer.
long_side = "south" if die.dx() >= die.dy() else "west"
check(long_side == target["pin_edge"] or (long_side == "south" and target["pin_edge"] == "north"),
      f"die {die.dx() / micron:.3f} x {die.dy() / micron:.3f} um, pin edge {target['pin_edge']} is a long edge")
edge_of = {"south": lambda box: box.yMin() == die.yMin(), "north": lambda box: box.yMax() == die.yMax(),
           "west": lambda box: box.xMin() == die.xMin(), "east": lambda box: box.xMax() == die.xMax()}
astray = []
layers = set()
signal_ports = [port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")]
for port in signal_ports:
    for pin in port.getBPins():
        for box in pin.getBoxes():
            layers.add(box.getTechLayer().getName())
            if not edge_of[target["pin_edge"]](box):
                astray.append(port.getName())
check(not astray, f"{len(signal_ports)} signal ports, {len(astray)} off the {target['pin_edge']} edge {astray[:3]}")
check(layers == {settings["PIN_LAYER"]}, f"signal pins on {sorted(layers)} (flow: {settings['PIN_LAYER']})")

# LAYERS
top_layer = signoff["routing"]["top_layer"]
supply_layer = signoff["routing"]["top_supply_layer"]
lowest, highest = settings["ROUTING_LAYERS"].split("-")
check(routing_level(highest) <= routing_level(top_layer),
      f"flow routes {settings['ROUTING_LAYERS']} (top layer {top_layer})")
check(max(routing_level(name) for name in layers) <= routing_level(top_layer),
      f"signal pins at or below {top_layer}")
special = set()
supply_pins = set()
for net in block.getNets():
    if net.isSpecial():
        for wire in net.getSWires():
            for box in wire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None:
                    special.add(layer.getName())
for port in block.getBTerms():
    if port.getSigType() in ("POWER", "GROUND"):
        for pin in port.getBPins():
            for box in pin.getBoxes():
                supply_pins.add(box.getTechLayer().getName())
check(special and max(routing_level(name) for name in special) <= routing_level(supply_layer),
      f"power grid on {sorted(special)} (top supply layer {supply_layer})")
check(supply_pins == {supply_layer}, f"supply pins on {sorted(supply_pins)} (wanted {supply_layer})")
wired = set()
for net in block.getNets():
    wire = net.getWire() if not net.isSpecial() else None
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while (step := decoder.next()) != odb.dbWireDecoder.END_DECODE:
            if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                wired.add(decoder.getLayer().getName())
check(all(routing_level(name) <= routing_level(top_layer) for name in wired),
      f"signal wires on {sorted(wired) or 'no layer yet'} (top layer {top_layer})")


# SCAN CHAINS
# Each chain is traced from its scan_in port through SI and QN, and through
# any buffers that repair put on it, to its scan_out port.
def loads(net):
    return [term for term in net.getITerms() if term.isInputSignal()]


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(100):
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        source = drivers[0].getInst()
        net = source.findITerm("CLK" if source.getMaster().getName().startswith("ICG") else "A").getNet()
    return None


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
other_flops = [inst.getName() for inst in block.getInsts()
               if re.match(r"(DFF|ASYNC|DHL|DLL)", inst.getMaster().getName())]
check(not other_flops, f"{len(scan_flops)} scan flops, {len(other_flops)} flops without scan {other_flops[:3]}")
seen = set()
lengths = []
for index in range(target["chains"]):
    port = block.findBTerm(f"scan_in[{index}]")
    net = port.getNet() if port else None
    chain = []
    clocks = set()
    ended = False
    while net is not None and len(chain) <= len(scan_flops):
        if any(term.getName() == f"scan_out[{index}]" for term in net.getBTerms()):
            ended = True
            break
        frontier = [net]
        net = None
        for _ in range(20):
            following = []
            for candidate in frontier:
                for term in loads(candidate):
                    inst = term.getInst()
                    if term.getMTerm().getName() == "SI" and inst.getName() not in seen:
                        net = inst.findITerm("QN").getNet()
                        chain.append(inst.getName())
                        seen.add(inst.getName())
                        clocks.add(clock_port(inst))
                        break
                    if inst.getMaster().getName().startswith(("BUF", "HB")):
                        following.append(inst.findITerm("Y").getNet())
                if net is not None or any(port.getName() == f"scan_out[{index}]" for port in candidate.getBTerms()):
                    net = net or candidate
                    break
            if net is not None or not following:
                break
            frontier = following
    lengths.append(len(chain))
    check(ended and 0 < len(chain) <= target["chain_flops"] and len(clocks) == 1,
          f"chain {index}: {len(chain)} flops, clock {sorted(map(str, clocks))}, "
          f"{'reaches' if ended else 'does not reach'} scan_out[{index}]")
check(seen == scan_flops, f"chains hold {len(seen)} of {len(scan_flops)} scan flops")

print(f"utilisation {utilisation:.1f}%, chains {min(lengths)} to {max(lengths)} flops")
if failures:
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1)
print("check_floorplan: all passed")
