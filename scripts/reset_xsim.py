#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import subprocess
import sys
import tomllib

# Each level's testbench and the plusargs that carry its resets' minimum
# lengths. The tile's rst_n is the core reset after the top's synchroniser, so
# it is held for the core reset's minimum.
LEVELS = {
    "gbp_tile": {"bench": "gbp_tile_reset_tb", "resets": {"reset_cycles": "rst_core_n"}},
    "gbp_top": {
        "bench": "gbp_top_reset_tb",
        "resets": {"core_reset_cycles": "rst_core_n", "reg_reset_cycles": "rst_reg_n"},
    },
}
BENCH_DIR = pathlib.Path("tests/reset")
SUPPORT = [BENCH_DIR / "reset_check_pkg.sv", BENCH_DIR / "ICGx1_ASAP7_75t_R.sv"]

# Clock gates that may capture an unknown enable after reset, by level. On
# the tile alone these are the working-storage word gates, whose registers
# hold data and have no reset: the tile's direction register takes op_dir in
# every frame, also in a frame without op_valid, where its testbench leaves
# op_dir unknown, and it steers the word loads in slots 3 and 4. The tile's
# testbench shows that no such capture reaches a result beat of a message
# with known operands. At the top the feeders' op_dir is reset, so no gate
# may capture an unknown enable.
DATA_GATES = {
    "gbp_tile": re.compile(r"\.u_schedule\.g_word\[\d+\]\.u_word\.u_gate\.u_icg$"),
    "gbp_top": re.compile(r"(?!)"),
}
GATE_LINE = re.compile(r"^unknown enable: (\S+), (\d+) captures, first at ([\d.]+) ns$")
TOTAL_LINE = re.compile(r"^(\d+) clock-gate captures of an unknown enable after the resets?$")


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def minimum_lengths(interface):
    """Minimum low time of each reset, in cycles, from the Clocks and resets section."""
    if not interface.is_file():
        fail(f"{interface} is missing")
    text = interface.read_text()
    match = re.search(r"^Clocks and resets\n-+\n(.*?)(?=^\S[^\n]*\n-{3,}\n)", text, re.S | re.M)
    if match is None:
        fail(f"{interface} has no section 'Clocks and resets'")
    lengths = {}
    for reset, cycles in re.findall(r"^``(rst_\w+)``\s+(\d+)\s+``\w+``\s+cycles", match.group(1), re.M):
        lengths[reset] = int(cycles)
    return lengths


def source_files(level, rtl_dir):
    """The level's sources as design.json lists them, or every RTL file, plus macro models."""
    design = pathlib.Path(f"designs/{level}.json")
    if design.is_file():
        files = [pathlib.Path(name) for name in json.loads(design.read_text())["files"]]
    else:
        print(f"reset_xsim: {design} is missing, reading every file in rtl/")
        package = pathlib.Path("rtl/gbp_pkg.sv")
        files = [package] + sorted(path for path in pathlib.Path("rtl").glob("*.sv") if path != package)

    config = pathlib.Path(f"signoff/{level}.toml")
    if config.is_file():
        with open(config, "rb") as handle:
            for macro in tomllib.load(handle).get("macro", []):
                files += [pathlib.Path(name) for name in macro.get("model", [])]

    # A copy of the RTL elsewhere stands in for rtl/, for trials on altered sources.
    if rtl_dir is not None:
        files = [rtl_dir / path.name if path.parts[0] == "rtl" else path for path in files]
    for path in files:
        if not path.is_file():
            fail(f"source {path} is missing")
    return files


def run_level(level, args, lengths):
    setup = LEVELS[level]
    build = args.build / level
    build.mkdir(parents=True, exist_ok=True)

    plusargs = []
    for plusarg, reset in setup["resets"].items():
        if reset not in lengths:
            fail(f"{args.interface} gives no minimum length for {reset}")
        plusargs.append(f"+{plusarg}={lengths[reset]}")
    if args.check_cycles:
        plusargs.append(f"+check_cycles={args.check_cycles}")

    # COMPILE
    # The distribution's older Icarus may come first on the path, and it
    # rejects constructs that version 13 takes.
    try:
        version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    except FileNotFoundError:
        fail("iverilog is not installed")
    match = re.search(r"version (\d+)", version)
    if match is None or int(match.group(1)) < 13:
        fail(f"iverilog 13 or later is needed, found: {version.splitlines()[0] if version else 'nothing'}")
    bench = BENCH_DIR / f"{setup['bench']}.sv"
    files = SUPPORT + source_files(level, args.rtl) + [bench]
    image = build / f"{setup['bench']}.vvp"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", setup["bench"]] + [str(path) for path in files]
    log = build / "compile.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except FileNotFoundError:
        fail("iverilog is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{level}: iverilog ran past {args.timeout} s")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        # Icarus also says "sorry" about the sensitivity of always_comb blocks,
        # which is harmless and left out of the summary.
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if ("error" in line or "sorry" in line) and "constant selects in always_" not in line]
        print("\n".join(errors[:20] or (result.stdout + result.stderr).splitlines()[-10:]))
        fail(f"{level}: iverilog could not build the testbench (exit {result.returncode}, see {log})")

    # SIMULATE
    log = build / "sim.log"
    try:
        result = subprocess.run(["vvp", "-n", str(image)] + plusargs, capture_output=True, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        fail("vvp is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{level}: simulation ran past {args.timeout} s")
    output = result.stdout + result.stderr
    log.write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    print(f"{level}: vvp {' '.join(plusargs)}")

    # Assertions in the RTL print an ERROR line and a Time line each.
    assertions = [line for line in lines if line.startswith("ERROR:")]
    for line in assertions[:5]:
        print(f"  {line}")
    if assertions:
        print(f"  {len(assertions)} assertion messages in all, see {log}")
    for line in lines:
        if line.startswith(("ERROR:", "VCD", "WARNING", "unknown enable:")) or line.lstrip().startswith("Time:") \
                or "$finish" in line:
            continue
        print(f"  {line}")

    # UNKNOWN ENABLES
    gates = []
    for line in lines:
        if line.startswith("unknown enable:"):
            match = GATE_LINE.match(line)
            if match is None:
                fail(f"{level}: unparsed line in {log}: {line}")
            gates.append((match.group(1), int(match.group(2)), float(match.group(3))))
    totals = [int(match.group(1)) for match in map(TOTAL_LINE.match, lines) if match]
    if len(totals) != 1 or totals[0] != sum(count for _, count, _ in gates):
        fail(f"{level}: the per-gate captures in {log} do not add up to the testbench's total")
    data = [gate for gate in gates if DATA_GATES[level].search(gate[0])]
    other = [gate for gate in gates if not DATA_GATES[level].search(gate[0])]
    if data:
        first = min(data, key=lambda gate: gate[2])
        print(f"  {sum(gate[1] for gate in data)} captures at {len(data)} working-storage word gates, "
              f"first {first[0]} at {first[2]:.3f} ns")
    for name, count, first_ns in sorted(other, key=lambda gate: gate[2])[:20]:
        print(f"  ERROR unknown enable at {name}: {count} captures, first at {first_ns:.3f} ns")
    if other:
        print(f"  {len(other)} other gates captured an unknown enable after the reset")

    verdicts = [line for line in lines if line.startswith("RESET ")]
    if result.returncode != 0 or verdicts != ["RESET PASS"] or any(line.startswith("ERROR") for line in lines):
        return False
    return not other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=list(LEVELS))
    parser.add_argument("--rtl", type=pathlib.Path, help="folder that replaces rtl/")
    parser.add_argument("--build", type=pathlib.Path, default=pathlib.Path("build/checks/reset"))
    parser.add_argument("--interface", type=pathlib.Path, default=pathlib.Path("doc/interface.rst"))
    parser.add_argument("--check-cycles", type=int)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    try:
        for level in args.levels:
            if level not in LEVELS:
                fail(f"unknown level {level}")
        lengths = minimum_lengths(args.interface)
    except CheckError as error:
        print(f"reset_xsim: FAIL: {error}")
        sys.exit(1)

    failed = []
    for level in args.levels:
        try:
            if not run_level(level, args, lengths):
                failed.append(level)
        except CheckError as error:
            print(f"reset_xsim: {error}")
            failed.append(level)
    if failed:
        print(f"reset_xsim: FAIL: {' '.join(failed)}")
        sys.exit(1)
    print(f"reset_xsim: PASS: {' '.join(args.levels)}")


if __name__ == "__main__":
    main()
