import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser(prog="check_vt_mix.py")
parser.add_argument("database")
parser.add_argument("--max-pct", type=float, default=35.0)
args = parser.parse_args(sys.argv[1:])

# read_db aborts on a missing file, so that is caught first.
if not os.path.isfile(args.database):
    sys.exit(f"vt_mix: FAIL: {args.database} is missing")
db = odb.dbDatabase.create()
try:
    odb.read_db(db, args.database)
except Exception as error:
    sys.exit(f"vt_mix: FAIL: {args.database} could not be read ({error})")
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit(f"vt_mix: FAIL: {args.database} holds no design")
block = chip.getBlock()

# Fill, taps and decaps are physical only, and macros and hardened blocks are
# not standard cells.
physical_types = {"CORE_SPACER", "CORE_WELLTAP"}
physical_names = re.compile(r"^(FILLER|DECAP|TAPCELL)")
flavour = re.compile(r"_ASAP7_75t_(SL|L|R)$")

counts = {"SL": 0, "L": 0, "R": 0}
unknown = {}
skipped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if not kind.startswith("CORE"):
        continue
    name = master.getName()
    if kind in physical_types or physical_names.match(name):
        skipped += 1
        continue
    match = flavour.search(name)
    if match is None:
        unknown[name] = unknown.get(name, 0) + 1
        continue
    counts[match.group(1)] += 1

total = sum(counts.values()) + sum(unknown.values())
print(f"vt_mix: {block.getName()} in {args.database}")
print(f"  standard cells {total} (fill, tap and decap aside: {skipped})")
for key, label in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
    share = 100.0 * counts[key] / total if total else 0.0
    print(f"  {label:5s} {counts[key]:8d} {share:6.2f}%")

if unknown:
    listed = ", ".join(f"{name} ({count})" for name, count in sorted(unknown.items())[:10])
    sys.exit(f"vt_mix: FAIL: cells of no known threshold flavour: {listed}")
if total == 0:
    sys.exit("vt_mix: FAIL: the database holds no standard cell")
share = 100.0 * counts["SL"] / total
if share > args.max_pct:
    sys.exit(f"vt_mix: FAIL: SLVT is {share:.2f}% of the cells, above {args.max_pct:g}%")
print(f"vt_mix: PASS: SLVT {share:.2f}% of {total} cells, at most {args.max_pct:g}%")
