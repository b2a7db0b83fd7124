# =============================================================================
# rule_cases.py : token and extremum tie cases for the compactor
# =============================================================================

import argparse
import collections
import os
import sys

import numpy as np

from kpa import compactor, extrema, params, vectors

HEIGHT = 104
CASES = ("tokens_a", "tokens_b", "ties_a", "ties_b")
CARRY_LIMIT = {"tokens_a": 8, "tokens_b": 8, "ties_a": 48, "ties_b": 48}
GENERATOR = "tb/unit/compactor/rule_cases.py"

# Tie shapes as (level, dy, dx) samples of one value, and the sample that must
# pass or None. The value is negated for the minimum of each shape, and a
# fourth entry is added to the magnitude.
SHAPES = {
    "column pair":         ([(1, 0, 0), (1, 0, 1)], (1, 0, 0)),
    "row pair":            ([(1, 0, 0), (1, 1, 0)], (1, 0, 0)),
    "diagonal pair":       ([(2, 0, 0), (2, 1, 1)], (2, 0, 0)),
    "anti-diagonal pair":  ([(2, 0, 1), (2, 1, 0)], (2, 0, 1)),
    "level pair":          ([(1, 0, 0), (2, 0, 0)], (1, 0, 0)),
    "level 2 then 1":      ([(2, 0, 0), (1, 1, 1)], (1, 1, 1)),
    "level 1 then 2":      ([(1, 0, 0), (2, 1, 1)], (1, 0, 0)),
    "level 2 and 3":       ([(2, 0, 0), (3, 0, 0)], (2, 0, 0)),
    "level 0 and 1":       ([(0, 0, 0), (1, 0, 0)], None),
    "block":               ([(1, 0, 0), (1, 0, 1), (1, 1, 0), (1, 1, 1)], (1, 0, 0)),
    "run of three":        ([(2, 0, 0), (2, 0, 1), (2, 0, 2)], (2, 0, 0)),
    "later is stronger":   ([(1, 0, 0, -1), (1, 0, 1)], (1, 0, 1)),
}
MAGNITUDES = (16, 23, 40, 77, 128, 200, 255)

# Detection and release rows per octave as (scale, L offset, R offset)
LABELS = {0: (1, 5, 16), 1: (2, 14, 36), 2: (4, 32, 76)}


# =============================================================================
# Rules as the specification states them
# =============================================================================

def neighbours(levels, level, y, x):
    return [int(levels[level - 1 + i // 9][y - 1 + (i % 9) // 3, x - 1 + i % 3])
            for i in range(27) if i != 13]


def passes(levels, level, y, x, contrast, strict):
    value = int(levels[level][y, x])
    around = neighbours(levels, level, y, x)
    before, after = around[:13], around[13:]
    if strict:
        greater = all(value > n for n in around)
        less = all(value < n for n in around)
    else:
        greater = all(value > n for n in before) and all(value >= n for n in after)
        less = all(value < n for n in before) and all(value <= n for n in after)
    if abs(value) < contrast or not (greater or less):
        return None
    return 1 if greater else 0


def edge_passes(plane, y, x):
    centre = int(plane[y, x])
    dxx = int(plane[y, x + 1]) + int(plane[y, x - 1]) - 2 * centre
    dyy = int(plane[y + 1, x]) + int(plane[y - 1, x]) - 2 * centre
    dxy4 = (int(plane[y + 1, x + 1]) - int(plane[y - 1, x + 1]) - int(plane[y + 1, x - 1])
            + int(plane[y - 1, x - 1]))
    det16 = 16 * dxx * dyy - dxy4 * dxy4
    return det16 > 0 and 160 * (dxx + dyy) ** 2 < 121 * det16


def spec_candidates(levels, octave, contrast, strict=False):
    rows, width = levels[0].shape
    border = params.BORDER
    spots = set()
    for level in (1, 2):
        for y, x in zip(*np.nonzero(levels[level])):
            if border <= y < rows - border and border <= x < width - border:
                spots.add((int(y), int(x)))
    found = []
    for y, x in sorted(spots):
        polarity = {level: passes(levels, level, y, x, contrast, strict) for level in (1, 2)}
        passing = [level for level in (1, 2) if polarity[level] is not None]
        if not passing:
            continue
        level = passing[0]
        if len(passing) == 2 and abs(int(levels[2][y, x])) > abs(int(levels[1][y, x])):
            level = 2
        if edge_passes(levels[level], y, x):
            found.append((octave, level, x, y, int(levels[level][y, x]), polarity[level]))
    return found


def spec_select(found, variant, carry_limit, per_row=False):
    # per_row selects the earlier rule, which adds 8 x CAP tokens at every
    # interval up to CARRY_LIMIT x H and charges H per kept keypoint.
    intervals = variant.height // 8
    cost = variant.height if per_row else intervals - 3
    limit = carry_limit * cost
    buffered = collections.defaultdict(list)
    for candidate in found:
        octave, y = candidate[0], candidate[3]
        scale, detection, _ = LABELS[octave]
        members = buffered[((scale * y + detection) // 8, octave)]
        if len(members) < variant.buffer_capacity[octave]:
            members.append(candidate)
    tokens = 0
    fill = collections.Counter()
    kept, grants, bucket_drops = [], [], 0
    for interval in range(intervals):
        if per_row:
            tokens = min(tokens + 8 * variant.cap, limit)
        elif 2 <= interval <= intervals - 2:
            tokens = min(tokens + variant.cap, limit)
        grant = tokens // cost
        grants.append(grant)
        members = [c for octave in range(3) for c in buffered[(interval, octave)]]
        members.sort(key=lambda c: (-abs(c[4]), c[0], c[3], c[2], c[1]))
        kept_here = 0
        for candidate in members:
            scale, _, release = LABELS[candidate[0]]
            bucket = (scale * candidate[3] + release) // 8
            if kept_here < grant and fill[bucket] < variant.bucket_cap:
                kept.append(candidate)
                kept_here += 1
                fill[bucket] += 1
                tokens -= cost
            elif kept_here < grant:
                bucket_drops += 1
    return kept, grants, bucket_drops


# =============================================================================
# Case inputs
# =============================================================================

def blank_planes(variant):
    return [[np.zeros((rows, width), dtype=np.int64) for _ in range(params.DOG_LEVELS)]
            for width, rows in variant.octave_sizes]


def put(planes, octave, level, y, x, value):
    planes[octave][level][y, x] = value


def token_planes(variant, seed, counts, last_count):
    # One octave 0 row per token interval at L = 8k + 1, so the interval's
    # keypoints share bucket k + 1 alone, and a few octave 1 and 2 peaks
    # whose buckets stay below the cap. Peaks are four columns apart.
    rng = np.random.default_rng(seed)
    planes = blank_planes(variant)

    def row_of_peaks(octave, y, count, first):
        columns = first + 4 * rng.permutation(count)
        for x in columns:
            sign = 1 if rng.integers(0, 2) else -1
            magnitude = int(rng.choice([16, 17, 40, 40, 41, 99, 180, 255]))
            put(planes, octave, 1 + int(rng.integers(0, 2)), y, int(x), sign * magnitude)

    for interval, count in counts.items():
        row_of_peaks(0, 8 * interval - 4, count, 14)
    for interval in (5, 7, 9, 11):
        row_of_peaks(1, 4 * interval - 7, 2, 20)
    row_of_peaks(2, 12, 2, 30)
    row_of_peaks(0, variant.height - 13, last_count, 300)
    return planes


def tie_planes(variant, seed):
    rng = np.random.default_rng(seed)
    planes = blank_planes(variant)
    border = params.BORDER
    expected = set()

    def samples(name, sign, magnitude):
        for sample in SHAPES[name][0]:
            level, dy, dx = sample[:3]
            step = sample[3] if len(sample) > 3 else 0
            yield level, dy, dx, sign * (magnitude + step)

    def place(octave, y, x, name, sign, magnitude):
        # Shapes must not touch, so a shape never sees another in its 3 x 3
        stack = np.stack(planes[octave])
        for _, dy, dx, _ in samples(name, sign, magnitude):
            if np.any(stack[:, y + dy - 1:y + dy + 2, x + dx - 1:x + dx + 2]):
                return False
        for level, dy, dx, value in samples(name, sign, magnitude):
            put(planes, octave, level, y + dy, x + dx, value)
        width, rows = variant.octave_sizes[octave]
        passing = SHAPES[name][1]
        if passing and magnitude >= params.Config.contrast_threshold:
            level, dy, dx = passing
            if border <= y + dy < rows - border and border <= x + dx < width - border:
                expected.add((octave, level, x + dx, y + dy))
        return True

    # Pairs across the tested window border, and ties at the contrast threshold
    width, rows = variant.octave_sizes[0]
    contrast = params.Config.contrast_threshold
    fixed = [(20, width - border - 1, "column pair", 1, 60),
             (28, border - 1, "column pair", -1, 60),
             (rows - border - 1, 100, "row pair", -1, 61),
             (border - 1, 110, "row pair", 1, 61),
             (44, 200, "column pair", -1, contrast),
             (52, 210, "row pair", 1, contrast - 1),
             (68, 300, "column pair", -1, 256)]
    for y, x, name, sign, magnitude in fixed:
        assert place(0, y, x, name, sign, magnitude)

    # A level 1 maximum tie over a level 2 minimum of equal size
    assert place(0, 60, 400, "column pair", 1, 90)
    put(planes, 0, 2, 60, 400, -90)
    expected.add((0, 1, 400, 60))

    # Every shape and polarity on a grid of 5 x 4 cells
    names = sorted(SHAPES)
    for octave, (width, rows) in enumerate(variant.octave_sizes):
        top = border if octave == 2 else border + 1
        cells = [(y, x) for y in range(top, rows - border - 1, 4)
                 for x in range(border + 2, width - border - 3, 5)]
        wanted = {0: 96, 1: 40, 2: 12}[octave]
        number = 0
        for pick in rng.permutation(len(cells)):
            if number == wanted:
                break
            y, x = cells[pick]
            name = names[number % len(names)]
            sign = 1 if (number // len(names)) % 2 == 0 else -1
            if place(octave, y, x, name, sign, int(rng.choice(MAGNITUDES))):
                number += 1
    return planes, expected


def case_planes(variant, name):
    if name == "tokens_a":
        counts = dict(zip(range(2, 12), (11, 5, 9, 12, 8, 10, 3, 11, 9, 11)))
        return token_planes(variant, 21, counts, 6), None
    if name == "tokens_b":
        counts = dict(zip(range(2, 12), (9, 0, 12, 2, 10, 7, 0, 11, 8, 3)))
        return token_planes(variant, 22, counts, 9), None
    planes, expected = tie_planes(variant, 31)
    if name == "ties_a":
        return planes, expected
    # D is -256 to 255, so the pair of -256 becomes a pair of 255
    return [[np.clip(-plane, -256, 255) for plane in octave] for octave in planes], expected


# =============================================================================
# Files
# =============================================================================

def banner(path):
    name = os.path.basename(path)
    rule = "# " + "=" * 77
    return f"{rule}\n# {name} : generated by {GENERATOR}\n{rule}\n"


def write_table(path, rows):
    with open(path, "w", encoding="ascii") as handle:
        handle.write(banner(path))
        for row in rows:
            handle.write(" ".join(str(int(value)) for value in row) + "\n")


def read_table(path):
    with open(path, encoding="ascii") as handle:
        return [tuple(int(v) for v in line.split()) for line in handle
                if line.strip() and not line.startswith("#")]


def model_outputs(variant, planes, carry_limit):
    config = params.Config(carry_limit=carry_limit)
    found = []
    for octave, levels in enumerate(planes):
        found += extrema.octave_candidates(levels, config, octave, camera=0)
    selection = compactor.select(found, variant, config, cameras=(0,))
    return found, selection


def check_case(variant, name, planes, expected, found, selection):
    # The model must agree with the rules above, and the strict comparison
    # and the per-row tokens must give another answer, or the case cannot
    # tell the rules apart.
    carry_limit = CARRY_LIMIT[name]
    contrast = params.Config.contrast_threshold
    spec = [c for o, levels in enumerate(planes) for c in spec_candidates(levels, o, contrast)]
    strict = [c for o, levels in enumerate(planes)
              for c in spec_candidates(levels, o, contrast, strict=True)]
    model = [(c.octave, c.level, c.x, c.y, c.value, c.polarity) for c in found]
    if sorted(model) != sorted(spec):
        sys.exit(f"error: {name}: model candidates differ from the extremum rule")

    kept, grants, bucket_drops = spec_select(spec, variant, carry_limit)
    model_kept = [(k.octave, k.level, k.x, k.y, k.value, k.polarity) for k in selection.kept]
    if model_kept != kept or grants != [s.grant for s in selection.per_interval]:
        sys.exit(f"error: {name}: model selection differs from the token rule")

    old_kept, old_grants, _ = spec_select(spec, variant, carry_limit, per_row=True)
    report = f"{name}: {len(spec)} candidates, {len(kept)} kept"
    if name.startswith("tokens"):
        if bucket_drops:
            sys.exit(f"error: {name}: the bucket cap drops {bucket_drops} candidates")
        if old_kept == kept:
            sys.exit(f"error: {name}: the per-row token rule keeps the same list")
        report += f", grants {grants}, per-row grants {old_grants}, per-row kept {len(old_kept)}"
    else:
        if {c[:4] for c in spec} != expected:
            sys.exit(f"error: {name}: the candidates are not the passing samples of the shapes")
        missing = sorted(set(spec) - set(strict))
        if not missing or not any(c[5] == 0 for c in missing) or not any(c[5] == 1 for c in missing):
            sys.exit(f"error: {name}: the strict rule does not lose candidates of both polarities")
        report += f", {len(missing)} lost and {len(set(strict) - set(spec))} added by the strict rule"
    return report


def write_case(variant, name, directory):
    planes, expected = case_planes(variant, name)
    for levels in planes:
        for plane in levels:
            if plane.min() < -256 or plane.max() > 255:
                sys.exit(f"error: {name}: D outside -256 to 255")
    found, selection = model_outputs(variant, planes, CARRY_LIMIT[name])
    print(check_case(variant, name, planes, expected, found, selection))

    # Sparse DoG input, one line per position with a nonzero level
    rows = []
    for octave, levels in enumerate(planes):
        stack = np.stack(levels)
        for y, x in zip(*np.nonzero(np.any(stack != 0, axis=0))):
            rows.append((octave, y, x, *stack[:, y, x]))
    write_table(os.path.join(directory, f"{name}_dog.txt"), rows)

    write_table(os.path.join(directory, f"{name}_candidates.txt"),
                ((c.octave, c.level, c.x, c.y, c.value, c.polarity, c.label, c.release)
                 for c in found))
    write_table(os.path.join(directory, f"{name}_kept.txt"),
                ((k.index, k.octave, k.level, k.x, k.y, k.value, k.polarity) for k in selection.kept))
    write_table(os.path.join(directory, f"{name}_intervals.txt"),
                ((s.interval, s.tokens, s.grant, s.buffered, s.overflow, s.kept, s.tokens_after)
                 for s in selection.per_interval))


def expand_case(variant, name, cases, out):
    # Dense pyramid tables and the model's lists
    planes = blank_planes(variant)
    for octave, y, x, *values in read_table(os.path.join(cases, f"{name}_dog.txt")):
        for level, value in enumerate(values):
            planes[octave][level][y, x] = value
    for octave, levels in enumerate(planes):
        rows, width = levels[0].shape
        ys, xs = np.mgrid[0:rows, 0:width]
        columns = [ys, xs] + levels + [np.zeros_like(ys)]
        table = np.stack([c.reshape(-1) for c in columns], axis=1)
        np.savetxt(os.path.join(out, f"{name}_pyramid_o{octave}.txt"), table, fmt="%d")

    found, selection = model_outputs(variant, planes, CARRY_LIMIT[name])
    written = vectors.write_candidates(found, out, name) + vectors.write_kept(selection, out, name)
    for path in written:
        committed = read_table(os.path.join(cases, os.path.basename(path)))
        if committed != read_table(path):
            sys.exit(f"error: the model no longer gives {os.path.basename(path)}, "
                     f"run {GENERATOR} write")
    print(f"{name}: {len(found)} candidates, {len(selection.kept)} kept")


def main():
    parser = argparse.ArgumentParser(description="Write or expand the token and tie cases.")
    parser.add_argument("action", choices=("write", "expand"))
    parser.add_argument("--cases", default="tests/cases/compactor")
    parser.add_argument("--out", help="folder for the expanded vectors")
    arguments = parser.parse_args()

    variant = params.Variant("tracking", height=HEIGHT)
    if arguments.action == "write":
        os.makedirs(arguments.cases, exist_ok=True)
        for name in CASES:
            write_case(variant, name, arguments.cases)
        return
    if not arguments.out:
        parser.error("expand needs --out")
    os.makedirs(arguments.out, exist_ok=True)
    for name in CASES:
        expand_case(variant, name, arguments.cases, arguments.out)


if __name__ == "__main__":
    main()
