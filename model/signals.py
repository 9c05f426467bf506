"""16-QAM test signals at the nominal scale"""

import math
import random

SCALE = 24
LEVELS = (-3, -1, 1, 3)


def ideal_points(count, generator):
    return [(SCALE * generator.choice(LEVELS), SCALE * generator.choice(LEVELS)) for _ in range(count)]


def clip8(value):
    return max(-128, min(127, int(round(value))))


def received(points, phase_degrees, generator=None, noise_rms=0.0):
    """Rotate ideal points by a carrier phase, add noise, quantize to 8 bits."""
    angle = math.radians(phase_degrees)
    cosine = math.cos(angle)
    sine = math.sin(angle)
    symbols = []
    for x, y in points:
        i_value = x * cosine - y * sine
        q_value = x * sine + y * cosine
        if noise_rms:
            i_value += generator.gauss(0.0, noise_rms)
            q_value += generator.gauss(0.0, noise_rms)
        symbols.append((clip8(i_value), clip8(q_value)))
    return symbols


def nearest_point_distance(symbol):
    i_value, q_value = symbol
    best = None
    for x in LEVELS:
        for y in LEVELS:
            distance = math.hypot(i_value - SCALE * x, q_value - SCALE * y)
            best = distance if best is None else min(best, distance)
    return best


def make_generator(seed):
    return random.Random(seed)
