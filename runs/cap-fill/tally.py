# =============================================================================
# tally.py : kept keypoints and lost grants per camera frame
# =============================================================================

import argparse
import collections
import concurrent.futures
import os
import re
import sys
import tomllib

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from kpa import compactor, extrema, params, pyramid, render  # noqa: E402

SCENE = re.compile(r"(?P<kind>[a-z-]+)_(?P<width>\d+)x(?P<height>\d+)_s(?P<seed>\d+)_f(?P<frame>\d+)")
VARIANT_OF_WIDTH = {640: "tracking", 1280: "mapping"}
COLUMNS = ("scene", "candidates", "kept", "short", "last_grant_unused", "last_buffered",
           "bucket_drops", "carry_lost", "overflow", "bucket_bound")


def scenes_of(argument):
    if not argument.endswith(".toml"):
        return [argument]
    with open(argument, "rb") as handle:
        scenario = tomllib.load(handle)
    return [SCENE.search(os.path.basename(path)).group(0)
            for camera in scenario["camera"] for path in camera["images"]]


def tally(scene, carry_limit=params.Config.carry_limit):
    match = SCENE.fullmatch(scene)
    if match is None:
        raise ValueError(f"{scene} is not a scene name")
    width, height = int(match["width"]), int(match["height"])
    variant = params.Variant(VARIANT_OF_WIDTH[width], width=width, height=height)
    image = render.render_scene(match["kind"], int(match["seed"]), width, height, int(match["frame"]))
    candidates = extrema.find_candidates(pyramid.build_pyramid(image, variant))
    selection = compactor.select(candidates, variant, params.Config(carry_limit=carry_limit))

    # Grants left unused move on with T, so only the last interval's unused
    # grant and the carry limit's discards are lost to the frame
    stats = selection.per_interval
    last = stats[-1]
    kept = len(selection.kept)
    short = variant.cap - kept
    last_unused = last.grant - last.kept
    bucket_drops = sum(min(s.grant - s.kept, s.buffered - s.kept) for s in stats if s.kept < s.grant)
    # No rule that keeps the bucket cap can keep more than this
    per_bucket = collections.Counter(c.release // params.INTERVAL_ROWS for c in candidates)
    bound = sum(min(variant.bucket_cap, count) for count in per_bucket.values())

    return dict(scene=scene, candidates=len(candidates), kept=kept, short=short,
                last_grant_unused=last_unused, last_buffered=last.buffered, bucket_drops=bucket_drops,
                carry_lost=short - last_unused, overflow=len(selection.overflow), bucket_bound=bound)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Tally kept keypoints and lost grants of rendered scenes.")
    parser.add_argument("scenes", nargs="+", help="scenario TOML files or scene names")
    parser.add_argument("--carry-limit", type=int, default=params.Config.carry_limit)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args(argv)

    scenes = [scene for argument in args.scenes for scene in scenes_of(argument)]
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        rows = list(pool.map(tally, scenes, [args.carry_limit] * len(scenes)))
    print(" ".join(COLUMNS))
    for row in rows:
        print(" ".join(str(row[column]) for column in COLUMNS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
