# =============================================================================
# frame.py : one camera frame through the bit-exact model
# =============================================================================

import dataclasses

import numpy as np

from . import compactor, descriptor, extrema, params, pyramid, records


@dataclasses.dataclass
class FrameResult:
    variant: params.Variant
    camera: int
    frame_counter: int
    pyramid: pyramid.Pyramid
    candidates: list
    selection: compactor.Selection
    kept: list
    orientations: list
    descriptors: np.ndarray
    records: list

    @property
    def frame_end(self):
        return self.records[-1]


# =============================================================================
# PGM input
# =============================================================================

def read_pgm(path):
    with open(path, "rb") as handle:
        data = handle.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while position < len(data) and data[position:position + 1].isspace():
            position += 1
        if data[position:position + 1] == b"#":
            position = data.index(b"\n", position) + 1
            continue
        end = position
        while end < len(data) and not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P5" or int(fields[3]) != 255:
        raise ValueError(f"{path}: not an 8-bit binary PGM")
    width, height = int(fields[1]), int(fields[2])
    pixels = np.frombuffer(data, dtype=np.uint8, count=width * height, offset=position + 1)
    return pixels.reshape(height, width).copy()


# =============================================================================
# Frame
# =============================================================================

def patches_for(pyramid_result, keypoints):
    radius = params.PATCH_RADIUS
    patches = np.zeros((len(keypoints), params.PATCH_SIZE, params.PATCH_SIZE), dtype=np.int64)
    for slot, keypoint in enumerate(keypoints):
        band = pyramid_result.band[keypoint.octave]
        patches[slot] = band[keypoint.y - radius:keypoint.y + radius + 1,
                             keypoint.x - radius:keypoint.x + radius + 1]
    return patches


def frame_end_counts(selection, camera, kept_count):
    return dict(
        candidates=selection.candidate_count(camera),
        kept=kept_count,
        dropped=selection.dropped_count(camera),
        overflow=selection.overflow_count(camera),
        passed=kept_count,
        jobs_destroyed=0,
    )


def process_frame(image_u8, variant, camera=0, frame_counter=0, config=None):
    config = params.Config() if config is None else config
    image = np.asarray(image_u8)
    variant = params.variant_for(variant, image.shape)
    if not 0 <= camera < variant.cameras:
        raise ValueError(f"camera {camera} is not served in the {variant.name} variant")

    levels = pyramid.build_pyramid(image, variant)
    candidates = extrema.find_candidates(levels, config, camera)
    selection = compactor.select(candidates, variant, config, cameras=(camera,))
    kept = selection.kept

    orientations, descriptors = descriptor.describe_many(patches_for(levels, kept))

    output = []
    for keypoint, q, body in zip(kept, orientations, descriptors):
        output.append(records.pack_keypoint(
            camera=camera, octave=keypoint.octave, level=keypoint.level,
            polarity=keypoint.polarity, frame_counter=frame_counter,
            x=keypoint.x, y=keypoint.y, q=int(q), value=keypoint.value,
            index=keypoint.index, descriptor=body.tobytes()))
    output.append(records.pack_frame_end(camera=camera, frame_counter=frame_counter,
                                         **frame_end_counts(selection, camera, len(kept))))

    return FrameResult(variant, camera, frame_counter, levels, candidates, selection, kept,
                       [int(q) for q in orientations], descriptors, output)
