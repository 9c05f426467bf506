#!/usr/bin/env python3
"""Write the stage table record from the tables of scripts/stage_table.tcl and scripts/stage_ports.tcl."""

import argparse
import datetime
import os
import re
import subprocess
import sys

KEPT_HEADING = "Notes"


def fail(text):
    sys.exit(f"stage-table: FAIL, {text}")


def read_table(path, kinds):
    """Meta fields and rows of a finished table; any other line fails."""
    if not os.path.exists(path):
        fail(f"no table at {path}")
    meta = {}
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "meta":
                meta[fields[1]] = fields[2:]
            elif fields[0] in kinds and len(fields) == kinds[fields[0]]:
                rows.append(fields)
            else:
                fail(f"line {number} of {path} is not a row of the table")
    if "done" not in meta:
        fail(f"{path} holds no finished table")
    return meta, rows


def pending_row(path, key):
    """Reason of the row with this key in a pending list, or None."""
    if not os.path.exists(path):
        fail(f"no pending list at {path}")
    for line in open(path):
        fields = line.split(None, 1)
        if fields and fields[0] == key:
            return fields[1].strip() if len(fields) > 1 else ""
    return None


def number(text):
    return float(text) if text else None


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    return result.stdout.rstrip() if result.returncode == 0 else ""


def describe_source(path):
    if not os.path.exists(path):
        return path
    written = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return f"``{path}``, written {written:%Y-%m-%d %H:%M} UTC"


def describe_parasitics(source):
    if source == "extracted":
        return "extracted from the layout by the script, with the kit's RC rules"
    header = {}
    with open(source) as handle:
        for line in handle:
            if not line.startswith("*") or line.startswith("*NAME_MAP"):
                break
            key, _, value = line[1:].partition(" ")
            header[key] = value.strip().strip('"')
    return f"``{source}``, written by {header.get('PROGRAM', '?')} {header.get('VERSION', '')} on {header.get('DATE', '?')}"


def kept_section(path):
    """The hand-written section of an earlier record, from its heading to the end."""
    if not os.path.exists(path):
        return ""
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines[:-1]):
        if line == KEPT_HEADING and set(lines[index + 1]) == {"-"}:
            return "\n".join(lines[index:]).rstrip() + "\n"
    return ""


def list_table(header, rows, widths):
    out = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header, *rows]:
        out.append(f"   * - {row[0]}")
        out.extend(f"     - {cell}" for cell in row[1:])
    return out


def path_cell(start, end):
    return f"``{start}`` to ``{end}``"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="table of the routed tile, written by scripts/stage_table.tcl")
    parser.add_argument("ports", help="table of the port paths in the flat top, written by scripts/stage_ports.tcl")
    parser.add_argument("--pending", required=True, help="pending list that may hold a miss of the band")
    parser.add_argument("--key", required=True, help="key of this table's row in the pending list")
    parser.add_argument("-o", "--output", required=True, help="record to write")
    args = parser.parse_args()

    print(f"stage-table: formatting {args.table} and {args.ports}")
    meta, tile_rows = read_table(args.table, {"stage": 10})
    port_meta, port_rows = read_table(args.ports, {"port": 10, "top": 10})
    period = float(meta["period"][0])
    if abs(float(port_meta["period"][0]) - period) > 0.05:
        fail(f"the flat top's period {port_meta['period'][0]} ps differs from the tile's {period:.1f} ps")
    band = float(meta["band_share"][0]) * period
    untimed = meta.get("untimed", [])
    scan_inputs, scan_outputs, scan_slack = meta["scan"]

    # Worst path of each stage: from a register of the tile, or across a port from a register outside it
    stages = {}
    for row in tile_rows:
        _, edge, name, count, internal, slack, delay, start, finish, groups = row
        stages[edge] = {"name": name, "count": count, "groups": groups, "internal": int(internal), "ports": [],
                        "slack": number(slack), "delay": number(delay), "outside": None, "set_by": "tile",
                        "start": start, "finish": finish}
    top = []
    for row in port_rows:
        kind, edge, group, count, tiles, slack, delay, outside, start, finish = row
        entry = {"edge": edge, "group": group, "count": count, "tiles": tiles, "slack": float(slack),
                 "delay": float(delay), "outside": float(outside), "start": start, "finish": finish}
        if kind == "top":
            top.append(entry)
            continue
        if edge not in stages:
            fail(f"{group} inputs reach edge {edge}, which is no stage of the table")
        stage = stages[edge]
        stage["ports"].append(entry)
        if stage["slack"] is None or entry["slack"] < stage["slack"]:
            stage.update(slack=entry["slack"], delay=entry["delay"], outside=entry["outside"],
                         set_by=f"{group} inputs", start=entry["start"], finish=entry["finish"])
    for edge, stage in stages.items():
        if stage["slack"] is None:
            fail(f"stage {edge} has neither a path from a register of the tile nor one across a port")

    delays = {edge: stage["delay"] for edge, stage in stages.items()}
    longest = max(delays, key=delays.get)
    shortest = min(delays, key=delays.get)
    spread = delays[longest] - delays[shortest]
    failing = sorted({edge for edge, stage in stages.items() if stage["slack"] < 0}
                     | {entry["edge"] for entry in top if entry["slack"] < 0}, key=int)
    short = [edge for edge in delays if delays[edge] < delays[longest] - band]
    verdict = "PASS" if not failing and spread <= band else "FAIL"

    # A miss of the band alone may stand as a listed miss, with the spread of this table
    listed = pending_row(args.pending, args.key)
    if listed is not None:
        if verdict == "PASS":
            fail(f"the band is met, so the row {args.key} must leave {args.pending}")
        found = re.search(r"spread of ([\d.]+) ps", listed)
        if not found or abs(float(found.group(1)) - spread) > 0.05:
            fail(f"the row {args.key} in {args.pending} does not give this table's spread of {spread:.1f} ps")
        if f"edge {shortest} " not in listed + " ":
            fail(f"the row {args.key} in {args.pending} does not name edge {shortest}, the shortest stage")
        if not failing:
            verdict = "OPEN"

    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = git("status", "--porcelain", "--", "rtl", "flow", "constraints", "designs", "tools", "scripts")
    checkout = f"commit {commit}" + (", with local changes under " + ", ".join(
        sorted({line[3:].split("/")[0] for line in changed.splitlines()})) if changed else "")

    out = ["Stage table of the tile", "=======================", ""]
    out += [
        "The tile registers its estimation pipeline at edges 3 to 27 and its rotation pipeline at edges 30 to 33,",
        "numbered as in the specification's stage table. The table below gives the worst setup path into every",
        "stage's registers and clock gates at the slow corner, with extracted parasitics and with the derates and",
        "uncertainty of the functional constraints. Paths from a register of the tile are timed on the routed tile",
        "alone. Paths that enter the tile at a port are timed in the flat top, which links the routed netlists and",
        "parasitics of the top and of all eight tile copies, from the launching register in the top or in the",
        "neighboring tile to the capturing register in the tile. The worse of the two sets a stage. The delay of",
        "a path runs from the clock pin of its launching register, clock-to-output included, to its endpoint, and",
        "no port budget enters it. The part outside the tile runs from that clock pin to the first cell pin in",
        "the capturing tile.",
        "",
        "This record is generated by ``make stage-table`` (``scripts/stage_table.tcl`` and",
        f"``scripts/stage_ports.tcl``, then ``scripts/stage_table.py``). Only the section \"{KEPT_HEADING}\" is",
        "written by hand, and the formatter carries it over.",
        "",
        "Source",
        "------",
        "",
    ]
    out += list_table(["Input", "Used"], [
        ["Tile layout", describe_source(meta["database"][0])],
        ["Tile parasitics", describe_parasitics(meta["parasitics"][0])],
        ["Tile constraints", f"``{meta['sdc'][0]}``, period {period:.1f} ps"],
        ["Flat top", f"``{port_meta['top'][0]}`` with ``{port_meta['top_parasitics'][0]}``, and "
                     f"``{port_meta['tile'][0]}`` with ``{port_meta['tile_parasitics'][0]}`` in every tile"],
        ["Flat top constraints", f"``{port_meta['sdc'][0]}``"],
        ["Nets without parasitics in the flat top", f"{port_meta['annotation'][0]}, none of them with a load"],
        ["Checkout at the run", checkout],
        ["Worst slack between registers of the tile", f"{meta['wns'][0]} ps over {meta['endpoints'][0]} "
                                                     "timed endpoints"],
    ], [20, 80])
    out += ["", "Stages", "------", ""]
    rows = []
    for edge in sorted(stages, key=int):
        stage = stages[edge]
        rows.append([edge, stage["name"], stage["count"], f"{stage['slack']:.1f}", f"{stage['delay']:.1f}",
                     f"{stage['outside']:.1f}" if stage["outside"] is not None else "", stage["set_by"],
                     path_cell(stage["start"], stage["finish"])])
    out += list_table(["Edge", "Stage", "Ends", "Worst slack (ps)", "Delay (ps)", "Outside the tile (ps)",
                       "Set by", "Worst path"], rows, [5, 20, 5, 8, 8, 8, 10, 36])

    out += ["", "Verdict", "-------", ""]
    figures = (f"The longest stage is edge {longest} at {delays[longest]:.1f} ps and the shortest is edge {shortest} "
               f"at {delays[shortest]:.1f} ps, a spread of {spread:.1f} ps against a band of {band:.1f} ps "
               f"(20% of {period:.0f} ps).")
    if failing:
        figures += f" Paths fail setup in stages {', '.join(failing)}."
    else:
        figures += " No stage fails setup."
    out.append(figures)
    out.append("")
    if verdict == "PASS":
        out.append("The check passes.")
    else:
        floor = delays[longest] - band
        named = ", ".join(f"edge {edge} ({delays[edge]:.1f} ps)" for edge in sorted(short, key=int))
        if spread > band:
            out.append(f"The band is missed. Every stage would need a worst path of at least {floor:.1f} ps. "
                       f"The stages under that are {named}.")
        if verdict == "OPEN":
            out.append(f"The miss is listed in ``{args.pending}`` under ``{args.key}``, so the check reports it as "
                       "open.")
        else:
            out.append("The check fails.")
    out.append("")

    out += ["Port paths", "----------", "",
            "Each row is the worst path across one group of tile ports into one stage, over all eight tiles.",
            "Ends counts the capturing registers and clock gates of all tiles.", ""]
    port_list = sorted((entry for stage in stages.values() for entry in stage["ports"]),
                       key=lambda entry: (int(entry["edge"]), entry["group"]))
    out += list_table(["Edge", "Ports", "Ends", "Worst slack (ps)", "Delay (ps)", "Outside the tile (ps)",
                       "Worst path"],
                      [[entry["edge"], f"``{entry['group']}``", entry["count"], f"{entry['slack']:.1f}",
                        f"{entry['delay']:.1f}", f"{entry['outside']:.1f}", path_cell(entry["start"], entry["finish"])]
                       for entry in port_list], [5, 12, 6, 9, 9, 9, 50])
    out.append("")

    if top:
        out += ["Paths that end in the top", "-------------------------", "",
                "These paths leave a tile for a register of the top, so their stage lies outside the tile and",
                "outside the band. The part outside the tile runs from the last cell pin in the tile to the",
                "endpoint.", ""]
        out += list_table(["Edge", "Ports", "Ends", "Worst slack (ps)", "Delay (ps)", "Outside the tile (ps)",
                           "Worst path"],
                          [[entry["edge"], f"``{entry['group']}``", entry["count"], f"{entry['slack']:.1f}",
                            f"{entry['delay']:.1f}", f"{entry['outside']:.1f}", path_cell(entry["start"], entry["finish"])]
                           for entry in sorted(top, key=lambda entry: (int(entry["edge"]), entry["group"]))],
                          [5, 12, 6, 9, 9, 9, 50])
        out.append("")

    out += ["Endpoint groups", "---------------", "",
            "Every register and clock gate of the tile falls in exactly one stage by its name, as the table in",
            "``scripts/stage_map.tcl`` maps it from the RTL. A name with ``[*]`` stands for every lane.", ""]
    out += list_table(["Edge", "Registers and clock gates"],
                      [[edge, ", ".join(f"``{name}``" for name in stages[edge]["groups"].split(", "))]
                       for edge in sorted(stages, key=int)], [6, 94])

    out += ["", "Left out", "--------", ""]
    out.append(f"The {scan_inputs} scan inputs of the flip-flops and the {scan_outputs} scan outputs are timed in the "
               f"functional mode but carry data only in shift mode, so they belong to no stage (worst slack "
               f"{scan_slack} ps on the tile alone).")
    if untimed:
        out.append("These registers have no timed input, because synthesis tied their input to a constant: "
                   + ", ".join(f"``{name}``" for name in untimed) + ".")
    out.append("Hold, the fast corner and the shift mode are not part of this table.")
    out.append("")

    kept = kept_section(args.output)
    if kept:
        out += [kept]
    with open(args.output, "w") as handle:
        handle.write("\n".join(out).rstrip() + "\n")
    summary = (f"spread {spread:.1f} ps from stage {longest} ({delays[longest]:.1f} ps) to stage {shortest} "
               f"({delays[shortest]:.1f} ps), band {band:.1f} ps; {len(failing)} failing")
    print(f"stage-table: wrote {args.output}")
    print(f"stage-table: {verdict} {summary}")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
