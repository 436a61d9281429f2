"""Reference model of the Thalassa-VXC voxel clusterer."""

import argparse
import math
import random
from dataclasses import dataclass, field

MAX_POINTS = 2048
ROWS = 256
BANKS = 4
SLOTS = ROWS * BANKS
AXIS_KEY_BITS = 13
AXIS_KEY_MASK = (1 << AXIS_KEY_BITS) - 1
MIN_VOXEL_SHIFT = 3
NOISE_ID = 0xFFFF

FORWARD_OFFSETS = [
    (dx, dy, dz)
    for dx in (-1, 0, 1)
    for dy in (-1, 0, 1)
    for dz in (-1, 0, 1)
    if (dx, dy, dz) > (0, 0, 0)
]


@dataclass(frozen=True)
class Config:
    radius: int = 256
    shift: int = 8
    min_size: int = 2

    def legal(self):
        return self.shift >= MIN_VOXEL_SHIFT and self.radius <= (1 << self.shift)

    def word(self):
        return (self.min_size << 20) | (self.shift << 16) | self.radius


RESET_CONFIG = Config()


@dataclass
class Slot:
    key: int
    head: int
    count: int
    members: list = field(default_factory=list)


@dataclass
class Table:
    slots: list
    point_slot: list
    point_step: list
    overflow_count: int


@dataclass
class Result:
    labels: list
    overflow_count: int
    pair_tests: int
    clusters: int
    table: Table


def axis_key(coord, shift):
    return (coord >> shift) & AXIS_KEY_MASK


def voxel_key(point, shift):
    x, y, z = point
    return axis_key(x, shift) | (axis_key(y, shift) << 13) | (axis_key(z, shift) << 26)


def key_axes(key):
    return key & AXIS_KEY_MASK, (key >> 13) & AXIS_KEY_MASK, (key >> 26) & AXIS_KEY_MASK


def pack_axes(kx, ky, kz):
    return (kx & AXIS_KEY_MASK) | ((ky & AXIS_KEY_MASK) << 13) | ((kz & AXIS_KEY_MASK) << 26)


def home(key):
    # home slot: row in bits 9:2, first pair in bit 1, first bank of each pair in bit 0
    window = (key ^ (key >> 9) ^ (key >> 18) ^ (key >> 27) ^ (key >> 36)) & 0x1FF
    return (window << 1) | (bin(key).count("1") & 1)


def probe_slots(home_value):
    row = home_value >> 2
    pair = (home_value >> 1) & 1
    first = home_value & 1
    slots = []
    for step in range(4):
        step_row = (row + (step >> 1)) % ROWS
        step_pair = pair ^ (step & 1)
        for bank in (2 * step_pair + first, 2 * step_pair + 1 - first):
            slots.append(step_row * BANKS + bank)
    return slots


def build_table(points, shift):
    slots = [None] * SLOTS
    point_slot = []
    point_step = []
    overflow_count = 0
    for index, point in enumerate(points):
        key = voxel_key(point, shift)
        chosen = None
        for position, slot in enumerate(probe_slots(home(key))):
            entry = slots[slot]
            if entry is None:
                slots[slot] = Slot(key, index, 1, [index])
                chosen = slot
                break
            if entry.key == key:
                entry.head = index
                entry.count += 1
                entry.members.append(index)
                chosen = slot
                break
        if chosen is None:
            overflow_count += 1
            point_step.append(None)
        else:
            point_step.append(position // 2)
        point_slot.append(chosen)
    return Table(slots, point_slot, point_step, overflow_count)


def lookup(table, key):
    for slot in probe_slots(home(key)):
        entry = table.slots[slot]
        if entry is None:
            return None
        if entry.key == key:
            return slot
    return None


def forward_neighbors(table, key):
    kx, ky, kz = key_axes(key)
    found = []
    for dx, dy, dz in FORWARD_OFFSETS:
        slot = lookup(table, pack_axes(kx + dx, ky + dy, kz + dz))
        if slot is not None:
            found.append(slot)
    return found


def centers(table):
    for slot, entry in enumerate(table.slots):
        if entry is not None:
            yield slot, entry


def pair_test_count(table):
    total = 0
    for _, entry in centers(table):
        n = entry.count
        total += n * (n - 1) // 2
        for slot in forward_neighbors(table, entry.key):
            total += n * table.slots[slot].count
    return total


def close(a, b, radius):
    return sum((p - q) ** 2 for p, q in zip(a, b)) <= radius * radius


def matching_pairs(points, table, radius):
    for _, entry in centers(table):
        members = entry.members
        for i, a in enumerate(members):
            for b in members[i + 1:]:
                if close(points[a], points[b], radius):
                    yield a, b
        for slot in forward_neighbors(table, entry.key):
            for a in members:
                for b in table.slots[slot].members:
                    if close(points[a], points[b], radius):
                        yield a, b


def cluster(points, config):
    if not 1 <= len(points) <= MAX_POINTS:
        raise ValueError("a tile holds 1 to 2048 points")
    if not config.legal():
        raise ValueError("illegal configuration %r" % (config,))

    table = build_table(points, config.shift)

    parent = list(range(len(points)))
    size = [1] * len(points)

    def find(i):
        root = i
        while parent[root] != root:
            root = parent[root]
        while parent[i] != root:
            parent[i], i = root, parent[i]
        return root

    for a, b in matching_pairs(points, table, config.radius):
        ra, rb = find(a), find(b)
        if ra != rb:
            if size[ra] < size[rb]:
                ra, rb = rb, ra
            parent[rb] = ra
            size[ra] += size[rb]

    # ids follow the lowest index of each cluster
    labels = []
    ids = {}
    for index in range(len(points)):
        root = find(index)
        if table.point_slot[index] is None or size[root] < config.min_size:
            cluster_id = NOISE_ID
        else:
            cluster_id = ids.setdefault(root, len(ids))
        labels.append((index, cluster_id))

    return Result(labels, table.overflow_count, pair_test_count(table), len(ids), table)


def pass_schedule(table, lanes, load_cycles=2):
    # each pass is a list of (cycles, pair tests per cycle) segments
    passes = []
    for _, entry in centers(table):
        n = entry.count
        neighbor_points = sum(table.slots[s].count for s in forward_neighbors(table, entry.key))
        for start in range(0, n, lanes):
            residents = min(lanes, n - start)
            rest = n - start - residents
            segments = [(load_cycles, j / load_cycles) for j in range(residents)]
            segments.append((rest + neighbor_points, residents))
            passes.append(segments)
    return passes


def lane_ceiling(table, lanes, load_cycles=2):
    cycles = 0
    tests = 0
    for segments in pass_schedule(table, lanes, load_cycles):
        for length, rate in segments:
            cycles += length
            tests += length * rate
    return tests / (lanes * cycles), cycles


def window_occupancy(table, lanes, load_cycles=2, start=0.25, end=0.75):
    segments = [s for p in pass_schedule(table, lanes, load_cycles) for s in p]
    total = sum(length for length, _ in segments)
    low = start * total
    high = end * total
    tests = 0.0
    time = 0
    for length, rate in segments:
        overlap = min(time + length, high) - max(time, low)
        if overlap > 0:
            tests += overlap * rate
        time += length
    return tests / (lanes * (high - low))


def dense_tile(seed=1):
    """The workload tile: 16 points in each voxel of a solid 8 x 4 x 4 block."""
    rng = random.Random(seed)
    config = Config(radius=256, shift=8, min_size=2)
    edge = 1 << config.shift
    points = []
    for vx in range(-4, 4):
        for vy in range(-2, 2):
            for vz in range(0, 4):
                for _ in range(16):
                    points.append((vx * edge + rng.randrange(edge),
                                   vy * edge + rng.randrange(edge),
                                   vz * edge + rng.randrange(edge)))
    rng.shuffle(points)
    return points, config


def main():
    parser = argparse.ArgumentParser(description="lane occupancy of the dense workload tile")
    parser.add_argument("--lanes", type=int, nargs="*", default=[6, 7, 8, 9, 10])
    args = parser.parse_args()

    points, config = dense_tile()
    result = cluster(points, config)
    print("dense tile: %d points, %d pair tests, %d clusters, %d overflow"
          % (len(points), result.pair_tests, result.clusters, result.overflow_count))
    print("lanes  ceiling_1  ceiling_2  cycles_2  window_2")
    for lanes in args.lanes:
        one, _ = lane_ceiling(result.table, lanes, 1)
        two, cycles = lane_ceiling(result.table, lanes, 2)
        window = window_occupancy(result.table, lanes, 2)
        print("%5d  %8.1f%%  %8.1f%%  %8d  %7.1f%%" % (lanes, 100 * one, 100 * two, cycles, 100 * window))


if __name__ == "__main__":
    main()
