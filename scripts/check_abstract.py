import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser(prog="check_abstract.py")
parser.add_argument("database")
parser.add_argument("lef")
parser.add_argument("--tolerance-um", type=float, default=0.01)
args = parser.parse_args(sys.argv[1:])


def fail(message):
    sys.exit(f"abstract: FAIL {message}")


def side(box, width, height):
    """Die edge nearest to the centre of a box in um"""
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


# ABSTRACT
# {pin: {"use", "direction", "shapes": [(layer, x1, y1, x2, y2)]}}
pins = {}
size = None
pin = layer = None
with open(args.lef) as handle:
    for number, line in enumerate(handle, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        where = f"{args.lef}:{number}"
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"use": None, "direction": None, "shapes": []}
        elif pin is None:
            continue
        elif words[0] == "END" and words[1:] == [pin]:
            pin = None
        elif words[0] in ("USE", "DIRECTION"):
            pins[pin][words[0].lower()] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[pin]["shapes"].append((layer, *map(float, words[1:5])))
        elif words[0] not in ("PORT", "END", "SHAPE"):
            fail(f"{where}: {line.strip()} is not understood")
if size is None:
    fail(f"{args.lef} has no SIZE")

# DATABASE
if not os.path.isfile(args.database):
    fail(f"{args.database} is missing")
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.dx() / micron
height = die.dy() / micron
problems = []
if abs(size[0] - width) > args.tolerance_um or abs(size[1] - height) > args.tolerance_um:
    problems.append(f"macro {size[0]} by {size[1]} um, die {width} by {height} um")

# PINS
terms = {}
for term in block.getBTerms():
    shapes = []
    for bpin in term.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(),
                           (box.xMin() - die.xMin()) / micron, (box.yMin() - die.yMin()) / micron,
                           (box.xMax() - die.xMin()) / micron, (box.yMax() - die.yMin()) / micron))
    terms[term.getName()] = (term.getSigType(), term.getIoType(), shapes)
for name in sorted(set(pins) - set(terms)):
    problems.append(f"{name} is in the abstract but not in the database")
for name, (use, direction, shapes) in sorted(terms.items()):
    if name not in pins:
        problems.append(f"{name} ({use}) is missing from the abstract")
        continue
    pin = pins[name]
    if (pin["use"], pin["direction"]) != (use, direction):
        problems.append(f"{name} is {pin['use']} {pin['direction']} in the abstract, {use} {direction} in the database")
    if not shapes:
        problems.append(f"{name} has no shape in the database")
    unmatched = list(pin["shapes"])
    for shape in shapes:
        match = next((lef for lef in unmatched if lef[0] == shape[0] and
                      max(abs(a - b) for a, b in zip(lef[1:], shape[1:])) <= args.tolerance_um), None)
        if match:
            unmatched.remove(match)
            continue
        # The nearest abstract shape names what moved.
        nearest = min(pin["shapes"], default=None,
                      key=lambda lef: max(abs(a - b) for a, b in zip(lef[1:], shape[1:])))
        placed = f"{shape[0]} {side(shape[1:], width, height)} at {shape[1]:.3f} {shape[2]:.3f}"
        if nearest is None:
            problems.append(f"{name}: {placed} in the database, no shape in the abstract")
        else:
            problems.append(f"{name}: {placed} in the database, {nearest[0]} {side(nearest[1:], width, height)} "
                            f"at {nearest[1]:.3f} {nearest[2]:.3f} in the abstract")
    for lef in unmatched:
        if len(pin["shapes"]) > len(shapes):
            problems.append(f"{name}: {lef[0]} at {lef[1]:.3f} {lef[2]:.3f} in the abstract only")

signals = sum(1 for use, _, _ in terms.values() if use not in ("POWER", "GROUND"))
shapes = sum(len(shapes) for _, _, shapes in terms.values())
print(f"abstract: {block.getName()} {signals} signal and {len(terms) - signals} supply pins, {shapes} shapes, "
      f"die {width} by {height} um, tolerance {args.tolerance_um} um")
for problem in problems[:30]:
    print(f"abstract: {problem}")
if len(problems) > 30:
    print(f"abstract: and {len(problems) - 30} more")
print(f"abstract: {'FAIL' if problems else 'PASS'} {block.getName()}")
sys.exit(1 if problems else 0)
