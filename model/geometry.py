"""Ray and hair geometry for generated test records.

Curves are described in ray space: x and y along the two frame rows, z along
the ray. A record places them at a world origin under a random orthonormal
frame, so the origin subtraction and the projection both see rounding.
"""

import math

import ciu_model as model


def unit(vector):
    length = math.sqrt(sum(x * x for x in vector))
    return [x / length for x in vector]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


def random_frame(rng):
    """Return (direction, row0, row1), orthonormal."""
    while True:
        direction = [rng.gauss(0.0, 1.0) for _ in range(3)]
        if sum(x * x for x in direction) > 1e-6:
            break
    direction = unit(direction)
    helper = [1.0, 0.0, 0.0] if abs(direction[0]) < 0.9 else [0.0, 1.0, 0.0]
    row0 = unit(cross(helper, direction))
    row1 = cross(direction, row0)
    return direction, row0, row1


def to_world(origin, frame, local):
    direction, row0, row1 = frame
    x, y, z = local
    return [origin[c] + x * row0[c] + y * row1[c] + z * direction[c] for c in range(3)]


def record_from_local(origin, frame, points, radii, tag):
    world = [to_world(origin, frame, point) + [radius] for point, radius in zip(points, radii)]
    return model.pack_record(world, origin, frame[1], frame[2], tag)


def power_to_bezier(c0, c1, c2, c3):
    """Bezier control values of c0 + c1 t + c2 t^2 + c3 t^3."""
    return [c0, c0 + c1 / 3.0, c0 + 2.0 * c1 / 3.0 + c2 / 3.0, c0 + c1 + c2 + c3]


def cubic_from_roots(scale, roots, extra):
    """Power coefficients of scale * (t - roots...) * (1 + extra t) up to degree 3."""
    coefficients = [scale]
    for root in roots:
        shifted = [0.0] + coefficients
        for k in range(len(coefficients)):
            shifted[k] -= root * coefficients[k]
        coefficients = shifted
    if len(coefficients) < 4:
        shifted = coefficients + [0.0]
        for k in range(len(coefficients)):
            shifted[k + 1] += extra * coefficients[k]
        coefficients = shifted
    return (coefficients + [0.0] * 4)[:4]


def evaluate(power, t):
    return power[0] + t * (power[1] + t * (power[2] + t * power[3]))


def derivative(power, t):
    return power[1] + t * (2.0 * power[2] + t * 3.0 * power[3])


def interpolate(knots, values):
    """Power coefficients (degree < 4) of the Lagrange interpolant."""
    result = [0.0, 0.0, 0.0, 0.0]
    for i, (knot, value) in enumerate(zip(knots, values)):
        basis = [1.0]
        denominator = 1.0
        for j, other in enumerate(knots):
            if j == i:
                continue
            basis = [0.0] + basis
            for k in range(len(basis) - 1):
                basis[k] -= other * basis[k + 1]
            denominator *= knot - other
        for k, coefficient in enumerate(basis):
            result[k] += value * coefficient / denominator
    return result


def grazing_curve(rng, zeros, hit_share, depth_low, depth_high, slope_low=1.0, slope_high=3.0):
    """Ray-space curve that passes near the ray once per zero of u.

    u has the given number of zeros in [0, 1]. At each zero, v is set so
    that f = u^2 + v^2 - r^2 has a dip of depth 0.05 s^2 4^-D (s the slope
    of u, D drawn from [depth_low, depth_high]), which keeps two sign
    changes down to about depth D. The dip is below zero (a hit) with
    probability hit_share. Returns (points, radii) with r = 1.
    """
    knots = sorted(rng.uniform(0.0, 1.0) for _ in range(zeros))
    scale = 10.0 ** rng.uniform(slope_low, slope_high)
    u = cubic_from_roots(scale, knots, rng.uniform(-1.0, 1.0))
    targets = []
    for knot in knots:
        slope = derivative(u, knot)
        dip = 0.05 * slope * slope * 4.0 ** -rng.uniform(depth_low, depth_high)
        if rng.random() < hit_share:
            targets.append(math.sqrt(max(0.0, 1.0 - dip)))
        else:
            targets.append(math.sqrt(1.0 + dip))
    v = interpolate(knots, targets)
    us = power_to_bezier(*u)
    vs = power_to_bezier(*v)
    depth = rng.uniform(2.0, 20.0)
    points = [(us[i], vs[i], depth + rng.uniform(-1.0, 1.0)) for i in range(4)]
    return points, [1.0] * 4


def crossing_curve(rng, offset, length, bend, depth, centre_low=0.25, centre_high=0.75):
    """Nearly straight hair crossing the ray at lateral offset, r = 1."""
    angle = rng.uniform(0.0, 2.0 * math.pi)
    along = (math.cos(angle), math.sin(angle))
    normal = (-along[1], along[0])
    centre = rng.uniform(centre_low, centre_high)
    tilt = rng.uniform(-0.5, 0.5) * length
    points = []
    for i in range(4):
        a = (i / 3.0 - centre) * length
        b = offset + (bend if i in (1, 2) else 0.0)
        points.append((a * along[0] + b * normal[0], a * along[1] + b * normal[1],
                       depth + (i / 3.0 - centre) * tilt))
    radii = [1.0 + rng.gauss(0.0, 0.05) for _ in range(4)]
    return points, radii


def loose_curve(rng, spread, depth):
    """Control points scattered around the ray, r = 1."""
    points = [(rng.gauss(0.0, spread), rng.gauss(0.0, spread), depth + rng.gauss(0.0, spread))
              for _ in range(4)]
    return points, [1.0 + abs(rng.gauss(0.0, 0.2)) for _ in range(4)]


def scaled(points, radii, factor):
    return [tuple(x * factor for x in point) for point in points], [r * factor for r in radii]
