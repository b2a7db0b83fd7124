# =============================================================================
# kernels.py : pyramid kernels fitted to the Gaussian DoG
# =============================================================================

import functools
import itertools
import math

import numpy as np

from . import params


# =============================================================================
# Moments
# =============================================================================

def variance(coefficients):
    total = coefficients[0] + 2 * sum(coefficients[1:])
    return 2 * sum(k * k * c for k, c in enumerate(coefficients)) / total


def discrete_sigma(coefficients):
    return math.sqrt(variance(coefficients))


def full_taps(coefficients):
    return tuple(coefficients[:0:-1]) + tuple(coefficients)


def response(coefficients, omega):
    total = coefficients[0] + 0.0 * omega
    for k in range(1, len(coefficients)):
        total = total + 2.0 * coefficients[k] * np.cos(k * omega)
    return total


# =============================================================================
# Fit targets
# =============================================================================

FIT_POINTS = 96
FIT_BLOBS = 48
BLOB_WEIGHT = 0.8

# Scale 0 is held at 1/2, 7/32 and 1/32 so that two of its three products are
# shifts. The other kernels are fitted around it.
SCALE0 = (0.5, 0.21875, 0.03125)

# Real taps of the fit, centre first, as printed by fit_real_kernels()
FITTED_KERNELS = (
    (0.5, 0.21875, 0.03125),
    (0.39997377, 0.22673103, 0.07328208),
    (0.31843842, 0.21370100, 0.10970508, 0.01737471),
    (0.25457497, 0.18592713, 0.12881893, 0.05796646),
    (0.20313115, 0.15410860, 0.13490275, 0.08000462, 0.02941846),
)


def untruncated_gaussian(sigma):
    half = int(math.ceil(4.0 * sigma))
    samples = np.exp(-np.arange(half + 1) ** 2 / (2.0 * sigma * sigma))
    return samples / (samples[0] + 2.0 * samples[1:].sum())


def blob_centre(coefficients, widths):
    """Centre response of a 1-D kernel to sampled Gaussians of peak 1."""
    k = np.arange(len(coefficients))
    samples = np.exp(-k[None, :] ** 2 / (2.0 * widths[:, None] ** 2))
    return samples[:, 0] * coefficients[0] + 2.0 * (samples[:, 1:] * np.asarray(coefficients[1:])).sum(axis=1)


@functools.lru_cache(maxsize=None)
def _targets():
    sigmas = [params.scale_sigma(n) for n in range(len(params.KERNEL_TAPS))]
    omega = np.linspace(0.0, np.pi, FIT_POINTS)
    wx, wy = np.meshgrid(omega, omega)
    radius = np.hypot(wx, wy)

    # Natural-image weight 1/|w|, normalized over the grid
    weight = np.where(radius > 0, 1.0 / np.maximum(radius, 1e-9), 0.0)
    weight = np.sqrt(weight / weight.sum())
    ideal = [np.exp(-0.5 * (s * radius) ** 2) for s in sigmas]
    spectrum = [(ideal[l + 1] - ideal[l]) * weight for l in range(params.DOG_LEVELS)]

    widths = np.exp(np.linspace(math.log(0.5), math.log(4.0), FIT_BLOBS))
    centres = [blob_centre(untruncated_gaussian(s), widths) ** 2 for s in sigmas]
    blobs = [centres[l + 1] - centres[l] for l in range(params.DOG_LEVELS)]
    return omega, weight, spectrum, widths, blobs


def fit_residual(kernel_set):
    """Error of the 2-D DoG responses and blob centres against untruncated Gaussians."""
    omega, weight, spectrum, widths, blobs = _targets()
    planes = [np.outer(response(k, omega), response(k, omega)) for k in kernel_set]
    centres = [blob_centre(k, widths) ** 2 for k in kernel_set]
    parts = []
    for l in range(params.DOG_LEVELS):
        parts.append(((planes[l + 1] - planes[l]) * weight - spectrum[l]).ravel())
    for l in range(params.DOG_LEVELS):
        parts.append(BLOB_WEIGHT * (centres[l + 1] - centres[l] - blobs[l]))
    return np.concatenate(parts)


def fit_cost(kernel_set):
    error = fit_residual(kernel_set)
    return float(error @ error)


# =============================================================================
# Real coefficients
# =============================================================================

def sampled_gaussian(width, taps):
    samples = [math.exp(-k * k / (2.0 * width * width)) for k in range(taps // 2 + 1)]
    norm = samples[0] + 2.0 * sum(samples[1:])
    return tuple(s / norm for s in samples)


def design_width(sigma, taps):
    low, high = sigma, 4.0 * sigma
    for _ in range(100):
        middle = 0.5 * (low + high)
        if variance(sampled_gaussian(middle, taps)) < sigma * sigma:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


def _unpack(free):
    kernel_set = [SCALE0]
    position = 0
    for taps in params.KERNEL_TAPS[1:]:
        outer = list(free[position:position + taps // 2])
        position += taps // 2
        kernel_set.append((1.0 - 2.0 * sum(outer), *outer))
    return kernel_set


def fit_real_kernels(iterations=200):
    """Levenberg-Marquardt fit of scales 1 to 4, started from Gaussians of exact variance."""
    start = []
    for n, taps in enumerate(params.KERNEL_TAPS[1:], start=1):
        start += sampled_gaussian(design_width(params.scale_sigma(n), taps), taps)[1:]
    free = np.array(start)
    error = fit_residual(_unpack(free))
    cost = error @ error
    damping = 1e-3
    for _ in range(iterations):
        jacobian = np.empty((error.size, free.size))
        for j in range(free.size):
            probe = free.copy()
            probe[j] += 1e-6
            jacobian[:, j] = (fit_residual(_unpack(probe)) - error) / 1e-6
        normal = jacobian.T @ jacobian
        gradient = jacobian.T @ error
        while True:
            step = np.linalg.solve(normal + damping * np.diag(np.diag(normal)), -gradient)
            trial = fit_residual(_unpack(free + step))
            if trial @ trial < cost:
                free, error, cost = free + step, trial, trial @ trial
                damping /= 3.0
                break
            damping *= 4.0
            if damping > 1e8:
                break
        if damping > 1e8 or np.abs(step).max() < 1e-10:
            break
    return tuple(tuple(float(c) for c in k) for k in _unpack(free))


@functools.lru_cache(maxsize=None)
def real_kernels():
    # Centre from the printed outer taps, so that every kernel sums to 1
    return tuple((1.0 - 2.0 * sum(k[1:]), *k[1:]) for k in FITTED_KERNELS)


# =============================================================================
# Integer coefficients
# =============================================================================

def integer_kernels(real=None, total=params.KERNEL_SUM, sweeps=4):
    """Integer taps within 2 of the real ones, chosen kernel by kernel for the least fit cost."""
    real = real_kernels() if real is None else real
    chosen = [[total - 2 * sum(round(total * c) for c in k[1:])] + [round(total * c) for c in k[1:]]
              for k in real]

    def scaled(kernel_set):
        return [tuple(c / total for c in k) for k in kernel_set]

    best = fit_cost(scaled(chosen))
    for _ in range(sweeps):
        improved = False
        for n in range(1, len(chosen)):
            base = chosen[n]
            for steps in itertools.product(range(-2, 3), repeat=len(base) - 1):
                outer = [c + step for c, step in zip(base[1:], steps)]
                candidate = [total - 2 * sum(outer)] + outer
                if min(candidate) <= 0 or max(candidate) > total // 2:
                    continue
                trial = list(chosen)
                trial[n] = candidate
                cost = fit_cost(scaled(trial))
                if cost < best - 1e-15:
                    best, chosen, improved = cost, trial, True
        if not improved:
            break
    return tuple(tuple(int(c) for c in k) for k in chosen)
