#!/usr/bin/env python3
"""Delay buffer macro enable test"""

import argparse
import json
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import simulate  # noqa: E402

RTL_MODELS = ["rtl/models/ICGx1_ASAP7_75t_L.sv", "rtl/models/fakeram7_64x256.sv"]
MACRO_MODELS = ["rtl/models/fakeram7_64x256.sv"]
CHECKER = ROOT / "tests" / "sram" / "cpr_sram_enable_check.sv"
MACROS = 8


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/cpr_top.json", help="design file with the RTL and the bench")
    parser.add_argument("--netlist", help="routed netlist of the top, in place of its RTL")
    parser.add_argument("--lower", action="append", default=[], help="netlist of a level instantiated inside")
    parser.add_argument("--case", action="append", default=[], help="run only these cases")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    start = time.monotonic()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]

    # Let the bench find its cases from the work folder
    cases_link = work / "tests"
    if not cases_link.exists():
        cases_link.symlink_to(ROOT / "tests")

    # Take the RTL, or the netlists with the kit's cell models
    if args.netlist:
        netlists = [args.netlist] + args.lower
        files = simulate.kit_models(netlists, work / "cells") + [ROOT / path for path in MACRO_MODELS]
        files += [Path(path) for path in args.lower + [args.netlist]]
        label = "netlist"
    else:
        files = [ROOT / path for path in RTL_MODELS + design["files"]]
        label = "RTL"
    files += [ROOT / path for path in bench["files"]] + [CHECKER]
    missing = [str(path) for path in files if not Path(path).exists()]
    if missing:
        sys.exit(f"sram: FAIL {label}, missing {', '.join(missing)}")

    # Run every case of the bench with the checker bound to each macro
    runs = [plusargs.split() for plusargs in bench["plusargs"]]
    if args.case:
        runs = [plusargs for plusargs in runs if plusargs[0].removeprefix("+case=") in args.case]
        if len(runs) != len(args.case):
            sys.exit(f"sram: FAIL, unknown case among {', '.join(args.case)}")
    failed = []
    for plusargs in runs:
        case = plusargs[0].removeprefix("+case=")
        options = ["--timescale", bench["timescale"]] + plusargs
        status, log = simulate.run("sram", bench["top"], files, work, gate=bool(args.netlist),
                                   log_name=f"{case}.log", options=options)
        summaries = [line for line in log.splitlines() if line.startswith("macro enables of ")]
        breaches = [line for line in log.splitlines() if "rule:" in line]
        clean = [line for line in summaries if line.endswith(", 0 breaches")]
        passed = status == 0 and "BENCH PASS" in log and len(summaries) == MACROS and len(clean) == MACROS
        for line in breaches[:5]:
            print(f"sram: {case}: {line.strip()}")
        if len(summaries) != MACROS:
            print(f"sram: {case}: {len(summaries)} macro summaries, {MACROS} expected")
        if not passed:
            if not breaches:
                print("\n".join(log.splitlines()[-15:]))
            failed.append(case)
        checked = sum(int(number) for line in summaries
                      for number in re.findall(r"(\d+) (?:writes|reads|idle edges)", line))
        print(f"sram: {case}: {'PASS' if passed else 'FAIL'}, {checked} macro edges checked, "
              f"{len(breaches)} breaches", flush=True)

    elapsed = time.monotonic() - start
    if failed:
        sys.exit(f"sram: FAIL {label}, {len(failed)} of {len(runs)} cases: {', '.join(failed)} ({elapsed:.0f} s)")
    print(f"sram: PASS {label}, {len(runs)} cases ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
