"""Reference model tests"""

import math

import pytest

import cpr_model as model
import signals


def run_stream(cycles, words, configs=None):
    """Run continuous valid cycles through the port model after a reset."""
    lead = 12
    edges = lead + cycles + model.LATENCY + 2
    rst_n = [0] * 2 + [1] * (edges - 2)
    valid = [0] * lead + [1] * cycles + [0] * (edges - lead - cycles)
    data = [0] * lead + words + [0] * (edges - lead - cycles)
    cfg_valid = [0] * edges
    cfg_data = [0] * edges
    if configs:
        for position, (edge, word) in enumerate(configs):
            cfg_valid[edge] = 1
            cfg_data[edge] = word
    ready = [1] * edges
    result = model.CprModel().run(rst_n, valid, data, cfg_valid, cfg_data, ready)
    return result, lead


def angle_error_units(measured, true_units, modulus):
    error = (measured - true_units) % modulus
    return error - modulus if error >= modulus / 2 else error


def test_arctangent_worst_error():
    # one unit vector has a magnitude of 127, so sums below 100 come only from vectors that cancel
    worst = 0.0
    for radius in (100, 127, 254, 500, 1016, 2032, 3048):
        for step in range(4096):
            angle = 2 * math.pi * step / 4096
            x = int(round(radius * math.cos(angle)))
            y = int(round(radius * math.sin(angle)))
            if x == 0 and y == 0:
                continue
            exact = math.atan2(y, x) / (2 * math.pi) * 1024
            worst = max(worst, abs(angle_error_units(model.atan10(x, y), exact, 1024)))
    print(f"arctangent worst error {worst:.3f} LSB")
    assert worst < 1.6


def test_phase_reference_sign():
    # an outer point turned by +5 degrees reads a positive phi4
    phi4, ring = model.front_end(65, 78, model.RESET_CONFIG)
    assert ring == model.OUTER
    assert 0 < phi4 < 128


FOLDED_MIDDLE = pytest.mark.xfail(
    strict=True,
    reason="the first window after a reset with only middle symbols decides them against a coarse "
    "estimate of 0; at 24 degrees that gives one tile a wrong estimate (listed as open)")


@pytest.mark.parametrize("window", [pytest.param(0, marks=FOLDED_MIDDLE), 1, 2, 3])
def test_constant_phase_quarter_turn(window):
    generator = signals.make_generator(11 + window)
    worst = 0.0
    configs = [(6, 0x8004), (7, window), (8, 0x8005), (9, 1)]
    for phase in range(-44, 46, 4):
        words = []
        for _ in range(6):
            words.append(model.pack_symbols(signals.received(signals.ideal_points(64, generator), phase)))
        result, lead = run_stream(6, words, configs)
        true_units = phase / 360 * 1024
        for edge, phases in result["phases"].items():
            for value in phases:
                error = abs(angle_error_units(value, true_units, 256))
                worst = max(worst, error)
                if abs(phase) <= 12:
                    assert error < 5
        # output lands on the nominal points, whatever the model computed
        for edge in range(len(result["sym_out_valid"])):
            if result["sym_out_valid"][edge]:
                for symbol in model.unpack_symbols(result["sym_out_data"][edge]):
                    assert signals.nearest_point_distance(symbol) < 12.0
    print(f"window {window}: worst estimate error {worst:.2f} LSB of 1024")
    # the linear reference reads sin(phi) for phi, 4.2 degrees short at 44 degrees
    assert worst < 14


def test_all_middle_window_keeps_last_coarse():
    config = model.RESET_CONFIG
    datapath = model.Datapath()
    generator = signals.make_generator(3)
    outer = [(72, 72)] * 64
    datapath.add(0, signals.received(outer, 10), config)
    middle = [(72, 24) if n % 2 else (24, -72) for n in range(64)]
    datapath.add(1, signals.received(middle, 10), config)
    datapath.add(2, signals.received(middle, 10), config)
    datapath.finish(0)
    datapath.finish(1)
    first = datapath.cycles[0].coarse
    assert datapath.cycles[2].coarse == first
    _, _, thetas, _ = datapath.finish(2)
    for theta in thetas:
        assert abs(angle_error_units(theta, 10 / 360 * 1024, 256)) < 3


def test_no_middle_symbol_uses_coarse():
    datapath = model.Datapath()
    inner_outer = [(24, 24) if n % 2 else (72, -72) for n in range(64)]
    for edge in range(3):
        datapath.add(edge, signals.received(inner_outer, -7), model.RESET_CONFIG)
    datapath.finish(0)
    _, _, thetas, _ = datapath.finish(1)
    coarse = datapath.cycles[1].coarse
    for tile, theta in enumerate(thetas):
        assert theta == ((coarse[tile] + 2) >> 2) % 256


def test_fine_window_mixes_coarse_angles():
    # tile 3 holds a wrong coarse estimate while its neighbors find 0
    datapath = model.Datapath()
    config = dict(model.RESET_CONFIG, window=1)
    datapath.add(0, signals.received([(72, 72)] * 64, 6), config)
    cycle = [(72, 72) if n % 2 else (72, 24) for n in range(64)]
    for n in range(22, 34):
        cycle[n] = (72, 24) if n % 2 else (-24, 72)
    datapath.add(1, signals.received(cycle, 0), config)
    datapath.add(2, signals.received(cycle, 0), config)
    datapath.finish(0)
    datapath.coarse_stage(1)
    assert datapath.cycles[1].coarse[3] == datapath.cycles[0].coarse[3]
    assert datapath.cycles[1].coarse[3] != datapath.cycles[1].coarse[2]
    _, _, thetas, _ = datapath.finish(1)
    assert abs(angle_error_units(thetas[3], 0, 256)) <= 1


def test_unwrap_follows_slow_ramp():
    generator = signals.make_generator(5)
    words = []
    cycles = 120
    for cycle in range(cycles):
        phase = -40 + 3.0 * cycle
        words.append(model.pack_symbols(signals.received(signals.ideal_points(64, generator), phase)))
    result, lead = run_stream(cycles, words)
    for edge, phases in result["phases"].items():
        cycle = edge - lead
        true_units = (-40 + 3.0 * cycle) / 360 * 1024
        for value in phases:
            assert abs(angle_error_units(value, true_units, 1024)) < 14


def test_rotation_rounding_and_saturation():
    assert model.rotate_component(64) == (1, False)
    assert model.rotate_component(-64) == (-1, False)
    assert model.rotate_component(-63) == (0, False)
    assert model.rotate_component(127 * 128 + 64) == (127, True)
    assert model.rotate_component(-128 * 128 - 64) == (-128, True)
    # the rotator's gain is 127/128
    assert model.rotate(72, 72, 0)[:2] == (71, 71)
    assert model.rotate(72, 24, 256)[:2] == (24, -71)
