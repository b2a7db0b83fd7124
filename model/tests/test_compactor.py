# =============================================================================
# test_compactor.py : tokens, bucket cap, strength order and overflow
# =============================================================================

import collections
import os

import numpy as np
import pytest

from kpa import compactor, extrema, frame, params, pyramid, vectors
from kpa.extrema import Candidate

VECTORS = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))),
                       "tests", "cases", "vectors")


def candidate(octave, x, y, value, level=1, camera=0):
    return Candidate(camera, octave, level, x, y, value, int(value > 0),
                     params.detection_row(octave, y), params.release_row(octave, y))


def dense_candidates(variant, step=16, rows=None):
    width, height = variant.octave_sizes[0]
    found = []
    for y in rows if rows is not None else range(12, height - 12):
        for x in range(12, width - 12, step):
            found.append(candidate(0, x, y, 16 + (x * 7 + y * 13) % 200))
    return found


# =============================================================================
# Tokens
# =============================================================================

def check_dense_frame(variant, config):
    selection = compactor.select(dense_candidates(variant), variant, config)
    adding = compactor.token_intervals(variant)
    cost = len(adding)
    added = 0
    previous = 0
    for stats in selection.per_interval:
        step = variant.cap if stats.interval in adding else 0
        added += step
        assert stats.tokens == min(previous + step, config.carry_limit * cost)
        assert stats.grant == stats.tokens // cost
        assert stats.tokens_after == stats.tokens - stats.kept * cost
        assert 0 <= stats.tokens_after
        previous = stats.tokens_after

    # Without discards the last token interval is granted the rest of the cap
    last = selection.per_interval[adding[-1]]
    kept_before = sum(s.kept for s in selection.per_interval[:last.interval])
    assert last.grant == variant.cap - kept_before
    assert len(selection.per_interval) == variant.height // 8
    assert added == variant.cap * cost
    assert len(selection.kept) == variant.cap


@pytest.mark.parametrize("name", ["tracking", "mapping"])
def test_tokens_add_up_to_exactly_the_cap(name):
    check_dense_frame(params.Variant(name), params.Config())


@pytest.mark.parametrize("name, height, count", [("tracking", 400, 47), ("mapping", 800, 97),
                                                 ("tracking", 104, 10), ("mapping", 104, 10)])
def test_token_intervals_are_those_with_full_rows(name, height, count):
    variant = params.Variant(name, height=height)
    adding = compactor.token_intervals(variant)
    assert (adding.start, adding.stop, len(adding)) == (2, variant.intervals - 1, count)

    # Interval 2 holds the first octave 0 row, and the last one only row H - 8
    first = params.detection_row(0, params.BORDER)
    last = params.detection_row(0, height - params.BORDER - 1)
    assert first // 8 == adding[0]
    assert last == height - 8 and last // 8 == adding[-1] + 1


@pytest.mark.parametrize("name", ["tracking", "mapping"])
def test_a_sparse_last_row_still_fills_the_cap(name):
    # Row H - 8 holds two candidates, as on rendered dense scenes
    variant = params.Variant(name)
    rows = list(range(12, variant.height - 13)) + [variant.height - 13]
    found = [c for c in dense_candidates(variant, rows=rows)
             if c.y < variant.height - 13 or c.x < 44]
    assert sum(1 for c in found if c.interval == variant.intervals - 1) == 2
    selection = compactor.select(found, variant)
    assert len(selection.kept) == variant.cap
    assert selection.per_interval[-1].kept == 0
    assert selection.per_interval[-1].tokens == 0


def test_last_interval_spends_the_carried_grant_up_to_the_bucket_cap():
    variant = params.Variant("tracking")
    last = variant.intervals - 1

    # Octave 0 rows 384 to 386 (interval 48) and 387 (interval 49) release in bucket 50
    before = [candidate(0, 12 + 2 * i, 384 + i % 3, 200) for i in range(variant.bucket_cap - 4)]
    at_last = [candidate(0, 12 + 2 * i, 387, 100) for i in range(6)]
    selection = compactor.select(before + at_last, variant, params.Config(carry_limit=255))
    assert {c.bucket for c in before + at_last} == {50}
    assert [s.kept for s in selection.per_interval[last - 1:]] == [variant.bucket_cap - 4, 4]
    assert len(selection.kept) == variant.bucket_cap


def test_last_interval_gets_nothing_after_the_carry_limit_binds():
    # Every token interval of a short frame is held at the limit and uses it
    variant = params.Variant("tracking", height=104)
    selection = compactor.select(dense_candidates(variant, rows=range(12, 92)), variant,
                                 params.Config(carry_limit=12))
    assert [(s.grant, s.kept) for s in selection.per_interval[-3:]] == [(12, 12), (12, 12), (0, 0)]
    assert selection.per_interval[-1].buffered > 0
    assert len(selection.kept) == 118


def test_carry_limit_of_32_loses_no_tokens_at_the_frame_start():
    variant = params.Variant("mapping")
    selection = compactor.select(dense_candidates(variant), variant, params.Config(carry_limit=32))
    assert selection.per_interval[2].grant == variant.cap // 97
    assert len(selection.kept) == variant.cap


@pytest.mark.parametrize("name", ["tracking", "mapping"])
def test_carry_never_lets_a_frame_exceed_its_cap(name):
    variant = params.Variant(name)
    lower_half = range(variant.height // 2, variant.height - 12)
    selection = compactor.select(dense_candidates(variant, step=4, rows=lower_half), variant)
    assert len(selection.kept) <= variant.cap
    first = next(s for s in selection.per_interval if s.buffered)
    assert first.grant == params.Config().carry_limit
    assert first.kept <= 2 * variant.bucket_cap
    per_bucket = collections.Counter(k.bucket for k in selection.kept)
    assert max(per_bucket.values()) == variant.bucket_cap


def test_carry_limit_bounds_the_tokens():
    variant = params.Variant("tracking")
    selection = compactor.select([], variant, params.Config(carry_limit=5), cameras=(0,))
    assert max(s.tokens for s in selection.per_interval) == 5 * 47
    assert selection.per_interval[-1].grant == 5


# =============================================================================
# Bucket cap
# =============================================================================

@pytest.mark.parametrize("name", ["tracking", "mapping"])
def test_bucket_cap_limits_one_release_bucket(name):
    variant = params.Variant(name)

    # Interval 10 holds octave 0 rows 75 to 82, rows 75 to 79 release in bucket 11
    one_bucket = [candidate(0, 12 + 2 * i, 75 + i % 5, 100 + i) for i in range(40)]
    selection = compactor.select(one_bucket, variant)
    assert selection.per_interval[10].grant == params.Config().carry_limit
    assert len(selection.kept) == variant.bucket_cap
    assert {k.bucket for k in selection.kept} == {11}
    assert sorted(k.value for k in selection.kept) == list(range(140 - variant.bucket_cap, 140))

    two_buckets = one_bucket + [candidate(0, 12 + 2 * i, 80 + i % 3, 300 + i) for i in range(40)]
    selection = compactor.select(two_buckets, variant)
    assert len(selection.kept) == min(params.Config().carry_limit, 2 * variant.bucket_cap)


def test_bucket_count_spans_intervals():
    variant = params.Variant("tracking")

    # Octave 0 row 79 (interval 10) and octave 1 row 27 (interval 8) both release in bucket 11
    early = [candidate(1, 20 + 2 * i, 27, 200) for i in range(10)]
    late = [candidate(0, 20 + 2 * i, 79, 250) for i in range(10)]
    assert {c.bucket for c in early + late} == {11}
    selection = compactor.select(early + late, variant)
    assert [k.octave for k in selection.kept] == [1] * 10 + [0] * 2


# =============================================================================
# Strength order
# =============================================================================

def test_ties_break_by_octave_then_raster_then_level():
    variant = params.Variant("tracking")
    tied = [
        candidate(1, 30, 33, -90),
        candidate(0, 40, 76, 90),
        candidate(0, 20, 77, -90),
        candidate(0, 30, 76, 90, level=2),
        candidate(0, 30, 76, -90),
        candidate(0, 50, 75, 80),
    ]
    assert len({c.interval for c in tied}) == 1
    selection = compactor.select(tied, variant, params.Config(carry_limit=4))
    assert selection.per_interval[10].grant == 4
    kept = [(k.octave, k.x, k.y, k.level) for k in selection.kept]
    assert kept == [(0, 30, 76, 1), (0, 30, 76, 2), (0, 40, 76, 1), (0, 20, 77, 1)]
    assert [k.index for k in selection.kept] == [0, 1, 2, 3]
    assert {(c.octave, c.x) for c in selection.dropped} == {(1, 30), (0, 50)}


def test_float_strengths_override_the_order():
    variant = params.Variant("tracking")
    pair = [candidate(0, 20, 76, 100), candidate(0, 40, 76, 20)]
    selection = compactor.select(pair, variant, params.Config(carry_limit=1), strength=[0.5, 2.5])
    assert [k.x for k in selection.kept] == [40]
    selection = compactor.select(pair, variant, params.Config(carry_limit=1),
                                 strength=lambda c: -c.x)
    assert [k.x for k in selection.kept] == [20]


def test_index_follows_intervals_then_strength():
    variant = params.Variant("tracking")
    found = [candidate(0, 20, 76, 30), candidate(0, 40, 90, 200), candidate(0, 60, 76, 40)]
    selection = compactor.select(found, variant)
    assert [(k.index, k.x) for k in selection.kept] == [(0, 60), (1, 20), (2, 40)]


# =============================================================================
# Overflow
# =============================================================================

@pytest.mark.parametrize("name", ["tracking", "mapping"])
def test_overflow_drops_the_last_candidates_in_raster_order(name):
    variant = params.Variant(name)
    capacity = variant.buffer_capacity

    # Strength rises along the raster, so overflow drops the strongest of octave 0
    count = capacity[0] + 9
    octave0 = [candidate(0, 12 + (i % 100) * 2, 75 + i // 100, 16 + i * 239 // count)
               for i in range(count)]
    octave1 = [candidate(1, 12 + 2 * i, 33, 20) for i in range(capacity[1] + 2)]
    octave2 = [candidate(2, 12 + 2 * i, 12, 20) for i in range(capacity[2])]
    assert len({c.interval for c in octave0 + octave1}) == 1

    selection = compactor.select(octave2 + octave1 + octave0, variant)
    raster = sorted(octave0, key=lambda c: (c.y, c.x))
    expected = raster[capacity[0]:] + octave1[capacity[1]:]
    assert sorted(selection.overflow) == sorted(expected)
    assert set(selection.overflow) <= set(selection.dropped)
    stats = selection.per_interval[10]
    assert (stats.buffered, stats.overflow) == (sum(capacity), 11)
    kept = {(k.octave, k.x, k.y) for k in selection.kept}
    assert not kept & {(c.octave, c.x, c.y) for c in expected}
    assert len(selection.kept) + len(selection.dropped) == len(octave0 + octave1 + octave2)


# =============================================================================
# Cameras and committed vectors
# =============================================================================

def test_cameras_have_their_own_state():
    variant = params.Variant("tracking")
    found = [candidate(0, 20 + 2 * i, 76, 50 + i, camera=camera) for camera in (0, 2) for i in range(30)]
    selection = compactor.select(found, variant, params.Config(carry_limit=8))
    for camera in (0, 2):
        kept = selection.kept_for(camera)
        assert [k.index for k in kept] == list(range(8))
        assert selection.candidate_count(camera) == 30
        assert selection.dropped_count(camera) == 22


def test_committed_candidate_and_kept_vectors_are_current(tmp_path):
    checked = 0
    for name, variant_name, _, _, _, _, kinds in vectors.VECTOR_SET:
        image = frame.read_pgm(os.path.join(VECTORS, f"{name}.pgm"))
        variant = params.variant_for(variant_name, image.shape)
        candidates = extrema.find_candidates(pyramid.build_pyramid(image, variant))
        selection = compactor.select(candidates, variant)
        paths = vectors.write_candidates(candidates, str(tmp_path), name)
        paths += vectors.write_kept(selection, str(tmp_path), name)
        for path in paths:
            with open(path) as fresh, open(os.path.join(VECTORS, os.path.basename(path))) as committed:
                assert fresh.read() == committed.read(), path
            checked += 1
    assert checked == 9


def test_dense_scene_keeps_exactly_its_cap():
    scene = os.path.join(os.path.dirname(VECTORS), "scenes", "dense_640x400_s1_f000.pgm")
    variant = params.Variant("tracking")
    levels = pyramid.build_pyramid(frame.read_pgm(scene), variant)
    selection = compactor.select(extrema.find_candidates(levels), variant)
    assert len(selection.kept) == variant.cap
    assert selection.per_interval[-1].buffered > 0


def test_full_size_frame_keeps_all_three_octaves():
    image = frame.read_pgm(os.path.join(VECTORS, "tracking_640x400.pgm"))
    variant = params.Variant("tracking")
    selection = compactor.select(extrema.find_candidates(pyramid.build_pyramid(image, variant)), variant)
    assert len(selection.kept) <= variant.cap
    octaves = {c.octave for c in selection.kept} | {c.octave for c in selection.dropped}
    assert octaves == {0, 1, 2}
    assert np.all(np.diff([k.interval for k in selection.kept]) >= 0)
