#!/usr/bin/env python3
"""Four-state reset test of a level, on its RTL or on its netlist"""

import argparse
import json
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import simulate  # noqa: E402

RTL_MODELS = ["rtl/models/ICGx1_ASAP7_75t_L.sv", "rtl/models/fakeram7_64x256.sv"]
MACRO_MODELS = ["rtl/models/fakeram7_64x256.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, choices=["cpr_top", "cpr_tile"])
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="design file that lists the RTL")
    source.add_argument("--netlist", help="routed netlist of the level")
    parser.add_argument("--lower", action="append", default=[], help="netlist of a level instantiated inside")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = ROOT / "tests" / "reset" / f"{args.top}_reset_tb.sv"
    if args.rtl:
        design = json.loads((ROOT / args.rtl).read_text())
        files = [ROOT / path for path in RTL_MODELS + design["files"]]
        label = f"{args.top} RTL"
    else:
        netlists = [args.netlist] + args.lower
        files = simulate.kit_models(netlists, work / "cells") + [ROOT / path for path in MACRO_MODELS]
        files += [Path(path) for path in args.lower + [args.netlist]]
        label = f"{args.top} netlist"
    missing = [str(path) for path in files if not Path(path).exists()]
    if missing:
        sys.exit(f"reset: FAIL {label}, missing {', '.join(missing)}")

    print(f"reset: {label}", flush=True)
    status, log = simulate.run("reset", f"{args.top}_reset_tb", files + [bench], work, gate=not args.rtl)
    for line in log.splitlines():
        if line.startswith("reset:") or "error" in line.lower():
            print(line)
    passed = status == 0 and f"reset: PASS {args.top}" in log
    elapsed = time.monotonic() - start
    if not passed:
        if "reset:" not in log:
            print("\n".join(log.splitlines()[-20:]))
        sys.exit(f"reset: FAIL {label} ({elapsed:.0f} s)")
    print(f"reset: PASS {label} ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
