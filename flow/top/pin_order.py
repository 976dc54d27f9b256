#!/usr/bin/env python3
import csv
import sys

# The clock enters at the middle of the edge, so the bridge bus is split
# there, between two of its fields, with the core reset beside the clock.
MIDDLE = ["rst_core_n", "clk_core"]


def bridge_fields(path):
    fields = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            port, msb, lsb = row["port"], row["msb"], row["lsb"]
            if not msb and not lsb:
                fields.append([port])
                continue
            msb, lsb = int(msb), int(lsb)
            if msb < lsb:
                sys.exit(f"pin_order: {port}[{msb}:{lsb}] runs from high to low")
            fields.append([f"{port}[{bit}]" for bit in range(lsb, msb + 1)])
    pins = [pin for field in fields for pin in field]
    repeated = sorted({pin for pin in pins if pins.count(pin) > 1})
    if repeated:
        sys.exit(f"pin_order: listed more than once: {' '.join(repeated)}")
    return fields


def south_edge(path):
    fields = bridge_fields(path)
    total = sum(len(field) for field in fields)
    before = 0
    split = 0
    for count, field in enumerate(fields):
        if abs(before + len(field) - total / 2) >= abs(before - total / 2):
            break
        before += len(field)
        split = count + 1
    west = [pin for field in fields[:split] for pin in field]
    east = [pin for field in fields[split:] for pin in field]
    return west + MIDDLE + east


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: pin_order.py BRIDGE_CSV")
    print("\n".join(south_edge(sys.argv[1])))
