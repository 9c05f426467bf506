#!/usr/bin/env python3
"""Output after a reset"""

import argparse
import itertools
import math
import multiprocessing
import random
from fractions import Fraction

import cpr_model as model
import signals

LANES = model.LANES
TILES = model.TILES
PERIOD_NS = 0.889
LIMITS = (1e-9, 1e-12)
LAST_WORD = 12

# WINDOW keeps its reset value until a commit, and the earliest commit after
# a reset applies from the fifth accepted word.
RESET_WORDS = 4

SETTINGS = [("0", [0]), ("1", [1]), ("2", [2]), ("3", [3])]
LATER_SCHEDULES = [[3] * RESET_WORDS + [later] for later in range(4)]

# check that a neighbor's lanes count with its own cycle's setting
CHECK_SETTINGS = [("3, then 0", [3, 0]), ("0, then 3", [0, 3])]

MIDDLE_POINTS = [(signals.SCALE * x, signals.SCALE * y)
                 for x in signals.LEVELS for y in signals.LEVELS if abs(x) != abs(y)]
OTHER_POINTS = [(signals.SCALE * x, signals.SCALE * y)
                for x in signals.LEVELS for y in signals.LEVELS if abs(x) == abs(y)]
NOMINAL_POINTS = MIDDLE_POINTS + OTHER_POINTS


def window_setting(schedule, cycle):
    return schedule[min(cycle, len(schedule) - 1)]


def lanes_of(tile, cycle, first, last):
    return {(cycle, tile * LANES + lane) for lane in range(first, last)}


def neighbors(tile, cycle):
    previous = (tile - 1, cycle) if tile > 0 else (TILES - 1, cycle - 1)
    following = (tile + 1, cycle) if tile < TILES - 1 else (0, cycle + 1)
    return previous, following


def window_lanes(tile, cycle, schedule):
    """Symbols of one tile's window, as (cycle, symbol), with a reset before cycle 0."""
    lanes = lanes_of(tile, cycle, 0, LANES)
    (previous_tile, previous_cycle), (next_tile, next_cycle) = neighbors(tile, cycle)
    if previous_cycle >= 0:
        k = model.WINDOW_LANES[window_setting(schedule, previous_cycle)]
        lanes |= lanes_of(previous_tile, previous_cycle, LANES - k, LANES)
    k = model.WINDOW_LANES[window_setting(schedule, next_cycle)]
    lanes |= lanes_of(next_tile, next_cycle, 0, k)
    return lanes


def held_lanes(tile, cycle, schedule):
    """Symbols that must all be middle for a tile to still hold the reset value in a cycle."""
    lanes = set()
    for earlier in range(cycle + 1):
        lanes |= window_lanes(tile, earlier, schedule)
    return lanes


def sources(word, schedule):
    """Tiles and cycles whose middle decisions reach the estimates of one output word."""
    found = {(tile, word) for tile in range(TILES)}
    for tile in range(TILES):
        for neighbor_tile, neighbor_cycle in neighbors(tile, word):
            if neighbor_cycle >= 0 and model.WINDOW_LANES[window_setting(schedule, neighbor_cycle)] > 0:
                found.add((neighbor_tile, neighbor_cycle))
    return sorted(found)


def union_probability(lane_sets, middle_share):
    """Probability that every symbol of at least one set is middle."""
    sets = sorted({frozenset(lanes) for lanes in lane_sets}, key=len)

    # drop supersets, which add nothing to the union
    kept = []
    for lanes in sets:
        if not any(smaller <= lanes for smaller in kept):
            kept.append(lanes)

    total = Fraction(0)
    for size in range(1, len(kept) + 1):
        for group in itertools.combinations(kept, size):
            union = frozenset().union(*group)
            total += (-1) ** (size + 1) * middle_share ** len(union)
    return total


def tile_probability(tile, word, schedule, middle_share):
    return middle_share ** len(held_lanes(tile, word, schedule))


def exposure_probability(word, schedule, middle_share):
    """Probability that output word `word` holds a decision against the reset value."""
    lane_sets = [held_lanes(tile, cycle, schedule) for tile, cycle in sources(word, schedule)]
    return union_probability(lane_sets, middle_share)


def held_probability(word, schedule, middle_share):
    """Probability that some tile still holds the reset value in cycle `word`."""
    lane_sets = [held_lanes(tile, word, schedule) for tile in range(TILES)]
    return union_probability(lane_sets, middle_share)


def dropped_probability(word, schedule, middle_share):
    """Probability that a word is dropped when some tile holds 0 in it, or tile 7 did in the word before."""
    lane_sets = [held_lanes(tile, word, schedule) for tile in range(TILES)]
    if word > 0:
        lane_sets.append(held_lanes(TILES - 1, word - 1, schedule))
    return union_probability(lane_sets, middle_share)


def trusted_word(schedule, limit, middle_share=Fraction(1, 2)):
    for word in range(LAST_WORD + 1):
        if exposure_probability(word, schedule, middle_share) < limit:
            return word
    raise ValueError("exposure does not fall below the limit")


def exact_row(name, schedules, middle_share=Fraction(1, 2)):
    """Exact figures of one window setting, worst over the schedules given."""
    row = {"name": name}
    row["tile"] = max(tile_probability(1, 0, s, middle_share) for s in schedules)
    row["tile0"] = max(tile_probability(0, 0, s, middle_share) for s in schedules)
    row["exposure"] = [max(exposure_probability(word, s, middle_share) for s in schedules)
                       for word in range(6)]
    row["held"] = [max(held_probability(word, s, middle_share) for s in schedules)
                   for word in range(6)]
    row["mean_words"] = max(sum(exposure_probability(word, s, middle_share) for word in range(LAST_WORD))
                            for s in schedules)
    row["dropped"] = max(sum(dropped_probability(word, s, middle_share) for word in range(LAST_WORD))
                         for s in schedules)
    row["trusted"] = [max(trusted_word(s, limit, middle_share) for s in schedules) for limit in LIMITS]
    return row


def draw_points(generator, middle_share):
    points = []
    for _ in range(model.SYMBOLS):
        if generator.random() < middle_share:
            points.append(generator.choice(MIDDLE_POINTS))
        else:
            points.append(generator.choice(OTHER_POINTS))
    return points


def quarter_turn(point, turns):
    x, y = point
    for _ in range(turns % 4):
        x, y = y, -x
    return x, y


def nearest_point(symbol):
    return min(NOMINAL_POINTS, key=lambda p: math.hypot(symbol[0] - p[0], symbol[1] - p[1]))


def error_degrees(theta, phase):
    error = (theta - phase / 360 * 1024) % 256
    if error >= 128:
        error -= 256
    return error * 360 / 1024


def symbol_figures(output, sent, phase_units, phase, lanes):
    """Worst distance from the sent point and from any point, and decision errors."""
    turns = round((phase_units - phase / 360 * 1024) / 256)
    own_worst = 0.0
    any_worst = 0.0
    errors = 0
    for n in lanes:
        own = quarter_turn(sent[n], turns)
        symbol = output[n]
        own_worst = max(own_worst, math.hypot(symbol[0] - own[0], symbol[1] - own[1]))
        any_worst = max(any_worst, signals.nearest_point_distance(symbol))
        if nearest_point(symbol) != own:
            errors += 1
    return own_worst, any_worst, errors


def run_reset(schedule, phase, middle_share, seed):
    """One reset followed by a stream until every tile has a coarse estimate."""
    generator = random.Random(seed)
    datapath = model.Datapath()
    sent = []
    received = []
    configs = []
    results = []
    held = []
    result = {"disagree": 0, "hold_not_zero": 0}

    def add_cycle():
        cycle = len(sent)
        points = draw_points(generator, middle_share)
        sent.append(points)
        received.append(signals.received(points, phase))
        configs.append(dict(model.RESET_CONFIG, window=window_setting(schedule, cycle)))
        datapath.add(cycle, received[-1], configs[-1])

    def mark(cycle):
        flags = []
        for tile in range(TILES):
            zero = datapath.window(cycle, tile, "coarse_partials") == (0, 0)
            middle = all(datapath.cycles[c].ring[n] == model.MIDDLE
                         for c, n in window_lanes(tile, cycle, schedule))
            if zero != middle:
                result["disagree"] += 1
            holding = zero and (cycle == 0 or held[cycle - 1][tile])
            if holding and datapath.cycles[cycle].coarse[tile] != 0:
                result["hold_not_zero"] += 1
            flags.append(holding)
        held.append(flags)

    # run words until a word after the last cycle that held the reset value
    word = 0
    while True:
        while len(sent) < word + 3:
            add_cycle()
        results.append(datapath.finish(word))
        while len(held) < word + 2:
            mark(len(held))
        if word >= 1 and not any(held[word - 1]):
            break
        word += 1
    words = len(results)

    exposed = [any(held[c][t] for t, c in sources(n, schedule)) for n in range(words)]
    result["first_tiles"] = [t for t in range(TILES) if held[0][t]]
    result["exposed_words"] = sum(exposed)
    result["at_start"] = exposed[:sum(exposed)] == [True] * sum(exposed)
    result["rule_misses"] = 0
    result["changed_words"] = 0
    turns = set()
    result["held_error"] = 0.0
    result["neighbor_error"] = 0.0
    result["clean_error"] = 0.0
    result["held_own"] = 0.0
    result["held_any"] = 0.0
    result["held_decisions"] = 0
    result["held_symbols"] = 0
    result["clean_own"] = 0.0
    result["clean_any"] = 0.0
    result["clean_decisions"] = 0

    # compare with a datapath whose coarse estimate already holds the carrier
    warm = None
    if any(exposed):
        warm = model.Datapath()
        warm.last_coarse = [round(4 * phase / 360 * 1024) % 1024] * TILES
        for cycle in range(len(sent)):
            warm.add(cycle, received[cycle], configs[cycle])

    for n in range(words):
        word_data, _, thetas, phases = results[n]
        output = model.unpack_symbols(word_data)
        if warm is not None:
            _, _, warm_thetas, _ = warm.finish(n)
            if thetas != warm_thetas:
                result["changed_words"] += 1
                if not exposed[n]:
                    result["rule_misses"] += 1
        for tile in range(TILES):
            lanes = range(tile * LANES, (tile + 1) * LANES)
            error = abs(error_degrees(thetas[tile], phase))
            own, nearest, decisions = symbol_figures(output, sent[n], phases[tile], phase, lanes)
            turns.add(round((phases[tile] - phase / 360 * 1024) / 256) % 4)
            if held[n][tile]:
                result["held_error"] = max(result["held_error"], error)
                result["held_own"] = max(result["held_own"], own)
                result["held_any"] = max(result["held_any"], nearest)
                result["held_decisions"] += decisions
                result["held_symbols"] += LANES
            elif exposed[n]:
                result["neighbor_error"] = max(result["neighbor_error"], error)
            else:
                result["clean_error"] = max(result["clean_error"], error)
                result["clean_own"] = max(result["clean_own"], own)
                result["clean_any"] = max(result["clean_any"], nearest)
                result["clean_decisions"] += decisions
    result["steps"] = int(len(turns) > 1)
    return result


def run_batch(task):
    name, schedule, phase, middle_share, first_seed, count = task
    return [run_reset(schedule, phase, middle_share, first_seed + index) for index in range(count)]


def merge(total, result):
    for key, value in result.items():
        if key == "first_tiles":
            total["tile_events"] = total.get("tile_events", 0) + len(value)
            total["tile0_events"] = total.get("tile0_events", 0) + (0 in value)
            total["block_events"] = total.get("block_events", 0) + bool(value)
        elif key == "exposed_words":
            total["longer"] = total.get("longer", 0) + (value > 1)
            total["exposed_total"] = total.get("exposed_total", 0) + value
        elif key == "at_start":
            total["not_at_start"] = total.get("not_at_start", 0) + (not value)
        elif isinstance(value, float):
            total[key] = max(total.get(key, 0.0), value)
        else:
            total[key] = total.get(key, 0) + value
    total["resets"] = total.get("resets", 0) + 1


def offset_class(point):
    """+1 for the middle points whose reading lies at +OFFSET, -1 for the others."""
    x, y = point
    same_sign = (x >= 0) == (y >= 0)
    return 1 if same_sign == (abs(y) > abs(x)) else -1


def wrong_classes(phase):
    """Number of middle classes that decide their offset wrongly against a coarse estimate of 0."""
    wrong = set()
    for point in MIDDLE_POINTS:
        (i_value, q_value), = signals.received([point], phase)
        phi4, _ = model.front_end(i_value, q_value, model.RESET_CONFIG)
        sign = 1 if phi4 < 512 else -1
        if sign != offset_class(point):
            wrong.add(offset_class(point))
    return len(wrong)


def decision_bands():
    """Smallest carrier phase at which one class, and then both, decide wrongly."""
    first = {}
    for step in range(0, 4500):
        phase = step / 100
        for sign in (1, -1):
            count = wrong_classes(sign * phase)
            for classes in range(1, count + 1):
                first.setdefault(classes, phase)
    return first


def worst_case_sweep():
    """Every tile's window all middle, with each mix of the two classes, across the carrier phases."""
    worst = {}
    classes = {1: [p for p in MIDDLE_POINTS if offset_class(p) == 1],
               -1: [p for p in MIDDLE_POINTS if offset_class(p) == -1]}
    generator = random.Random(7)
    for step in range(-180, 180):
        phase = step / 4
        band = wrong_classes(phase)
        figures = worst.setdefault(band, {"error": 0.0, "own": 0.0, "any": 0.0})
        for plus in range(LANES + 1):
            cycle_points = []
            for _ in range(TILES):
                lanes = [generator.choice(classes[1]) for _ in range(plus)]
                lanes += [generator.choice(classes[-1]) for _ in range(LANES - plus)]
                generator.shuffle(lanes)
                cycle_points += lanes
            datapath = model.Datapath()
            for cycle in range(2):
                datapath.add(cycle, signals.received(cycle_points, phase), dict(model.RESET_CONFIG, window=0))
            word, _, thetas, phases = datapath.finish(0)
            output = model.unpack_symbols(word)
            for tile in range(TILES):
                lanes = range(tile * LANES, (tile + 1) * LANES)
                own, nearest, _ = symbol_figures(output, cycle_points, phases[tile], phase, lanes)
                figures["error"] = max(figures["error"], abs(error_degrees(thetas[tile], phase)))
                figures["own"] = max(figures["own"], own)
                figures["any"] = max(figures["any"], nearest)
    return worst


def middle_share_with_noise(noise_rms, count, seed):
    generator = random.Random(seed)
    points = [generator.choice(NOMINAL_POINTS) for _ in range(count)]
    middle = 0
    for i_value, q_value in signals.received(points, 0.0, generator, noise_rms):
        middle += model.front_end(i_value, q_value, model.RESET_CONFIG)[1] == model.MIDDLE
    return middle / count


def deviation(observed, expected, resets):
    share = expected / resets
    spread = math.sqrt(resets * share * (1 - share))
    return (observed - expected) / spread if spread else 0.0


def power_of_two(value):
    if value == 0:
        return "0"
    exponent = math.log2(value)
    if abs(exponent - round(exponent)) < 1e-9:
        return f"2^{round(exponent)}"
    return f"{float(value):.3g}"


def combine(totals, keys):
    total = {}
    for key in keys:
        for field, value in totals.get(key, {}).items():
            if isinstance(value, float):
                total[field] = max(total.get(field, 0.0), value)
            else:
                total[field] = total.get(field, 0) + value
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--resets", type=int, default=3000, help="uniform resets per setting and phase")
    parser.add_argument("--biased-resets", type=int, default=1000, help="middle-heavy resets per setting and phase")
    parser.add_argument("--jobs", type=int, default=min(8, multiprocessing.cpu_count()))
    arguments = parser.parse_args()
    phases = (0, 24, 44)
    uniform_share = Fraction(1, 2)
    biased_share = Fraction(17, 20)

    # compute the exact figures
    print("exact figures, middle share 1/2", flush=True)
    rows = [exact_row(name, [schedule]) for name, schedule in SETTINGS]
    rows.append(exact_row("reset value, then any", LATER_SCHEDULES))

    # sweep the worst case of a held tile
    print("worst case: all-middle windows of each mix, -45 to +44.75 degrees", flush=True)
    bands = decision_bands()
    worst = worst_case_sweep()

    # measure the middle share with noise
    print("middle share with 4 LSB of noise", flush=True)
    noisy_share = middle_share_with_noise(4.0, 200000, 17)

    # simulate resets in batches with their own seeds
    runs = [(name, schedule, uniform_share, arguments.resets) for name, schedule in SETTINGS]
    runs += [(name, schedule, biased_share, arguments.biased_resets) for name, schedule in SETTINGS + CHECK_SETTINGS]
    tasks = []
    seed = 100000
    batch = 250
    for name, schedule, share, count in runs:
        for phase in phases:
            for first in range(0, count, batch):
                tasks.append((name, schedule, phase, float(share), seed, min(batch, count - first)))
                seed += 10000
    totals = {}
    with multiprocessing.Pool(arguments.jobs) as pool:
        for task, results in zip(tasks, pool.imap(run_batch, tasks)):
            name, _, phase, share, _, _ = task
            total = totals.setdefault((name, share, phase), {})
            for result in results:
                merge(total, result)
            print(f"WINDOW {name:10} share {share:.2f} phase {phase:2}: {total['resets']:5} resets, "
                  f"{total['block_events']:4} with a tile holding 0", flush=True)

    # print the exact table
    print()
    print("Exact figures, uniform 16-QAM (a symbol is middle with probability 1/2)")
    print(f"{'WINDOW':22} {'tile 1-7':>8} {'tile 0':>8} {'word 0':>10} {'word 1':>10} {'word 2':>10} "
          f"{'words':>9} {'dropped':>9} {'1e-9':>5} {'1e-12':>5}")
    for row in rows:
        print(f"{row['name']:22} {power_of_two(row['tile']):>8} {power_of_two(row['tile0']):>8} "
              f"{float(row['exposure'][0]):10.3e} {float(row['exposure'][1]):10.3e} "
              f"{float(row['exposure'][2]):10.3e} {float(row['mean_words']):9.3e} {float(row['dropped']):9.3e} "
              f"{row['trusted'][0]:5} {row['trusted'][1]:5}")
    print("tile: first window all middle. word n: probability that output word n holds decisions against 0,")
    print("a tile's own or a neighbor's. words: mean number of such words. dropped: mean number of words")
    print("that a drop of every word with a tile at 0, or with tile 7 at 0 in the word before, removes.")
    print("1e-9, 1e-12: first word below that probability.")
    print()
    print("Probability that some tile still holds the reset value in cycle n = 0 to 5 (neighbors not counted)")
    for row in rows:
        print(f"{row['name']:22} " + " ".join(f"{float(p):9.3e}" for p in row["held"]))
    print()
    print("Interval to allow after the first valid output word, which leaves at edge k+38 when rst_n is first high at k")
    for row in rows:
        first, second = row["trusted"]
        print(f"{row['name']:22} 1e-9: {first} cycles, {first * PERIOD_NS:.2f} ns, edge k+{38 + first}   "
              f"1e-12: {second} cycles, {second * PERIOD_NS:.2f} ns, edge k+{38 + second}")

    # compare the simulated counts
    print()
    print("Simulated resets against the exact figures at the same middle share (observed/expected)")
    print(f"{'WINDOW':10} {'share':>5} {'resets':>6} {'word 0':>14} {'tiles':>14} {'tile 0':>14} "
          f"{'word 1':>13} {'z 0':>5} {'z 1':>5} {'disagree':>8} {'misses':>6} {'steps':>5}")
    for name, schedule in SETTINGS + CHECK_SETTINGS:
        for share in (uniform_share, biased_share):
            total = combine(totals, [(name, float(share), phase) for phase in phases])
            if not total:
                continue
            resets = total["resets"]
            first = float(exposure_probability(0, schedule, share)) * resets
            tiles = sum(float(tile_probability(t, 0, schedule, share)) for t in range(TILES)) * resets
            tile0 = float(tile_probability(0, 0, schedule, share)) * resets
            second = float(exposure_probability(1, schedule, share)) * resets
            print(f"{name:10} {float(share):5.2f} {resets:6} {total['block_events']:6}/{first:7.1f} "
                  f"{total['tile_events']:6}/{tiles:7.1f} {total['tile0_events']:6}/{tile0:7.1f} "
                  f"{total['longer']:5}/{second:7.1f} "
                  f"{deviation(total['block_events'], first, resets):5.1f} "
                  f"{deviation(total['longer'], second, resets):5.1f} "
                  f"{total['disagree']:8} {total['rule_misses']:6} {total['steps']:5}")
    everything = combine(totals, list(totals))
    print("word 0, word 1: resets whose word holds decisions against 0. tiles: tiles holding 0 in word 0.")
    print("z: deviation in binomial standard deviations. disagree: windows where a zero coarse sum and an")
    print("all-middle window differ. misses: words outside that set whose estimates differ from a datapath")
    print("that starts with the carrier's coarse estimate. steps: resets whose output steps a quarter turn.")
    print(f"all runs: {everything['resets']} resets, {everything['exposed_total']} words with decisions "
          f"against 0, of which {everything['changed_words']} change an estimate, "
          f"{everything['not_at_start']} not at the start, {everything['hold_not_zero']} held values other than 0")

    # print the error after a reset
    print()
    print("Error after a reset, by carrier phase (all runs)")
    print(f"{'phase':>5} {'held est':>9} {'neighbor':>9} {'clean est':>9} {'held own':>9} {'held any':>9} "
          f"{'held dec':>15} {'clean own':>9} {'clean any':>9} {'clean dec':>9}")
    for phase in phases:
        total = combine(totals, [key for key in totals if key[2] == phase])
        print(f"{phase:5} {total['held_error']:9.1f} {total['neighbor_error']:9.1f} {total['clean_error']:9.1f} "
              f"{total['held_own']:9.1f} {total['held_any']:9.1f} {total['held_decisions']:7}/{total['held_symbols']:7} "
              f"{total['clean_own']:9.1f} {total['clean_any']:9.1f} {total['clean_decisions']:9}")
    print("held: tiles holding 0. neighbor: other tiles of those words. clean: all other words.")
    print("est: worst estimate error in degrees. own, any: worst distance in LSB from the sent point and")
    print("from any point. dec: symbols nearer to another point than to the sent one.")

    # print the worst case
    print()
    print("Worst case, every window all middle, each mix of the two offset classes, WINDOW 0")
    for classes in sorted(worst):
        figures = worst[classes]
        since = f"from {bands[classes]:.2f} degrees" if classes else "below that"
        print(f"{classes} classes wrong ({since}): estimate error {figures['error']:.1f} degrees, "
              f"{figures['own']:.1f} LSB from the sent point, {figures['any']:.1f} LSB from any point")

    # print the intervals at the noisy share
    print()
    noisy = [trusted_word([window], limit, Fraction(noisy_share).limit_denominator(100000))
             for window in range(4) for limit in LIMITS]
    print(f"middle share with 4 LSB of noise: {noisy_share:.4f}, intervals at that share (WINDOW 0 to 3, "
          f"1e-9 and 1e-12): {noisy}")


if __name__ == "__main__":
    main()
