# =============================================================================
# test_float_model.py : floating-point model and relocation checks
# =============================================================================

import os

import numpy as np
import pytest

from kpa import float_model, frame, pyramid, relocation
from kpa.extrema import Candidate

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCENES = os.path.join(REPOSITORY, "tests", "cases", "scenes")


def blob(sigma, height=160, width=224, centre=(112, 80)):
    rows, cols = np.mgrid[0:height, 0:width]
    return 60.0 + 150.0 * np.exp(-((cols - centre[0]) ** 2 + (rows - centre[1]) ** 2) / (2 * sigma * sigma))


# =============================================================================
# Kernels
# =============================================================================

def test_sigmas_and_supports():
    assert np.allclose(float_model.SIGMAS, (0.8, 1.008, 1.270, 1.600, 2.016), atol=5e-4)
    assert float_model.half_widths() == (2, 2, 3, 3, 4)
    assert float_model.half_widths(untruncated=True) == (4, 5, 6, 7, 9)


@pytest.mark.parametrize("untruncated", [False, True])
def test_kernels_sum_to_one(untruncated):
    for taps, half in zip(float_model.kernels(untruncated), float_model.half_widths(untruncated)):
        assert taps.size == 2 * half + 1
        assert abs(taps.sum() - 1.0) < 1e-12
        assert np.allclose(taps, taps[::-1])


def test_flat_image_stays_flat():
    scales = float_model.pyramid(np.full((64, 96), 77.0))
    for octave in scales:
        for scale in octave:
            assert np.allclose(scale, 77.0)


# =============================================================================
# Extrema
# =============================================================================

@pytest.mark.parametrize("sigma, octave, level", [(1.2, 0, 1), (1.6, 1, 1), (3.0, 2, 1), (4.5, 2, 2)])
def test_blob_gives_one_extremum_at_its_centre(sigma, octave, level):
    for untruncated in (False, True):
        found = float_model.candidates(blob(sigma), untruncated=untruncated)
        strongest = max(found, key=lambda c: abs(c.value))
        assert (strongest.octave, strongest.level, strongest.polarity) == (octave, level, 0)
        assert strongest.value < -float_model.CONTRAST_THRESHOLD
        for candidate in found:
            assert (candidate.x << candidate.octave, candidate.y << candidate.octave) == (112, 80)
        assert len({c.octave for c in found}) == len(found)


def test_dark_blob_is_a_maximum():
    found = float_model.candidates(270.0 - blob(1.2))
    assert [c.polarity for c in found if c.octave == 0] == [1]


def test_float_dog_tracks_bit_exact_dog():
    image = frame.read_pgm(os.path.join(SCENES, "room_640x104_s2_f000.pgm"))
    exact = pyramid.build_pyramid(image)
    dog = float_model.difference_of_gaussians(float_model.pyramid(image)[0])
    error = np.asarray(exact.dog[0], dtype=np.float64) / 8.0 - dog
    assert np.abs(error).max() < 0.5
    assert np.abs(error).mean() < 0.06


def dog_with_peak(value=-5.0, height=40, width=40):
    dog = np.zeros((4, height, width))
    dog[1, 19:22, 19:22] = 0.6 * value
    dog[1, 20, 20] = value
    return dog


def test_isolated_peak_is_found():
    found = float_model.detect(dog_with_peak(), octave=1)
    assert [(c.octave, c.level, c.x, c.y, c.polarity) for c in found] == [(1, 1, 20, 20, 0)]


@pytest.mark.parametrize("value", [-5.0, 5.0])
def test_plateau_is_not_an_extremum(value):
    dog = dog_with_peak(value)
    assert len(float_model.detect(dog, octave=0)) == 1
    dog[1, 20, 21] = dog[1, 20, 20]
    assert float_model.detect(dog, octave=0) == []


def test_contrast_threshold_is_inclusive():
    threshold = float_model.CONTRAST_THRESHOLD
    assert len(float_model.detect(dog_with_peak(-threshold), octave=0)) == 1
    assert float_model.detect(dog_with_peak(-threshold + 1e-6), octave=0) == []


def test_larger_level_wins_and_level_1_on_a_tie():
    dog = dog_with_peak(-5.0)
    dog[2, 20, 20] = 6.0
    assert [(c.level, c.polarity) for c in float_model.detect(dog, octave=0)] == [(2, 1)]
    dog[2, 20, 20] = 5.0
    assert [(c.level, c.polarity) for c in float_model.detect(dog, octave=0)] == [(1, 0)]


def test_ridge_fails_edge_test():
    dog = np.zeros((4, 40, 40))
    columns = np.arange(15, 26)
    dog[1, 20, columns] = -5.0 - 0.01 * (5 - np.abs(columns - 20))
    dog[1, 19, columns] = -1.0
    dog[1, 21, columns] = -1.0
    assert float_model.detect(dog, octave=0) == []


def test_untruncated_mode_differs():
    image = blob(2.0)
    narrow = float_model.pyramid(image)[0][4]
    wide = float_model.pyramid(image, untruncated=True)[0][4]
    assert np.abs(narrow - wide).max() > 0.1


def test_float_selection_keeps_cap():
    image = frame.read_pgm(os.path.join(SCENES, "dense_640x400_s1_f000.pgm"))
    found = float_model.candidates(image)
    selection = float_model.select(found, "tracking", image.shape)
    last = selection.per_interval[-1]
    assert 384 - last.grant <= len(selection.kept) <= 384
    assert all(stats.kept == stats.grant for stats in selection.per_interval[2:-1])
    assert all(isinstance(k.value, float) for k in selection.kept)


# =============================================================================
# Relocation
# =============================================================================

def keypoint(octave, x, y):
    return Candidate(0, octave, 1, x, y, 5.0, 1, 0, 0)


def test_relocation_distance_in_camera_pixels():
    reference = [keypoint(0, 40, 40), keypoint(0, 60, 60), keypoint(1, 30, 30), keypoint(2, 20, 20)]
    found = [keypoint(0, 41, 40), keypoint(0, 61, 61), keypoint(1, 31, 30), keypoint(2, 20, 20)]
    assert relocation.relocated(reference, found) == [True, False, False, True]
    assert relocation.relocated(reference, found, camera_pixels=False) == [True, False, True, True]


def test_relocation_needs_same_octave():
    assert relocation.relocated([keypoint(1, 30, 30)], [keypoint(0, 60, 60)]) == [False]
