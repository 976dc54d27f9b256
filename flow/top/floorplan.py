import os
import re
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, "flow/common")
sys.path.insert(0, "flow/top")
from pin_order import south_edge  # noqa: E402
from session import open_stage, tcl  # noqa: E402

block = open_stage()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def to_um(units):
    return units / dbu


# PLAN
# Gaps in microns. The outline, channels and band width follow from the
# tile's abstract.
ASPECT = 1.25
MARGIN = 1.08              # die edge to core
SOUTH_STRIP = 10.0         # port buffers, first stream and register-port registers
NORTH_STRIP = 5.0          # scan port buffers
FEEDER_CHANNEL = 10.0      # C12 and C34, at most
BACK_CHANNEL = 4.0         # C23, at most
HALO = 1.08                # rows kept clear around every macro
MIN_STRIP = 12.0           # logic in front of every SRAM pin edge
PIN_LAYER = "M5"
PIN_LENGTH = 0.3
PIN_PITCH = 0.192          # south group, every fourth M5 track
MOUTH_FILL = 0.6           # share of a strip row taken by mouth registers
MOUTH_WIDTH = float(os.environ["MOUTH_WIDTH"])

site = None
for lib in db.getLibs():
    site = site or lib.findSite("asap7sc7p5t")
if site is None:
    sys.exit("floorplan: site asap7sc7p5t not found")
site_width = site.getWidth()
row_height = site.getHeight()


def snap_down(value, grid, origin=0):
    return origin + (value - origin) // grid * grid


def snap_up(value, grid, origin=0):
    return origin + -((origin - value) // grid) * grid


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"floorplan: no LEF view of {name}")
    return found


tile = master("gbp_tile")
ram_256x128 = master("fakeram_256x128")
ram_64x256 = master("fakeram7_64x256")
tile_width, tile_height = tile.getWidth(), tile.getHeight()
if tile_width < tile_height:
    sys.exit("floorplan: the tile's long side must be horizontal")

# TILE PIN EDGE
# Row 1 is mirrored about x and row 2 is not, so that both face C12 with
# their pins. The abstract tells which long edge holds the pins.
pin_top = pin_bottom = 0
for term in tile.getMTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    for mpin in term.getMPins():
        for shape in mpin.getGeometry():
            if shape.yMin() == 0:
                pin_bottom += 1
            elif shape.yMax() == tile_height:
                pin_top += 1
            else:
                sys.exit(f"floorplan: tile pin {term.getName()} is not on a long edge")
if pin_top and pin_bottom:
    sys.exit("floorplan: the tile has pins on both long edges")
pins_south = pin_bottom > 0
facing_north = "MX" if pins_south else "R0"
facing_south = "R0" if pins_south else "MX"

# OUTLINE
# Tile rows stand on the row grid, channels at most their gap, and the
# width follows from the aspect ratio.
core_x = core_y = to_dbu(MARGIN)
row_y = [snap_up(core_y + to_dbu(SOUTH_STRIP), row_height, core_y)]
for gap in (FEEDER_CHANNEL, BACK_CHANNEL, FEEDER_CHANNEL):
    row_y.append(snap_down(row_y[-1] + tile_height + to_dbu(gap), row_height, core_y))
core_top = snap_up(row_y[-1] + tile_height + to_dbu(NORTH_STRIP), row_height, core_y)
die_height = core_top + to_dbu(MARGIN)
core_width = snap_down(int(ASPECT * die_height) - 2 * to_dbu(MARGIN), site_width)
core_right = core_x + core_width
die_width = core_right + to_dbu(MARGIN)

# TILE COLUMNS AND STORE BAND
# The columns stand flush with the core's west and east edges, and the band
# takes the width between them. A tile's origin lies on the M5 track pitch,
# so that its pins meet the top's tracks, mirrored or not.
track_offset, track_pitch = to_dbu(0.012), to_dbu(0.048)
halo = to_dbu(HALO)
column_x = [snap_up(core_x, track_pitch), snap_down(core_right - tile_width, track_pitch)]
band_left = column_x[0] + tile_width
band_right = column_x[1]
band_centre = (band_left + band_right) // 2

# SRAM COLUMNS
# Two pairs of 256x128 columns back to back, R0 (pins west) and MY (pins
# east), between three logic strips. The middle strip is a whole number of
# sites, and the edge strips take what is left. Bank k of a store is
# column k from the west.
ram_width, ram_height = ram_256x128.getWidth(), ram_256x128.getHeight()
bel_width, bel_height = ram_64x256.getWidth(), ram_64x256.getHeight()
pair_width = 2 * ram_width
strip = snap_down((band_right - band_left - 2 * halo - 2 * (pair_width + 2 * halo)) // 3, site_width)
if strip < to_dbu(MIN_STRIP):
    sys.exit(f"floorplan: band of {to_um(band_right - band_left):.2f} um leaves {to_um(strip):.2f} um strips")
pair_x = [band_centre - strip // 2 - halo - pair_width, band_centre + strip // 2 + halo]
ram_column_x = [pair_x[0], pair_x[0] + ram_width, pair_x[1], pair_x[1] + ram_width]
ram_column_orient = ["R0", "MY", "R0", "MY"]

# SRAM TIERS
# Each tier stands across a channel mouth, with the edge strips open in
# front of it. The lower tier starts right above the belief banks, and the
# upper one mirrors it about the middle between the mouths, where the
# operand register and the collector sit.
belief_y = row_y[0]
c12 = (row_y[0] + tile_height, row_y[1])
c34 = (row_y[2] + tile_height, row_y[3])
lower_y = snap_up(belief_y + bel_height + 2 * halo, row_height, core_y)
between_mouths = (c12[0] + c12[1] + c34[0] + c34[1]) // 4
upper_y = snap_down(2 * between_mouths - lower_y - ram_height, row_height, core_y)
for name, y, mouth in (("lower", lower_y, c12), ("upper", upper_y, c34)):
    if not (y <= mouth[0] and y + ram_height >= mouth[1]):
        sys.exit(f"floorplan: the {name} SRAM tier at {to_um(y):.2f} um does not span its mouth")
if upper_y + ram_height + halo > core_top or upper_y - halo < lower_y + ram_height + halo:
    sys.exit(f"floorplan: the upper SRAM tier at {to_um(upper_y):.2f} um does not fit")

tcl(f"initialize_floorplan -site asap7sc7p5t"
    f" -die_area {{0 0 {to_um(die_width)} {to_um(die_height)}}}"
    f" -core_area {{{to_um(core_x)} {to_um(core_y)} {to_um(core_right)} {to_um(core_top)}}}")
tcl(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")


# MACROS
def instances_of(macro):
    return sorted((inst for inst in block.getInsts() if inst.getMaster() == macro), key=lambda inst: inst.getName())


def index_of(inst, pattern):
    match = re.search(pattern, inst.getName())
    if match is None:
        sys.exit(f"floorplan: cannot tell the place of {inst.getName()}")
    return int(match.group(1))


def place(inst, x, y, orientation):
    tcl(f"place_macro -macro_name {{{inst.getName()}}} -location {{{to_um(x)} {to_um(y)}}} -orientation {orientation}")
    inst.setPlacementStatus("FIRM")


def numbered(insts, pattern, count):
    found = {index_of(inst, pattern): inst for inst in insts}
    if sorted(found) != list(range(count)):
        names = " ".join(inst.getName() for inst in insts)
        sys.exit(f"floorplan: expected {count} instances numbered from 0, found {names}")
    return found


tiles = numbered(instances_of(tile), r"u_tile(\d+)$", 8)
for number, inst in tiles.items():
    row, column = divmod(number, 2)
    place(inst, column_x[column], row_y[row], facing_north if row % 2 == 0 else facing_south)

# The bank number is the last number in an SRAM's name, and its store is
# told by the name. Factors take the lower tier, nearer the record unit at
# the south end, whose 512-bit writes are the widest store path leaving it.
# Messages are written by the collector between the tiers, as near the one
# tier as the other.
stores = {"factor": r"fac", "message": r"msg|mess"}
banks = {store: [] for store in stores}
for inst in instances_of(ram_256x128):
    kinds = [store for store, pattern in stores.items() if re.search(pattern, inst.getName())]
    if len(kinds) != 1:
        sys.exit(f"floorplan: cannot tell the store of {inst.getName()}")
    banks[kinds[0]].append(inst)
for store, y in (("factor", lower_y), ("message", upper_y)):
    for bank, inst in numbered(banks[store], r"(\d+)\D*$", 4).items():
        place(inst, ram_column_x[bank], y, ram_column_orient[bank])

# The belief banks stand under the column pairs with their pins towards
# the middle strip.
beliefs = numbered(instances_of(ram_64x256), r"(\d+)\D*$", 2)
place(beliefs[0], pair_x[0] + pair_width - bel_width, belief_y, "MY")
place(beliefs[1], pair_x[1], belief_y, "R0")

# CHANNELS
# C23 lies between the backs of rows 2 and 3 and leads nowhere. Its soft
# blockages keep logic out but let repair put repeaters there, for the
# scan nets that run north over the tiles.
for x in column_x:
    odb.dbBlockage_create(block, x, row_y[1] + tile_height, x + tile_width, row_y[2]).setSoft()


# PINS
def place_pin(name, x, y):
    tcl(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{to_um(x)} {to_um(y)}}}"
        f" -pin_size {{0.024 {PIN_LENGTH}}} -force_to_die_boundary")


def spread_pins(names, left, right, y):
    pitch = (right - left) // len(names)
    for count, name in enumerate(names):
        place_pin(name, snap_down(left + pitch // 2 + count * pitch, track_pitch, track_offset), y)


ports = {term.getName() for term in block.getBTerms()}

# South edge: the bridge's order in one group under the band, centred on
# clk_core at the middle of the edge.
order = south_edge("flow/top/bridge_bus.csv")
missing = [name for name in order if name not in ports]
if missing:
    sys.exit(f"floorplan: the bridge order names pins that the design lacks: {' '.join(missing[:8])}")
clock = order.index("clk_core")
pitch = to_dbu(PIN_PITCH)
clock_x = snap_down(die_width // 2, track_pitch, track_offset)
group = (clock_x - clock * pitch, clock_x + (len(order) - 1 - clock) * pitch)
if group[0] < band_left or group[1] > band_right:
    sys.exit(f"floorplan: {len(order)} south pins at {PIN_PITCH} um do not fit under the band")
for count, name in enumerate(order):
    place_pin(name, clock_x + (count - clock) * pitch, 0)

# North edge: the scan pins of each tile above its column, the rest above
# the band. A pin belongs to the tile that its net reaches.
scan = re.compile(r"scan_(in|out)\[(\d+)\]$")
over_column = {0: [], 1: []}
over_band = []
for name in sorted(ports - set(order)):
    term = block.findBTerm(name)
    match = scan.match(name)
    reached = set()
    if term.getNet() is not None:
        reached = {iterm.getInst().getName() for iterm in term.getNet().getITerms() if iterm.getInst().getMaster() == tile}
    if match and len(reached) == 1:
        number = index_of(block.findInst(reached.pop()), r"u_tile(\d+)$")
        over_column[number % 2].append((number, int(match.group(2)), match.group(1) == "out", name))
    elif name.startswith("scan_"):
        key = (-1, 0, False, name) if match is None else (0, int(match.group(2)), match.group(1) == "out", name)
        over_band.append(key)
    else:
        sys.exit(f"floorplan: port {name} has no place in the pin plan")
spread_pins([key[3] for key in sorted(over_band)], band_left, band_right, die_height)
for column, keys in over_column.items():
    spread_pins([key[3] for key in sorted(keys)], column_x[column], column_x[column] + tile_width, die_height)

# TAPS
tcl(f"tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R"
    f" -halo_width_x {HALO} -halo_width_y {HALO}")

# FEEDER REGISTERS
# Each feeder register stands in its channel at the tile pins that it
# drives or reads, which lie at the same x on both facing tiles. Left to the
# timing-driven placer, about 40% of them gathered at the channel mouths and
# in the band, and their 512-bit operand and 288-bit result wires then ran
# along the channels and over the tiles, where only M6 carries horizontal
# routes (run 009: 7,277 overflowing gcell edges). They are fixed here for
# global placement and released for repair and legalisation.
def channel_registers(term):
    """The registers that a tile pin's net reaches through at most two gates."""
    found = set()
    frontier = [(term, 0)]
    while frontier:
        iterm, depth = frontier.pop()
        net = iterm.getNet()
        if net is None or depth > 2:
            continue
        for other in net.getITerms():
            inst = other.getInst()
            if other == iterm or inst.getMaster().isBlock():
                continue
            if iterm.isOutputSignal() != other.isInputSignal():
                continue
            if inst.getMaster().isSequential():
                found.add(inst)
                continue
            outward = iterm.isOutputSignal()
            for pin in inst.getITerms():
                if pin.getSigType() in ("POWER", "GROUND"):
                    continue
                if (pin.isOutputSignal() and outward) or (pin.isInputSignal() and not outward):
                    frontier.append((pin, depth + 1))
    return found


occupied = {}
for row in block.getRows():
    occupied[row.getBBox().yMin()] = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    for y in occupied:
        if box.yMin() <= y < box.yMax():
            occupied[y].append((box.xMin(), box.xMax()))
orient = {row.getBBox().yMin(): row.getOrient() for row in block.getRows()}


def free_x(y, x, width):
    """The first site at or east of x where a cell of this width fits in the row at y."""
    moved = True
    while moved:
        moved = False
        for left, right in occupied[y]:
            if x < right and left < x + width:
                x = snap_up(right, site_width, core_x)
                moved = True
    return x


def fix(register, x, y):
    register.setOrient(orient[y])
    register.setLocation(x, y)
    register.setPlacementStatus("FIRM")


feeder_count = 0
for first in (0, 1, 4, 5):
    south, north = tiles[first], tiles[first + 2]
    low = south.getBBox().yMax() + halo
    high = north.getBBox().yMin() - halo
    middle = (low + high) // 2
    rows = sorted((y for y in occupied if low <= y and y + row_height <= high), key=lambda y: abs(y + row_height // 2 - middle))
    targets = {}
    for inst in (south, north):
        for iterm in inst.getITerms():
            if not re.match(r"(op|res)_", iterm.getMTerm().getName()):
                continue
            box = iterm.getBBox()
            for register in channel_registers(iterm):
                targets.setdefault(register, []).append((box.xMin() + box.xMax()) // 2)
    cursor = {y: south.getBBox().xMin() for y in rows}
    for register, xs in sorted(targets.items(), key=lambda item: sum(item[1]) / len(item[1])):
        width = register.getMaster().getWidth()
        target = snap_down(sum(xs) // len(xs) - width // 2, site_width, core_x)
        best = None
        for rank, y in enumerate(rows):
            x = free_x(y, max(target, cursor[y]), width)
            cost = abs(x - target) + rank * row_height
            if best is None or cost < best[0]:
                best = (cost, x, y)
        _, x, y = best
        fix(register, x, y)
        cursor[y] = x + width
        feeder_count += 1
    print(f"floorplan: {len(targets)} feeder registers fixed in the channel of u_tile{first} and u_tile{first + 2}")
if feeder_count == 0:
    sys.exit("floorplan: no feeder registers found at the tile pins")

# MOUTH REGISTERS
# Each feeder group's operand and result buses are registered once more in
# the band, in the edge strip at the group's channel mouth: u_mouth0 and
# u_mouth1 at C12, u_mouth2 and u_mouth3 at C34, even numbers west. They
# are fixed for global placement like the feeder registers, in the strip
# rows nearest the mouth, from the band edge inwards and spaced for the
# buffers and clock leaves between them. A netlist from before the mouth
# stage has none, which only a trial may accept (ALLOW_NO_MOUTH_REGISTERS).
mouths = {0: (c12, "west"), 1: (c12, "east"), 2: (c34, "west"), 3: (c34, "east")}
# Only the part of the strip nearest the band edge takes them, so that
# the block grows along the edge. Its rows then spread the buses' exits
# over the height of M6 above the tiles beside the channel, and in run 026
# a block filling the strip's whole width over 27 um of height overflowed
# the global route by 439 tracks at the mouths and 909 over the tiles
# beside them.
strips = {"west": (band_left + halo, min(band_left + halo + to_dbu(MOUTH_WIDTH), pair_x[0] - halo)),
          "east": (max(band_right - halo - to_dbu(MOUTH_WIDTH), pair_x[1] + pair_width + halo), band_right - halo)}
segments = {}
for row in block.getRows():
    box = row.getBBox()
    segments.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
groups = {}
for inst in block.getInsts():
    match = re.match(r"u_mouth(\d+)\.", inst.getName())
    if match and inst.getMaster().isSequential():
        groups.setdefault(int(match.group(1)), []).append(inst)
if not groups:
    if os.environ.get("ALLOW_NO_MOUTH_REGISTERS") != "1":
        sys.exit("floorplan: no mouth registers (u_mouth0 to u_mouth3) in the netlist")
    print("floorplan: no mouth registers in the netlist, none placed (ALLOW_NO_MOUTH_REGISTERS = 1)")
elif sorted(groups) != sorted(mouths):
    sys.exit(f"floorplan: mouth registers found for u_mouth{sorted(groups)} only")


def bit_order(inst):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", inst.getName())]


for number, registers in sorted(groups.items()):
    (bottom, top), side = mouths[number]
    left, right = strips[side]
    centre = (bottom + top) // 2
    width = max(register.getMaster().getWidth() for register in registers)
    step = snap_up(int(width / MOUTH_FILL), site_width)
    queue = sorted(registers, key=bit_order)
    used = []
    for y in sorted(occupied, key=lambda y: abs(y + row_height // 2 - centre)):
        if not queue:
            break
        slots = []
        x = snap_up(left, site_width, core_x)
        while True:
            x = free_x(y, x, width)
            if x + width > right:
                break
            if any(start <= x and x + width <= end for start, end in segments[y]):
                slots.append(x)
            x += step
        if side == "east":
            slots.reverse()
        for x in slots[:len(queue)]:
            fix(queue.pop(0), x, y)
            occupied[y].append((x, x + width))
            used.append(y)
    if queue:
        sys.exit(f"floorplan: {len(queue)} registers of u_mouth{number} left without a place in the {side} strip")
    print(f"floorplan: {len(registers)} mouth registers of u_mouth{number} fixed in the {side} strip,"
          f" x {to_um(left):.3f} to {to_um(right):.3f} um, y {to_um(min(used)):.3f} to {to_um(max(used) + row_height):.3f} um")

# REPORT
print(f"floorplan: die {to_um(die_width):.3f} x {to_um(die_height):.3f} um ({to_um(die_width) * to_um(die_height):.0f} um2),"
      f" core {to_um(core_width):.3f} x {to_um(core_top - core_y):.3f} um")
print(f"floorplan: tile {to_um(tile_width):.3f} x {to_um(tile_height):.3f} um, pins on its"
      f" {'south' if pins_south else 'north'} edge")
print(f"floorplan: band {to_um(band_left):.3f} to {to_um(band_right):.3f} um ({to_um(band_right - band_left):.3f} um,"
      f" {to_um(band_right - band_left - 2 * halo):.3f} um inside the halos), logic strips"
      f" {to_um(pair_x[0] - band_left - 2 * halo):.3f}, {to_um(strip):.3f} and"
      f" {to_um(band_right - pair_x[1] - pair_width - 2 * halo):.3f} um")
print(f"floorplan: SRAM tiers at y {to_um(banks['factor'][0].getBBox().yMin()):.3f} um (factors, across C12)"
      f" and {to_um(banks['message'][0].getBBox().yMin()):.3f} um (messages, across C34)")
gaps = [row_y[n + 1] - row_y[n] - tile_height for n in range(3)]
print(f"floorplan: C12 {to_um(gaps[0]):.3f} um, C23 {to_um(gaps[1]):.3f} um, C34 {to_um(gaps[2]):.3f} um")
print(f"floorplan: {len(order)} south pins at {PIN_PITCH} um, x {to_um(group[0]):.3f} to {to_um(group[1]):.3f} um,"
      f" clk_core at {to_um(clock_x):.3f} um")
for number, inst in tiles.items():
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} at ({to_um(box.xMin()):.3f}, {to_um(box.yMin()):.3f}) {inst.getOrient()}")
for inst in sorted(banks["factor"] + banks["message"] + list(beliefs.values()), key=lambda inst: inst.getName()):
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} at ({to_um(box.xMin()):.3f}, {to_um(box.yMin()):.3f}) {inst.getOrient()}")

tcl(f"write_db {os.environ['STAGE_DIR']}/floorplan.odb")
