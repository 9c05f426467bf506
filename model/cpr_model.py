"""Bandera-CPR reference model"""

import math
from dataclasses import dataclass, field

LANES = 8
TILES = 8
SYMBOLS = LANES * TILES
LATENCY = 35
RESET_DELAY = 4

INNER, MIDDLE, OUTER = 0, 1, 2
GAIN = {INNER: 434, MIDDLE: 217, OUTER: 145}
ATAN_STEPS = [2048, 1209, 639, 324, 163, 81, 41, 20, 10]
WINDOW_LANES = [0, 2, 4, LANES]

ID_VALUE = 0x4350
RESET_CONFIG = {"thr_inner": 3016, "thr_outer": 7896, "offset": 326, "window": 3}
REGISTER_NAMES = {0x01: "thr_inner", 0x02: "thr_outer", 0x03: "offset", 0x04: "window"}
REGISTER_MASKS = {"thr_inner": 0xFFFF, "thr_outer": 0xFFFF, "offset": 0x3FF, "window": 0x3}


def round_nearest(value):
    return math.floor(value + 0.5)


def unit_vector(index):
    angle = 2.0 * math.pi * index / 128.0
    return round_nearest(127.0 * math.cos(angle)), round_nearest(127.0 * math.sin(angle))


def sine_cosine(phase):
    angle = 2.0 * math.pi * phase / 1024.0
    return round_nearest(127.0 * math.cos(angle)), round_nearest(127.0 * math.sin(angle))


UNIT_VECTORS = [unit_vector(index) for index in range(128)]
SINE_COSINE = [sine_cosine(phase) for phase in range(1024)]


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def angle_vector(angle):
    return UNIT_VECTORS[((angle + 4) >> 3) % 128]


def atan10(x_sum, y_sum):
    """Arctangent of a window sum as a 10-bit angle, bit for bit as the RTL."""
    ax = abs(x_sum)
    ay = abs(y_sum)
    swap = ay > ax
    x = 4 * (ay if swap else ax)
    y = 4 * (ax if swap else ay)
    z = 0
    for i, step in enumerate(ATAN_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    result = (z + 8) >> 4
    if swap:
        result = 256 - result
    if x_sum < 0:
        result = 512 - result
    if y_sum < 0:
        result = -result
    return result % 1024


def front_end(i_value, q_value, config):
    """Fold, ring and phase reference of one symbol: (phi4, ring)."""
    a = abs(i_value)
    b = abs(q_value)
    sigma = 1 if (i_value >= 0) == (q_value >= 0) else -1
    p = sigma * (b - a)
    magnitude = i_value * i_value + q_value * q_value
    if magnitude < config["thr_inner"]:
        ring = INNER
    elif magnitude >= config["thr_outer"]:
        ring = OUTER
    else:
        ring = MIDDLE
    phi4 = ((p * GAIN[ring] + 16) >> 5) % 1024
    return phi4, ring


def rotate_component(value):
    if value >= 0:
        rounded = (value + 64) >> 7
    else:
        rounded = -((64 - value) >> 7)
    saturated = min(127, max(-128, rounded))
    return saturated, saturated != rounded


def rotate(i_value, q_value, phase):
    cosine, sine = SINE_COSINE[phase]
    i_out, i_sat = rotate_component(i_value * cosine + q_value * sine)
    q_out, q_sat = rotate_component(q_value * cosine - i_value * sine)
    return i_out, q_out, i_sat or q_sat


def vector_sum(vectors):
    return sum(v[0] for v in vectors), sum(v[1] for v in vectors)


def partial_sums(vectors, window):
    """First-k, last-k and own sums of one tile's lane vectors."""
    k = WINDOW_LANES[window]
    first = vector_sum(vectors[:k])
    last = vector_sum(vectors[LANES - k:]) if k else (0, 0)
    return first, last, vector_sum(vectors)


def unpack_symbols(word):
    symbols = []
    for n in range(SYMBOLS):
        chunk = (word >> (16 * n)) & 0xFFFF
        symbols.append((to_signed(chunk >> 8, 8), to_signed(chunk, 8)))
    return symbols


def pack_symbols(symbols):
    word = 0
    for n, (i_value, q_value) in enumerate(symbols):
        word |= (((i_value & 0xFF) << 8) | (q_value & 0xFF)) << (16 * n)
    return word


@dataclass
class Cycle:
    """What the datapath knows of one accepted input cycle."""
    symbols: list
    config: dict
    phi4: list = field(default_factory=list)
    ring: list = field(default_factory=list)
    coarse_partials: list = field(default_factory=list)
    coarse: list = field(default_factory=list)
    fine_partials: list = field(default_factory=list)


class Datapath:
    """Estimation, unwrap and rotation of accepted input cycles, in order."""

    def __init__(self):
        self.cycles = {}
        self.clear_state()

    def clear_state(self):
        self.last_coarse = [0] * TILES
        self.last_theta = 0
        self.last_phase = 0
        self.coarse_done = -1

    def add(self, edge, symbols, config):
        self.cycles[edge] = Cycle(symbols, dict(config))

    def lanes(self, cycle, tile):
        start = tile * LANES
        return cycle.symbols[start:start + LANES]

    def prepare(self, edge):
        cycle = self.cycles.get(edge)
        if cycle is None or cycle.phi4:
            return
        for i_value, q_value in cycle.symbols:
            phi4, ring = front_end(i_value, q_value, cycle.config)
            cycle.phi4.append(phi4)
            cycle.ring.append(ring)
        for tile in range(TILES):
            vectors = []
            for lane in range(LANES):
                n = tile * LANES + lane
                vectors.append((0, 0) if cycle.ring[n] == MIDDLE else angle_vector(cycle.phi4[n]))
            cycle.coarse_partials.append(partial_sums(vectors, cycle.config["window"]))

    def window(self, edge, tile, kind):
        """Window sum of one tile: own, previous neighbor's last-k, next's first-k."""
        cycle = self.cycles[edge]
        partials = getattr(cycle, kind)
        own = partials[tile][2]
        if tile > 0:
            previous = partials[tile - 1][1]
        elif edge - 1 in self.cycles:
            previous = getattr(self.cycles[edge - 1], kind)[TILES - 1][1]
        else:
            previous = (0, 0)
        if tile < TILES - 1:
            following = partials[tile + 1][0]
        elif edge + 1 in self.cycles:
            following = getattr(self.cycles[edge + 1], kind)[0][0]
        else:
            following = (0, 0)
        return own[0] + previous[0] + following[0], own[1] + previous[1] + following[1]

    def coarse_stage(self, edge):
        cycle = self.cycles.get(edge)
        if cycle is None or cycle.coarse:
            return
        self.prepare(edge - 1)
        self.prepare(edge)
        self.prepare(edge + 1)
        for tile in range(TILES):
            x_sum, y_sum = self.window(edge, tile, "coarse_partials")
            if x_sum == 0 and y_sum == 0:
                coarse = self.last_coarse[tile]
            else:
                coarse = atan10(x_sum, y_sum)
            self.last_coarse[tile] = coarse
            cycle.coarse.append(coarse)
        offset = cycle.config["offset"]
        for tile in range(TILES):
            vectors = []
            for lane in range(LANES):
                n = tile * LANES + lane
                if cycle.ring[n] != MIDDLE:
                    vectors.append((0, 0))
                    continue
                difference = (cycle.phi4[n] - cycle.coarse[tile]) % 1024
                sign = 1 if difference < 512 else -1
                vectors.append(angle_vector((cycle.phi4[n] - sign * offset) % 1024))
            cycle.fine_partials.append(partial_sums(vectors, cycle.config["window"]))

    def finish(self, edge):
        """Output word and saturation flag of one accepted cycle."""
        self.coarse_stage(edge)
        self.coarse_stage(edge + 1)
        cycle = self.cycles[edge]
        thetas = []
        for tile in range(TILES):
            x_sum, y_sum = self.window(edge, tile, "fine_partials")
            if x_sum == 0 and y_sum == 0:
                four_theta = cycle.coarse[tile]
            else:
                four_theta = atan10(x_sum, y_sum)
            thetas.append(((four_theta + 2) >> 2) % 256)
        phases = []
        previous_theta = self.last_theta
        phase = self.last_phase
        for theta in thetas:
            step = ((theta - previous_theta + 128) % 256) - 128
            phase = (phase + step) % 1024
            phases.append(phase)
            previous_theta = theta
        self.last_theta = thetas[-1]
        self.last_phase = phases[-1]
        output = []
        saturated = False
        for n, (i_value, q_value) in enumerate(cycle.symbols):
            i_out, q_out, sat = rotate(i_value, q_value, phases[n // LANES])
            output.append((i_out, q_out))
            saturated = saturated or sat
        return pack_symbols(output), saturated, thetas, phases

    def forget_before(self, edge):
        for old in [key for key in self.cycles if key < edge]:
            del self.cycles[old]


class CprModel:
    """Cycle model of cpr_top at its ports.

    Inputs at index j are the values sampled at edge j. Outputs at index j are
    the register outputs after edge j.
    """

    def __init__(self):
        self.trace = []

    def run(self, rst_n, sym_in_valid, sym_in_data, cfg_in_valid, cfg_in_data, cfg_out_ready):
        edges = len(rst_n)
        reset_edge = [j < RESET_DELAY or rst_n[j - RESET_DELAY] == 0 for j in range(edges)]
        accepted = [bool(sym_in_valid[j]) and not reset_edge[j] for j in range(edges)]
        datapath = Datapath()
        staged = dict(RESET_CONFIG)
        active = dict(RESET_CONFIG)
        saturation = 0
        expecting_data = False
        pending_address = 0
        response_valid = False
        response_data = 0
        ready = False
        outputs = {"sym_out_valid": [], "sym_out_data": [], "cfg_in_ready": [],
                   "cfg_out_valid": [], "cfg_out_data": [], "estimates": {}, "phases": {}}

        for j in range(edges):
            # record symbols sampled at this edge with the set active before it
            if accepted[j]:
                datapath.add(j, unpack_symbols(sym_in_data[j]), active)

            # finish the cycle that reaches the output register now
            source = j - (LATENCY - 1)
            word_valid = False
            word = 0
            saturated = False
            survivor = source >= 0 and accepted[source] and not any(reset_edge[source + 1:j + 1])
            if survivor:
                word, saturated, thetas, phases = datapath.finish(source)
                outputs["estimates"][source] = thetas
                outputs["phases"][source] = phases
                word_valid = True

            if reset_edge[j]:
                staged = dict(RESET_CONFIG)
                active = dict(RESET_CONFIG)
                saturation = 0
                expecting_data = False
                response_valid = False
                response_data = 0
                datapath.forget_before(j + 1)
                datapath.clear_state()
                word_valid = False
                word = 0
            else:
                transfer = bool(cfg_in_valid[j]) and ready
                if response_valid and cfg_out_ready[j]:
                    response_valid = False
                    response_data = 0
                clear = False
                if transfer:
                    value = cfg_in_data[j] & 0xFFFF
                    if expecting_data:
                        expecting_data = False
                        name = REGISTER_NAMES.get(pending_address)
                        if name is not None:
                            staged[name] = value & REGISTER_MASKS[name]
                        elif pending_address == 0x05 and value & 1:
                            active = dict(staged)
                        elif pending_address == 0x06 and value & 1:
                            clear = True
                    elif value & 0x8000:
                        expecting_data = True
                        pending_address = value & 0xFF
                    else:
                        response_valid = True
                        response_data = self.read(value & 0xFF, staged, active, saturation)
                if clear:
                    saturation = 0
                if word_valid and saturated:
                    saturation = 1

            ready = j - (RESET_DELAY - 1) >= 0 and rst_n[j - (RESET_DELAY - 1)] == 1 and not response_valid
            outputs["sym_out_valid"].append(int(word_valid))
            outputs["sym_out_data"].append(word if word_valid else 0)
            outputs["cfg_in_ready"].append(int(ready))
            outputs["cfg_out_valid"].append(int(response_valid))
            outputs["cfg_out_data"].append(response_data if response_valid else 0)
            if j % 64 == 0:
                datapath.forget_before(j - LATENCY - 2)
        return outputs

    @staticmethod
    def read(address, staged, active, saturation):
        if address == 0x00:
            return ID_VALUE
        if address in REGISTER_NAMES:
            return staged[REGISTER_NAMES[address]]
        if address == 0x06:
            return (LANES << 8) | saturation
        if address - 0x10 in REGISTER_NAMES:
            return active[REGISTER_NAMES[address - 0x10]]
        return 0
