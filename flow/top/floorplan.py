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
BACK_CHANNEL = 4.0         # C23 and the channel between the tile columns, at most
BAND_GAP = 5.0             # store band to tiles
SRAM_GAP = 1.08            # between stacked SRAMs
HALO = 1.08                # rows kept clear around every macro
MIN_SRAM_CHANNEL = 12.0    # logic between two facing SRAM columns
MIN_SOUTH_END = 20.0       # logic between the belief banks and the SRAM columns
PIN_LAYER = "M5"
PIN_LENGTH = 0.3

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

# A tile's origin lies on the M5 track pitch, so that its pins meet the
# top's tracks, mirrored or not.
track_offset, track_pitch = to_dbu(0.012), to_dbu(0.048)
column_x = [0, snap_down(core_right - tile_width, track_pitch)]
column_x[0] = snap_up(column_x[1] - to_dbu(BACK_CHANNEL) - tile_width, track_pitch)
band_right = snap_down(column_x[0] - to_dbu(BAND_GAP), site_width, core_x)
band_width = band_right - core_x

# STORE BAND
# Four columns of 256x128 SRAMs hold factor bank k above message bank k in
# column k, with their pins facing the two logic channels. The belief banks
# sit at the south end with their pins facing each other.
ram_width, ram_height = ram_256x128.getWidth(), ram_256x128.getHeight()
bel_width, bel_height = ram_64x256.getWidth(), ram_64x256.getHeight()
channel = (band_width - 4 * ram_width) // 2
if channel < to_dbu(MIN_SRAM_CHANNEL):
    sys.exit(f"floorplan: band of {to_um(band_width):.2f} um leaves {to_um(channel):.2f} um between SRAM columns")
if band_width - 2 * bel_width < to_dbu(MIN_SRAM_CHANNEL):
    sys.exit(f"floorplan: band of {to_um(band_width):.2f} um cannot hold both belief banks")
ram_column_x = [core_x, core_x + ram_width + channel]
ram_column_x += [ram_column_x[1] + ram_width, ram_column_x[1] + 2 * ram_width + channel]
ram_column_orient = ["MY", "R0", "MY", "R0"]
factor_y = core_top - to_dbu(NORTH_STRIP) - ram_height
message_y = factor_y - to_dbu(SRAM_GAP) - ram_height
belief_y = row_y[0]
south_end = message_y - (belief_y + bel_height)
if south_end < to_dbu(MIN_SOUTH_END):
    sys.exit(f"floorplan: {to_um(south_end):.2f} um left between belief banks and SRAM columns")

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
# told by the name.
stores = {"factor": r"fac", "message": r"msg|mess"}
banks = {store: [] for store in stores}
for inst in instances_of(ram_256x128):
    kinds = [store for store, pattern in stores.items() if re.search(pattern, inst.getName())]
    if len(kinds) != 1:
        sys.exit(f"floorplan: cannot tell the store of {inst.getName()}")
    banks[kinds[0]].append(inst)
for store, y in (("factor", factor_y), ("message", message_y)):
    for bank, inst in numbered(banks[store], r"(\d+)\D*$", 4).items():
        place(inst, ram_column_x[bank], y, ram_column_orient[bank])

beliefs = numbered(instances_of(ram_64x256), r"(\d+)\D*$", 2)
place(beliefs[0], core_x, belief_y, "MY")
place(beliefs[1], band_right - bel_width, belief_y, "R0")

# CHANNELS
# C23 and the channel between the tile columns carry routing. Their soft
# blockages keep logic out but let repair put repeaters there, for the nets
# that cross the tile array.
west_right = column_x[0] + tile_width
routing_only = [(west_right, y, column_x[1], y + tile_height) for y in row_y]
routing_only.append((column_x[0], row_y[1] + tile_height, core_right, row_y[2]))
for box in routing_only:
    odb.dbBlockage_create(block, *box).setSoft()

# PINS
def place_pin(name, x, y):
    tcl(f"place_pin -pin_name {{{name}}} -layer {PIN_LAYER} -location {{{to_um(x)} {to_um(y)}}}"
        f" -pin_size {{0.024 {PIN_LENGTH}}} -force_to_die_boundary")


def spread_pins(names, left, right, y):
    pitch = (right - left) // len(names)
    for count, name in enumerate(names):
        place_pin(name, snap_down(left + pitch // 2 + count * pitch, track_pitch, track_offset), y)


ports = {term.getName() for term in block.getBTerms()}

# South edge: the bridge's order, clk_core at the middle and the pin pitch
# the same on both halves.
order = south_edge("flow/top/bridge_bus.csv")
missing = [name for name in order if name not in ports]
if missing:
    sys.exit(f"floorplan: the bridge order names pins that the design lacks: {' '.join(missing[:8])}")
clock = order.index("clk_core")
side = max(clock, len(order) - clock - 1)
pitch = snap_down((die_width // 2 - to_dbu(2 * MARGIN)) // side, track_pitch)
centre = snap_down(die_width // 2, track_pitch, track_offset)
for count, name in enumerate(order):
    place_pin(name, centre + (count - clock) * pitch, 0)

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
spread_pins([key[3] for key in sorted(over_band)], core_x, band_right, die_height)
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

feeder_count = 0
for first in (0, 1, 4, 5):
    south, north = tiles[first], tiles[first + 2]
    low = south.getBBox().yMax() + to_dbu(HALO)
    high = north.getBBox().yMin() - to_dbu(HALO)
    middle = (low + high) // 2
    rows = sorted((y for y in occupied if low <= y and y + row_height <= high), key=lambda y: abs(y + row_height // 2 - middle))
    orient = {row.getBBox().yMin(): row.getOrient() for row in block.getRows()}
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
            x = max(target, cursor[y])
            moved = True
            while moved:
                moved = False
                for left, right in occupied[y]:
                    if x < right and left < x + width:
                        x = snap_up(right, site_width, core_x)
                        moved = True
            cost = abs(x - target) + rank * row_height
            if best is None or cost < best[0]:
                best = (cost, x, y)
        _, x, y = best
        register.setOrient(orient[y])
        register.setLocation(x, y)
        register.setPlacementStatus("FIRM")
        cursor[y] = x + width
        feeder_count += 1
    print(f"floorplan: {len(targets)} feeder registers fixed in the channel of u_tile{first} and u_tile{first + 2}")
if feeder_count == 0:
    sys.exit("floorplan: no feeder registers found at the tile pins")

# REPORT
print(f"floorplan: die {to_um(die_width):.3f} x {to_um(die_height):.3f} um,"
      f" core {to_um(core_width):.3f} x {to_um(core_top - core_y):.3f} um")
print(f"floorplan: tile {to_um(tile_width):.3f} x {to_um(tile_height):.3f} um, pins on its"
      f" {'south' if pins_south else 'north'} edge")
print(f"floorplan: band {to_um(band_width):.3f} um wide, SRAM channels {to_um(channel):.3f} um,"
      f" south end {to_um(south_end):.3f} um")
gaps = [row_y[n + 1] - row_y[n] - tile_height for n in range(3)]
print(f"floorplan: C12 {to_um(gaps[0]):.3f} um, C23 {to_um(gaps[1]):.3f} um, C34 {to_um(gaps[2]):.3f} um,"
      f" between columns {to_um(column_x[1] - west_right):.3f} um")
for number, inst in tiles.items():
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} at ({to_um(box.xMin()):.3f}, {to_um(box.yMin()):.3f}) {inst.getOrient()}")
for inst in sorted(banks["factor"] + banks["message"] + list(beliefs.values()), key=lambda inst: inst.getName()):
    box = inst.getBBox()
    print(f"floorplan: {inst.getName()} at ({to_um(box.xMin()):.3f}, {to_um(box.yMin()):.3f}) {inst.getOrient()}")

tcl(f"write_db {os.environ['STAGE_DIR']}/floorplan.odb")
