#!/usr/bin/env python3
"""Figures of the reference model that the specification quotes.

bound: split, record and stack counts over random and six-change
polynomials, with every count above the specification's bounds listed.

ratio: agreement of the model's root intervals with a float64 evaluation of
f, over clean random hits and misses at radius to distance ratios 2^-k. A
case is clean when the float64 ratio of the projected distance to the
radius, minimised over t, is at most 0.7 (hit) or at least 1.4 (miss), and
|f| at both ends is at least 0.3 r^2. The float64 sign changes of f are
taken on a grid of 4096 intervals. The model agrees when every sign change
can be given to a root or cluster interval that it lies in or within
2^-10 of, such that each root interval gets exactly one and each cluster
interval two or more, and a none record comes with no sign change.

Usage: model_stats.py [bound|ratio|all] [--jobs N] [--count N] [--cases N]
"""

import argparse
import math
import multiprocessing
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ciu_model as model  # noqa: E402
import geometry  # noqa: E402

GRID = 4096
TOLERANCE = 2.0 ** -10


# split-count bound

def power_to_bernstein6(power):
    """Degree-six Bernstein coefficients of sum power[j] t^j."""
    return [sum(math.comb(k, j) / math.comb(6, j) * power[j] for j in range(k + 1)) for k in range(7)]


def to_coefficients(values, rng):
    biggest = max(abs(x) for x in values) or 1.0
    scale = (2 ** 19 - 1) / biggest * 2.0 ** -rng.uniform(0.0, 12.0)
    return [max(model.COEF_MIN, min(model.COEF_MAX, int(round(x * scale)))) for x in values]


def polynomial(rng, family):
    if family == 0:
        return [rng.randint(model.COEF_MIN, model.COEF_MAX) for _ in range(7)]
    if family == 1:
        return to_coefficients([rng.choice((-1, 1)) * 2.0 ** rng.uniform(0, 19) for _ in range(7)], rng)
    if family == 2:
        return to_coefficients([(-1) ** k * 2.0 ** rng.uniform(0, 19) for k in range(7)], rng)
    # six real roots, spread or clustered, some just outside [0, 1]
    centres = [rng.uniform(-0.05, 1.05) for _ in range(rng.choice((1, 2, 3, 6)))]
    roots = [rng.choice(centres) + rng.gauss(0.0, 10.0 ** rng.uniform(-4.0, -0.5)) for _ in range(6)]
    power = [1.0]
    for root in roots:
        shifted = [0.0] + power
        for k in range(len(power)):
            shifted[k] -= root * power[k]
        power = shifted
    return to_coefficients(power_to_bernstein6(power), rng)


def bound_chunk(arguments):
    seed, count = arguments
    rng = random.Random(seed)
    splits_hist = {}
    records_hist = {}
    stack_hist = {}
    over = []
    for index in range(count):
        family = index % 4
        b = polynomial(rng, family)
        found, splits, deepest = model.walk(b)
        splits_hist[splits] = splits_hist.get(splits, 0) + 1
        records_hist[len(found)] = records_hist.get(len(found), 0) + 1
        stack_hist[deepest] = stack_hist.get(deepest, 0) + 1
        if splits > model.MAX_SPLITS or len(found) > model.MAX_RECORDS or deepest > model.MAX_STACK:
            over.append(b)
    return splits_hist, records_hist, stack_hist, over


def merge(target, source):
    for key, value in source.items():
        target[key] = target.get(key, 0) + value


def text(histogram):
    return " ".join("%d:%d" % (key, histogram[key]) for key in sorted(histogram))


def run_bound(jobs, count):
    chunks = 40
    work = [(1000 + chunk, count // chunks) for chunk in range(chunks)]
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(bound_chunk, work)
    splits_hist, records_hist, stack_hist, over = {}, {}, {}, []
    for part in results:
        merge(splits_hist, part[0])
        merge(records_hist, part[1])
        merge(stack_hist, part[2])
        over.extend(part[3])
    total = sum(splits_hist.values())
    print("bound: %d polynomials (uniform, log-magnitude, alternating signs, six real roots)" % total)
    print("  splits  %s" % text(splits_hist))
    print("  records %s" % text(records_hist))
    print("  stack   %s" % text(stack_hist))
    print("  largest: %d splits, %d records, %d stack entries; %d cases above the bounds"
          % (max(splits_hist), max(records_hist), max(stack_hist), len(over)))
    for b in over[:5]:
        print("  over: %s" % b)
    return 1 if over else 0


# precision against float64

def float64_changes(record):
    fields = [model.bits_float(bits) for bits in model.unpack_fields(record)]
    origin = fields[16:19]
    rows = (fields[19:22], fields[22:25])
    u, v, r = [], [], []
    for i in range(4):
        difference = [fields[4 * i + c] - origin[c] for c in range(3)]
        u.append(sum(rows[0][c] * difference[c] for c in range(3)))
        v.append(sum(rows[1][c] * difference[c] for c in range(3)))
        r.append(fields[4 * i + 3])

    def curve(points, t):
        s = 1.0 - t
        return s * s * s * points[0] + 3.0 * s * s * t * points[1] + 3.0 * s * t * t * points[2] + t * t * t * points[3]

    values = []
    closest = float("inf")
    for j in range(GRID + 1):
        t = j / GRID
        x, y, radius = curve(u, t), curve(v, t), curve(r, t)
        values.append(x * x + y * y - radius * radius)
        closest = min(closest, math.sqrt(x * x + y * y) / abs(radius))
    changes = [(j + 0.5) / GRID for j in range(GRID) if (values[j] < 0) != (values[j + 1] < 0)]
    ends = min(abs(values[0]) / (r[0] * r[0]), abs(values[-1]) / (r[3] * r[3]))
    return changes, closest, ends


def agrees(record, changes):
    records, _, _ = model.run_test(record)
    fields = [model.unpack_root(value) for value in records]
    if fields[0]["kind"] == model.KIND_INVALID:
        return False
    if fields[0]["kind"] == model.KIND_NONE:
        return not changes
    intervals = [(f["start"] / 64.0, (f["start"] + (64 >> f["depth"])) / 64.0, f["kind"]) for f in fields]
    candidates = [[index for index, (low, high, _) in enumerate(intervals)
                   if low - TOLERANCE <= t <= high + TOLERANCE] for t in changes]
    counts = [0] * len(intervals)

    def assign(position):
        if position == len(changes):
            return all(count == 1 if kind == model.KIND_ROOT else count >= 2
                       for (_, _, kind), count in zip(intervals, counts))
        for index in candidates[position]:
            counts[index] += 1
            if assign(position + 1):
                return True
            counts[index] -= 1
        return False

    return assign(0)


def ratio_case(rng, exponent, hit):
    distance = 2.0 ** exponent
    while True:
        offset = rng.uniform(0.0, 0.6) if hit else rng.uniform(1.5, 3.0)
        length = 3.0 * (min(64.0, distance) / 3.0) ** rng.random()
        points, radii = geometry.crossing_curve(rng, offset, length, rng.gauss(0.0, 0.1 * length),
                                                distance, 0.05, 0.95)
        scale = 10.0 ** rng.uniform(-2.0, 2.0)
        points, radii = geometry.scaled(points, radii, scale)
        origin = [rng.uniform(-100.0, 100.0) for _ in range(3)]
        record = geometry.record_from_local(origin, geometry.random_frame(rng), points, radii, 0)
        changes, closest, ends = float64_changes(record)
        clean = closest <= 0.7 if hit else closest >= 1.4
        if clean and ends >= 0.3:
            far = max(math.sqrt(sum(x * x for x in point)) for point in points)
            return record, changes, radii[0] / far


def ratio_chunk(arguments):
    seed, exponent, count = arguments
    rng = random.Random(seed)
    agreed = 0
    ratios = []
    failures = []
    for index in range(count):
        record, changes, ratio = ratio_case(rng, exponent, index % 2 == 0)
        ratios.append(ratio)
        if agrees(record, changes):
            agreed += 1
        elif len(failures) < 2:
            failures.append("%0208x" % record)
    return exponent, agreed, count, min(ratios), max(ratios), failures


def run_ratio(jobs, cases):
    exponents = list(range(3, 13))
    parts = 4
    work = [(7000 + 100 * exponent + part, exponent, cases // parts)
            for exponent in exponents for part in range(parts)]
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(ratio_chunk, work)
    table = {}
    for exponent, agreed, count, low, high, failures in results:
        entry = table.setdefault(exponent, [0, 0, 1.0, 0.0, []])
        entry[0] += agreed
        entry[1] += count
        entry[2] = min(entry[2], low)
        entry[3] = max(entry[3], high)
        entry[4].extend(failures)
    print("ratio: clean hits and misses, float64 sign changes on %d intervals" % GRID)
    print("  k   ratio r/|P-O|        cases  agree  share")
    smallest = None
    for exponent in exponents:
        agreed, count, low, high, _ = table[exponent]
        print("  %-3d %.2e..%.2e  %5d  %5d  %.4f" % (exponent, low, high, count, agreed, agreed / count))
    for exponent in exponents:
        if table[exponent][0] != table[exponent][1]:
            break
        smallest = exponent
    for exponent in exponents:
        for failure in table[exponent][4][:1]:
            print("  disagreement at k=%d: %s" % (exponent, failure))
    if smallest is None:
        print("  no ratio agrees in every case")
    else:
        print("  every case agrees down to a ratio of about 2^-%d" % smallest)
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", nargs="?", default="all", choices=("bound", "ratio", "all"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--count", type=int, default=200000)
    parser.add_argument("--cases", type=int, default=1000)
    arguments = parser.parse_args()
    status = 0
    if arguments.what in ("bound", "all"):
        status |= run_bound(arguments.jobs, arguments.count)
    if arguments.what in ("ratio", "all"):
        status |= run_ratio(arguments.jobs, arguments.cases)
    return status


if __name__ == "__main__":
    sys.exit(main())
