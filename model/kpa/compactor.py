# =============================================================================
# compactor.py : token selection of keypoints per interval
# =============================================================================

import collections
import dataclasses
import typing

from . import params


class Keypoint(typing.NamedTuple):
    index: int
    camera: int
    octave: int
    level: int
    x: int
    y: int
    value: int
    polarity: int
    label: int
    release: int
    strength: object

    @property
    def interval(self):
        return self.label // params.INTERVAL_ROWS

    @property
    def bucket(self):
        return self.release // params.INTERVAL_ROWS


class IntervalStats(typing.NamedTuple):
    camera: int
    interval: int
    tokens: int
    grant: int
    buffered: int
    overflow: int
    kept: int
    dropped: int
    tokens_after: int


@dataclasses.dataclass
class Selection:
    kept: list
    dropped: list
    overflow: list
    per_interval: list
    candidate_counts: dict

    def candidate_count(self, camera):
        return self.candidate_counts.get(camera, 0)

    def dropped_count(self, camera):
        return sum(1 for c in self.dropped if c.camera == camera)

    def overflow_count(self, camera):
        return sum(1 for c in self.overflow if c.camera == camera)

    def kept_for(self, camera):
        return [k for k in self.kept if k.camera == camera]


# =============================================================================
# Selection
# =============================================================================

def _strength_function(candidates, strength):
    if strength is None:
        return lambda position: abs(candidates[position].value)
    if callable(strength):
        return lambda position: strength(candidates[position])
    values = list(strength)
    if len(values) != len(candidates):
        raise ValueError("strength needs one entry per candidate")
    return lambda position: values[position]


def token_intervals(variant):
    """Intervals that add CAP tokens, from the first that holds octave 0 row
    BORDER to the one before the last."""
    first = params.detection_row(0, params.BORDER) // params.INTERVAL_ROWS
    return range(first, variant.intervals - 1)


def _select_camera(camera, positions, candidates, strength_of, variant, config, result):
    capacity = variant.buffer_capacity

    # Buffer per interval and octave, filled in raster order
    by_interval = collections.defaultdict(lambda: [[] for _ in range(params.OCTAVES)])
    for position in positions:
        candidate = candidates[position]
        interval = candidate.label // params.INTERVAL_ROWS
        if not 0 <= interval < variant.intervals:
            raise ValueError(f"candidate {candidate} lies outside the frame's intervals")
        by_interval[interval][candidate.octave].append(position)

    def strength_order(position):
        c = candidates[position]
        return (-strength_of(position), c.octave, c.y, c.x, c.level)

    # The last interval holds detection row H - 8 only, so it adds no tokens
    # and spends what the others left. A keypoint costs one token per token
    # interval, so the frame adds exactly CAP keypoints' worth.
    adding = token_intervals(variant)
    cost = len(adding)
    tokens = 0
    token_limit = config.carry_limit * cost
    bucket_fill = collections.Counter()
    index = 0
    for interval in range(variant.intervals):
        if interval in adding:
            tokens = min(tokens + variant.cap, token_limit)
        grant = tokens // cost
        tokens_before = tokens

        buffered = []
        overflow = []
        for octave, members in enumerate(by_interval[interval]):
            members.sort(key=lambda p: (candidates[p].y, candidates[p].x, candidates[p].level))
            buffered += members[:capacity[octave]]
            overflow += members[capacity[octave]:]

        kept_here = 0
        dropped_here = len(overflow)
        for position in sorted(buffered, key=strength_order):
            candidate = candidates[position]
            bucket = candidate.release // params.INTERVAL_ROWS
            if kept_here < grant and bucket_fill[bucket] < variant.bucket_cap:
                result.kept.append(Keypoint(index, *candidate, strength_of(position)))
                index += 1
                kept_here += 1
                bucket_fill[bucket] += 1
                tokens -= cost
            else:
                result.dropped.append(candidate)
                dropped_here += 1

        result.overflow += [candidates[p] for p in overflow]
        result.dropped += [candidates[p] for p in overflow]
        result.per_interval.append(IntervalStats(camera, interval, tokens_before, grant, len(buffered),
                                                 len(overflow), kept_here, dropped_here, tokens))


def select(candidates, variant, config=None, strength=None, cameras=()):
    config = params.Config() if config is None else config
    variant = params.Variant(variant) if not isinstance(variant, params.Variant) else variant
    candidates = list(candidates)
    strength_of = _strength_function(candidates, strength)

    by_camera = collections.defaultdict(list)
    for camera in cameras:
        by_camera[camera] = []
    for position, candidate in enumerate(candidates):
        by_camera[candidate.camera].append(position)

    result = Selection([], [], [], [], {camera: len(p) for camera, p in by_camera.items()})
    for camera in sorted(by_camera):
        _select_camera(camera, by_camera[camera], candidates, strength_of, variant, config, result)
    return result
