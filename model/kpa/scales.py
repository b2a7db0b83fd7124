# =============================================================================
# scales.py : kernel widths, level shares and blob scales
# =============================================================================

import argparse
import collections
import glob
import os
import sys

import numpy as np

from . import compactor, extrema, float_model, frame, kernels, params, pyramid

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
IMAGE_FOLDERS = ("tests/cases/scenes", "tests/cases/vectors")
VARIANT_BY_WIDTH = {640: "tracking", 1280: "mapping"}


# =============================================================================
# Kernels
# =============================================================================

def kernel_table():
    exact = [kernels.discrete_sigma(c) for c in params.KERNELS]
    real = [kernels.discrete_sigma(taps[taps.size // 2:]) for taps in float_model.kernels()]
    lines = ["| Scale | Sigma | Taps | Coefficients | Discrete sigma | Float sigma | Ratio to scale below |",
             "|---:|---:|---:|---|---:|---:|---:|"]
    for n, coefficients in enumerate(params.KERNELS):
        ratio = f"{exact[n] / exact[n - 1]:.3f}" if n else ""
        lines.append(f"| {n} | {params.scale_sigma(n):.3f} | {params.KERNEL_TAPS[n]} "
                     f"| {', '.join(str(c) for c in coefficients)} | {exact[n]:.3f} "
                     f"| {real[n]:.3f} | {ratio} |")
    lines.append("")
    lines.append(f"Octave base (scale 3 decimated): {exact[3] / 2:.3f} bit-exact, "
                 f"{real[3] / 2:.3f} float, {params.scale_sigma(0):.3f} intended.")
    return "\n".join(lines)


# =============================================================================
# DoG gains
# =============================================================================

def peak_gains(responses):
    # 2-D response on the diagonal, where both passes see the same frequency
    return [float(np.max(np.abs(responses[l + 1] ** 2 - responses[l] ** 2)))
            for l in range(params.DOG_LEVELS)]


def gain_table():
    omega = np.linspace(0.0, np.pi, 2001)
    exact = [kernels.response(np.asarray(c) / params.KERNEL_SUM, omega) for c in params.KERNELS]
    ideal = [np.exp(-0.5 * (params.scale_sigma(n) * omega) ** 2) for n in range(len(params.KERNELS))]
    lines = ["| DoG level | Peak gain, bit-exact | Peak gain, Gaussian |", "|---:|---:|---:|"]
    for level, (gain, reference) in enumerate(zip(peak_gains(exact), peak_gains(ideal))):
        lines.append(f"| {level} | {gain:.3f} | {reference:.3f} |")
    return "\n".join(lines)


# =============================================================================
# Committed images
# =============================================================================

def committed_images(root=REPOSITORY):
    paths = []
    for folder in IMAGE_FOLDERS:
        paths += sorted(glob.glob(os.path.join(root, folder, "*.pgm")))
    return paths


def count_levels(paths, config):
    found = collections.Counter()
    kept = collections.Counter()
    for path in paths:
        image = frame.read_pgm(path)
        variant = params.variant_for(VARIANT_BY_WIDTH[image.shape[1]], image.shape)
        levels = pyramid.build_pyramid(image, variant)
        candidates = extrema.find_candidates(levels, config)
        selection = compactor.select(candidates, variant, config)
        found.update((c.octave, c.level) for c in candidates)
        kept.update((k.octave, k.level) for k in selection.kept)
    return found, kept


def _share(count, total):
    return f"{count} ({100.0 * count / total:.1f} %)" if total else "0"


def level_table(found, kept):
    lines = ["| Octave | Level | Candidates | Delivered |", "|---:|---:|---:|---:|"]
    total_found = sum(found.values())
    total_kept = sum(kept.values())
    for octave in range(params.OCTAVES):
        for level in (1, 2):
            key = (octave, level)
            lines.append(f"| {octave} | {level} | {_share(found[key], total_found)} "
                         f"| {_share(kept[key], total_kept)} |")
    for level in (1, 2):
        lines.append(f"| all | {level} | {_share(sum(v for k, v in found.items() if k[1] == level), total_found)} "
                     f"| {_share(sum(v for k, v in kept.items() if k[1] == level), total_kept)} |")
    lines.append(f"| all | all | {total_found} | {total_kept} |")
    return "\n".join(lines)


# =============================================================================
# Isolated blobs
# =============================================================================

BLOB_SIGMAS = tuple(round(0.8 * 2.0 ** (k / 6.0), 3) for k in range(22))
BLOB_SPACING = 128
BLOB_AMPLITUDE = 60.0
BLOB_BACKGROUND = 128.0
BLOB_OFFSETS = ((0.0, 0.0), (0.5, 0.0), (0.25, 0.75), (0.5, 0.5))


def blob_centres(variant):
    # Both polarities at each subpixel offset, 128 pixels apart so that no
    # blob reaches the pyramid support of another at octave 2
    width, height = variant.width, variant.height
    xs = range(96, width - 64, BLOB_SPACING)
    ys = range(88, height - 64, BLOB_SPACING)
    slots = [(x, y) for y in ys for x in xs]
    centres = []
    for index, (x, y) in enumerate(slots):
        dx, dy = BLOB_OFFSETS[index // 2 % len(BLOB_OFFSETS)]
        centres.append((x + dx, y + dy, 1 if index % 2 == 0 else -1))
    return centres


def blob_image(variant, sigma):
    y, x = np.mgrid[0:variant.height, 0:variant.width].astype(np.float64)
    image = np.full(x.shape, BLOB_BACKGROUND)
    for cx, cy, sign in blob_centres(variant):
        image += sign * BLOB_AMPLITUDE * np.exp(-((x - cx) ** 2 + (y - cy) ** 2) / (2.0 * sigma * sigma))
    return np.clip(np.floor(image + 0.5), 0, 254).astype(np.uint8)


def strongest_near(found, cx, cy, sigma):
    """Octave and level of the strongest candidate within reach of a blob centre."""
    reach = max(1.5, 0.5 * sigma)
    near = [c for c in found
            if np.hypot(c.x * 2 ** c.octave - cx, c.y * 2 ** c.octave - cy) <= reach]
    if not near:
        return None
    best = max(near, key=lambda c: abs(c.value))
    return best.octave, best.level


def blob_levels(variant_name="tracking", sigmas=BLOB_SIGMAS):
    """Detected octave and level per blob for the bit-exact, float and untruncated float pyramids."""
    variant = params.Variant(variant_name)
    config = params.Config()
    threshold = config.contrast_threshold / params.DOG_STEPS
    rows = []
    for sigma in sigmas:
        image = blob_image(variant, sigma)
        exact = extrema.find_candidates(pyramid.build_pyramid(image, variant), config)
        ideal = float_model.candidates(image, threshold=threshold, untruncated=True)
        truncated = float_model.candidates(image, threshold=threshold)
        centres = blob_centres(variant)
        rows.append(dict(
            sigma=sigma,
            exact=[strongest_near(exact, cx, cy, sigma) for cx, cy, _ in centres],
            ideal=[strongest_near(ideal, cx, cy, sigma) for cx, cy, _ in centres],
            truncated=[strongest_near(truncated, cx, cy, sigma) for cx, cy, _ in centres],
        ))
    return rows


def _modal(found):
    counts = collections.Counter(found)
    place, count = counts.most_common(1)[0]
    text = "none" if place is None else f"{place[0]}, {place[1]}"
    return text if count == len(found) else f"{text} ({count} of {len(found)})"


def blob_table(rows):
    lines = ["| Blob sigma | Untruncated float | Float | Bit-exact | Bit-exact equal to untruncated |",
             "|---:|---|---|---|---:|"]
    agree = total = 0
    for row in rows:
        same = sum(a == b for a, b in zip(row["exact"], row["ideal"]))
        agree += same
        total += len(row["exact"])
        lines.append(f"| {row['sigma']:.2f} | {_modal(row['ideal'])} | {_modal(row['truncated'])} "
                     f"| {_modal(row['exact'])} | {same} of {len(row['exact'])} |")
    lines.append(f"| all | | | | {agree} of {total} ({100.0 * agree / total:.1f} %) |")
    return "\n".join(lines)


def blob_summary(rows):
    places = collections.Counter()
    for row in rows:
        for model in ("ideal", "truncated", "exact"):
            for place in row[model]:
                if place is not None:
                    places[(model, place[1])] += 1
    return ("Blobs detected at levels 1 and 2: "
            + ", ".join(f"{name} {places[(model, 1)]} and {places[(model, 2)]}"
                        for model, name in (("ideal", "untruncated float"), ("truncated", "float"),
                                            ("exact", "bit-exact"))) + ".")


# =============================================================================
# Command line
# =============================================================================

def main(argv=None):
    parser = argparse.ArgumentParser(prog="kpa.scales",
                                     description="Kernel widths and keypoints per octave and level.")
    parser.add_argument("--root", default=REPOSITORY, help="repository holding the committed images")
    parser.add_argument("--out", help="file for the report")
    args = parser.parse_args(argv)

    config = params.Config()
    paths = committed_images(args.root)
    if not paths:
        print(f"kpa.scales: no images under {args.root}", file=sys.stderr)
        return 1
    found, kept = count_levels(paths, config)
    blobs = blob_levels()
    report = [f"kpa.scales, numpy {np.__version__}, CONTRAST_THRESHOLD {config.contrast_threshold}, "
              f"CARRY_LIMIT {config.carry_limit}", "",
              kernel_table(), "",
              gain_table(), "",
              f"{len(paths)} committed images: "
              + ", ".join(os.path.relpath(p, args.root) for p in paths), "",
              level_table(found, kept), "",
              f"Isolated blobs, tracking frame, {len(blob_centres(params.Variant('tracking')))} per sigma "
              f"(amplitude {BLOB_AMPLITUDE:g} on {BLOB_BACKGROUND:g}), octave and level of the strongest "
              f"candidate within max(1.5, sigma / 2) camera pixels, before the cap:", "",
              blob_table(blobs), "",
              blob_summary(blobs)]
    print("\n".join(report))
    if args.out:
        with open(args.out, "w", encoding="ascii") as handle:
            handle.write("\n".join(report) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
