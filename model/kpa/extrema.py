# =============================================================================
# extrema.py : 3x3x3 DoG extremum test
# =============================================================================

import typing

import numpy as np

from . import params


class Candidate(typing.NamedTuple):
    camera: int
    octave: int
    level: int
    x: int
    y: int
    value: int
    polarity: int
    label: int
    release: int

    @property
    def interval(self):
        return self.label // params.INTERVAL_ROWS

    @property
    def bucket(self):
        return self.release // params.INTERVAL_ROWS


# =============================================================================
# Neighbourhoods
# =============================================================================

# Neighbours in level, row and column order, split at the centre
_ORDER = [(plane, dy, dx) for plane in (-1, 0, 1) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]
_BEFORE = _ORDER[:13]
_AFTER = _ORDER[14:]


def _shifted(values, dy, dx, top, bottom, left, right):
    return values[top + dy:bottom + dy, left + dx:right + dx]


def _neighbour_bounds(levels, level, window):
    # A sample must beat the neighbours before it and may equal those after
    # it, so one sample of a plateau survives. Equal-or-greater on integers is
    # greater than the neighbour minus one, which the bounds fold in.
    highest = None
    lowest = None
    for group, margin in ((_BEFORE, 0), (_AFTER, 1)):
        for plane, dy, dx in group:
            values = _shifted(levels[level + plane], dy, dx, *window)
            highest = values - margin if highest is None else np.maximum(highest, values - margin)
            lowest = values + margin if lowest is None else np.minimum(lowest, values + margin)
    return highest, lowest


def edge_test(dog, ys, xs):
    centre = dog[ys, xs]
    dxx = dog[ys, xs + 1] + dog[ys, xs - 1] - 2 * centre
    dyy = dog[ys + 1, xs] + dog[ys - 1, xs] - 2 * centre
    dxy4 = dog[ys + 1, xs + 1] - dog[ys - 1, xs + 1] - dog[ys + 1, xs - 1] + dog[ys - 1, xs - 1]
    trace = dxx + dyy
    det16 = 16 * dxx * dyy - dxy4 * dxy4
    return (det16 > 0) & (160 * trace * trace < 121 * det16)


# =============================================================================
# Candidates
# =============================================================================

def octave_candidates(dog, config, octave, camera=0):
    levels = [np.asarray(plane, dtype=np.int64) for plane in dog]
    height, width = levels[0].shape
    border = params.BORDER
    window = (border, height - border, border, width - border)
    if window[1] <= window[0] or window[3] <= window[2]:
        return []

    # Extremum and contrast on both levels
    passing = {}
    maximum = {}
    for level in (1, 2):
        highest, lowest = _neighbour_bounds(levels, level, window)
        centre = _shifted(levels[level], 0, 0, *window)
        maximum[level] = centre > highest
        extremum = maximum[level] | (centre < lowest)
        passing[level] = extremum & (np.abs(centre) >= config.contrast_threshold)

    # One level per position
    strength1 = np.abs(_shifted(levels[1], 0, 0, *window))
    strength2 = np.abs(_shifted(levels[2], 0, 0, *window))
    choose2 = passing[2] & (~passing[1] | (strength2 > strength1))
    choose1 = passing[1] & ~choose2

    # Edge test on the chosen level
    found = []
    for level, chosen in ((1, choose1), (2, choose2)):
        ys, xs = np.nonzero(chosen)
        ys = ys + border
        xs = xs + border
        keep = edge_test(levels[level], ys, xs)
        polarity = maximum[level][ys[keep] - border, xs[keep] - border]
        for y, x, up in zip(ys[keep].tolist(), xs[keep].tolist(), polarity.tolist()):
            value = int(levels[level][y, x])
            found.append(Candidate(camera, octave, level, x, y, value, int(up),
                                   params.detection_row(octave, y), params.release_row(octave, y)))
    found.sort(key=lambda c: (c.y, c.x, c.level))
    return found


def find_candidates(pyramid, config=None, camera=0):
    config = params.Config() if config is None else config
    found = []
    for octave in range(pyramid.octaves):
        found += octave_candidates(pyramid.dog[octave], config, octave, camera)
    return found
