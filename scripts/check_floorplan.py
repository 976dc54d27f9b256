import os
import re
import sys
import tomllib

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, "flow/top")
from pin_order import south_edge  # noqa: E402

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
    "gbp_top": {
        "aspect": 1.25,
        "channel_um": 10.0,
        "band_um": 128.06,
        "macro_halo_um": 1.08,
        "sram_strip_um": 12.0,
        "pin_pitch_um": 0.192,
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
if "utilisation_pct" in target:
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
edge_of = {"south": lambda box: box.yMin() == die.yMin(), "north": lambda box: box.yMax() == die.yMax(),
           "west": lambda box: box.xMin() == die.xMin(), "east": lambda box: box.xMax() == die.xMax()}
layers = set()
signal_ports = [port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")]
for port in signal_ports:
    for pin in port.getBPins():
        for box in pin.getBoxes():
            layers.add(box.getTechLayer().getName())
if "PIN_LAYER" in settings:
    check(layers == {settings["PIN_LAYER"]}, f"signal pins on {sorted(layers)} (flow: {settings['PIN_LAYER']})")

# Every signal pin of the tile lies on the long edge named for it.
if "pin_edge" in target:
    long_side = "south" if die.dx() >= die.dy() else "west"
    check(long_side == target["pin_edge"] or (long_side == "south" and target["pin_edge"] == "north"),
          f"die {die.dx() / micron:.3f} x {die.dy() / micron:.3f} um, pin edge {target['pin_edge']} is a long edge")
    astray = []
    for port in signal_ports:
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if not edge_of[target["pin_edge"]](box):
                    astray.append(port.getName())
    check(not astray, f"{len(signal_ports)} signal ports, {len(astray)} off the {target['pin_edge']} edge {astray[:3]}")

# TOP PLAN
# Tiles are found by master, SRAMs as the other macros. Two tiles are
# neighbours when they share a column or a row with no tile between them.
# Neighbours in a column face each other across a channel, and neighbours
# in a row stand either side of the store band, which is not a channel.
if "aspect" in target:
    def um(units):
        return units / micron

    ratio = die.dx() / die.dy()
    area_limit = next(goal["max"] for goal in signoff["goal"] if goal["figure"] == "die_area_um2")
    check(die.dx() >= die.dy() and abs(ratio - target["aspect"]) <= 0.005,
          f"outline {um(die.dx()):.3f} x {um(die.dy()):.3f} um, {ratio:.4f}:1 (plan {target['aspect']}:1, long side south)")
    check(um(die.dx()) * um(die.dy()) <= area_limit,
          f"die area {um(die.dx()) * um(die.dy()):.0f} um2 (at most {area_limit} um2)")

    tiles = sorted((inst for inst in macros if inst.getMaster().getName() == "gbp_tile"),
                   key=lambda inst: (inst.getBBox().yMin(), inst.getBBox().xMin()))
    srams = [inst for inst in macros if inst.getMaster().getName() != "gbp_tile"]
    check(len(tiles) == 8 and len(srams) == 10, f"{len(tiles)} tiles and {len(srams)} SRAMs (plan 8 and 10)")
    halo = round(target["macro_halo_um"] * micron)

    def pin_edges(inst):
        box = inst.getBBox()
        found = set()
        for term in inst.getITerms():
            if term.getSigType() in ("POWER", "GROUND") or not term.getMTerm().getMPins():
                continue
            pin = term.getBBox()
            found |= {side for side, hit in (("south", pin.yMin() == box.yMin()), ("north", pin.yMax() == box.yMax()),
                                              ("west", pin.xMin() == box.xMin()), ("east", pin.xMax() == box.xMax())) if hit}
        return found

    band = None
    for first_index, first in enumerate(tiles):
        for second in tiles[first_index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            same_column = a.xMin() < b.xMax() and b.xMin() < a.xMax()
            same_row = a.yMin() < b.yMax() and b.yMin() < a.yMax()
            if same_column:
                low, high = (first, second) if a.yMin() < b.yMin() else (second, first)
                gap = high.getBBox().yMin() - low.getBBox().yMax()
                if any(low.getBBox().yMax() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= high.getBBox().yMin()
                       and inst.getBBox().xMin() < a.xMax() and a.xMin() < inst.getBBox().xMax() for inst in tiles):
                    continue
                facing = "north" in pin_edges(low) and "south" in pin_edges(high)
                backs = "south" in pin_edges(low) and "north" in pin_edges(high)
                check(0 <= gap <= round(target["channel_um"] * micron),
                      f"{low.getName()} to {high.getName()}: {um(gap):.3f} um channel (at most {target['channel_um']} um),"
                      f" {'pins facing' if facing else 'backs facing' if backs else 'pins not facing'}")
            elif same_row:
                west, east = (first, second) if a.xMin() < b.xMin() else (second, first)
                if any(west.getBBox().xMax() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= east.getBBox().xMin()
                       for inst in tiles):
                    continue
                gap = east.getBBox().xMin() - west.getBBox().xMax()
                band = (west.getBBox().xMax(), east.getBBox().xMin())
                check(gap <= round(target["channel_um"] * micron) or abs(um(gap) - target["band_um"]) <= 0.01,
                      f"{west.getName()} to {east.getName()}: {um(gap):.3f} um, "
                      f"{'a channel' if gap <= round(target['channel_um'] * micron) else 'the store band'}"
                      f" (channel at most {target['channel_um']} um, band {target['band_um']} um)")

    # Rows 1 and 2 face each other across C12, and rows 3 and 4 across C34.
    rows = sorted({inst.getBBox().yMin() for inst in tiles})
    check(len(rows) == 4, f"tiles in {len(rows)} rows (plan 4)")
    mouths = []
    for name, lower_row, upper_row in (("C12", 0, 1), ("C34", 2, 3)):
        lower = [inst for inst in tiles if inst.getBBox().yMin() == rows[min(lower_row, len(rows) - 1)]]
        upper = [inst for inst in tiles if inst.getBBox().yMin() == rows[min(upper_row, len(rows) - 1)]]
        faced = all("north" in pin_edges(inst) for inst in lower) and all("south" in pin_edges(inst) for inst in upper)
        check(faced, f"{name}: {' '.join(f'{inst.getName()} {inst.getOrient()}' for inst in lower + upper)},"
                     f" {'pins facing across it' if faced else 'pins not facing across it'}")
        mouths.append((name, max(inst.getBBox().yMax() for inst in lower), min(inst.getBBox().yMin() for inst in upper)))
    columns = sorted({inst.getBBox().xMin() for inst in tiles})
    flush = columns[0] - core.xMin() < round(0.048 * micron) and core.xMax() - max(inst.getBBox().xMax() for inst in tiles) < round(0.048 * micron)
    check(flush, f"tile columns at x {um(columns[0]):.3f} and {um(columns[-1]):.3f} um, flush with the core's edges")

    # SRAMS
    # Every mouth opens onto logic at both band edges, and every SRAM's pin
    # edge faces a logic strip, both measured between macro halos.
    if band is None:
        sys.exit("check_floorplan: no store band found between the tile columns")
    least = round(target["sram_strip_um"] * micron)
    for name, bottom, top in mouths:
        for side, edge in (("west", band[0]), ("east", band[1])):
            blockers = [inst.getBBox() for inst in srams if inst.getBBox().yMin() < top and bottom < inst.getBBox().yMax()]
            if side == "west":
                clear = min([box.xMin() for box in blockers if box.xMin() >= edge] + [band[1]]) - edge
            else:
                clear = edge - max([box.xMax() for box in blockers if box.xMax() <= edge] + [band[0]])
            check(clear - 2 * halo >= least, f"{name} {side} mouth opens onto {um(clear - 2 * halo):.3f} um of logic"
                                             f" (at least {target['sram_strip_um']} um)")
    obstacles = tiles + srams
    for inst in sorted(srams, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        edges = pin_edges(inst)
        if len(edges) != 1:
            check(False, f"{inst.getName()}: pins on {sorted(edges) or 'no'} edges, not one")
            continue
        edge = edges.pop()
        if edge in ("west", "east"):
            facing = [other.getBBox() for other in obstacles if other != inst
                      and other.getBBox().yMin() < box.yMax() and box.yMin() < other.getBBox().yMax()]
            if edge == "west":
                clear = box.xMin() - max([other.xMax() for other in facing if other.xMax() <= box.xMin()] + [core.xMin() - halo])
            else:
                clear = min([other.xMin() for other in facing if other.xMin() >= box.xMax()] + [core.xMax() + halo]) - box.xMax()
        else:
            facing = [other.getBBox() for other in obstacles if other != inst
                      and other.getBBox().xMin() < box.xMax() and box.xMin() < other.getBBox().xMax()]
            if edge == "south":
                clear = box.yMin() - max([other.yMax() for other in facing if other.yMax() <= box.yMin()] + [core.yMin() - halo])
            else:
                clear = min([other.yMin() for other in facing if other.yMin() >= box.yMax()] + [core.yMax() + halo]) - box.yMax()
        check(clear - 2 * halo >= least, f"{inst.getName()} {inst.getOrient()} at ({um(box.xMin()):.3f}, {um(box.yMin()):.3f}):"
                                         f" pins {edge}, facing {um(clear - 2 * halo):.3f} um of logic")

    # SOUTH AND NORTH PINS
    # The south group holds the bridge's order at one pitch, under the band,
    # with clk_core at the middle of the edge and the two halves equal to
    # within one byte field. Every other pin is on the north edge.
    def pin_x(port):
        box = port.getBPins()[0].getBoxes()[0]
        return (box.xMin() + box.xMax()) // 2

    south = sorted((port for port in signal_ports if all(edge_of["south"](box) for pin in port.getBPins() for box in pin.getBoxes())),
                   key=pin_x)
    north = [port for port in signal_ports if all(edge_of["north"](box) for pin in port.getBPins() for box in pin.getBoxes())]
    order = south_edge("flow/top/bridge_bus.csv")
    names = [port.getName() for port in south]
    first_wrong = next((index for index, (name, wanted) in enumerate(zip(names, order)) if name != wanted), None)
    check(names == order, f"{len(names)} south pins in the bridge's order of {len(order)}"
                          + ("" if first_wrong is None else f", first difference at {first_wrong}: {names[first_wrong]} for {order[first_wrong]}"))
    check(len(south) + len(north) == len(signal_ports),
          f"{len(north)} pins on the north edge, {len(signal_ports) - len(south) - len(north)} on neither edge")
    if south and "clk_core" in names:
        xs = [pin_x(port) for port in south]
        steps = {xs[n + 1] - xs[n] for n in range(len(xs) - 1)}
        pitch = round(target["pin_pitch_um"] * micron)
        clock_x = xs[names.index("clk_core")]
        west, east = clock_x - xs[0], xs[-1] - clock_x
        check(steps == {pitch}, f"south pin pitch {sorted(um(step) for step in steps)} um (plan {target['pin_pitch_um']} um)")
        check(abs(2 * clock_x - die.dx()) <= round(2 * 0.048 * micron) and abs(west - east) <= 8 * pitch,
              f"clk_core at x {um(clock_x):.3f} um (die middle {um(die.dx()) / 2:.3f} um),"
              f" group {um(west):.3f} um west and {um(east):.3f} um east of it")
        check(band[0] <= xs[0] and xs[-1] <= band[1],
              f"south group x {um(xs[0]):.3f} to {um(xs[-1]):.3f} um, band {um(band[0]):.3f} to {um(band[1]):.3f} um")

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
if "chains" in target:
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

if "chains" in target:
    print(f"utilisation {utilisation:.1f}%, chains {min(lengths)} to {max(lengths)} flops")
if failures:
    print(f"check_floorplan: {len(failures)} failed")
    sys.exit(1)
print("check_floorplan: all passed")
