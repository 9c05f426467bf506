"""LEF and DEF reading for the project's layout checks."""

import gzip
import re
from dataclasses import dataclass, field


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


@dataclass
class Macro:
    name: str
    width: float = 0.0
    height: float = 0.0
    kind: str = "CORE"


def read_lef(paths):
    """Macro sizes and classes, and site sizes, from LEF files."""
    macros, sites = {}, {}
    for path in paths:
        macro, site, definitions = None, None, False
        for line in read_text(path).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO" and len(words) > 1 and macro is None:
                macro = Macro(words[1])
            elif words[0] == "SITE" and len(words) > 1 and macro is None and site is None:
                site = words[1]
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and not macro.width:
                    macro.width, macro.height = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "CLASS" and macro is not None and len(words) > 1 and macro.kind == "CORE":
                macro.kind = words[1]
            elif words[0] == "END" and len(words) > 1:
                if macro is not None and words[1] == macro.name:
                    macros.setdefault(macro.name, macro)
                    macro = None
                elif site is not None and words[1] == site:
                    site = None
    return macros, sites


@dataclass
class Component:
    name: str
    master: str
    status: str = ""
    x: float = 0.0
    y: float = 0.0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    direction: str = ""
    use: str = "SIGNAL"
    layer: str = ""
    x: float = 0.0
    y: float = 0.0


@dataclass
class Design:
    name: str = ""
    units: float = 1000.0
    die: tuple = (0.0, 0.0, 0.0, 0.0)
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    routed_layers: set = field(default_factory=set)
    special_layers: dict = field(default_factory=dict)


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    """Split a DEF section into its '- name ... ;' statements."""
    return [part.strip() for part in re.split(r";\s*(?=-\s|\Z)", body) if part.strip().startswith("-")]


def read_def(path):
    text = read_text(path)
    design = Design()
    found = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design.name = found.group(1) if found else ""
    found = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    design.units = float(found.group(1)) if found else 1000.0
    scale = design.units
    found = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if found:
        design.die = tuple(int(value) / scale for value in found.groups())
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design.rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y)))

    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        component = Component(words[1], words[2])
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        if placed:
            component.status = placed.group(1)
            component.x, component.y = int(placed.group(2)) / scale, int(placed.group(3)) / scale
            component.orient = placed.group(4)
        design.components[component.name] = component

    for item in statements(section(text, "PINS")):
        words = item.split()
        pin = Pin(words[1])
        for key, attribute in (("DIRECTION", "direction"), ("USE", "use"), ("LAYER", "layer")):
            found = re.search(rf"\+\s+{key}\s+(\S+)", item)
            if found:
                setattr(pin, attribute, found.group(1))
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if placed:
            pin.x, pin.y = int(placed.group(1)) / scale, int(placed.group(2)) / scale
        design.pins[pin.name] = pin

    for item in statements(section(text, "NETS")):
        head, _, rest = item.partition("+")
        words = head.split()
        design.nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        design.routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", rest))

    for item in statements(section(text, "SPECIALNETS")):
        name = item.split()[1]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))
        design.special_layers.setdefault(name, set()).update(layers)
    return design


def component_box(component, macros):
    """Placed box of a component, for the orientations that swap width and height too."""
    macro = macros.get(component.master)
    if macro is None:
        return None
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def core_area(design, sites):
    return sum(sites[site][0] * count_x * sites[site][1] * count_y
               for site, _, _, count_x, count_y in design.rows if site in sites)


PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")


def is_logic_cell(master):
    return not master.startswith(PHYSICAL_ONLY)
