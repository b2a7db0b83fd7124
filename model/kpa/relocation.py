# =============================================================================
# relocation.py : bit-exact keypoints against the float model
# =============================================================================

import argparse
import collections
import json
import os
import sys
import time

import numpy as np

from . import extrema, float_model, frame, params, render

SCENES = (
    ("room", 1, 0),
    ("room", 2, 40),
    ("room", 3, 80),
    ("objects", 1, 0),
    ("objects", 2, 40),
    ("planes", 1, 0),
    ("planes", 2, 40),
    ("dense", 1, 0),
    ("dense", 2, 40),
    ("blank-top", 1, 0),
)
RESOLUTIONS = {"tracking": (640, 400), "mapping": (1280, 800)}
TARGET = 0.90
NEAREST = [(dx, dy) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]


# =============================================================================
# Matching
# =============================================================================

def _positions(keypoints):
    table = collections.defaultdict(set)
    for keypoint in keypoints:
        table[keypoint.octave].add((keypoint.x, keypoint.y))
    return table


def relocated(reference, found, camera_pixels=True):
    """Flags, one per reference keypoint, for a found keypoint within one pixel at its octave."""
    table = _positions(found)
    flags = []
    for keypoint in reference:
        scale = 2 ** keypoint.octave if camera_pixels else 1
        here = table[keypoint.octave]
        flags.append(any((keypoint.x + dx, keypoint.y + dy) in here and scale * np.hypot(dx, dy) <= 1.0
                         for dx, dy in NEAREST))
    return flags


def share(flags):
    return sum(flags) / len(flags) if flags else float("nan")


# =============================================================================
# Loss causes
# =============================================================================

def _interval_cut(selection):
    """Weakest kept abs(D) of every interval whose grant was used up."""
    weakest = {}
    for keypoint in selection.kept:
        interval = keypoint.interval
        weakest[interval] = min(weakest.get(interval, np.inf), abs(keypoint.value))
    full = {stats.interval for stats in selection.per_interval if stats.kept == stats.grant}
    return {interval: value for interval, value in weakest.items() if interval in full}


def loss_cause(keypoint, result, candidate_table, cut, config):
    """Why a float keypoint has no bit-exact keypoint within one camera pixel."""
    nearby = candidate_table.get(keypoint.octave, ())
    matches = [c for c in nearby if abs(c.x - keypoint.x) <= 1 and abs(c.y - keypoint.y) <= 1
               and relocated([keypoint], [c])[0]]
    if matches:
        best = max(matches, key=lambda c: abs(c.value))
        strength = abs(best.value)
        limit = cut.get(best.interval)
        if limit is None or strength > limit:
            return "selection, bucket cap or overflow"
        return "selection, tie at the cut" if strength == limit else "selection, below the cut"

    if relocated([keypoint], nearby, camera_pixels=False)[0]:
        return "moved by one octave sample"

    dog = np.asarray(result.pyramid.dog[keypoint.octave], dtype=np.int64)
    level, y, x = keypoint.level, keypoint.y, keypoint.x
    cube = dog[level - 1:level + 2, y - 1:y + 2, x - 1:x + 2].ravel()
    centre = cube[13]
    others = np.delete(cube, 13)
    exceeded = (others > centre).any() if keypoint.polarity else (others < centre).any()
    if exceeded:
        return "not an extremum"
    if (cube[:13] == centre).any():
        return "plateau tie, earlier neighbour kept"
    if abs(centre) < config.contrast_threshold:
        return "below the contrast threshold"
    if not extrema.edge_test(dog[level], np.array([y]), np.array([x]))[0]:
        return "edge test"
    return "other level chosen"


def tie_gap(keypoint, result, float_dog):
    """Smallest float difference between a keypoint and the earlier neighbours it ties with in stored D."""
    level, y, x = keypoint.level, keypoint.y, keypoint.x
    stored = np.asarray(result.pyramid.dog[keypoint.octave], dtype=np.int64)
    cube = stored[level - 1:level + 2, y - 1:y + 2, x - 1:x + 2].ravel()
    real = float_dog[level - 1:level + 2, y - 1:y + 2, x - 1:x + 2].ravel()
    return min(abs(real[13] - real[i]) for i in range(13) if cube[i] == cube[13])


# =============================================================================
# Scenes
# =============================================================================

def run_scene(kind, seed, frame_index, variant, config=None):
    config = params.Config() if config is None else config
    width, height = RESOLUTIONS[variant]
    image = render.render_scene(kind, seed, width, height, frame_index)
    threshold = config.contrast_threshold / params.DOG_STEPS

    exact = frame.process_frame(image, variant, config=config)
    found = float_model.candidates(image, threshold=threshold)
    delivered = float_model.select(found, variant, image.shape, config).kept
    wide = float_model.candidates(image, threshold=threshold, untruncated=True)
    wide_delivered = float_model.select(wide, variant, image.shape, config).kept

    flags = relocated(delivered, exact.kept)
    candidate_table = collections.defaultdict(list)
    for candidate in exact.candidates:
        candidate_table[candidate.octave].append(candidate)
    cut = _interval_cut(exact.selection)
    lost = [(k, loss_cause(k, exact, candidate_table, cut, config)) for k, ok in zip(delivered, flags) if not ok]
    causes = collections.Counter(cause for _, cause in lost)

    gaps = []
    tied = [k for k, cause in lost if cause.startswith("plateau")]
    if tied:
        scales = float_model.pyramid(image)
        float_dog = [float_model.difference_of_gaussians(octave) for octave in scales]
        gaps = [tie_gap(k, exact, float_dog[k.octave]) for k in tied]

    return dict(
        scene=f"{kind} seed {seed} frame {frame_index}",
        variant=variant,
        float_kept=len(delivered),
        exact_kept=len(exact.kept),
        octaves=[sum(1 for k in delivered if k.octave == o) for o in range(params.OCTAVES)],
        levels=[sum(1 for k in delivered if k.level == l) for l in (1, 2)],
        exact_levels=[sum(1 for k in exact.kept if k.level == l) for l in (1, 2)],
        exact_saturated=[sum(1 for c in group if c.value in (params.DOG_MIN, params.DOG_MAX))
                         for group in (exact.candidates, exact.kept)],
        relocated=sum(flags),
        relocated_samples=sum(relocated(delivered, exact.kept, camera_pixels=False)),
        float_candidates=len(found),
        exact_candidates=len(exact.candidates),
        relocated_candidates=sum(relocated(found, exact.candidates)),
        untruncated_kept=len(wide_delivered),
        relocated_untruncated=sum(relocated(wide_delivered, exact.kept)),
        causes=dict(causes),
        strengths=[abs(k.value) for k in delivered],
        tie_gaps=gaps,
    )


def _percent(numerator, denominator):
    return f"{100.0 * numerator / denominator:5.1f} %" if denominator else "  n/a"


def table(rows):
    lines = ["| Scene | Float kept | Relocated | Share | Share (samples) | Before cap | Untruncated |",
             "|---|---:|---:|---:|---:|---:|---:|"]
    total = collections.Counter()
    for row in rows + [None]:
        if row is None:
            row = dict(total, scene="All scenes")
        else:
            total.update({k: v for k, v in row.items() if isinstance(v, int)})
        lines.append(
            f"| {row['scene']} | {row['float_kept']} | {row['relocated']} "
            f"| {_percent(row['relocated'], row['float_kept'])} "
            f"| {_percent(row['relocated_samples'], row['float_kept'])} "
            f"| {_percent(row['relocated_candidates'], row['float_candidates'])} "
            f"| {_percent(row['relocated_untruncated'], row['untruncated_kept'])} |")
    return "\n".join(lines)


def spread(rows):
    strengths = np.concatenate([row["strengths"] for row in rows])
    gaps = np.concatenate([row["tie_gaps"] for row in rows] + [[]])
    saturated = np.sum(strengths >= params.DOG_MAX / params.DOG_STEPS)
    text = (f"Delivered float abs(D): median {np.median(strengths):.1f}, 95th percentile "
            f"{np.percentile(strengths, 95):.1f}, {saturated} of {strengths.size} at or above "
            f"{params.DOG_MAX / params.DOG_STEPS:.3f} gray levels.")
    if gaps.size:
        text += f" Plateau ties: {gaps.size}, median float gap {np.median(gaps):.3f} gray levels."
    float_levels = np.sum([row["levels"] for row in rows], axis=0)
    exact_levels = np.sum([row["exact_levels"] for row in rows], axis=0)
    text += (f"\nDelivered at DoG levels 1 and 2: float {float_levels[0]} and {float_levels[1]}, "
             f"bit-exact {exact_levels[0]} and {exact_levels[1]}.")
    candidates = sum(row["exact_candidates"] for row in rows)
    kept = sum(row["exact_kept"] for row in rows)
    clamped = np.sum([row["exact_saturated"] for row in rows], axis=0)
    text += (f"\nBit-exact D at the clamp: {clamped[0]} of {candidates} candidates, "
             f"{clamped[1]} of {kept} delivered.")
    return text


def cause_table(rows):
    causes = collections.Counter()
    for row in rows:
        causes.update(row["causes"])
    lost = sum(causes.values())
    lines = ["| Cause | Keypoints | Share of float kept |", "|---|---:|---:|"]
    kept = sum(row["float_kept"] for row in rows)
    for cause, count in causes.most_common():
        lines.append(f"| {cause} | {count} | {_percent(count, kept)} |")
    lines.append(f"| All causes | {lost} | {_percent(lost, kept)} |")
    return "\n".join(lines)


# =============================================================================
# Command line
# =============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(prog="kpa.relocation",
                                     description="Relocation of float keypoints by the bit-exact model.")
    parser.add_argument("--variant", choices=tuple(RESOLUTIONS), action="append")
    parser.add_argument("--scenes", type=int, default=len(SCENES), help="first N scenes of the list")
    parser.add_argument("--contrast-threshold", type=int, default=params.Config.contrast_threshold)
    parser.add_argument("--out", help="directory for report.txt and figures.json")
    args = parser.parse_args(argv)

    config = params.Config(contrast_threshold=args.contrast_threshold)
    report = [f"numpy {np.__version__}, CONTRAST_THRESHOLD {config.contrast_threshold}, "
              f"CARRY_LIMIT {config.carry_limit}\n"]
    figures = {}
    missed = []
    for variant in args.variant or tuple(RESOLUTIONS):
        started = time.time()
        rows = [run_scene(kind, seed, index, variant, config) for kind, seed, index in SCENES[:args.scenes]]
        width, height = RESOLUTIONS[variant]
        kept = sum(row["float_kept"] for row in rows)
        moved = sum(row["relocated"] for row in rows)
        report.append(f"{variant} {width}x{height}, {len(rows)} scenes, {time.time() - started:.0f} s\n")
        report += [table(rows) + "\n", cause_table(rows) + "\n", spread(rows) + "\n"]
        if not kept or moved / kept < TARGET:
            missed.append(f"{variant} {_percent(moved, kept).strip()}")
        figures[variant] = [{k: v for k, v in row.items()
                             if not isinstance(v, list) or k in ("octaves", "levels", "exact_levels",
                                                                 "exact_saturated")}
                            for row in rows]

    if missed:
        report.append(f"relocation below {TARGET:.0%} after the cap: {', '.join(missed)}")
    else:
        report.append(f"relocation at least {TARGET:.0%} after the cap in every variant")
    print("\n".join(report))

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "report.txt"), "w", encoding="ascii") as handle:
            handle.write("\n".join(report) + "\n")
        with open(os.path.join(args.out, "figures.json"), "w", encoding="ascii") as handle:
            json.dump(figures, handle, indent=1)
            handle.write("\n")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
