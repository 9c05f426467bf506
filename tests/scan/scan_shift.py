#!/usr/bin/env python3
"""Scan shift simulation of a routed level"""

import argparse
import random
import re
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent / "scripts"))

import simulate  # noqa: E402
from gate_netlist import Nets, read_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$")
WATCH = re.compile(r"^(u_reset_sync\.|rst_n_|reset_n\$)")
MARGIN = 64


@dataclass
class Chain:
    index: int
    elements: list = field(default_factory=list)
    length: int = 0
    inverting: int = 0
    fault: str = ""

    def describe(self):
        flops = sum(1 for element in self.elements if element[0] == "flop")
        segments = [f"{element[1]}.{element[2]}" for element in self.elements if element[0] == "segment"]
        text = f"{self.length} flip-flops ({flops} own"
        text += f", then {', '.join(segments)})" if segments else ")"
        return text + (", inverting" if self.inverting else ", not inverting")


def scan_successors(nets, net, parity, segments):
    """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
    found, stack, seen = [], [(net, parity)], set()
    while stack:
        net, parity = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for bit in nets.port_bits_on_net(net):
            if bit.startswith("scan_out["):
                found.append(("port", bit, parity))
        for instance, pin in nets.on_net(net):
            if SCAN_FLOP.match(instance.cell) and pin == "SI":
                found.append(("flop", instance.name, parity))
            elif instance.cell in segments and pin.startswith("scan_in["):
                found.append(("segment", instance.name, int(pin[8:-1]), parity))
            elif BUFFER.match(instance.cell) and pin == "A":
                stack.append((nets.net_of_pin(instance.name, "Y"), parity))
            elif INVERTER.match(instance.cell) and pin == "A":
                stack.append((nets.net_of_pin(instance.name, "Y"), parity ^ 1))
    return found


def trace_chains(nets, segments):
    """Follow every chain from scan_in[n] to scan_out[n]; QN feeds the next SI, so each flop inverts."""
    instances = {instance.name: instance for instance in nets.module.instances}
    chains = []
    for index, start in enumerate(nets.module.ports["scan_in"].bits()):
        chain = Chain(index)
        net, parity, visited = start, 0, set()
        while True:
            found = scan_successors(nets, net, parity, segments)
            if len(found) != 1:
                where = chain.elements[-1][1] if chain.elements else start
                chain.fault = (f"ends after {where}: nothing shifts on" if not found else
                               f"forks after {where} into {', '.join(str(item[1]) for item in found[:4])}")
                break
            kind, name, *rest = found[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    chain.fault = f"ends on {name}"
                chain.inverting = rest[-1]
                break
            key = name if kind == "flop" else (name, rest[0])
            if key in visited:
                chain.fault = f"loops back to {name}"
                break
            visited.add(key)
            if kind == "flop":
                chain.elements.append(("flop", name))
                chain.length += 1
                parity = rest[-1] ^ 1
                net = nets.net_of_pin(name, "QN")
            else:
                part, parity = rest
                length, inverting = segments[instances[name].cell][part]
                chain.elements.append(("segment", name, part, length))
                chain.length += length
                parity ^= inverting
                net = nets.net_of_pin(name, f"scan_out[{part}]")
        chains.append(chain)
    return chains


def check_structure(label, module, chains, segments, expected_chains, faults):
    """Every scan flop on exactly one chain, every lower chain used once, and top chain n through tile n."""
    if len(chains) != expected_chains:
        faults.append(f"{label}: {len(chains)} scan inputs, {expected_chains} chains expected")
    for chain in chains:
        if chain.fault:
            faults.append(f"{label}: chain {chain.index} {chain.fault}")
    scan_flops = {instance.name for instance in module.instances if SCAN_FLOP.match(instance.cell)}
    plain = [instance.name for instance in module.instances if PLAIN_FLOP.match(instance.cell)]
    if plain:
        faults.append(f"{label}: {len(plain)} flip-flops without scan, such as {plain[0]}")
    on_chains = [element[1] for chain in chains for element in chain.elements if element[0] == "flop"]
    missing = scan_flops - set(on_chains)
    if missing:
        faults.append(f"{label}: {len(missing)} scan flip-flops on no chain, such as {sorted(missing)[0]}")
    if len(on_chains) != len(set(on_chains)):
        faults.append(f"{label}: a flip-flop lies on two chains")
    for instance in module.instances:
        if instance.cell not in segments:
            continue
        parts = [(chain.index, element[2]) for chain in chains for element in chain.elements
                 if element[0] == "segment" and element[1] == instance.name]
        wanted = list(range(len(segments[instance.cell])))
        if sorted(part for _, part in parts) != wanted:
            faults.append(f"{label}: chains of {instance.name} used as {parts}, each of {wanted} once expected")
        number = re.search(r"(\d+)$", instance.name)
        if number and any(chain != int(number.group(1)) for chain, _ in parts):
            faults.append(f"{label}: {instance.name} lies on top chain {sorted({c for c, _ in parts})}")
    return len(scan_flops)


def watched_flops(module, pattern):
    return [instance.name for instance in module.instances
            if SCAN_FLOP.match(instance.cell) and pattern.search(instance.name)]


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_testbench(path, module, chains, watches, cycles):
    """A testbench that applies the stimulus file with scan_en high and records scan_out after every edge."""
    count = len(chains)
    lines = ["// Scan shift testbench, written by tests/scan/scan_shift.py", "", "`timescale 1ns/1ps", "",
             "module scan_shift_tb;", "",
             "  logic clk = 1'b0;", "  logic rst_n;", f"  logic [{count - 1}:0] scan_in;",
             f"  wire [{count - 1}:0] scan_out;", f"  wire [{max(len(watches), 1) - 1}:0] watched;",
             f"  logic [{count}:0] stimulus [{cycles}];", "  integer response;", "",
             "  // Shift at 100 MHz", "  always #5 clk = ~clk;", ""]
    connections = []
    for name in module.order:
        port = module.ports[name]
        if name in ("clk", "rst_n", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif port.direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"      {connection}" for connection in connections))
    lines += ["  );", ""]
    if watches:
        lines.append("  // Flip-flops of the reset synchronizer and its distribution")
    for bit, (instance, name) in enumerate(watches):
        lines.append(f"  assign watched[{bit}] = dut.{instance + '.' if instance else ''}{escaped(name)}.QN;")
    if not watches:
        lines.append("  assign watched = 1'b0;")
    lines += ["", "  initial begin", '    $readmemb("stimulus.txt", stimulus);',
              '    response = $fopen("response.txt", "w");',
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              f"      {{rst_n, scan_in}} = stimulus[cycle];", "      @(posedge clk);", "      @(negedge clk);",
              '      $fdisplay(response, "%b %b", scan_out, watched);',
              f"      if (cycle % 1000 == 999) $display(\"scan: cycle %0d of {cycles}\", cycle + 1);",
              "    end", "    $fclose(response);", "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def fit(inputs, outputs, length, inverting):
    """Bits of the output that match the input delayed by length - 1 cycles, and the number compared."""
    source = inputs[:len(inputs) - length + 1]
    if inverting:
        source = source.translate(str.maketrans("01", "10"))
    shown = outputs[length - 1:]
    return sum(a == b for a, b in zip(source, shown)), len(shown)


def measure(inputs, outputs, limit):
    """The shift length and inversion that the outputs show, if any."""
    inverse = inputs.translate(str.maketrans("01", "10"))
    for length in range(1, limit):
        shown = outputs[length - 1:]
        for inverting, source in ((0, inputs), (1, inverse)):
            if shown == source[:len(shown)]:
                return length, inverting
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the level")
    parser.add_argument("--lower", action="append", default=[], help="netlist of a level instantiated inside")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True, help="folder for the testbench and the simulation")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    start = time.monotonic()
    faults = []
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Trace the lower levels' chains first, as segments of the top's
    segments, lower_modules = {}, {}
    for path in args.lower:
        print(f"scan: reading {path}", flush=True)
        for name, module in read_netlist(path).items():
            if "scan_in" not in module.ports or "scan_out" not in module.ports:
                sys.exit(f"scan: FAIL, {name} in {path} has no scan ports")
            chains = trace_chains(Nets(module), {})
            count = check_structure(name, module, chains, {}, len(chains), faults)
            print(f"scan: {name} has {count} scan flip-flops on {len(chains)} chains", flush=True)
            for chain in chains:
                print(f"scan: {name} chain {chain.index}: {chain.describe()}{' FAULT' if chain.fault else ''}")
            segments[name] = [(chain.length, chain.inverting) for chain in chains]
            lower_modules[name] = module

    print(f"scan: reading {args.netlist}", flush=True)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"scan: FAIL, no module {args.top} in {args.netlist}")
    module = modules[args.top]
    for name, direction in (("scan_in", "input"), ("scan_out", "output")):
        if name not in module.ports or module.ports[name].direction != direction:
            sys.exit(f"scan: FAIL, {args.top} has no {direction} {name}")
    nets = Nets(module)
    chains = trace_chains(nets, segments)
    count = check_structure(args.top, module, chains, segments, args.chains, faults)
    print(f"scan: {args.top} has {count} scan flip-flops of its own on {len(chains)} chains", flush=True)
    for chain in chains:
        print(f"scan: {args.top} chain {chain.index}: {chain.describe()}{' FAULT' if chain.fault else ''}")

    # Watch the reset synchronizer's flip-flops, here and in every lower instance
    watches = [("", name) for name in watched_flops(module, WATCH)]
    for instance in module.instances:
        if instance.cell in lower_modules:
            watches += [(instance.name, name) for name in watched_flops(lower_modules[instance.cell], WATCH)]
    print(f"scan: watching {len(watches)} reset flip-flops: {', '.join('.'.join(filter(None, w)) for w in watches[:6])}"
          f"{' ...' if len(watches) > 6 else ''}")

    # Shift a random pattern through every chain twice over, first with rst_n high and then low
    longest = max(chain.length for chain in chains)
    half = longest + MARGIN
    cycles = 2 * half
    rng = random.Random(args.seed)
    inputs = ["".join(rng.choice("01") for _ in range(cycles)) for _ in chains]
    reset = ["1" if cycle < half else "0" for cycle in range(cycles)]
    with open(work / "stimulus.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write(reset[cycle] + "".join(inputs[index][cycle] for index in reversed(range(len(chains)))) + "\n")
    write_testbench(work / "scan_shift_tb.sv", module, chains, watches, cycles)
    print(f"scan: {cycles} shift cycles, the longest chain is {longest}", flush=True)

    files = simulate.kit_models([args.netlist] + args.lower, work / "cells")
    files += [Path(path) for path in args.model + args.lower] + [Path(args.netlist), work / "scan_shift_tb.sv"]
    status, log = simulate.run("scan", "scan_shift_tb", files, work, gate=True)
    response = work / "response.txt"
    rows = response.read_text().split() if response.exists() else []
    if status != 0 or len(rows) != 2 * cycles:
        print("\n".join(log.splitlines()[-20:]))
        sys.exit(f"scan: FAIL, the simulation did not finish ({len(rows) // 2} of {cycles} cycles recorded)")

    # Compare every chain's output with its input, delayed by its length and inverted as traced
    outputs = ["".join(row[len(chains) - 1 - index] for row in rows[0::2]) for index in range(len(chains))]
    for index, chain in enumerate(chains):
        matched, compared = fit(inputs[index], outputs[index], max(chain.length, 1), chain.inverting)
        if not chain.fault and matched == compared:
            print(f"scan: chain {index} shifts through: {compared} bits after {chain.length} flip-flops, "
                  f"{'inverted' if chain.inverting else 'not inverted'}")
            continue
        seen = measure(inputs[index], outputs[index], half)
        shown = "does not shift through"
        if seen:
            shown = f"shifts through {seen[0]} flip-flops{', inverted' if seen[1] else ''}"
        faults.append(f"chain {index}: {matched} of {compared} bits match a length of {chain.length}; "
                      f"in simulation it {shown}")

    # See that the synchronizer's flip-flops held both values while the chains shifted
    watched_rows = rows[1::2]
    for bit, (instance, name) in enumerate(watches):
        values = {row[len(watches) - 1 - bit] for row in watched_rows[MARGIN:]}
        if not {"0", "1"} <= values:
            faults.append(f"{'.'.join(filter(None, (instance, name)))} held only {sorted(values)} during shift")
    if watches:
        print("scan: every watched reset flip-flop held 0 and 1 during shift" if not any(
            "held only" in fault for fault in faults) else "scan: some reset flip-flops held one value only")

    for fault in faults:
        print(f"scan: FAULT {fault}")
    elapsed = time.monotonic() - start
    if faults:
        sys.exit(f"scan: FAIL {args.top}, {len(faults)} faults ({elapsed:.0f} s)")
    print(f"scan: PASS {args.top}, {len(chains)} chains shift through ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
