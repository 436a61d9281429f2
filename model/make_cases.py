"""Writes the testbench case files in tests/cases/ from the reference model.

Each case is one tile in a file NAME.hex that $readmemh reads into 64-bit
words. Lines starting with // are comments. The words are:

  0        number of points, 1 to 2048
  1        configuration word: radius 15:0, voxel shift 19:16, minimum size 31:20
  2        hash-overflow count
  3        required pair tests
  4        number of clusters
  5        LANES that the cases were made for
  6        cycles of the structural pass schedule for that LANES
  0x10 on  pt_tdata of each point, in arrival order
  0x810 on lbl_tdata expected for each point, in index order

Run it from the repository root (make cases).
"""

import argparse
import math
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import vxc_model as model
from vxc_model import Config

ROOT = pathlib.Path(__file__).resolve().parent.parent
POINT_BASE = 0x10
LABEL_BASE = 0x10 + model.MAX_POINTS


def package_lanes():
    text = (ROOT / "rtl" / "vxc_pkg.sv").read_text()
    return int(re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", text).group(1))


def clamp(value):
    return max(-32768, min(32767, int(value)))


def point_word(point, rng):
    x, y, z = point
    flags = rng.randrange(1 << 16)
    return (flags << 48) | ((z & 0xFFFF) << 32) | ((y & 0xFFFF) << 16) | (x & 0xFFFF)


def keys_in_window(window, shift, count, exclude=(), span=40):
    # the window (home bits 9:1, row and first pair) fixes the eight slots that a key probes
    found = []
    for kz in range(span):
        for ky in range(span):
            for kx in range(-span, span):
                key = model.pack_axes(kx, ky, kz)
                if model.home(key) >> 1 == window and key not in exclude:
                    found.append((kx, ky, kz))
                    if len(found) == count:
                        return found
    raise RuntimeError("not enough keys in window %d" % window)


def voxel_point(voxel, shift, offset):
    edge = 1 << shift
    return tuple(clamp(v * edge + o) for v, o in zip(voxel, offset))


# tiles

def random_tile(rng, count, config):
    edge = 1 << config.shift
    span = edge * rng.choice([2, 4, 8, 16, 32])
    blobs = [(rng.uniform(-span, span), rng.uniform(-span, span), rng.uniform(-span, span))
             for _ in range(rng.randint(1, 12))]
    sigma = max(1.0, config.radius * rng.uniform(0.2, 2.0))
    points = []
    for _ in range(count):
        draw = rng.random()
        if points and draw < 0.03:
            points.append(rng.choice(points))
        elif draw < 0.8:
            cx, cy, cz = rng.choice(blobs)
            points.append((clamp(rng.gauss(cx, sigma)), clamp(rng.gauss(cy, sigma)),
                           clamp(rng.gauss(cz, sigma))))
        else:
            points.append((clamp(rng.uniform(-span, span)), clamp(rng.uniform(-span, span)),
                           clamp(rng.uniform(-span, span))))
    return points


def random_config(rng):
    shift = rng.choice([3, 4, 5, 6, 7, 8, 8, 9, 10, 12, 15])
    edge = 1 << shift
    radius = rng.choice([edge, rng.randint(0, edge), rng.randint(edge // 2, edge)])
    return Config(radius, shift, rng.choice([0, 1, 2, 2, 3, 5, 8, 4095]))


def isolated_pairs_tile(lanes):
    # one voxel of 2 x LANES + 3 points, far apart except for one close pair
    # between residents of the first pass, one between residents of the second
    # pass, one in the short last pass and one between a resident and a
    # streamed point; the list runs from the newest point to the oldest
    count = 2 * lanes + 3
    grid = [(20 + 64 * i, 20 + 64 * j, 20 + 64 * k)
            for i in range(4) for j in range(4) for k in range(4)]
    points = [grid[i] for i in range(count)]
    partners = {
        count - 3: count - 2,
        count - lanes - 2: count - lanes - 1,
        1: 0,
        count - 5: 2,
    }
    for moved, anchor in partners.items():
        x, y, z = points[anchor]
        points[moved] = (x + 10, y, z + 3)
    return points, Config(40, 8, 2)


def lanes_voxel_tile(lanes):
    # exactly LANES points on the corners and faces of a cube, every pair far
    # apart except points 2 and 5, so the only match is between two residents
    spots = [(20, 20, 20), (220, 20, 20), (20, 220, 20), (220, 220, 20),
             (20, 20, 220), (220, 20, 220), (20, 220, 220), (220, 220, 220),
             (120, 120, 20), (120, 120, 220)]
    points = spots[:lanes]
    x, y, z = points[2]
    points[5] = (x + 30, y + 12, z)
    return points, Config(100, 8, 2)


def pattern_tile(pattern, same_row, min_size, seed):
    # several copies of a voxel pattern, each in fresh voxels of one hash row
    rng = random.Random(seed)
    shift = 6
    config = Config(64, shift, min_size)
    points = []
    used = set()
    for copy in range(6):
        target = rng.randrange(0, 512)
        names = sorted(set(pattern))
        if same_row:
            voxels = keys_in_window(target, shift, len(names), used, span=24)
        else:
            voxels = [keys_in_window(rng.randrange(512), shift, 1, used, span=24)[0] for _ in names]
        for voxel in voxels:
            used.add(model.pack_axes(*voxel))
        chosen = dict(zip(names, voxels))
        for name in pattern:
            offset = (28 + rng.randrange(8), 28 + rng.randrange(8), 28 + rng.randrange(8))
            points.append(voxel_point(chosen[name], shift, offset))
    return points, config


def overflow_tile():
    # ten voxels in one window: eight fill both rows of the probe, two overflow
    shift = 7
    voxels = keys_in_window(300, shift, 10)
    points = []
    for voxel in voxels:
        for offset in [(10, 10, 10), (20, 15, 10), (30, 10, 25)]:
            points.append(voxel_point(voxel, shift, offset))
    return points, Config(40, shift, 2)


def second_probe_tile():
    # rows r, r+1 and r+2 are filled but for one slot of r+1; voxel late needs
    # step 3 for it while the younger voxel early finds it at step 0, and the
    # sequential order gives it to late, so early overflows
    shift = 6
    config = Config(64, shift, 2)
    row = 100
    used = set()
    late = keys_in_window(2 * row, shift, 1, used, span=30)[0]
    used.add(model.pack_axes(*late))
    early = keys_in_window(2 * (row + 1) + 1, shift, 1, used, span=30)[0]
    used.add(model.pack_axes(*early))
    fillers = []
    for target, count in [(2 * row, 6), (2 * (row + 1) + 1, 1), (2 * (row + 2), 4)]:
        for voxel in keys_in_window(target, shift, count, used, span=30):
            used.add(model.pack_axes(*voxel))
            fillers.append(voxel)
    points = [voxel_point(v, shift, (30, 30, 30)) for v in fillers]
    points += [voxel_point(late, shift, (10, 10, 10)), voxel_point(early, shift, (10, 10, 10)),
               voxel_point(late, shift, (20, 12, 10)), voxel_point(early, shift, (20, 12, 10))]
    return points, config, len(fillers)


def one_bank_tile():
    # voxels with distinct home rows whose home is bank 0 of pair 0, visited in
    # turn. The first bank is the parity of the row and pair bits, so only half
    # of the rows can hold one
    shift = 5
    wanted = model.ROWS // 2
    rows = {}
    for kz in range(-64, 64):
        for ky in range(-64, 64):
            for kx in range(-8, 8):
                value = model.home(model.pack_axes(kx, ky, kz))
                if value & 3 == 0 and value >> 2 not in rows:
                    rows[value >> 2] = (kx, ky, kz)
            if len(rows) == wanted:
                break
        if len(rows) == wanted:
            break
    voxels = [rows[r] for r in sorted(rows)]
    points = []
    for turn in range(model.MAX_POINTS // len(voxels)):
        for voxel in voxels:
            points.append(voxel_point(voxel, shift, (2 * turn, 5, 7)))
    return points, Config(16, shift, 2)


def scatter_tile():
    # every point in another voxel than the one before, over 64 voxels that
    # are not neighbors, to keep the pair phase short
    shift = 6
    voxels = [(x, y, z) for x in range(-4, 4, 2) for y in range(-4, 4, 2) for z in range(0, 8, 2)]
    points = []
    for turn in range(model.MAX_POINTS // len(voxels)):
        for voxel in voxels:
            points.append(voxel_point(voxel, shift, (turn, 2 * turn, 31)))
    return points, Config(64, shift, 2)


def region_tile(seed, count, config, box):
    rng = random.Random(seed)
    return [tuple(rng.randrange(low, high) for low, high in box) for _ in range(count)]


def wrap_tile():
    # shift 3 puts the coordinate extremes in keys 4095 and 4096, which the
    # 13-bit neighbor sum makes forward neighbors
    points = [(32767, 0, 0), (-32768, 0, 0), (32764, 2, 0), (-32767, 1, 1),
              (100, 100, 100), (103, 101, 100), (-8, -8, -8), (-6, -7, -8)]
    return points, Config(4, 3, 2)


def carry_tiles(lanes):
    # the first tile leaves LANES residents in every lane; the last point of
    # the second tile, its first resident, lies beside them, and the point
    # indices that those residents had are far points of the second tile
    config = Config(40, 8, 2)
    first = [(120 + 2 * i, 128, 128) for i in range(lanes)]
    corners = [(10, 10, 10), (245, 10, 10), (10, 245, 10), (245, 245, 10), (10, 10, 245),
               (245, 10, 245), (10, 245, 245), (245, 245, 245), (128, 10, 128), (128, 245, 128)]
    second = corners[:lanes] + [(128, 128, 128)]
    return (first, config), (second, config)


def lane_sizes_tile(lanes):
    # one voxel per lane with LANES residents: the lane's resident and its
    # partner in the lane below (above, for lane 0) form a set of two, and a
    # point of the next voxel in x lies beside that resident alone; with a
    # minimum size of 3 the set becomes a cluster only if the link adds the
    # size held for the lane exactly
    shift = 8
    edge = 1 << shift
    corners = [(30, 30, 30), (30, 220, 30), (30, 30, 220), (30, 220, 220), (130, 30, 30),
               (130, 220, 220), (130, 30, 220), (130, 220, 30), (220, 30, 30), (220, 220, 30)]
    points = []
    for lane in range(lanes):
        base = 4 * edge * lane
        residents = [(base + x, y, z) for x, y, z in corners[:lanes]]
        partner = lane + 1 if lane == 0 else lane - 1
        residents[lane] = (base + 230, 128, 128)
        residents[partner] = (base + 230, 128, 180)
        # the list runs from the newest point, so lane j holds arrival LANES - 1 - j
        points += residents[::-1]
        points.append((base + 270, 128, 128))
    return points, Config(60, shift, 3)


def boundary_step(rng, radius, inside):
    # a whole-millimeter step of squared length radius squared, or one more
    target = radius * radius + (0 if inside else 1)
    while True:
        a = rng.randint(0, radius)
        rest = target - a * a
        b = rng.randint(0, math.isqrt(rest))
        c = math.isqrt(rest - b * b)
        if c * c == rest - b * b:
            break
    step = [a, b, c]
    rng.shuffle(step)
    return [v * rng.choice([-1, 1]) for v in step]


def boundary_tile(seed, lanes, voxels, radius, shift):
    # each voxel holds 2 x LANES points in pairs j and j + LANES by arrival,
    # so the newer point of every pair is a resident of the first pass, one
    # in each lane; a pair lies at exactly the radius (a match) or just
    # beyond it, and pairs lie apart from each other and from the faces
    rng = random.Random(seed)
    edge = 1 << shift
    span = 32768 >> shift
    chosen = set()
    while len(chosen) < voxels:
        chosen.add(tuple(rng.randrange(-span, span) for _ in range(3)))
    points = []
    for voxel in sorted(chosen):
        low = [v * edge + radius for v in voxel]
        high = [min(v * edge + edge - 1 - radius, 32767) for v in voxel]
        pairs = []
        while len(pairs) < lanes:
            step = boundary_step(rng, radius, len(pairs) % 2 == 0)
            first = [rng.randint(lo - min(d, 0), hi - max(d, 0)) for lo, hi, d in zip(low, high, step)]
            second = [v + d for v, d in zip(first, step)]
            if all(math.dist(p, q) > 2 * radius for pair in pairs for p in pair for q in (first, second)):
                pairs.append((tuple(first), tuple(second)))
        points += [pair[0] for pair in pairs] + [pair[1] for pair in pairs]
    return points, Config(radius, shift, 2)


def build_cases(lanes):
    cases = {}

    points, config = model.dense_tile()
    cases["dense"] = (points, config)

    rng = random.Random(2024)
    sizes = [1, 2048, 2, 700, 1500, 2048, 300, 1024,
             2048, 1, 37, 900, 2048, 250, 1200, 3]
    for number, size in enumerate(sizes):
        config = random_config(rng)
        if size == 1:
            config = Config(config.radius, config.shift, 1)
        cases["random_%02d" % number] = (random_tile(rng, size, config), config)

    cases["overflow"] = overflow_tile()

    cases["r1_shift10"] = ([(10, 10, 900), (1000, 1000, 1000), (1500, 1000, 1000), (10, 10, 1100)],
                           Config(1000, 10, 2))
    cases["r1_shift9"] = ([(500, 0, 0), (500, 500, 500), (520, 0, 0), (520, 500, 500)],
                          Config(512, 9, 2))

    cases["r2_pair"] = ([(100, 100, 100), (110, 100, 100)], Config(256, 8, 2))
    cases["r2_lanes"] = lanes_voxel_tile(lanes)
    cases["r2_passes"] = isolated_pairs_tile(lanes)

    cases["r4_aaa"] = pattern_tile("AAA", False, 2, 41)
    cases["r4_aba"] = pattern_tile("ABA", True, 1, 42)
    cases["r4_abba"] = pattern_tile("ABBA", True, 2, 43)
    cases["r4_row"] = pattern_tile("CDCD", True, 1, 44)

    cases["r8_pair"] = ([(255, 0, 0), (512, 0, 0), (800, 10, 0), (2000, 0, 0)], Config(300, 9, 2))

    box = [(-1024, 1024), (-1024, 1024), (0, 512)]
    cases["r9_first"] = (region_tile(91, 2048, None, box), Config(128, 8, 3))
    cases["r9_second"] = (region_tile(92, 1800, None, box), Config(128, 8, 3))

    cases["r11_wrap"] = wrap_tile()

    box = [(-400, 400), (-400, 400), (0, 300)]
    cases["hs_written"] = (region_tile(101, 150, None, box), Config(80, 8, 2))
    cases["hs_reset"] = (cases["hs_written"][0], model.RESET_CONFIG)

    box = [(0, 800), (0, 800), (0, 300)]
    cases["gap_a"] = (region_tile(111, 300, None, box), Config(90, 7, 3))
    cases["gap_b"] = (cases["gap_a"][0], Config(60, 6, 2))

    points, config, fillers = second_probe_tile()
    cases["second_probe"] = (points, config)

    cases["load_scatter"] = scatter_tile()
    cases["load_one_bank"] = one_bank_tile()

    cases["carry_a"], cases["carry_b"] = carry_tiles(lanes)

    cases["boundary_near"] = boundary_tile(121, lanes, 24, 100, 12)
    cases["boundary_far"] = boundary_tile(122, lanes, 8, 4000, 15)

    cases["lane_sizes"] = lane_sizes_tile(lanes)

    cases["status_pair"] = ([(100, 100, 100), (110, 100, 100)], Config(300, 9, 5))

    return cases


def check_intent(cases, results, lanes):
    # the directed cases are only useful if the model shows the intended effect
    assert results["r1_shift10"].clusters == 2
    assert results["r1_shift9"].clusters == 2
    assert results["r2_pair"].clusters == 1
    assert results["r2_lanes"].clusters == 1
    assert results["r2_passes"].clusters == 4
    assert results["r8_pair"].clusters == 1
    assert results["overflow"].overflow_count == 6
    assert results["hs_written"].labels != results["hs_reset"].labels
    assert results["gap_a"].labels != results["gap_b"].labels
    assert results["random_00"].overflow_count == 0
    assert any(results["random_%02d" % n].overflow_count for n in range(8))
    assert any(results["random_%02d" % n].overflow_count for n in range(8, 16))

    probe = results["second_probe"]
    last = len(cases["second_probe"][0]) - 1
    assert probe.overflow_count == 2
    assert probe.table.point_step[last - 3] == 3
    assert probe.table.point_slot[last - 2] is None

    assert results["carry_a"].clusters == 1
    assert results["carry_b"].clusters == 0
    for name in ("boundary_near", "boundary_far"):
        assert results[name].overflow_count == 0
        voxels = len(cases[name][0]) // (2 * lanes)
        assert results[name].clusters == voxels * ((lanes + 1) // 2)

    assert results["lane_sizes"].clusters == lanes
    assert all(cluster_id != model.NOISE_ID
               for index, cluster_id in results["lane_sizes"].labels if index % (lanes + 1) == lanes)

    bank_slots = {s & 3 for s in results["load_one_bank"].table.point_slot}
    assert bank_slots == {0}

    points = cases["load_scatter"][0]
    shift = cases["load_scatter"][1].shift
    keys = [model.voxel_key(p, shift) for p in points]
    assert all(a != b for a, b in zip(keys, keys[1:]))


def load_figures(name, result):
    # an overflowing point reads all four steps, so it counts three later steps
    steps = [3 if step is None else step for step in result.table.point_step]
    points = len(steps)
    later = sum(steps)
    writes = [0] * model.BANKS
    for slot in result.table.point_slot:
        if slot is not None:
            writes[slot % model.BANKS] += 1
    print("%-14s %5d points  later steps %4d  allowed rate %.3f  writes per bank %s"
          % (name, points, later, points / (points + 2 * later), " ".join(str(w) for w in writes)))


def write_case(path, name, points, config, result, lanes, generator, rng):
    _, cycles = model.lane_ceiling(result.table, lanes)
    header = [len(points), config.word(), result.overflow_count, result.pair_tests,
              result.clusters, lanes, cycles]
    lines = [
        "// generated by %s from the reference model, do not edit" % generator,
        "// case %s: %d points, radius %d, shift %d, minimum size %d"
        % (name, len(points), config.radius, config.shift, config.min_size),
        "@0",
    ]
    lines += ["%016x" % word for word in header]
    lines.append("@%x" % POINT_BASE)
    lines += ["%016x" % point_word(p, rng) for p in points]
    lines.append("@%x" % LABEL_BASE)
    lines += ["%016x" % ((cluster_id << 16) | index) for index, cluster_id in result.labels]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the testbench case files")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()

    lanes = package_lanes()
    cases = build_cases(lanes)
    results = {name: model.cluster(points, config) for name, (points, config) in cases.items()}
    check_intent(cases, results, lanes)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(7)
    for name, (points, config) in cases.items():
        result = results[name]
        write_case(out / (name + ".hex"), name, points, config, result, lanes,
                   "model/make_cases.py", rng)
        print("%-14s %5d points  r %5d  shift %2d  min %4d  clusters %4d  overflow %4d  pairs %7d"
              % (name, len(points), config.radius, config.shift, config.min_size,
                 result.clusters, result.overflow_count, result.pair_tests))

    for name in ("random_01", "load_scatter", "load_one_bank"):
        load_figures(name, results[name])


if __name__ == "__main__":
    main()
