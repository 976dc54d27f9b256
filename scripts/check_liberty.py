#!/usr/bin/env python3
import argparse
import bisect
import os
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent

KINDS = {
    "setup_rising": "setup",
    "hold_rising": "hold",
    "rising_edge": "output",
    "min_clock_tree_path": "insertion min",
    "max_clock_tree_path": "insertion max",
}


def fail(message):
    sys.exit(f"liberty: FAIL {message}")


def read_view(path):
    """{(kind, pin, clock, transition): value or (loads, values)} of one view"""
    arcs = {}
    pin = timing = table = None
    depth = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        opened = text.endswith("{")
        if match := re.match(r'pin\("(.+)"\) \{$', text):
            pin = match.group(1)
            pin_depth = depth
        elif text == "timing() {":
            timing = {"pin": pin, "tables": {}}
            timing_depth = depth
        elif timing is not None and (match := re.match(r'(\w+)\((\w+)\) \{$', text)):
            table = timing["tables"].setdefault(match.group(1), {})
        elif timing is not None and (match := re.match(r'related_pin : "(.+)";$', text)):
            timing["clock"] = match.group(1)
        elif timing is not None and (match := re.match(r'timing_type : (\w+);$', text)):
            if match.group(1) not in KINDS:
                fail(f"{path}:{number}: arc kind {match.group(1)} is not compared")
            timing["kind"] = KINDS[match.group(1)]
        elif table is not None and (match := re.match(r'(index_1|values)\("(.*)"\);$', text)):
            table[match.group(1)] = [float(value) for value in match.group(2).split(",")]
        depth += opened - text.endswith("}")
        if text == "}" and table is not None:
            table = None
        elif text == "}" and timing is not None and depth == timing_depth:
            for name, values in timing["tables"].items():
                transition = "rise" if "rise" in name else "fall"
                if name.endswith("transition"):
                    continue
                if "kind" not in timing:
                    fail(f"{path}:{number}: timing group of {pin} without a type")
                kind = timing["kind"]
                clock = timing.get("clock", pin)
                value = values["values"][0] if "index_1" not in values else (values["index_1"], values["values"])
                arcs[(kind, pin, clock, transition)] = value
            timing = None
        elif text == "}" and pin is not None and depth == pin_depth:
            pin = None
    if depth != 0:
        fail(f"{path}: braces do not balance")
    return arcs


def at_load(table, load):
    """Linear interpolation in a table over load, as the timer reads it"""
    loads, values = table
    i = min(max(bisect.bisect_left(loads, load), 1), len(loads) - 1)
    return values[i - 1] + (values[i] - values[i - 1]) * (load - loads[i - 1]) / (loads[i] - loads[i - 1])


def time_netlist(args, corner, log):
    environment = dict(os.environ)
    environment.setdefault("PLATFORM_DIR", f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7")
    environment.update({
        "LIBERTY_CORNER": corner,
        "LIBERTY_LEVEL": args.level,
        "LIBERTY_NETLIST": str(args.netlist),
        "LIBERTY_SPEF": str(args.spef),
        "LIBERTY_SDC": str(args.sdc),
        "LIBERTY_LOAD": str(args.load),
        "LIBERTY_MACROS": " ".join(macro.replace("CORNER", corner) for macro in args.macros),
    })
    command = ["timeout", str(args.timeout), "sta", "-no_init", "-no_splash", "-threads", "2", "-exit",
               str(root / "scripts/check_liberty.tcl")]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=root, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or f"liberty: timed {corner}" not in text:
        print("\n".join(text.splitlines()[-10:]))
        fail(f"{corner}: sta exit {result.returncode}, log {log}")
    timed = {}
    for line in text.splitlines():
        if not line.startswith("timed "):
            continue
        fields = line.split()
        if fields[1] == "insertion":
            timed[("insertion min", *fields[2:5])] = float(fields[5])
            timed[("insertion max", *fields[2:5])] = float(fields[6])
        elif fields[1:3] == ["output", "min"]:
            timed[("output min", *fields[3:6])] = float(fields[6])
        else:
            timed[tuple(fields[1:5])] = float(fields[5])
    return timed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--views", type=pathlib.Path, required=True, help="folder of LEVEL_CORNER.lib")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--spef", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="macro Liberty files, CORNER standing for the corner")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF, the constraints' own")
    parser.add_argument("--bound", type=float, default=5.0, help="largest difference in ps")
    parser.add_argument("--log", type=pathlib.Path, default=pathlib.Path("build/checks/liberty"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    args.netlist, args.spef, args.sdc = (path.resolve() for path in (args.netlist, args.spef, args.sdc))
    args.log.mkdir(parents=True, exist_ok=True)

    failed = False
    for corner in args.corners:
        view = args.views / f"{args.level}_{corner}.lib"
        if not view.is_file():
            fail(f"{view} is missing")
        arcs = read_view(view)
        # The view has one clock-to-output table, which early analysis
        # (hold at the far end) reads as well.
        arcs.update({("output min", *key[1:]): value for key, value in arcs.items() if key[0] == "output"})
        timed = time_netlist(args, corner, args.log / f"{args.level}_{corner}.log")

        # DIFFERENCES BY ARC KIND
        largest = {}
        over = []
        for key in sorted(set(arcs) | set(timed)):
            kind, pin, clock, transition = key
            name = f"{kind} {pin} from {clock} {transition}"
            if key not in arcs or key not in timed:
                over.append((float("inf"), kind, f"{name}: {'only in the view' if key in arcs else 'missing from the view'}"))
                continue
            value = arcs[key] if not kind.startswith("output") else at_load(arcs[key], args.load)
            difference = value - timed[key]
            if kind not in largest or abs(difference) > abs(largest[kind][0]):
                largest[kind] = (difference, name, value, timed[key])
            if abs(difference) > args.bound:
                over.append((abs(difference), kind,
                             f"{name}: view {value:.1f} ps, netlist {timed[key]:.1f} ps ({difference:+.1f} ps)"))
        for kind, (difference, name, value, netlist) in sorted(largest.items()):
            count = sum(1 for key in arcs if key[0] == kind)
            beyond = sum(1 for entry in over if entry[1] == kind)
            print(f"liberty: {args.level} {corner} {kind:13} {count:4} arcs, {beyond:3} over, largest {difference:+7.2f} ps "
                  f"({name}, view {value:.1f} ps, netlist {netlist:.1f} ps)")
        numeric = sorted(entry for entry in over if entry[0] != float("inf"))[::-1]
        missing = [entry for entry in over if entry[0] == float("inf")]
        for _, _, line in numeric[:10] + missing[:5]:
            print(f"liberty: {args.level} {corner} differs: {line}")
        if len(missing) > 5:
            print(f"liberty: {args.level} {corner} and {len(missing) - 5} more arcs in only one of the two")
        failed |= bool(over)
    print(f"liberty: {'FAIL' if failed else 'PASS'} {args.level}, bound {args.bound:g} ps, output load {args.load:g} fF")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
