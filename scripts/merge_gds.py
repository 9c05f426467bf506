"""Layout merge of a routed level."""

import argparse
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def read_def(path, tech, lefs):
    technology = db.Technology()
    technology.load(tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def is_via(cell):
    return cell.name.startswith("VIA_")


def block_names(path):
    block = db.Layout()
    block.read(path)
    return {cell.name for cell in block.top_cells()}


def place_turned_blocks(layout, top, def_path, names):
    """Put each block that the DEF turns by 180 degrees back on its place.

    The DEF reader turns such a block about its placement point, so its outline lands below and left of the
    place the DEF gives; the turned block must cover the outline from that point up and right.
    """
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    turned = set()
    for match in re.finditer(r"- \S+ (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) S ;", text):
        if match.group(1) in names:
            turned.add((round(int(match.group(2)) / units, 4), round(int(match.group(3)) / units, 4)))
    moved = 0
    for inst in list(top.each_inst()):
        if inst.cell.name not in names:
            continue
        trans = inst.dcplx_trans
        point = (round(trans.disp.x, 4), round(trans.disp.y, 4))
        if trans.is_mirror() or round(trans.angle) % 360 != 180 or point not in turned:
            continue
        box = inst.cell.dbbox()
        if abs(inst.dbbox().left - point[0]) < 1e-3:
            continue
        shift = db.DTrans(db.DVector(box.right + box.left, box.top + box.bottom))
        inst.transform(shift)
        moved += 1
    print(f"gds: put {moved} turned blocks back on their places")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--cells", nargs="+", required=True, help="layouts of the standard cells")
    parser.add_argument("--blocks", nargs="*", default=[], help="merged layouts of hardened blocks")
    parser.add_argument("--allow-empty", default="", help="pattern of cells that may stay without a layout")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # Read the routed level with every cell as its LEF abstract
    layout = read_def(args.def_file, args.tech, args.lef)
    top = layout.top_cell()
    print(f"gds: read {args.def_file}, top cell {top.name}, {layout.cells()} cells")

    # Empty every cell below the top but the vias, to take its layout from a library
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not is_via(cell):
            cell.clear()

    # Take each hardened block whole, with the standard cells inside it
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.blocks:
        layout.read(path, options)
        print(f"gds: merged block layout {path}")
        place_turned_blocks(layout, top, args.def_file, block_names(path))

    # Fill the cells still empty from the cell libraries
    filled = 0
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        for cell in layout.each_cell():
            if cell.cell_index() == top.cell_index() or is_via(cell) or not cell.is_empty():
                continue
            source = library.cell(cell.name)
            if source is None:
                continue
            if source.child_cells():
                sys.exit(f"gds: library cell {cell.name} in {path} has sub-cells")
            cell.copy_shapes(source)
            filled += 1
    print(f"gds: filled {filled} cell layouts from {len(args.cells)} libraries")

    # Fail on a used cell that has no layout, unless it may stay a black box
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted({cell.name for cell in layout.each_cell()
                    if cell.cell_index() != top.cell_index() and cell.is_empty()
                    and not (allowed and allowed.fullmatch(cell.name))})
    if empty:
        sys.exit(f"gds: no layout for {len(empty)} cells: {' '.join(empty[:10])}")

    # Drop what the block layouts brought but the level does not use
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            layout.prune_cell(cell.cell_index(), -1)

    # Draw each pin shape in metal too, so that wires of the level above join it in the drawn layer
    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawn).insert(shapes)
    print(f"gds: drew {copied} pin shapes in metal")

    # Prefix the level's own vias, so that its layout merges into a level above without a clash of names
    for cell in layout.each_cell():
        if is_via(cell):
            cell.name = f"{top.name}_{cell.name}"

    layout.write(args.output)
    print(f"gds: wrote {args.output}")


if __name__ == "__main__":
    main()
