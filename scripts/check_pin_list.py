import argparse
import csv
import os
import sys

import odb

sys.dont_write_bytecode = True
sys.path.insert(0, "flow/top")
from pin_order import south_edge  # noqa: E402

parser = argparse.ArgumentParser(prog="check_pin_list.py")
parser.add_argument("database")
parser.add_argument("pins", help="the views' LEVEL_pins.csv")
parser.add_argument("--bridge", help="bus definition whose order the south edge follows")
args = parser.parse_args(sys.argv[1:])

EDGES = ["south", "east", "north", "west"]


def fail(message):
    sys.exit(f"pin_list: FAIL {message}")


# PIN LIST
rows = []
with open(args.pins, newline="") as handle:
    reader = csv.reader(handle)
    if next(reader, None) != ["edge", "pin", "layer", "x_um", "y_um"]:
        fail(f"{args.pins}:1: not the header edge,pin,layer,x_um,y_um")
    for number, row in enumerate(reader, 2):
        try:
            edge, pin, layer, x, y = row
            rows.append((number, edge, pin, layer, f"{float(x):.3f}", f"{float(y):.3f}"))
        except ValueError:
            fail(f"{args.pins}:{number}: {','.join(row)} is not understood")
        if edge not in EDGES:
            fail(f"{args.pins}:{number}: edge {edge} is not one of {' '.join(EDGES)}")

# DATABASE
# Each pin shape with the edge nearest its centre, as the views write it.
if not os.path.isfile(args.database):
    fail(f"{args.database} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
shapes = []
supplies = set()
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        supplies.add(term.getName())
    for bpin in term.getBPins():
        for box in bpin.getBoxes():
            x = (box.xMin() + box.xMax()) // 2
            y = (box.yMin() + box.yMax()) // 2
            distances = [("west", x - die.xMin()), ("east", die.xMax() - x),
                         ("south", y - die.yMin()), ("north", die.yMax() - y)]
            edge = min(distances, key=lambda pair: pair[1])[0]
            shapes.append((edge, term.getName(), box.getTechLayer().getName(),
                           f"{x / micron:.3f}", f"{y / micron:.3f}"))
problems = []

# POSITIONS
listed = {}
for row in rows:
    listed.setdefault(row[1:], []).append(row[0])
for shape in shapes:
    if listed.get(shape):
        listed[shape].pop()
    else:
        problems.append(f"database {' '.join(shape)} is not in the list")
for shape, numbers in listed.items():
    for number in numbers:
        problems.append(f"line {number}: {' '.join(shape)} is not in the database")

# ORDER ALONG EACH EDGE
previous = None
for number, edge, pin, layer, x, y in rows:
    along = float(x) if edge in ("south", "north") else float(y)
    if previous and (EDGES.index(edge), along) < previous[:2]:
        problems.append(f"line {number}: {pin} on the {edge} edge at {along} um comes after line {previous[2]}")
    previous = (EDGES.index(edge), along, number)

# BRIDGE ORDER
if args.bridge:
    south = [(number, pin) for number, edge, pin, *_ in rows if edge == "south" and pin not in supplies]
    expected = south_edge(args.bridge)
    if len(south) != len(expected):
        problems.append(f"{len(south)} signal pins on the south edge, {len(expected)} in the bridge's order")
    for (number, pin), wanted in zip(south, expected):
        if pin != wanted:
            problems.append(f"line {number}: {pin} where the bridge's order has {wanted}")

print(f"pin_list: {block.getName()} {len(rows)} rows, {len(shapes)} pin shapes in the database"
      f"{', south edge against ' + args.bridge if args.bridge else ''}")
for problem in problems[:30]:
    print(f"pin_list: {problem}")
if len(problems) > 30:
    print(f"pin_list: and {len(problems) - 30} more")
print(f"pin_list: {'FAIL' if problems else 'PASS'} {block.getName()}")
sys.exit(1 if problems else 0)
