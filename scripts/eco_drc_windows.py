#!/usr/bin/env python3
"""Which of sign-off's DRC windows hold an ECO's changed area.

Sign-off's DRC judges a draw of the die's windows of about 10 um and writes
each drawn window as a clip, drc/windowN.gds, in its output folder. Its
report gives the number of windows drawn but not which. This script reads
the clips of one or more DRC runs, places each on the grid of windows by the
centre of its via shapes, and compares the windows with the area that the
ECO changed: the cells that the ECO's final DEF adds to its start DEF, and
every routing point of the nets whose DEF text differs between the two.

At a top, --tile-start and --tile-eco add the changes inside the tile, as
they stand in each placed copy of the tile.

It prints an RST section, and exits with 1 if a clip cannot be placed on
the grid, a file is missing, or the DEFs hold no change.
"""

import argparse
import glob
import math
import os
import re
import sys

# Via layers of the routing (V1 to V7) in the kit's GDS layer map: small shapes, which place a clip on its
# window. Cell layers are left out, since a clip keeps each cell it touches whole.
VIA_LAYERS = {21, 25, 35, 45, 55, 65, 75}
WINDOW_UM = 10.0
# Cells without logic: the ECO's fill step adds and removes these around its new cells
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(message):
    print(f"eco_drc_windows: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    """Die, units, components (name -> master, x, y, orient) and net texts (name -> text)."""
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    units = None
    die = None
    components = {}
    nets = {}
    section = None
    current = None
    text = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if match:
                    units = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    die = tuple(int(value) for value in match.groups())
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if section == "components":
                if stripped.startswith("END COMPONENTS"):
                    section = None
                    continue
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)
                continue
            if section == "nets":
                if stripped.startswith("END NETS"):
                    section = None
                    continue
                if current is None:
                    match = re.match(r"- (\S+)", stripped)
                    if not match:
                        continue
                    current = match.group(1)
                    text = []
                text.append(stripped)
                if stripped.endswith(";"):
                    nets[current] = "\n".join(text)
                    current = None
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not components or not nets:
        fail(f"{path}: no COMPONENTS or NETS read")
    return units, die, components, nets


def route_points(text):
    """Every point of a net's routing statements, in DEF units."""
    points = []
    body = text.split("+ ROUTED", 1)
    if len(body) < 2:
        return points
    tokens = body[1].replace("(", " ( ").replace(")", " ) ").split()
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "RECT":
            # A patch: four offsets in parentheses from the last point, which stays the point
            index = tokens.index(")", index) + 1
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if len(values) >= 2:
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                last = (x, y)
                points.append(last)
            index = close + 1
            continue
        index += 1
    return points


def changes(start_path, eco_path):
    """The ECO's added cells (name, x, y) and changed nets (name, points) against its start."""
    units, die, start_cells, start_nets = read_def(start_path)
    eco_units, eco_die, eco_cells, eco_nets = read_def(eco_path)
    if (units, die) != (eco_units, eco_die):
        fail(f"{start_path} and {eco_path} differ in units or die")
    added = [(name, cell[1], cell[2]) for name, cell in sorted(eco_cells.items()) if name not in start_cells]
    moved = [name for name, cell in eco_cells.items() if name in start_cells and start_cells[name][1:] != cell[1:]]
    removed = [name for name in start_cells if name not in eco_cells]
    logic_removed = [name for name in removed if not PHYSICAL.match(start_cells[name][0])]
    if logic_removed:
        fail(f"the ECO removes logic cells, which this report does not place: {' '.join(logic_removed[:5])}")
    changed = []
    for name, text in sorted(eco_nets.items()):
        if start_nets.get(name) != text:
            changed.append((name, route_points(text)))
    return units, die, eco_cells, added, moved, removed, changed


def transform(point, origin, orient, size):
    """A point of a tile placed at origin with orient, in the top's units."""
    x, y = point
    width, height = size
    ox, oy = origin
    if orient == "N":
        return ox + x, oy + y
    if orient == "S":
        return ox + width - x, oy + height - y
    if orient == "FS":
        return ox + x, oy + height - y
    if orient == "FN":
        return ox + width - x, oy + y
    fail(f"tile orientation {orient} is not handled")


def grid(die, units):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM)
    rows = math.ceil(height / WINDOW_UM)
    return columns, rows, width / columns, height / rows


def window_of(point, die, units, shape):
    columns, rows, step_x, step_y = shape
    x = (point[0] - die[0]) / units
    y = (point[1] - die[1]) / units
    return min(int(x // step_x), columns - 1), min(int(y // step_y), rows - 1)


def drawn_windows(folder, shape):
    """The grid windows of a DRC run's clips, by the centre of each clip's via shapes."""
    import klayout.db as db

    clips = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not clips:
        fail(f"no window clips in {folder}")
    columns, rows, step_x, step_y = shape
    windows = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        box = db.Box()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in VIA_LAYERS:
                box += db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            fail(f"{clip} holds no via shape to place it by")
        dbox = box.to_dtype(layout.dbu)
        if dbox.width() > 1.5 * step_x or dbox.height() > 1.5 * step_y:
            fail(f"{clip}: via shapes span {dbox.width():.2f} x {dbox.height():.2f} um, more than one window")
        column = int(dbox.center().x // step_x)
        row = int(dbox.center().y // step_y)
        if not (0 <= column < columns and 0 <= row < rows):
            fail(f"{clip} lies outside the die's grid")
        windows.add((column, row))
    if len(windows) != len(clips):
        fail(f"{folder}: {len(clips)} clips fall on {len(windows)} windows")
    return windows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True, help="the ECO's start DEF")
    parser.add_argument("--eco", required=True, help="the ECO's final DEF")
    parser.add_argument("--tile-start", help="at a top, the tile's start DEF")
    parser.add_argument("--tile-eco", help="at a top, the tile's ECO DEF")
    parser.add_argument("--tile-master", default="cpr_tile")
    parser.add_argument("--draw", action="append", required=True, metavar="LABEL=FOLDER",
                        help="a DRC run's label and its drc folder, once for each draw")
    arguments = parser.parse_args()

    units, die, cells, added, moved, removed, changed = changes(arguments.start, arguments.eco)
    if not added and not changed:
        fail("the two DEFs hold no change")
    shape = grid(die, units)

    # The changed area: each added cell's origin, and each routing point of a changed net
    own_cells = set(window_of((x, y), die, units, shape) for _, x, y in added)
    own_nets = set(window_of(point, die, units, shape) for _, points in changed for point in points)
    own = own_cells | own_nets
    inside = {}
    tile_items = 0
    if arguments.tile_start or arguments.tile_eco:
        if not (arguments.tile_start and arguments.tile_eco):
            fail("--tile-start and --tile-eco go together")
        tile_units, tile_die, _, tile_added, _, _, tile_changed = changes(arguments.tile_start, arguments.tile_eco)
        if tile_units != units:
            fail("the tile's and the top's DEF units differ")
        size = (tile_die[2] - tile_die[0], tile_die[3] - tile_die[1])
        tiles = [(name, cell) for name, cell in sorted(cells.items()) if cell[0] == arguments.tile_master]
        if not tiles:
            fail(f"no instance of {arguments.tile_master} in {arguments.eco}")
        points = [(x, y) for _, x, y in tile_added] + [point for _, route in tile_changed for point in route]
        tile_items = len(tile_added) + len(tile_changed)
        for name, (_, ox, oy, orient) in tiles:
            for point in points:
                placed = transform(point, (ox, oy), orient, size)
                inside.setdefault(window_of(placed, die, units, shape), set()).add(name)
    copies = len(set().union(*inside.values())) if inside else 0
    inside = set(inside)

    draws = []
    for entry in arguments.draw:
        label, _, folder = entry.partition("=")
        if not folder:
            fail(f"--draw {entry}: give LABEL=FOLDER")
        draws.append((label, drawn_windows(folder, shape)))

    columns, rows = shape[0], shape[1]
    union = set().union(*(windows for _, windows in draws))
    title = f"DRC windows over the ECO's changed area, {arguments.level}"
    print(title)
    print("-" * len(title))
    print()
    fill_added = sum(1 for name, _, _ in added if PHYSICAL.match(cells[name][0]))
    print(f"Generated by ``scripts/eco_drc_windows.py`` (``make eco1-drc-windows``). The die is a grid of "
          f"{columns} by {rows} = {columns * rows} windows of {shape[2]:.3f} by {shape[3]:.3f} um; each drawn "
          f"window is placed on it by the centre of the via shapes in its clip, since sign-off's report does "
          f"not list the windows. The ECO's own edit is {len(added) - fill_added} added logic cells, "
          f"{fill_added} added fill, decap or tap cells, {len(removed)} removed cells, all fill, decap or tap "
          f"cells, {len(moved)} moved cells, and {len(changed)} nets whose DEF text changed; its area is "
          f"each added cell's origin and each routing point of those nets.")
    if inside:
        print(f"The edit inside the tile ({tile_items} cells and nets) stands in each of its "
              f"{copies} copies.")
    print()
    heads = ("Draw", "Windows drawn", "Added cells' windows", "Changed nets' windows", "Tile edit's windows")
    rows_out = [heads]
    for label, windows in draws + [("all draws", union)]:
        row = [label, str(len(windows)), f"{len(windows & own_cells)} of {len(own_cells)}",
               f"{len(windows & own_nets)} of {len(own_nets)}"]
        row.append(f"{len(windows & inside)} of {len(inside)}" if inside else "--")
        rows_out.append(tuple(row))
    widths = [max(len(row[column]) for row in rows_out) for column in range(len(heads))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for number, row in enumerate(rows_out):
        print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print(rule)
    print(rule)
    print()
    for name, windows in (("added cells", own_cells), ("changed nets", own_nets), ("tile edit's copies", inside)):
        if not windows:
            continue
        missed = sorted(windows - union)
        listed = ": " + ", ".join(f"({c}, {r})" for c, r in missed) if 0 < len(missed) <= 24 else ""
        print(f"* Windows of the {name} that no draw judged: {len(missed)} of {len(windows)}{listed}.")
    print()
    print("Windows are named (column, row) from the die's lower left corner.")
    print()


if __name__ == "__main__":
    main()
