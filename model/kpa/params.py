# =============================================================================
# params.py : variants, kernels and fixed-point constants
# =============================================================================

import dataclasses
import math

OCTAVES = 3
DOG_LEVELS = 4
BORDER = 12
INTERVAL_ROWS = 8
MIN_FRAME_HEIGHT = 104


# =============================================================================
# Pyramid kernels
# =============================================================================

KERNEL_SUM = 1024
KERNEL_TAPS = (5, 5, 7, 7, 9)

# Centre tap first, one entry per symmetric pair
KERNELS = (
    (512, 224, 32),
    (410, 232, 75),
    (326, 219, 112, 18),
    (260, 191, 132, 59),
    (208, 158, 138, 82, 30),
)


def scale_sigma(n):
    return 0.8 * 2.0 ** (n / 3.0)


# Fixed-point steps
VERTICAL_ROUND   = 8
VERTICAL_SHIFT   = 4
HORIZONTAL_ROUND = 512
HORIZONTAL_SHIFT = 10
DOG_ROUND        = 8
DOG_SHIFT        = 4
DOG_MIN          = -256
DOG_MAX          = 255
BAND_ROUND       = 32
BAND_SHIFT       = 6
BAND_MAX         = 511

# Stored D steps per gray level, from scale steps of 1/128
DOG_STEPS = 128 >> DOG_SHIFT


# =============================================================================
# Compactor labels
# =============================================================================

# Camera row = scale x y + offset, per octave
DETECTION_LABEL = ((1, 5), (2, 14), (4, 32))
RELEASE_LABEL   = ((1, 16), (2, 36), (4, 76))
OVERWRITE_LABEL = ((1, 34), (2, 72), (4, 144))


def detection_row(octave, y):
    scale, offset = DETECTION_LABEL[octave]
    return scale * y + offset


def release_row(octave, y):
    scale, offset = RELEASE_LABEL[octave]
    return scale * y + offset


def overwrite_row(octave, y):
    scale, offset = OVERWRITE_LABEL[octave]
    return scale * y + offset


# =============================================================================
# Descriptor tables
# =============================================================================

PATCH_RADIUS = 12
PATCH_SIZE = 2 * PATCH_RADIUS + 1
GRADIENT_RADIUS = 11
ORIENTATION_BINS = 36
ORIENTATION_RADIUS2 = 36
ORIENTATION_UNITS = 576
CORDIC_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
CORDIC_PRESHIFT = 4
DESCRIPTOR_LENGTH = 128
CLIP_FACTOR = 13107
ANGLE_FROM_Q = 7282


def _round(value):
    return math.floor(value + 0.5)


ORIENTATION_WEIGHT = tuple(_round(255.0 * math.exp(-r2 / (2.0 * 1.905 ** 2)))
                           for r2 in range(ORIENTATION_RADIUS2 + 1))
DESCRIPTOR_WEIGHT = tuple(_round(255.0 * math.exp(-r2 / 128.0))
                          for r2 in range(2 * GRADIENT_RADIUS ** 2 + 1))
COSINE_TABLE = tuple(_round(4096.0 * math.cos(2.0 * math.pi * q / ORIENTATION_UNITS))
                     for q in range(ORIENTATION_UNITS))
SINE_TABLE = tuple(_round(4096.0 * math.sin(2.0 * math.pi * q / ORIENTATION_UNITS))
                   for q in range(ORIENTATION_UNITS))


# =============================================================================
# Variants
# =============================================================================

_VARIANTS = {
    # name: code, width, height, cap, bucket cap, buffer capacity, frame lines, cameras
    "tracking": (0, 640, 400, 384, 12, (192, 48, 16), 416, 4),
    "mapping":  (1, 1280, 800, 1536, 24, (384, 96, 32), 816, 2),
}


class Variant:
    def __init__(self, name, width=None, height=None):
        if isinstance(name, Variant):
            width = name.width if width is None else width
            height = name.height if height is None else height
            name = name.name
        if name not in _VARIANTS:
            raise ValueError(f"unknown variant {name!r}, expected one of {sorted(_VARIANTS)}")
        code, full_width, full_height, cap, bucket_cap, capacity, lines, cameras = _VARIANTS[name]
        self.name = name
        self.code = code
        self.full_width = full_width
        self.full_height = full_height
        self.width = full_width if width is None else int(width)
        self.height = full_height if height is None else int(height)
        self.cap = cap
        self.bucket_cap = bucket_cap
        self.buffer_capacity = capacity
        self.frame_lines = lines
        self.cameras = cameras

        # Short frames keep the full-size cap and rules, and H is FRAME_HEIGHT
        if self.width != self.full_width:
            raise ValueError(f"frame width {self.width} differs from the {name} width {self.full_width}")
        if self.height % INTERVAL_ROWS or not MIN_FRAME_HEIGHT <= self.height <= self.full_height:
            raise ValueError(f"frame height {self.height} must be a multiple of {INTERVAL_ROWS} "
                             f"from {MIN_FRAME_HEIGHT} to {self.full_height}")

    @property
    def octave_sizes(self):
        return tuple((self.width >> o, self.height >> o) for o in range(OCTAVES))

    @property
    def intervals(self):
        return self.height // INTERVAL_ROWS

    def __repr__(self):
        return f"Variant({self.name!r}, width={self.width}, height={self.height})"


def variant_for(name_or_variant, image_shape=None):
    if image_shape is None:
        return Variant(name_or_variant)
    height, width = image_shape
    return Variant(name_or_variant, width=width, height=height)


@dataclasses.dataclass
class Config:
    contrast_threshold: int = 16
    carry_limit: int = 48
