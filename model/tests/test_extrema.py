# =============================================================================
# test_extrema.py : extremum rules, edge test and candidate labels
# =============================================================================

import fractions

import numpy as np
import pytest

from kpa import extrema, params, pyramid

SIZE = 32
X = 16
Y = 16
NEIGHBOURS = [(level, dy, dx) for level in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)
              if (level, dy, dx) != (0, 0, 0)]
EARLIER = NEIGHBOURS[:13]
LATER = NEIGHBOURS[13:]


def blank_levels():
    return [np.zeros((SIZE, SIZE), dtype=np.int64) for _ in range(4)]


def place_blob(plane, value, ring, x=X, y=Y):
    plane[y - 1:y + 2, x - 1:x + 2] = ring
    plane[y, x] = value


def run(levels, config=None):
    return extrema.octave_candidates(levels, config or params.Config(), 0)


# =============================================================================
# Steps 1 and 2
# =============================================================================

def test_strict_maximum_is_a_candidate():
    levels = blank_levels()
    place_blob(levels[1], 100, 50)
    found = run(levels)
    assert len(found) == 1
    c = found[0]
    assert (c.octave, c.level, c.x, c.y, c.value, c.polarity) == (0, 1, X, Y, 100, 1)
    assert (c.label, c.release) == (Y + 5, Y + 16)


def test_strict_minimum_is_a_candidate():
    levels = blank_levels()
    place_blob(levels[2], -100, -50)
    found = run(levels)
    assert [(c.level, c.value, c.polarity) for c in found] == [(2, -100, 0)]


def test_polarity_follows_the_comparison_not_the_sign():
    levels = [np.full((SIZE, SIZE), -60, dtype=np.int64) for _ in range(4)]
    place_blob(levels[1], -20, -40)
    found = run(levels)
    assert [(c.value, c.polarity) for c in found] == [(-20, 1)]


@pytest.mark.parametrize("level, dy, dx", EARLIER)
def test_tie_with_an_earlier_neighbour_is_rejected(level, dy, dx):
    for sign in (1, -1):
        levels = blank_levels()
        place_blob(levels[1], sign * 100, sign * 50)
        levels[1 + level][Y + dy, X + dx] = sign * 100
        assert [c for c in run(levels) if (c.x, c.y, c.level) == (X, Y, 1)] == []

        levels[1 + level][Y + dy, X + dx] = sign * 99
        assert [(c.x, c.y, c.level) for c in run(levels)] == [(X, Y, 1)]


@pytest.mark.parametrize("level, dy, dx", LATER)
def test_tie_with_a_later_neighbour_is_kept(level, dy, dx):
    for sign in (1, -1):
        levels = blank_levels()
        place_blob(levels[1], sign * 100, sign * 50)
        levels[1 + level][Y + dy, X + dx] = sign * 100
        kept = [(c.x, c.y, c.level, c.polarity) for c in run(levels) if (c.x, c.y, c.level) == (X, Y, 1)]
        assert kept == [(X, Y, 1, int(sign > 0))]

        levels[1 + level][Y + dy, X + dx] = sign * 101
        assert [c for c in run(levels) if (c.x, c.y, c.level) == (X, Y, 1)] == []


def test_plateau_keeps_its_first_sample_only():
    # Two equal samples in any of the 13 directions leave one candidate, the
    # one that comes first in level, row and column order
    for level, dy, dx in LATER:
        for sign in (1, -1):
            levels = blank_levels()
            levels[1][Y, X] = sign * 100
            levels[1 + level][Y + dy, X + dx] = sign * 100
            found = run(levels)
            assert [(c.level, c.x, c.y) for c in found] == [(1, X, Y)], (level, dy, dx)


def test_flat_region_gives_no_candidate():
    levels = [np.full((SIZE, SIZE), 40, dtype=np.int64) for _ in range(4)]
    assert run(levels) == []


def test_contrast_threshold_is_inclusive():
    for value, expected in ((15, 0), (16, 1)):
        levels = blank_levels()
        place_blob(levels[1], value, 5)
        assert len(run(levels)) == expected
    levels = blank_levels()
    place_blob(levels[1], -16, -5)
    assert len(run(levels)) == 1
    assert len(run(levels, params.Config(contrast_threshold=17))) == 0


# =============================================================================
# Step 3
# =============================================================================

def both_levels(value1, value2):
    levels = blank_levels()
    place_blob(levels[1], value1, 0)
    place_blob(levels[2], value2, 0)
    return levels


def test_stronger_level_wins():
    assert [(c.level, c.value) for c in run(both_levels(50, -60))] == [(2, -60)]
    assert [(c.level, c.value) for c in run(both_levels(-70, 60))] == [(1, -70)]


def test_level_one_wins_a_tie():
    assert [(c.level, c.value) for c in run(both_levels(50, -50))] == [(1, 50)]


def test_losing_level_does_not_go_on_when_the_winner_fails_the_edge_test():
    levels = both_levels(50, -60)
    levels[2][Y, X - 1] = -59
    levels[2][Y, X + 1] = -59
    assert run(levels) == []

    levels[2][Y, X - 1] = 0
    levels[2][Y, X + 1] = 0
    assert [c.level for c in run(levels)] == [2]


# =============================================================================
# Step 4
# =============================================================================

def edge_case(dxx_half, dyy_half, diagonal=50):
    levels = blank_levels()
    plane = levels[1]
    plane[Y - 1:Y + 2, X - 1:X + 2] = diagonal
    plane[Y, X] = 100
    plane[Y, X - 1] = 100 + dxx_half[0]
    plane[Y, X + 1] = 100 + dxx_half[1]
    plane[Y - 1, X] = 100 + dyy_half[0]
    plane[Y + 1, X] = 100 + dyy_half[1]
    return levels


def test_edge_ratio_boundary_is_rejected():
    # Dxx = -20 and Dyy = -2 give Tr^2 / Det = 121 / 10 exactly
    assert run(edge_case((-10, -10), (-1, -1))) == []
    assert len(run(edge_case((-10, -9), (-1, -1)))) == 1


def test_ridge_is_rejected_and_blob_accepted():
    assert run(edge_case((-40, -40), (-1, -1))) == []
    assert len(run(edge_case((-40, -40), (-30, -30)))) == 1


def test_zero_determinant_is_rejected():
    # Dxx = Dyy = -20 and Dxy4 = 80 give Det16 = 0
    levels = edge_case((-10, -10), (-10, -10), diagonal=0)
    plane = levels[1]
    plane[Y + 1, X + 1] = 99
    plane[Y - 1, X - 1] = 99
    plane[Y - 1, X + 1] = 59
    plane[Y + 1, X - 1] = 59
    assert run(levels) == []
    plane[Y - 1, X + 1] = 58
    plane[Y + 1, X - 1] = 58
    assert run(levels) == []
    plane[Y + 1, X + 1] = 60
    plane[Y - 1, X - 1] = 60
    plane[Y - 1, X + 1] = 60
    plane[Y + 1, X - 1] = 60
    assert len(run(levels)) == 1


# =============================================================================
# Window and labels
# =============================================================================

def test_tested_window_is_twelve_samples_from_every_edge():
    for x, y, expected in ((11, 16, 0), (12, 16, 1), (SIZE - 13, 16, 1), (SIZE - 12, 16, 0),
                           (16, 11, 0), (16, 12, 1), (16, SIZE - 13, 1), (16, SIZE - 12, 0)):
        levels = blank_levels()
        place_blob(levels[1], 100, 50, x, y)
        assert len(run(levels)) == expected, (x, y)


def test_labels_follow_the_octave_table():
    expected = {0: (5, 16, 34), 1: (14, 36, 72), 2: (32, 76, 144)}
    scale = {0: 1, 1: 2, 2: 4}
    for octave, offsets in expected.items():
        for y in (12, 40):
            assert params.detection_row(octave, y) == scale[octave] * y + offsets[0]
            assert params.release_row(octave, y) == scale[octave] * y + offsets[1]
            assert params.overwrite_row(octave, y) == scale[octave] * y + offsets[2]


# =============================================================================
# Scalar reference on an image
# =============================================================================

def scalar_candidates(dog, octave, threshold):
    height, width = dog[0].shape
    found = []
    for y in range(12, height - 12):
        for x in range(12, width - 12):
            passing = {}
            for level in (1, 2):
                centre = int(dog[level][y, x])
                earlier = [int(dog[level + dl][y + dy, x + dx]) for dl, dy, dx in EARLIER]
                later = [int(dog[level + dl][y + dy, x + dx]) for dl, dy, dx in LATER]
                if abs(centre) < threshold:
                    continue
                if all(centre > v for v in earlier) and all(centre >= v for v in later):
                    passing[level] = 1
                elif all(centre < v for v in earlier) and all(centre <= v for v in later):
                    passing[level] = 0
            if not passing:
                continue
            level = min(passing, key=lambda l: (-abs(int(dog[l][y, x])), l))
            d = dog[level].astype(int)
            dxx = d[y, x + 1] + d[y, x - 1] - 2 * d[y, x]
            dyy = d[y + 1, x] + d[y - 1, x] - 2 * d[y, x]
            dxy = fractions.Fraction(int(d[y + 1, x + 1] - d[y - 1, x + 1] - d[y + 1, x - 1]
                                         + d[y - 1, x - 1]), 4)
            trace = int(dxx + dyy)
            det = int(dxx) * int(dyy) - dxy * dxy
            if det > 0 and fractions.Fraction(trace * trace) / det < fractions.Fraction(121, 10):
                found.append((octave, y, x, level, int(d[y, x]), passing[level]))
    return found


def test_candidates_match_scalar_reference():
    rng = np.random.default_rng(11)
    coarse = rng.integers(0, 256, (32, 40)).astype(np.float64)
    image = np.kron(coarse, np.ones((3, 3)))[:96, :112]
    image = np.clip(image + rng.normal(0, 12, image.shape), 0, 255).astype(np.uint8)
    levels = pyramid.build_pyramid(image)
    found = extrema.find_candidates(levels, params.Config(), camera=2)

    expected = []
    for octave in range(3):
        expected += scalar_candidates(levels.dog[octave], octave, 16)
    assert len(expected) > 20
    assert [(c.octave, c.y, c.x, c.level, c.value, c.polarity) for c in found] == expected
    assert all(c.camera == 2 for c in found)
    assert found == sorted(found, key=lambda c: (c.octave, c.y, c.x, c.level))
    for c in found:
        assert c.label == params.detection_row(c.octave, c.y)
        assert c.release == params.release_row(c.octave, c.y)
        assert c.label <= 96 - 8


def test_random_levels_match_scalar_reference():
    # Random planes give level 2 extrema and both-level positions, which images rarely do
    rng = np.random.default_rng(5)
    levels = [rng.integers(-40, 41, (96, 112)) for _ in range(4)]
    found = extrema.octave_candidates(levels, params.Config(), 1)
    expected = scalar_candidates(levels, 1, 16)
    assert [(c.octave, c.y, c.x, c.level, c.value, c.polarity) for c in found] == expected
    assert {c.level for c in found} == {1, 2}

    both = 0
    for y in range(12, 84):
        for x in range(12, 100):
            strict = 0
            for level in (1, 2):
                centre = levels[level][y, x]
                around = [levels[level + dl][y + dy, x + dx] for dl, dy, dx in NEIGHBOURS]
                if abs(centre) >= 16 and (centre > max(around) or centre < min(around)):
                    strict += 1
            both += strict == 2
    assert both >= 3


def test_coarse_random_levels_with_many_ties_match_scalar_reference():
    rng = np.random.default_rng(9)
    levels = [8 * rng.integers(-4, 5, (64, 72)) for _ in range(4)]
    found = extrema.octave_candidates(levels, params.Config(), 0)
    expected = scalar_candidates(levels, 0, 16)
    assert len(expected) > 20
    assert [(c.octave, c.y, c.x, c.level, c.value, c.polarity) for c in found] == expected

    tied = 0
    for octave, y, x, level, value, polarity in expected:
        around = [levels[level + dl][y + dy, x + dx] for dl, dy, dx in LATER]
        tied += value in around
    assert tied > 10


def test_both_levels_rule_is_exercised_by_scalar_reference():
    # Both levels at one position must occur for the reference comparison to cover step 3
    levels = both_levels(50, -60)
    reference = scalar_candidates(levels, 0, 16)
    assert reference == [(0, Y, X, 2, -60, 0)]
    assert run(levels) == [extrema.Candidate(0, 0, 2, X, Y, -60, 0, Y + 5, Y + 16)]
