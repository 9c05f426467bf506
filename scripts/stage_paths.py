#!/usr/bin/env python3
"""Failing paths of the tile by stage, with the RVT cells on them and the SLVT cells they would need."""

import argparse
import glob
import gzip
import os
import re
import statistics
import sys

FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")
TAGS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def read_delays(lib_dir):
    """Mean of the middle entries of each cell's delay tables at the slow corner, by cell and flavour."""
    delays = {}
    for tag, flavour in TAGS.items():
        files = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{flavour}_SS_nldm_*.lib*"))
        if not files:
            sys.exit(f"stage-paths: FAIL, no {flavour} slow-corner Liberty in {lib_dir}")
        for path in files:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
            for index, (start, name) in enumerate(starts):
                end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
                values = []
                for table in re.finditer(r"cell_(?:rise|fall)\s*\(\s*\w+\s*\)\s*\{[^}]*?values\s*\(([^)]*)\)", text[start:end], re.S):
                    rows = [[float(value) for value in row.strip('"').split(",")] for row in re.findall(r'"[^"]*"', table.group(1))]
                    middle = rows[len(rows) // 2]
                    values.append(middle[len(middle) // 2])
                found = FLAVOUR.match(name)
                if values and found:
                    delays[(found.group(1), tag)] = statistics.mean(values)
    return delays


def ratio(delays, master, target, fallback):
    """Delay of a cell in another flavour over its delay now."""
    found = FLAVOUR.match(master)
    if not found:
        return 1.0
    base, tag = found.groups()
    if (base, tag) in delays and (base, target) in delays:
        return delays[(base, target)] / delays[(base, tag)]
    return fallback[(tag, target)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="the table that scripts/stage_paths.tcl wrote")
    parser.add_argument("--lib-dir", required=True, help="the kit's Liberty folder")
    parser.add_argument("--cap", type=float, default=0.28, help="largest SLVT share")
    parser.add_argument("-o", "--output", help="summary table (tab-separated)")
    args = parser.parse_args()

    print(f"stage-paths: reading {args.table}")
    meta = {}
    names = {}
    worst_of = {}
    paths = []
    with open(args.table) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "meta":
                meta[fields[1]] = fields[2:]
            elif fields[0] == "stage":
                names[fields[1]] = fields[2]
            elif fields[0] == "worst":
                worst_of[fields[1]] = (float(fields[2]), fields[3], fields[4])
            elif fields[0] == "path":
                paths.append({"edge": fields[1], "slack": float(fields[2]), "start": fields[3], "end": fields[4], "cells": []})
            elif fields[0] == "cell":
                if not paths:
                    sys.exit(f"stage-paths: FAIL, a cell before any path: {line.strip()}")
                paths[-1]["cells"].append((fields[1], fields[2], float(fields[3])))
            else:
                sys.exit(f"stage-paths: FAIL, unread line: {line.strip()}")
    for key in ("period", "failing", "cells", "wns"):
        if key not in meta:
            sys.exit(f"stage-paths: FAIL, no {key} in {args.table}")
    if int(meta["failing"][0]) != len(paths):
        sys.exit(f"stage-paths: FAIL, {len(paths)} paths for {meta['failing'][0]} failing endpoints")

    delays = read_delays(args.lib_dir)
    fallback = {}
    for tag in TAGS:
        for target in TAGS:
            ratios = [delays[(base, target)] / delays[(base, tag)] for (base, flavour) in delays if flavour == tag and (base, target) in delays]
            fallback[(tag, target)] = statistics.median(ratios)
    print(f"stage-paths: median delay ratios LVT/RVT {fallback[('R', 'L')]:.3f}, SLVT/RVT {fallback[('R', 'SL')]:.3f}, "
          f"SLVT/LVT {fallback[('L', 'SL')]:.3f}")

    # Per stage: RVT cells on failing paths, the paths that LVT alone closes, and the SLVT cells that the rest need,
    # taking on each path the cells that gain most until its deficit is covered
    stages = {}
    for path in paths:
        stage = stages.setdefault(path["edge"], {"paths": 0, "cells": set(), "rvt": set(), "after_lvt": 0, "slvt": set(), "beyond": 0})
        stage["paths"] += 1
        gain = 0.0
        for name, master, delay in path["cells"]:
            stage["cells"].add(name)
            if master.endswith("_ASAP7_75t_R"):
                stage["rvt"].add(name)
                gain += delay * (1 - ratio(delays, master, "L", fallback))
        deficit = -path["slack"] - gain
        if deficit <= 0:
            continue
        stage["after_lvt"] += 1
        options = []
        for name, master, delay in path["cells"]:
            now = delay * ratio(delays, master, "L", fallback) if master.endswith("_ASAP7_75t_R") else delay
            options.append((now * (1 - ratio(delays, master.replace("_ASAP7_75t_R", "_ASAP7_75t_L"), "SL", fallback)), name))
        chosen = []
        for saved, name in sorted(options, reverse=True):
            if deficit <= 0:
                break
            chosen.append(name)
            deficit -= saved
        if deficit > 0:
            stage["beyond"] += 1
        stage["slvt"].update(chosen)

    cells = int(meta["cells"][0])
    cap = int(args.cap * cells)
    missing = [edge for edge in names if edge not in worst_of]
    if missing:
        sys.exit(f"stage-paths: FAIL, stages without a timed endpoint: {', '.join(missing)}")
    empty = {"paths": 0, "cells": set(), "rvt": set(), "after_lvt": 0, "slvt": set(), "beyond": 0}
    order = sorted(set(stages) | set(worst_of), key=lambda edge: (not edge.isdigit(), int(edge) if edge.isdigit() else 0, edge))
    rows = []
    for edge in order:
        stage = stages.get(edge, empty)
        slack, start, finish = worst_of[edge]
        rows.append([edge, names.get(edge, edge), f"{slack:.1f}", str(stage["paths"]), str(len(stage["cells"])),
                     str(len(stage["rvt"])), str(stage["after_lvt"]), str(len(stage["slvt"])), str(stage["beyond"]),
                     start, finish])
        print(f"stage-paths: stage {edge:>4}: worst {slack:7.1f} ps, {stage['paths']:5d} failing, "
              f"{len(stage['cells']):5d} cells of which {len(stage['rvt']):5d} RVT; {stage['after_lvt']:5d} still fail "
              f"with LVT, {len(stage['slvt']):5d} SLVT cells needed, {stage['beyond']} beyond SLVT")
    total_rvt = len(set().union(*(stage["rvt"] for stage in stages.values()))) if stages else 0
    total_slvt = len(set().union(*(stage["slvt"] for stage in stages.values()))) if stages else 0
    print(f"stage-paths: {len(paths)} failing endpoints, WNS {meta['wns'][0]} ps; {total_rvt} RVT cells on failing paths; "
          f"{total_slvt} SLVT cells needed after LVT, against a cap of {cap} ({args.cap:.0%} of {cells} cells)")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\t".join(["meta", "period", meta["period"][0]]) + "\n")
            handle.write("\t".join(["meta", "wns", meta["wns"][0]]) + "\n")
            handle.write("\t".join(["meta", "tns", meta.get("tns", ["?"])[0]]) + "\n")
            handle.write("\t".join(["meta", "cells", str(cells), str(cap)]) + "\n")
            handle.write("\t".join(["meta", "totals", str(len(paths)), str(total_rvt), str(total_slvt)]) + "\n")
            handle.write("\t".join(["meta", "ratios", f"{fallback[('R', 'L')]:.3f}", f"{fallback[('R', 'SL')]:.3f}",
                                    f"{fallback[('L', 'SL')]:.3f}"]) + "\n")
            for row in rows:
                handle.write("\t".join(row) + "\n")
        print(f"stage-paths: wrote {args.output}")


if __name__ == "__main__":
    main()
