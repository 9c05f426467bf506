#!/usr/bin/env python3
"""Configuration commits in mid-traffic, release 1.1 against the 1,200 MHz grade"""

import argparse
import importlib.util
import json
import os
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import simulate  # noqa: E402

CASE = "config_commits"
SEED = 1200
DESIGNS = {"reference": ("designs/cpr_top_eco1.json", "build/eco1/src/"),
           "grade": ("designs/cpr_top_1200.json", "build/grade1200/src/")}
MODELS = ["rtl/models/ICGx1_ASAP7_75t_L.sv", "rtl/models/fakeram7_64x256.sv"]
BENCH = "tb/cpr_top_tb.sv"
TRACE_BENCH = ROOT / "tests" / "grade1200" / "cpr_top_trace_tb.sv"
TIMESCALE = "1ns/1ps"

# Ports of cpr_top with their widths; the trace holds every output
INPUTS = {"clk": 1, "rst_n": 1, "sym_in_valid": 1, "sym_in_data": 1024, "cfg_in_valid": 1, "cfg_in_data": 16,
          "cfg_out_ready": 1, "scan_en": 1, "scan_in": 8}
OUTPUTS = {"sym_out_valid": 1, "cfg_in_ready": 1, "cfg_out_valid": 1, "cfg_out_data": 16, "scan_out": 8,
           "sym_out_data": 1024}
PORT = re.compile(r"\b(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[(\d+)\s*:\s*(\d+)\])?\s*(\w+)")

FIELDS = {0x01: "THR_INNER", 0x02: "THR_OUTER", 0x03: "OFFSET", 0x04: "WINDOW"}
MODEL_NAMES = {"THR_INNER": "thr_inner", "THR_OUTER": "thr_outer", "OFFSET": "offset", "WINDOW": "window"}
COMMIT_ADDRESS = 0x05

# Accepted words wanted on each side of a commit in traffic, and the widest spacing of a close pair
FLOW_EDGES = 4
CLOSE_EDGES = 6

# Carrier phase offset of the even tiles in degrees, and of the odd ones with the other sign; noise in LSB
TILE_TILT = 5.0
NOISE = 2.0

# Limit of one simulation in seconds
SIMULATION_LIMIT = 600


def load_generator(reference):
    """The reference's case generator, which imports the reference's model."""
    path = reference / "tests" / "gen_cases.py"
    spec = importlib.util.spec_from_file_location("reference_cases", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class Traffic:
    """Words in which every field of the configuration moves the estimate of every tile.

    Each tile's carrier phase is tilted against its neighbors, so that the window's width moves its estimate.
    The middle points all read the same sign of offset, so that the offset moves the fine estimate instead of
    cancelling. While a band is set, three lanes of each tile have squared magnitudes inside it, so that a
    threshold moved across the band changes their ring.
    """

    def __init__(self, cases, rng):
        self.cases = cases
        self.rng = rng
        self.phase = 13.0
        self.band = None
        self.middle = [(x, y) for x, y in cases.MIDDLE_POINTS
                       if (1 if (x >= 0) == (y >= 0) else -1) * (abs(y) - abs(x)) > 0]
        self.points = cases.INNER_POINTS + cases.OUTER_POINTS + self.middle + self.middle

    def band_symbol(self, phase):
        low, high = self.band
        for _ in range(100):
            x_point, y_point = self.rng.choice(self.middle)
            scale = (self.rng.uniform(low, high) / (x_point * x_point + y_point * y_point)) ** 0.5
            i_value, q_value = self.cases.signals.received([(x_point * scale, y_point * scale)], phase)[0]
            if low <= i_value * i_value + q_value * q_value < high:
                return i_value, q_value
        raise RuntimeError(f"{CASE}: no symbol between the squared magnitudes {low} and {high}")

    def __call__(self):
        model = self.cases.model
        symbols = []
        for tile in range(model.TILES):
            phase = self.phase + (TILE_TILT if tile % 2 == 0 else -TILE_TILT)
            points = [self.rng.choice(self.points) for _ in range(model.LANES)]
            lanes = self.cases.signals.received(points, phase, self.rng, NOISE)
            if self.band:
                for lane in self.rng.sample(range(model.LANES), 3):
                    lanes[lane] = self.band_symbol(phase)
            symbols += lanes
        self.phase += self.rng.gauss(0.0, 0.5)
        return symbols


def build_case(cases):
    """Inputs of the case, edge by edge."""
    stimulus = cases.Stimulus(CASE, SEED)
    traffic = Traffic(cases, stimulus.rng)
    active = {address: cases.model.RESET_CONFIG[MODEL_NAMES[name]] for address, name in FIELDS.items()}

    def stage(address, value):
        stimulus.write(address, value)
        if address in (cases.THR_INNER, cases.THR_OUTER):
            traffic.band = (min(active[address], value), max(active[address], value))
        active[address] = value

    def commit_in_gap(before, after):
        stimulus.queue.append((0x8000 | cases.COMMIT, None))
        stimulus.settle(traffic)
        for _ in range(before):
            stimulus.step(None, offer=False)
        stimulus.queue.append((1, None))
        if not stimulus.step(None):
            raise RuntimeError(f"{CASE}: the commit missed its gap")
        for _ in range(after):
            stimulus.step(None)

    stimulus.power_up()
    stimulus.read(cases.ID, 0x4350)
    stimulus.settle(traffic)
    stimulus.run(20, traffic)

    # commit each field alone in mid-traffic and read back its active copy
    for address, value in ((cases.THR_INNER, 3400), (cases.THR_OUTER, 7500), (cases.OFFSET, 290),
                           (cases.WINDOW, 1)):
        stage(address, value)
        stimulus.write(cases.COMMIT, 1)
        stimulus.settle(traffic)
        stimulus.run(8, traffic)
        stimulus.read(address + 0x10, value)
        stimulus.settle(traffic)
        stimulus.run(8, traffic)

    # commit in pairs four edges apart, from back-to-back packets
    for first, second in (((cases.OFFSET, 380), (cases.THR_INNER, 2800)),
                          ((cases.THR_OUTER, 8200), (cases.WINDOW, 2))):
        for address, value in (first, second):
            stage(address, value)
            stimulus.write(cases.COMMIT, 1)
        stimulus.settle(traffic)
        stimulus.run(12, traffic)

    # commit at the only edge of a one-cycle gap, in the middle of a three-cycle gap and at the end of a
    # two-cycle gap
    stage(cases.OFFSET, 310)
    commit_in_gap(0, 0)
    stimulus.run(12, traffic)
    stage(cases.WINDOW, 0)
    commit_in_gap(1, 1)
    stimulus.run(12, traffic)
    stage(cases.THR_OUTER, 7700)
    commit_in_gap(1, 0)
    stimulus.run(12, traffic)

    # read back every active value after the traffic
    for address, value in active.items():
        stimulus.read(address + 0x10, value)
    stimulus.settle(traffic)
    stimulus.run(4, traffic)
    stimulus.drain()
    return stimulus


def find_commits(cases, stimulus):
    """Commits in the order of the port's transfers, as edge, field, old and new value."""
    staged = {name: cases.model.RESET_CONFIG[MODEL_NAMES[name]] for name in FIELDS.values()}
    active = dict(staged)
    commits = []
    pending = None
    for edge, word in stimulus.transfers:
        if pending is None:
            pending = word & 0xFF if word & 0x8000 else None
            continue
        address, pending = pending, None
        if address in FIELDS:
            name = FIELDS[address]
            staged[name] = word & cases.model.REGISTER_MASKS[MODEL_NAMES[name]]
        elif address == COMMIT_ADDRESS and word & 1:
            changed = [name for name in staged if staged[name] != active[name]]
            if len(changed) != 1:
                raise RuntimeError(f"{CASE}: the commit at edge {edge} changes {changed or 'nothing'}, not one field")
            commits.append((edge, changed[0], active[changed[0]], staged[changed[0]]))
            active = dict(staged)
    return commits


def run_model(cases, stimulus, overrides):
    """Model outputs with some fields of some words replaced, as {edge: {field: value}}."""
    model = cases.model
    datapath = model.Datapath

    class Overridden(datapath):
        def add(self, edge, symbols, config):
            super().add(edge, symbols, dict(config, **overrides.get(edge, {})))

    # Swap the class for one run, because the model builds its datapath by name
    model.Datapath = Overridden
    try:
        return model.CprModel().run(stimulus.rst_n, stimulus.sym_valid, stimulus.sym_data, stimulus.cfg_valid,
                                    stimulus.cfg_data, stimulus.out_ready)
    finally:
        model.Datapath = datapath


def changed_tiles(cases, base, other, edge):
    lanes = cases.model.LANES
    return {n // lanes for n in range(cases.model.SYMBOLS)
            if (base["sym_out_data"][edge] >> 16 * n) & 0xFFFF != (other["sym_out_data"][edge] >> 16 * n) & 0xFFFF}


def judge_commits(cases, stimulus, outputs, commits):
    """Check where each commit lands, and that its field taken one word late or early changes the output.

    Each such variant of a commit must change its word in some tile, and the commits of a field must together
    change every tile in each variant.
    """
    model = cases.model
    accepted = [edge for edge in range(stimulus.edge_count)
                if stimulus.sym_valid[edge] and not stimulus.reset_edge(edge)]
    problems = []
    reached = {}
    in_traffic = set()
    in_gap = 0
    for edge, name, old, new in commits:
        if all(edge + offset in accepted for offset in range(-FLOW_EDGES, FLOW_EDGES + 1)):
            where = "in traffic"
            in_traffic.add(name)
        elif edge not in accepted:
            where = "in a gap"
            in_gap += 1
        else:
            where = "beside a gap"
            problems.append(f"the commit of {name} at edge {edge} is neither in traffic nor in a gap")

        # the first word after the commit takes the old value, or the last word up to it the new one
        findings = []
        variants = [("late", next(word for word in accepted if word > edge), old),
                    ("early", max(word for word in accepted if word <= edge), new)]
        for label, word, value in variants:
            other = run_model(cases, stimulus, {word: {MODEL_NAMES[name]: value}})
            tiles = changed_tiles(cases, outputs, other, word + model.LATENCY - 1)
            reached.setdefault((name, label), set()).update(tiles)
            findings.append(f"taken {label} it changes {len(tiles)} tiles of word {word}")
            if not tiles:
                problems.append(f"{name} taken {label} at edge {edge} changes no output")
        print(f"case: commit of {name} {old} -> {new} at edge {edge}, {where}; {', '.join(findings)}", flush=True)
    for (name, label), tiles in reached.items():
        if len(tiles) < model.TILES:
            problems.append(f"{name} taken {label} never changes tiles {sorted(set(range(model.TILES)) - tiles)}")

    # the commits that the case must hold
    for name in FIELDS.values():
        if name not in in_traffic:
            problems.append(f"no commit of {name} in traffic")
    if not in_gap:
        problems.append("no commit in a gap")
    edges = [commit[0] for commit in commits]
    if not any(later - earlier <= CLOSE_EDGES for earlier, later in zip(edges, edges[1:])):
        problems.append(f"no two commits within {CLOSE_EDGES} edges")
    return problems


def top_ports(source):
    """Direction and width of every port in the header of a source's cpr_top."""
    path = source / "rtl" / "cpr_top.sv"
    text = re.sub(r"//[^\n]*", "", path.read_text())
    header = re.search(r"\bmodule\s+cpr_top\b[^;]*?\((.*?)\);", text, re.S)
    if not header:
        raise RuntimeError(f"no header of cpr_top found in {path}")
    ports = {}
    for declaration in header.group(1).split(","):
        match = PORT.search(declaration)
        if not match:
            raise RuntimeError(f"unparsed port declaration '{declaration.strip()}' in {path}")
        direction, high, low, name = match.groups()
        ports[name] = (direction, abs(int(high) - int(low)) + 1 if high else 1)
    return ports


def check_ports(label, source):
    """The harness drives every input and traces every output of the source's cpr_top."""
    expected = {name: ("input", width) for name, width in INPUTS.items()}
    expected.update({name: ("output", width) for name, width in OUTPUTS.items()})
    ports = top_ports(source)
    problems = []
    for name in sorted(set(ports) | set(expected)):
        if ports.get(name) != expected.get(name):
            problems.append(f"port {name} of the {label} RTL is {ports.get(name, 'missing')}, "
                            f"the harness has {expected.get(name, 'none')}")
    outputs = [name for name in ports if ports[name][0] == "output"]
    print(f"ports: {label} cpr_top has {len(ports) - len(outputs)} inputs and {len(outputs)} outputs "
          f"({', '.join(outputs)})", flush=True)
    return problems


def rtl_files(label, source):
    """The RTL in the order of its design file, taken from the given sources."""
    design, prefix = DESIGNS[label]
    files = [source / path for path in MODELS]
    for path in json.loads((ROOT / design).read_text())["files"]:
        if not path.startswith(prefix):
            raise RuntimeError(f"{path} of {design} is not under {prefix}")
        files.append(source / path.removeprefix(prefix))
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise RuntimeError(f"missing {', '.join(missing)}")
    return files


def run_bench(label, source, bench, cases_folder, work):
    """The release's top testbench on the case; returns its problems."""
    options = ["--timescale", TIMESCALE, f"+case={CASE}", f"+cases={cases_folder}"]
    status, log = simulate.run(f"bench {label}", "cpr_top_tb", rtl_files(label, source) + [bench], work, gate=False,
                               log_name="bench.log", timeout=SIMULATION_LIMIT, options=options)
    lines = log.splitlines()
    for line in [line for line in lines if line.startswith("mismatch:")][:8]:
        print(f"bench {label}: {line}")
    summary = [line for line in lines if line.startswith(("mismatches against the model:", "breaches of",
                                                          "valid copy:", "words out as zeros:", "latency "))]
    for line in summary:
        print(f"bench {label}: {line}")
    counts = [int(number) for line in summary if line.startswith("mismatches against the model:")
              for number in re.findall(r"\b(\d+)\b", line)]
    if status == 0 and "BENCH PASS" in lines and len(counts) == 5 and not any(counts):
        print(f"bench {label}: BENCH PASS", flush=True)
        return []
    if not summary:
        print("\n".join(lines[-15:]))
    return [f"the top testbench fails on the {label} RTL"]


def read_trace(path, edges):
    """Values of every output at every edge, from a trace file; raises on a line that does not parse."""
    lines = path.read_text().splitlines() if path.exists() else []
    if not lines:
        raise RuntimeError(f"no trace in {path}")
    names = lines[0].split()
    if names[0] != "edge" or sorted(names[1:]) != sorted(OUTPUTS):
        raise RuntimeError(f"the trace's header names {', '.join(names[1:])}, not the outputs of cpr_top")
    patterns = {name: re.compile(f"[01xzXZ]{{{width}}}" if width == 1 else f"[0-9a-fxzXZ]{{{(width + 3) // 4}}}")
                for name, width in OUTPUTS.items()}
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        values = line.split()
        if (len(values) != len(names) or values[0] != str(len(rows))
                or not all(patterns[name].fullmatch(value) for name, value in zip(names[1:], values[1:]))):
            raise RuntimeError(f"unparsed line {number} of {path}: {line[:80]}")
        rows.append(dict(zip(names[1:], values[1:])))
    if len(rows) != edges:
        raise RuntimeError(f"{path} holds {len(rows)} edges, the case {edges}")
    return rows


def run_trace(label, source, cases_folder, work, edges):
    """Trace every output of one RTL on the case."""
    trace = work / "ports.trace"
    trace.unlink(missing_ok=True)
    options = ["--timescale", TIMESCALE, f"+case={CASE}", f"+cases={cases_folder}", f"+trace={trace}"]
    status, log = simulate.run(f"trace {label}", "cpr_top_trace_tb", rtl_files(label, source) + [TRACE_BENCH], work,
                               gate=False, log_name="trace.log", timeout=SIMULATION_LIMIT, options=options)
    if status != 0 or "trace: done" not in log:
        print("\n".join(log.splitlines()[-15:]))
        raise RuntimeError(f"the trace of the {label} RTL did not finish")
    rows = read_trace(trace, edges)
    print(f"trace {label}: {len(rows)} edges of {len(OUTPUTS)} outputs in {trace}", flush=True)
    return rows


def symbol_text(word, n):
    text = word[len(word) - 4 * (n + 1):len(word) - 4 * n]
    if re.search("[xzXZ]", text):
        return text
    chunk = int(text, 16)
    return f"({(chunk >> 8) - 256 * (chunk >> 15)}, {(chunk & 0xFF) - 256 * ((chunk >> 7) & 1)})"


def compare_traces(cases, reference, grade, first_judged, commits):
    """Compare the traces edge by edge and port by port; returns the problems."""
    problems = []
    differing = {name: 0 for name in OUTPUTS}
    edges = []
    first = None
    for edge, (expected, got) in enumerate(zip(reference, grade)):
        for name in OUTPUTS:
            if expected[name] != got[name]:
                differing[name] += 1
                first = first or (edge, name, expected[name], got[name])
        if expected != got:
            edges.append(edge)
    unknown = [(edge, name) for edge in range(first_judged, len(reference)) for name in OUTPUTS
               if re.search("[xzXZ]", reference[edge][name] + grade[edge][name])]

    if first:
        edge, name, expected, got = first
        source = edge - (cases.model.LATENCY - 1)
        print(f"compare: first difference at edge {edge}, port {name}", flush=True)
        if name == "sym_out_data":
            symbols = [n for n in range(cases.model.SYMBOLS) if symbol_text(expected, n) != symbol_text(got, n)]
            tiles = sorted({n // cases.model.LANES for n in symbols})
            print(f"compare: {len(symbols)} symbols differ in tiles {tiles}, symbol {symbols[0]} "
                  f"{symbol_text(expected, symbols[0])} in the reference, {symbol_text(got, symbols[0])} in the grade")
        else:
            print(f"compare: {expected} in the reference, {got} in the grade")
        if name.startswith("sym_out"):
            earlier = [commit for commit in commits if commit[0] <= source]
            if earlier:
                commit_edge, field, old, new = earlier[-1]
                print(f"compare: the word was accepted at edge {source}, {source - commit_edge} edges after the "
                      f"commit of {field} {old} -> {new} at edge {commit_edge}")
        counts = ", ".join(f"{name} {count}" for name, count in differing.items())
        print(f"compare: edges that differ by port: {counts}")
        shown = ", ".join(map(str, edges[:12])) + (" ..." if len(edges) > 12 else "")
        print(f"compare: {len(edges)} edges differ: {shown}")
        problems.append(f"first difference at edge {edge} on {name}")
    if unknown:
        edge, name = unknown[0]
        problems.append(f"unknown values on {len(unknown)} port edges from edge {edge} ({name}) on")
    if not problems:
        print(f"compare: {len(reference)} edges alike at all {len(OUTPUTS)} outputs, none unknown from edge "
              f"{first_judged} on", flush=True)
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default=str(ROOT / "build" / "eco1" / "src"), help="release 1.1's sources")
    parser.add_argument("--grade", default=str(ROOT / "build" / "grade1200" / "src"), help="the grade's sources")
    parser.add_argument("--work", default=str(ROOT / "build" / "grade_case"))
    args = parser.parse_args()

    start = time.monotonic()
    reference = Path(args.reference).resolve()
    grade = Path(args.grade).resolve()
    work = Path(args.work).resolve()
    problems = []

    def finish():
        elapsed = time.monotonic() - start
        if problems:
            print(f"config-commits: FAIL, {'; '.join(problems)} ({elapsed:.0f} s)")
            sys.exit(1)
        print(f"config-commits: PASS, {len(commits)} commits in {stimulus.edge_count} edges, the top testbench "
              f"passes on both RTLs and every output is alike on every edge ({elapsed:.0f} s)")

    # check that everything needed is there
    for label, source in (("reference", reference), ("grade", grade)):
        if not (source / "rtl" / "cpr_top.sv").exists():
            problems.append(f"no {label} sources in {source} (make eco1-sources grade-sources)")
    if not os.environ.get("SIM_RUN"):
        problems.append("SIM_RUN is not set (the Makefile sets it from tools/tools.mk)")
    if problems:
        finish()
    print(f"config-commits: reference {reference}, grade {grade}, work {work}", flush=True)

    # write the case from the reference's model
    cases_folder = work / "cases"
    try:
        cases = load_generator(reference)
        print(f"case: generator {cases.__file__}, model {cases.model.__file__}", flush=True)
        stimulus = build_case(cases)
        outputs = cases.simulate(stimulus)
        cases_folder.mkdir(parents=True, exist_ok=True)
        cases.HEADER = (f"// Generated by tests/grade1200/config_commits.py from the model in {cases.model.__file__}; "
                        "do not edit.")
        cases.write_case(stimulus, outputs, cases_folder)
        commits = find_commits(cases, stimulus)
        problems += judge_commits(cases, stimulus, outputs, commits)
    except Exception as error:
        problems.append(f"the case could not be written: {error!r}")
        finish()
    first_judged = stimulus.rst_n.index(0) + cases.RESET_DELAY

    # run the bench and the trace on each RTL
    traces = {}
    for label, source in (("reference", reference), ("grade", grade)):
        folder = work / label
        folder.mkdir(parents=True, exist_ok=True)
        try:
            problems += check_ports(label, source)
            problems += run_bench(label, source, reference / BENCH, cases_folder, folder)
            traces[label] = run_trace(label, source, cases_folder, folder, stimulus.edge_count)
        except Exception as error:
            problems.append(f"{label}: {error}")

    # compare the two traces
    if len(traces) == 2:
        problems += compare_traces(cases, traces["reference"], traces["grade"], first_judged, commits)
    finish()


if __name__ == "__main__":
    main()
