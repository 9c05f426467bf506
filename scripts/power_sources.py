"""Supply feed points under the bumps of a level."""

import argparse
import re
import sys

HEADER = """# Feed points of the supply mesh under the bumps, {pitch:g} um apart on each rail, written by
# scripts/power_sources.py from the supply grid of {design}'s final layout; do not edit
"""


def read_stripes(path, layer):
    """Design name, die box and the centre lines of each supply net's stripes on one layer, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = re.search(r"\nDESIGN (\S+)", text).group(1)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    die = tuple(int(value) / units for value in die.groups())
    body = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    stripes = {}
    for net in re.split(r"\n\s*- ", body)[1:]:
        name = net.split()[0]
        pattern = rf"{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)"
        for match in re.finditer(pattern, net):
            x0, y0 = int(match.group(1)), int(match.group(2))
            x1 = x0 if match.group(3) == "*" else int(match.group(3))
            y1 = y0 if match.group(4) == "*" else int(match.group(4))
            stripes.setdefault(name, []).append(tuple(value / units for value in (x0, y0, x1, y1)))
    return design, die, stripes


def grid_places(anchor, low, high, pitch):
    """Places on a grid through anchor, from low to high."""
    first = anchor - pitch * int((anchor - low) // pitch)
    places = []
    while first <= high:
        places.append(first)
        first += pitch
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9", help="upright stripes that the bumps land on")
    parser.add_argument("--pitch", type=float, required=True, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad width, um")
    parser.add_argument("--step", type=float, default=4.0, help="distance of feed points along a stripe, um")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], help="power and ground net")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    design, (x0, y0, x1, y1), stripes = read_stripes(args.def_file, args.layer)
    for net in args.nets:
        if not stripes.get(net):
            sys.exit(f"sources: no {args.layer} stripes of {net} in {args.def_file}")
    print(f"sources: {', '.join(f'{len(stripes[net])} {args.layer} stripes of {net}' for net in args.nets)}")

    # Bumps in a checkerboard centred on the die: each rail on its own square grid, the ground grid half a
    # pitch off in both directions, each bump on the stripe of its own net nearest to its place
    lines = [HEADER.format(pitch=args.pitch, design=design), "[power]"]
    half = int(args.pad / 2 / args.step)
    offsets = [args.step * k for k in range(-half, half + 1)]
    for index, net in enumerate(args.nets):
        columns = sorted(stripes[net])
        shift = index * args.pitch / 2
        points, bumps = [], 0
        for place_x in grid_places((x0 + x1) / 2 + shift, x0, x1, args.pitch):
            x, low, _, high = min(columns, key=lambda column: abs(column[0] - place_x))
            for row in grid_places((y0 + y1) / 2 + shift, low, high, args.pitch):
                bumps += 1
                points += [(x, row + offset) for offset in offsets if low <= row + offset <= high]
        print(f"sources: {net}: {bumps} bumps, {len(points)} feed points")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{args.layer}", {x:.3f}, {y:.3f}],' for x, y in points]
        lines.append("]")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"sources: wrote {args.output}")


if __name__ == "__main__":
    main()
