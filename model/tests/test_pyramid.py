# =============================================================================
# test_pyramid.py : pyramid arithmetic, limits and border checks
# =============================================================================

import os
import time

import numpy as np

from kpa import frame, kernels, params, pyramid, vectors

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
VECTORS = os.path.join(REPOSITORY, "tests", "cases", "vectors")

# Kernel table of the specification, centre tap first
SPECIFIED_KERNELS = (
    (512, 224, 32),
    (410, 232, 75),
    (326, 219, 112, 18),
    (260, 191, 132, 59),
    (208, 158, 138, 82, 30),
)


# =============================================================================
# Scalar reference
# =============================================================================

def scalar_scales(octave_input):
    height = len(octave_input)
    width = len(octave_input[0])
    result = []
    for coefficients in SPECIFIED_KERNELS:
        radius = len(coefficients) - 1
        vertical = [[0] * width for _ in range(height)]
        for row in range(height):
            for col in range(width):
                total = 0
                for k in range(-radius, radius + 1):
                    total += coefficients[abs(k)] * octave_input[min(max(row + k, 0), height - 1)][col]
                vertical[row][col] = (total + 8) // 16
        scale = [[0] * width for _ in range(height)]
        for row in range(height):
            for col in range(width):
                total = 0
                for k in range(-radius, radius + 1):
                    total += coefficients[abs(k)] * vertical[row][min(max(col + k, 0), width - 1)]
                scale[row][col] = (total + 512) // 1024
        result.append(scale)
    return result


def scalar_pyramid(image):
    current = [[2 * int(p) for p in row] for row in image]
    octaves = []
    for _ in range(3):
        scales = scalar_scales(current)
        dog = [[[max(-256, min(255, (scales[l + 1][r][c] - scales[l][r][c] + 8) // 16))
                 for c in range(len(current[0]))] for r in range(len(current))] for l in range(4)]
        band = [[min((s + 32) // 64, 511) for s in row] for row in scales[2]]
        octaves.append((current, scales, dog, band))
        current = [[min((s + 32) // 64, 511) for s in row[::2]] for row in scales[3][::2]]
    return octaves


# =============================================================================
# Kernels
# =============================================================================

def test_kernel_table_matches_specification():
    assert params.KERNELS == SPECIFIED_KERNELS
    assert params.KERNEL_TAPS == tuple(2 * len(c) - 1 for c in SPECIFIED_KERNELS)


def test_kernels_sum_to_1024_and_fit_the_coefficient_field():
    for coefficients in params.KERNELS:
        assert coefficients[0] + 2 * sum(coefficients[1:]) == 1024
        assert all(a > b > 0 for a, b in zip(coefficients, coefficients[1:]))
        assert coefficients[0] <= 512
    assert params.KERNELS[0][0] == 512 and params.KERNELS[0][2] == 32


def test_fit_reproduces_the_real_and_integer_tables():
    fitted = kernels.fit_real_kernels()
    for real, table in zip(fitted, kernels.real_kernels()):
        assert len(real) == len(table)
        assert max(abs(a - b) for a, b in zip(real, table)) < 1e-7
    for real in kernels.real_kernels():
        assert abs(real[0] + 2 * sum(real[1:]) - 1.0) < 1e-7
    assert kernels.real_kernels()[0] == kernels.SCALE0 == (0.5, 7 / 32, 1 / 32)
    assert kernels.integer_kernels() == params.KERNELS


def test_fit_balances_the_dog_gains():
    from kpa import scales
    omega = np.linspace(0.0, np.pi, 2001)
    exact = [kernels.response(np.asarray(c) / 1024, omega) for c in params.KERNELS]
    gains = scales.peak_gains(exact)
    assert max(gains) - min(gains) < 0.004
    assert all(abs(g - 0.168) < 0.003 for g in gains)


# =============================================================================
# Arithmetic
# =============================================================================

def test_hand_computed_impulse():
    image = np.zeros((16, 16), dtype=np.uint8)
    image[8, 8] = 255
    levels = pyramid.build_pyramid(image)

    # Scale 0 centre: V = 512 x 510 = 261120, v = 16320, H = 512 x 16320, S = 8160
    assert levels.scales[0][0][8, 8] == 8160

    # Scale 1 centre: V = 209100, v = 13069, H = 5358290, S = 5233
    assert levels.scales[0][1][8, 8] == 5233

    # D_0 = (5233 - 8160 + 8) >> 4 = floor(-182.4) = -183
    assert levels.dog[0][0][8, 8] == -183

    # Scale 2 at row 9, column 10: V = 219 x 510 = 111690, v = 6981, H = 112 x 6981, S = 764
    assert levels.scales[0][2][9, 10] == 764

    # Scale 4 at row 12: V = 30 x 510 = 15300, v = 956, H = 208 x 956, S = 194
    assert levels.scales[0][4][12, 8] == 194

    # Outside the 9-tap reach nothing leaks
    assert levels.scales[0][4][8, 13] == 0
    assert levels.scales[0][4][8, 12] > 0


def test_all_white_saturates_at_the_limits():
    levels = pyramid.build_pyramid(np.full((32, 48), 255, dtype=np.uint8))
    for octave in range(3):
        assert (levels.octave_input[octave] == 510).all()
        for scale in levels.scales[octave]:
            assert (scale == 32640).all()
        for dog in levels.dog[octave]:
            assert (dog == 0).all()
        assert (levels.band[octave] == 510).all()


def test_stored_dog_clamps_at_both_limits():
    # A 3x3 square step drives S_1 - S_0 beyond the 9-bit range in both signs
    image = np.zeros((24, 24), dtype=np.uint8)
    image[7:10, 7:10] = 255
    bright = pyramid.build_pyramid(image)
    dark = pyramid.build_pyramid(255 - image)

    raw = int(bright.scales[0][1][8, 8]) - int(bright.scales[0][0][8, 8])
    assert (raw + 8) >> 4 < -256
    assert bright.dog[0][0][8, 8] == -256
    assert bright.dog[0][0].min() == -256

    raw = int(dark.scales[0][1][8, 8]) - int(dark.scales[0][0][8, 8])
    assert (raw + 8) >> 4 > 255
    assert dark.dog[0][0][8, 8] == 255
    assert dark.dog[0][0].max() == 255


def test_rounding_of_each_shift():
    assert pyramid.stored_dog(np.array([0]), np.array([7]))[0] == 0
    assert pyramid.stored_dog(np.array([0]), np.array([8]))[0] == 1
    assert pyramid.stored_dog(np.array([0]), np.array([-8]))[0] == 0
    assert pyramid.stored_dog(np.array([0]), np.array([-9]))[0] == -1
    assert pyramid.band_sample(np.array([31, 32, 95, 96, 32767]))[:4].tolist() == [0, 1, 1, 2]
    assert pyramid.band_sample(np.array([32767]))[0] == 511


# =============================================================================
# Borders and octaves
# =============================================================================

def test_border_replication_matches_scalar_reference():
    rng = np.random.default_rng(7)
    image = rng.integers(0, 256, (20, 24)).astype(np.uint8)
    image[0] = 255
    image[:, -1] = 0
    levels = pyramid.build_pyramid(image)
    for octave, (octave_input, scales, dog, band) in enumerate(scalar_pyramid(image.tolist())):
        assert levels.octave_input[octave].tolist() == octave_input
        for n in range(5):
            assert levels.scales[octave][n].tolist() == scales[n]
        for l in range(4):
            assert levels.dog[octave][l].tolist() == dog[l]
        assert levels.band[octave].tolist() == band


def test_replicated_border_of_a_row_ramp():
    # Rows 0 and 1 differ, so row -1 must equal row 0 and not row 1 or zero
    image = np.zeros((12, 8), dtype=np.uint8)
    image[0] = 200
    levels = pyramid.build_pyramid(image)
    c = params.KERNELS[0]
    vertical = ((c[0] + c[1] + c[2]) * 400 + 8) >> 4
    assert levels.scales[0][0][0, 3] == (1024 * vertical + 512) >> 10


def test_octave_sizes_follow_the_variant():
    for name in ("tracking", "mapping"):
        variant = params.Variant(name)
        image = np.zeros((variant.height, variant.width), dtype=np.uint8)
        levels = pyramid.build_pyramid(image, variant)
        assert [levels.size(o) for o in range(3)] == list(variant.octave_sizes)
    assert params.Variant("tracking").octave_sizes == ((640, 400), (320, 200), (160, 100))
    assert params.Variant("mapping").octave_sizes == ((1280, 800), (640, 400), (320, 200))


# =============================================================================
# Committed vectors and speed
# =============================================================================

def test_committed_pyramid_vectors_are_current(tmp_path):
    checked = 0
    for name, variant_name, _, _, _, _, kinds in vectors.VECTOR_SET:
        if "pyramid" not in kinds:
            continue
        image = frame.read_pgm(os.path.join(VECTORS, f"{name}.pgm"))
        levels = pyramid.build_pyramid(image, params.variant_for(variant_name, image.shape))
        for path in vectors.write_pyramid(levels, str(tmp_path), name):
            with open(path) as fresh, open(os.path.join(VECTORS, os.path.basename(path))) as committed:
                assert fresh.read() == committed.read(), path
            checked += 1
    assert checked == 3


def test_full_mapping_frame_is_fast():
    from kpa import compactor, extrema
    rng = np.random.default_rng(3)
    image = rng.integers(0, 256, (800, 1280)).astype(np.uint8)
    variant = params.Variant("mapping")
    start = time.perf_counter()
    levels = pyramid.build_pyramid(image, variant)
    candidates = extrema.find_candidates(levels)
    compactor.select(candidates, variant)
    assert time.perf_counter() - start < 5.0


# =============================================================================
# Scale report
# =============================================================================

def test_scale_report_of_one_short_image():
    from kpa import scales
    assert "Octave base (scale 3 decimated): 0.781 bit-exact" in scales.kernel_table()
    gains = scales.gain_table().splitlines()[2:]
    assert len(gains) == params.DOG_LEVELS
    found, kept = scales.count_levels([os.path.join(VECTORS, "tracking_640x104.pgm")], params.Config())
    assert sum(found.values()) > 0 and sum(kept.values()) > 0
    assert set(found) <= {(o, l) for o in range(params.OCTAVES) for l in (1, 2)}


def test_blobs_are_found_at_their_own_scale():
    from kpa import scales
    rows = scales.blob_levels(sigmas=(1.796, 2.263, 3.2, 4.525))
    expected = [(1, 1), (1, 2), (2, 1), (2, 2)]
    for row, place in zip(rows, expected):
        assert row["ideal"] == [place] * len(row["ideal"])
        assert row["exact"] == row["ideal"], row["sigma"]
