#!/usr/bin/env python3
"""Floorplan and scan targets of a placed level, and the flow settings behind them."""

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

from layout_views import read_def, read_lef, core_area, component_box

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

SPINE_PINS = ["sym_in_*", "sym_dly_*", "sym_out_*", "phase_in_*", "est_out_*", "cfg_*", "clk", "rst_n", "scan_*"]

TARGETS = {
    "cpr_tile": {
        "settings": {"core_utilization": "0.62", "max_routing_layer": "M6", "supply_pin_layer": "M6",
                     "scan_chains": "4"},
        "utilization": (0.62, 0.03),
        "aspect": (2.0, 0.15),
        "sides": {"north": SPINE_PINS, "west": ["nbr_prev_*"], "east": ["nbr_next_*"]},
        "signal_layers": "M6",
        "supply_layers": "M6",
        "chains": 4,
    },
    "cpr_top": {
        "settings": {"max_routing_layer": "M7", "scan_chains": "8", "tile_channel": "10"},
        "aspect": (1.92, 0.15),
        "sides": {"west": ["sym_in_*"], "east": ["sym_out_*"], "north": ["cfg_*", "clk", "rst_n"],
                  "south": ["scan_*"]},
        "signal_layers": "M7",
        "supply_layers": "M9",
        "chains": 8,
        "tiles": 8,
        "srams": 8,
    },
}

failures = []


def check(condition, message):
    print(f"floorplan: {'ok  ' if condition else 'FAIL'} {message}")
    if not condition:
        failures.append(message)


def flow_settings(level, files):
    """Settings of the flow's setup files, a later file overriding an earlier one."""
    paths = [Path(name) for name in files] or [Path(__file__).resolve().parent.parent / "flow" / level / "setup.tcl"]
    settings = {}
    for path in paths:
        if not path.exists():
            sys.exit(f"floorplan: FAIL, no flow settings at {path}")
        settings.update(re.findall(r"^set\s+(\w+)\s+(\S+)\s*$", path.read_text(), re.M))
    return settings


def bit_index(name):
    found = re.search(r"\[(\d+)\]$", name)
    return int(found.group(1)) if found else 0


def pin_edge(pin, die):
    gaps = {"west": pin.x - die[0], "east": die[2] - pin.x, "south": pin.y - die[1], "north": die[3] - pin.y}
    return min(gaps, key=gaps.get)


def check_sides(design, sides):
    placed = {name: pin for name, pin in design.pins.items() if pin.use == "SIGNAL" or pin.use == "CLOCK"}
    wrong = []
    matched = 0
    for name, pin in placed.items():
        base = name.split("[")[0]
        for edge, patterns in sides.items():
            if any(fnmatch(base, pattern) for pattern in patterns):
                matched += 1
                if pin_edge(pin, design.die) != edge:
                    wrong.append(f"{name} on {pin_edge(pin, design.die)}, not {edge}")
                break
    check(matched > 0, f"{matched} signal pins matched to their edges")
    check(not wrong, "every pin on its edge" + (f" ({len(wrong)} not, such as {wrong[:3]})" if wrong else ""))


def check_lane_order(design):
    lanes = {}
    for bus in ("sym_in_data", "sym_dly_data", "sym_out_data"):
        for name, pin in design.pins.items():
            if name.startswith(bus + "["):
                lanes.setdefault(bit_index(name) // 16, []).append(pin.x)
    ordered = all(max(lanes[lane]) < min(lanes[lane + 1]) for lane in sorted(lanes)[:-1])
    check(len(lanes) > 1 and ordered, f"{len(lanes)} lanes in order from west to east on the spine edge")


def check_link_heights(design):
    pairs = [("nbr_prev_coarse_in", "nbr_next_coarse_late"), ("nbr_prev_coarse_late", "nbr_next_coarse_in"),
             ("nbr_prev_fine_in", "nbr_next_fine_late"), ("nbr_prev_fine_late", "nbr_next_fine_in")]
    misses = []
    count = 0
    for west, east in pairs:
        for suffix in ["_valid"] + [f"_data[{bit}]" for bit in range(22)]:
            west_pin, east_pin = design.pins.get(west + suffix), design.pins.get(east + suffix)
            if west_pin is None or east_pin is None:
                misses.append(f"{west + suffix} or {east + suffix} missing")
                continue
            count += 1
            if abs(west_pin.y - east_pin.y) > 0.001:
                misses.append(f"{west + suffix} at {west_pin.y}, {east + suffix} at {east_pin.y}")
    check(not misses, f"{count} link pin pairs at equal heights" + (f" ({misses[:2]})" if misses else ""))


def check_layers(design, signal_top, supply_top):
    signal_limit, supply_limit = LAYERS.index(signal_top), LAYERS.index(supply_top)
    high = {pin.name for pin in design.pins.values()
            if pin.use in ("SIGNAL", "CLOCK") and pin.layer in LAYERS and LAYERS.index(pin.layer) > signal_limit}
    check(not high, f"signal pins on {signal_top} or below" + (f" ({sorted(high)[:3]})" if high else ""))
    routed = {layer for layer in design.routed_layers if layer in LAYERS and LAYERS.index(layer) > signal_limit}
    check(not routed, f"signal routing on {signal_top} or below" + (f" ({sorted(routed)})" if routed else ""))
    supply = set().union(*design.special_layers.values()) if design.special_layers else set()
    check(bool(supply), f"supply grid present on {sorted(supply)}")
    high = {layer for layer in supply if layer in LAYERS and LAYERS.index(layer) > supply_limit}
    check(not high, f"supply on {supply_top} or below" + (f" ({sorted(high)})" if high else ""))
    supply_pins = {pin.layer for pin in design.pins.values() if pin.use in ("POWER", "GROUND")}
    check(supply_pins == {supply_top}, f"supply pins on {supply_top} (found {sorted(supply_pins)})")


def trace_chains(design, macros, tile):
    """Follow each chain from scan_in[n] through SI/QN, buffers and tile chains to scan_out[n]."""
    on_pin = {}
    for net, members in design.nets.items():
        for member in members:
            on_pin[member] = net

    def master(name):
        return design.components[name].master if name in design.components else ""

    def next_step(net, seen):
        found = []
        for component, pin in design.nets.get(net, []):
            kind = master(component)
            if component == "PIN" and pin.startswith("scan_out"):
                found.append(("end", pin))
            elif kind.startswith("SDFH") and pin == "SI":
                found.append(("flop", component))
            elif kind == tile and pin.startswith("scan_in"):
                found.append(("tile", (component, pin)))
            elif re.match(r"(BUF|INV|HB\d)", kind) and pin == "A" and (component, "Y") not in seen:
                seen.add((component, "Y"))
                found.extend(next_step(on_pin.get((component, "Y"), ""), seen))
        return found

    chains = {}
    flops_seen = {}
    ports = sorted((name for name in design.pins if name.startswith("scan_in")), key=bit_index)
    for port in ports:
        net = on_pin.get(("PIN", port))
        flops, tiles, end = 0, [], None
        for _ in range(1000000):
            steps = next_step(net, set())
            if len(steps) != 1:
                break
            kind, item = steps[0]
            if kind == "end":
                end = item
                break
            if kind == "flop":
                flops += 1
                flops_seen[item] = flops_seen.get(item, 0) + 1
                net = on_pin.get((item, "QN"))
            else:
                component, pin = item
                tiles.append(item)
                net = on_pin.get((component, pin.replace("scan_in", "scan_out")))
        chains[port] = (flops, tiles, end)
    all_flops = [name for name, component in design.components.items() if component.master.startswith("SDFH")]
    return chains, flops_seen, all_flops


def check_chains(design, macros, count, tile="cpr_tile", through_tiles=False):
    chains, flops_seen, all_flops = trace_chains(design, macros, tile)
    complete = 0
    for port, (flops, tiles, end) in chains.items():
        expected = port.replace("scan_in", "scan_out")
        good = end == expected
        note = f"{port}: {flops} flip-flops"
        if through_tiles:
            index = port[port.index("[") + 1:-1]
            wanted = [(f"u_tile{index}", f"scan_in[{part}]") for part in range(4)]
            good = good and sorted(tiles) == sorted(wanted)
            note += f", {len(tiles)} tile chains"
        check(good, f"chain {note}, ends at {end}")
        complete += good
    check(complete == count, f"{complete} complete chains of {count}")
    twice = [name for name, seen in flops_seen.items() if seen > 1]
    missing = [name for name in all_flops if name not in flops_seen]
    check(not twice and not missing and all_flops,
          f"{len(all_flops)} scan flip-flops each on one chain ({len(missing)} on none, {len(twice)} on several)")


def check_inside_core(design, macros):
    if not design.rows:
        check(False, "placement rows present")
        return
    x0 = min(row[1] for row in design.rows)
    y0 = min(row[2] for row in design.rows)
    outside = []
    for name, component in design.components.items():
        macro = macros.get(component.master)
        if macro is None or macro.kind != "CORE" or not component.status:
            continue
        box = component_box(component, macros)
        if box[0] < x0 - 0.001 or box[1] < y0 - 0.001:
            outside.append(name)
    check(not outside, "every cell inside the core" + (f" ({outside[:3]})" if outside else ""))


def boxes_overlap(one, other, tolerance=1e-6):
    return (one[0] < other[2] - tolerance and other[0] < one[2] - tolerance and
            one[1] < other[3] - tolerance and other[1] < one[3] - tolerance)


def check_top_macros(design, macros, targets, settings):
    tiles = {name: component for name, component in design.components.items() if component.master == "cpr_tile"}
    srams = {name: component for name, component in design.components.items()
             if component.master.startswith("fakeram7_64x256")}
    check(len(tiles) == targets["tiles"], f"{len(tiles)} tiles placed of {targets['tiles']}")
    check(len(srams) == targets["srams"], f"{len(srams)} SRAMs placed of {targets['srams']}")
    for index in range(targets["tiles"]):
        name = f"u_tile{index}"
        if name not in tiles:
            check(False, f"{name} present")
            continue
        expected = "N" if index < 4 else "S"
        check(tiles[name].orient == expected, f"{name} in orientation {tiles[name].orient}, wanted {expected}")
    south = [tiles.get(f"u_tile{index}") for index in range(4)]
    north = [tiles.get(f"u_tile{index}") for index in range(4, 8)]
    if None not in south and None not in north:
        check([t.x for t in south] == sorted(t.x for t in south) and len({t.y for t in south}) == 1,
              "tiles 0 to 3 in the south row from west to east")
        check([t.x for t in north] == sorted((t.x for t in north), reverse=True) and len({t.y for t in north}) == 1,
              "tiles 4 to 7 in the north row from east to west")
        check(max(t.y for t in south) < min(t.y for t in north), "south row below north row")

    # SRAM pins face a register column: a mirrored macro on the west, an unmirrored one on the east, same height
    west = [component for component in srams.values() if component.orient == "FN"]
    east = [component for component in srams.values() if component.orient == "N"]
    check(len(west) + len(east) == len(srams), "every SRAM in orientation N or FN")
    paired = sum(1 for one in west if any(other.y == one.y and other.x > one.x for other in east))
    check(paired == len(west) == len(east), f"{paired} SRAM pairs facing each other across a column")

    # Keep cells out of the tile channels and of the SRAM halos
    halo = float(settings.get("macro_halo", 2))
    keepouts = []
    for component in srams.values():
        box = component_box(component, macros)
        keepouts.append((box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
    ordered = sorted(tiles.values(), key=lambda tile: (tile.y, tile.x))
    for one, other in zip(ordered, ordered[1:]):
        if one.y == other.y:
            left, right = component_box(one, macros), component_box(other, macros)
            keepouts.append((left[2], left[1], right[0], left[3]))
    intruders = []
    for name, component in design.components.items():
        macro = macros.get(component.master)
        if macro is None or macro.kind != "CORE" or not component.status:
            continue
        box = component_box(component, macros)
        if any(boxes_overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
    check(not intruders, f"no cells in {len(keepouts)} keep-outs" + (f" ({intruders[:3]})" if intruders else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--setup", nargs="+", default=[], help="setup files of the flow, in the order it reads them")
    args = parser.parse_args()

    targets = TARGETS[args.level]
    print(f"floorplan: {args.level} from {args.def_file}")
    settings = flow_settings(args.level, args.setup)
    for name, wanted in targets["settings"].items():
        check(settings.get(name) == wanted, f"setting {name} = {settings.get(name)}, target {wanted}")

    macros, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    check(design.name == args.level, f"design {design.name}")
    width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
    aspect, spread = targets["aspect"]
    check(abs(width / height - aspect) <= spread, f"die {width:.1f} x {height:.1f} um, aspect {width / height:.2f}")

    if "utilization" in targets:
        target, tolerance = targets["utilization"]
        area = core_area(design, sites)
        cells = sum(macros[c.master].width * macros[c.master].height for c in design.components.values()
                    if c.master in macros and macros[c.master].kind == "CORE"
                    and not c.master.startswith(("FILLER", "DECAP")))
        utilization = cells / area if area else 0
        check(abs(utilization - target) <= tolerance, f"utilization {utilization:.1%}, target {target:.0%}")

    check_inside_core(design, macros)
    check_sides(design, targets["sides"])
    check_layers(design, targets["signal_layers"], targets["supply_layers"])
    if args.level == "cpr_tile":
        check_lane_order(design)
        check_link_heights(design)
        blocks = [name for name, c in design.components.items() if c.master in macros and macros[c.master].kind == "BLOCK"]
        check(not blocks, "no macros in the tile")
        check_chains(design, macros, targets["chains"])
    else:
        check_top_macros(design, macros, targets, settings)
        check_chains(design, macros, targets["chains"], through_tiles=True)

    if failures:
        sys.exit(f"floorplan: FAIL, {len(failures)} targets missed")
    print("floorplan: PASS")


if __name__ == "__main__":
    main()
