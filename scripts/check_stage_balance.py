#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parent.parent


def expected_stages(package):
    """Stage groups that the package's latencies call for: fms_s1.. and rcp_s1.."""
    text = package.read_text()
    stages = []
    for unit, parameter in (("fms", "FMS_STAGES"), ("rcp", "RCP_STAGES")):
        match = re.search(rf"\b{parameter}\s*=\s*(\d+)\s*;", text)
        if match is None:
            sys.exit(f"stage_balance: FAIL: {package} has no {parameter}")
        stages += [f"{unit}_s{k}" for k in range(1, int(match.group(1)) + 1)]
    return stages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=pathlib.Path, help="database (.odb) or netlist (.v)")
    parser.add_argument("--spef", type=pathlib.Path)
    parser.add_argument("--sdc", type=pathlib.Path)
    parser.add_argument("--top", default="gbp_tile")
    parser.add_argument("--min-ps", type=float, default=700.0)
    parser.add_argument("--period-ps", type=float, default=1000.0)
    parser.add_argument("--propagated", action="store_true", help="propagate the clock, for a database with a tree")
    parser.add_argument("--no-estimate", action="store_true", help="no placement parasitics for a database")
    parser.add_argument("--stages", nargs="*", help="stage groups that must exist (default: from the package)")
    parser.add_argument("--log", type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.design, args.spef, args.sdc):
        if path is not None and not path.is_file():
            sys.exit(f"stage_balance: FAIL: {path} is missing")
    stages = args.stages if args.stages is not None else expected_stages(root / "rtl/gbp_pkg.sv")

    environment = dict(os.environ)
    environment.setdefault("PLATFORM_DIR", f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/asap7")
    environment.update({
        "BALANCE_DESIGN": str(args.design.resolve()),
        "BALANCE_TOP": args.top,
        "BALANCE_SPEF": str(args.spef.resolve()) if args.spef else "",
        "BALANCE_SDC": str(args.sdc.resolve()) if args.sdc else "",
        "BALANCE_MIN_PS": str(args.min_ps),
        "BALANCE_PERIOD_PS": str(args.period_ps),
        "BALANCE_PROPAGATED": "1" if args.propagated else "0",
        "BALANCE_ESTIMATE": "0" if args.no_estimate else "1",
        "BALANCE_STAGES": " ".join(stages),
    })

    # A database needs OpenROAD; a netlist is timed in OpenSTA alone.
    script = str(root / "scripts/check_stage_balance.tcl")
    if args.design.suffix == ".odb":
        command = ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", script]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", script]
    try:
        result = subprocess.run(command, cwd=root, env=environment, capture_output=True, text=True,
                                timeout=args.timeout)
    except FileNotFoundError:
        sys.exit(f"stage_balance: FAIL: {command[0]} is not installed")
    except subprocess.TimeoutExpired:
        sys.exit(f"stage_balance: FAIL: {command[0]} ran past {args.timeout} s")

    output = result.stdout + result.stderr
    if args.log:
        args.log.parent.mkdir(parents=True, exist_ok=True)
        args.log.write_text(output)
    lines = output.splitlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("stage ")), None)
    if start is None:
        print("\n".join(line for line in lines if "Error" in line or "error" in line))
        sys.exit(f"stage_balance: FAIL: {command[0]} gave no stage table (exit {result.returncode})")
    print("\n".join(lines[start:]))
    verdicts = [line for line in lines if line.startswith("stage_balance: ")]
    if result.returncode != 0 or len(verdicts) != 1 or not verdicts[0].startswith("stage_balance: PASS"):
        sys.exit(1)


if __name__ == "__main__":
    main()
