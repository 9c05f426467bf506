"""Gate netlist reading and kit cell models for the project's netlist simulations."""

import gzip
import os
import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
KIT_MODELS = "platforms/asap7/verilog/stdcell"


@dataclass
class Port:
    name: str
    direction: str
    msb: int = 0
    lsb: int = 0
    bus: bool = False

    def bits(self):
        """Bit names from the least significant up."""
        if not self.bus:
            return [self.name]
        step = 1 if self.msb >= self.lsb else -1
        return [f"{self.name}[{index}]" for index in range(self.lsb, self.msb + step, step)]


@dataclass
class Instance:
    name: str
    cell: str
    pins: dict = field(default_factory=dict)


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)
    order: list = field(default_factory=list)
    instances: list = field(default_factory=list)
    aliases: list = field(default_factory=list)


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def parse_expression(tokens, at):
    """Nets of one connection from the MSB down.

    Escaped names keep their backslash, so that none reads as a bit of a bus.
    """
    token = tokens[at]
    if token == "{":
        nets, at = [], at + 1
        while tokens[at] != "}":
            part, at = parse_expression(tokens, at)
            nets.extend(part)
            if tokens[at] == ",":
                at += 1
        return nets, at + 1
    if token == ")":
        return [], at
    if "'" in token:
        width, value = token.split("'", 1)
        digits = bin(int(value[1:].replace("_", ""), 16 if value[0] in "hH" else 2 if value[0] in "bB" else 10))[2:]
        digits = digits.zfill(int(width))[-int(width):]
        return [f"1'b{digit}" for digit in digits], at + 1
    if at + 3 < len(tokens) and tokens[at + 1] == "[" and tokens[at + 3] == "]":
        return [f"{token}[{tokens[at + 2]}]"], at + 4
    return [token], at + 1


def parse_module(name, statements):
    module = Module(name)
    for tokens in statements:
        if not tokens:
            continue
        head = tokens[0]
        if head in ("input", "output", "inout", "wire"):
            rest = tokens[1:]
            msb = lsb = 0
            bus = False
            if rest and rest[0] == "[":
                msb, lsb, bus = int(rest[1]), int(rest[3]), True
                rest = rest[5:]
            if head != "wire":
                for word in rest:
                    if word != ",":
                        module.ports[word] = Port(word, head, msb, lsb, bus)
                        module.order.append(word)
        elif head == "assign":
            equals = tokens.index("=")
            left, _ = parse_expression(tokens, 1)
            right, _ = parse_expression(tokens, equals + 1)
            module.aliases.extend(zip(left, right))
        elif len(tokens) > 2 and tokens[2] == "(":
            instance = Instance(tokens[1][1:] if tokens[1].startswith("\\") else tokens[1], head)
            at = 3
            while at < len(tokens) and tokens[at] == ".":
                pin = tokens[at + 1]
                nets, at = parse_expression(tokens, at + 3)
                instance.pins[pin] = nets
                at += 1
                if tokens[at] == ",":
                    at += 1
            module.instances.append(instance)
    return module


def read_netlist(path):
    """Modules of a structural Verilog file, by name."""
    text = COMMENT.sub(" ", read_text(path))
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        statements = [TOKEN.findall(statement) for statement in found.group(3).split(";")]
        modules[found.group(1)] = parse_module(found.group(1), statements)
    return modules


class Nets:
    """Connectivity of one flat module: the pins on each net, with nets joined by assignments."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = {}
        self.pins = {}
        for instance in module.instances:
            for pin, nets in instance.pins.items():
                for bit, net in enumerate(reversed(nets)):
                    pin_bit = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    root = self.find(net)
                    self.loads.setdefault(root, []).append((instance, pin_bit))
                    self.pins[(instance.name, pin_bit)] = root
        self.port_bits = {}
        for port in module.ports.values():
            for bit in port.bits():
                self.port_bits.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[right] = left

    def net_of_pin(self, instance, pin):
        return self.pins.get((instance, pin))

    def on_net(self, net):
        return self.loads.get(self.find(net), [])

    def port_bits_on_net(self, net):
        return self.port_bits.get(self.find(net), [])


def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return Path(flow_home) / KIT_MODELS


def write_kit_models(folder, tags):
    """Run-time copy of the kit's cell models, with one module set for each threshold flavour in use.

    The kit ships models of the RVT cells only, and the other flavours share their logic.
    """
    source = kit_model_dir()
    files = sorted(source.glob("asap7sc7p5t_*.v"))
    if not files:
        raise FileNotFoundError(f"no cell models in {source}")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    for tag in tags:
        for path in files:
            text = path.read_text()
            if tag != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text)
            target = folder / f"{path.stem}_{tag}.v"
            target.write_text(text)
            written.append(target)
    return written
