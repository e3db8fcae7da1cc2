# Coarse sets and query streams

import math

from .formats import CHANNELS, COORD_MAX

GROUND = 400
SENSOR = (2048, 2048, GROUND + 72)
MAX_RANGE = 2000


def clamp(value):
    return max(0, min(COORD_MAX, int(round(value))))


def uniform(rng, count, low=0, high=COORD_MAX):
    return [tuple(rng.randint(low, high) for _ in range(3)) for _ in range(count)]


def features(rng, count):
    return [[rng.randint(-128, 127) for _ in range(CHANNELS)] for _ in range(count)]


def clusters(rng, count, centres=12):
    shapes = []
    for _ in range(centres):
        centre = tuple(rng.randint(300, 3800) for _ in range(3))
        sigma = tuple(rng.choice([15, 40, 90, 160]) for _ in range(3))
        shapes.append((centre, sigma))
    points = []
    for position in range(count):
        centre, sigma = shapes[position % centres]
        points.append(tuple(clamp(rng.gauss(centre[axis], sigma[axis])) for axis in range(3)))
    return points, shapes


def cluster_queries(rng, shapes, count, stray=0):
    queries = []
    for _ in range(count - stray):
        centre, sigma = rng.choice(shapes)
        queries.append(tuple(clamp(rng.gauss(centre[axis], sigma[axis])) for axis in range(3)))
    return queries + uniform(rng, stray)


def duplicated(rng, count):
    """Positions repeated one to nine times, so some leaves need more than one row of equal points."""
    points = []
    while len(points) < count:
        position = tuple(rng.randint(0, COORD_MAX) for _ in range(3))
        points += [position] * rng.choice([1, 1, 2, 2, 3, 4, 6, 7, 9])
    points = points[:count]
    rng.shuffle(points)
    return points


# street scene for the sweep

def street_objects(rng):
    boxes = []
    for _ in range(10):
        radius = rng.uniform(250, 1400)
        angle = rng.uniform(0, 2 * math.pi)
        x = SENSOR[0] + radius * math.cos(angle)
        y = SENSOR[1] + radius * math.sin(angle)
        length, width = (180, 72) if rng.random() < 0.5 else (72, 180)
        boxes.append((x - length / 2, x + length / 2, y - width / 2, y + width / 2, GROUND, GROUND + 60))
    for side in (-1, 1):
        y = SENSOR[1] + side * rng.uniform(900, 1300)
        boxes.append((SENSOR[0] - 1600, SENSOR[0] + 900, y - 30, y + 30, GROUND, GROUND + 400))
    cylinders = []
    for _ in range(8):
        radius = rng.uniform(150, 1200)
        angle = rng.uniform(0, 2 * math.pi)
        cylinders.append((SENSOR[0] + radius * math.cos(angle), SENSOR[1] + radius * math.sin(angle),
                          rng.choice([6, 8, 30]), GROUND, GROUND + rng.choice([160, 240, 320])))
    return boxes, cylinders


def hit_box(origin, direction, box):
    near, far = -math.inf, math.inf
    for axis in range(3):
        low, high = box[2 * axis], box[2 * axis + 1]
        if abs(direction[axis]) < 1e-12:
            if origin[axis] < low or origin[axis] > high:
                return None
            continue
        first = (low - origin[axis]) / direction[axis]
        second = (high - origin[axis]) / direction[axis]
        near = max(near, min(first, second))
        far = min(far, max(first, second))
    if near > far or far < 0:
        return None
    return near if near > 0 else None


def hit_cylinder(origin, direction, cylinder):
    cx, cy, radius, bottom, top = cylinder
    dx, dy = origin[0] - cx, origin[1] - cy
    a = direction[0] ** 2 + direction[1] ** 2
    if a < 1e-12:
        return None
    b = 2 * (dx * direction[0] + dy * direction[1])
    c = dx * dx + dy * dy - radius * radius
    disc = b * b - 4 * a * c
    if disc < 0:
        return None
    distance = (-b - math.sqrt(disc)) / (2 * a)
    if distance <= 0:
        return None
    z = origin[2] + distance * direction[2]
    return distance if bottom <= z <= top else None


def lidar_sweep(rng, azimuth_steps, beams=32):
    """Return the returns of one sweep in the order the sensor delivers them, column by column."""
    boxes, cylinders = street_objects(rng)
    points = []
    for step in range(azimuth_steps):
        azimuth = 2 * math.pi * step / azimuth_steps
        for beam in range(beams):
            elevation = math.radians(-25 + 30 * beam / (beams - 1))
            direction = (math.cos(elevation) * math.cos(azimuth), math.cos(elevation) * math.sin(azimuth),
                         math.sin(elevation))
            nearest = MAX_RANGE
            if direction[2] < 0:
                nearest = min(nearest, (GROUND - SENSOR[2]) / direction[2])
            for box in boxes:
                distance = hit_box(SENSOR, direction, box)
                if distance is not None:
                    nearest = min(nearest, distance)
            for cylinder in cylinders:
                distance = hit_cylinder(SENSOR, direction, cylinder)
                if distance is not None:
                    nearest = min(nearest, distance)
            if nearest >= MAX_RANGE:
                continue
            points.append(tuple(clamp(SENSOR[axis] + nearest * direction[axis] + rng.gauss(0, 1.0))
                                for axis in range(3)))
    return points


def farthest_point_sample(points, count):
    """Pick count points by farthest-point sampling, starting from the first point."""
    chosen = [0]
    nearest = [sum((p[a] - points[0][a]) ** 2 for a in range(3)) for p in points]
    while len(chosen) < count:
        pick = max(range(len(points)), key=nearest.__getitem__)
        chosen.append(pick)
        px, py, pz = points[pick]
        for position, (x, y, z) in enumerate(points):
            distance = (x - px) ** 2 + (y - py) ** 2 + (z - pz) ** 2
            if distance < nearest[position]:
                nearest[position] = distance
    return [points[position] for position in chosen]


# lattice shells for the power-virus runs

def shell_offsets(radius_squared):
    """Every integer offset at exactly this squared distance from the origin."""
    offsets = []
    limit = math.isqrt(radius_squared)
    for dx in range(-limit, limit + 1):
        rest = radius_squared - dx * dx
        for dy in range(-math.isqrt(rest), math.isqrt(rest) + 1):
            dz_squared = rest - dy * dy
            dz = math.isqrt(dz_squared)
            if dz * dz == dz_squared:
                offsets.append((dx, dy, dz))
                if dz:
                    offsets.append((dx, dy, -dz))
    return offsets


def shell(rng, centre, radius_squared, count):
    offsets = shell_offsets(radius_squared)
    if len(offsets) < count:
        raise ValueError("only %d lattice points at squared radius %d" % (len(offsets), radius_squared))
    return [tuple(centre[axis] + offset[axis] for axis in range(3)) for offset in rng.sample(offsets, count)]
