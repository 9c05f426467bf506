#!/usr/bin/env python3
"""Pins of a layout that stand elsewhere than in a reference layout of the same level."""

import argparse
import sys

from layout_views import read_def


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF of the reference layout")
    parser.add_argument("layout", help="DEF of the layout to compare")
    parser.add_argument("--allow", nargs="*", default=[], help="pins that may move")
    args = parser.parse_args()

    print(f"pins: {args.layout} against {args.reference}")
    reference = read_def(args.reference)
    layout = read_def(args.layout)
    if not reference.pins or not layout.pins:
        sys.exit("pins: FAIL, a layout has no pins")
    if reference.die != layout.die:
        print(f"pins: the die differs, {reference.die} against {layout.die}")
    missing = sorted(set(reference.pins) - set(layout.pins))
    added = sorted(set(layout.pins) - set(reference.pins))
    moved = []
    for name in sorted(set(reference.pins) & set(layout.pins)):
        old, new = reference.pins[name], layout.pins[name]
        if (old.x, old.y, old.layer) != (new.x, new.y, new.layer):
            moved.append(f"{name} from ({old.x:.3f}, {old.y:.3f}) {old.layer} to ({new.x:.3f}, {new.y:.3f}) {new.layer}")
    for line in moved:
        print(f"pins: moved {line}")
    for name in missing:
        print(f"pins: missing {name}")
    for name in added:
        print(f"pins: added {name}")
    unexpected = [line for line in moved if line.split()[0] not in args.allow] + missing + added
    print(f"pins: {len(reference.pins)} pins, {len(moved)} moved, {len(missing)} missing, {len(added)} added")
    if unexpected:
        sys.exit(f"pins: FAIL, {len(unexpected)} pins changed that are not allowed to")
    print("pins: PASS")


if __name__ == "__main__":
    main()
