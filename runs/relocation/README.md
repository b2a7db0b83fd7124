# Relocation Run

## 1 Method

The run checks that the bit-exact model finds the keypoints of the
floating-point model. Both models process the same rendered frames. The float
model has the kernel supports of the pyramid (5, 5, 7, 7 and 9 taps) with the
real coefficients of the kernel fit (section Kernels of the specification)
and no rounding or saturation, and its candidates go
through the compactor of the bit-exact model with the float abs(D) as strength.
The contrast threshold is the register default (16, or 2.0 gray levels in the
float model).

A float keypoint counts as relocated when the bit-exact model delivers a
keypoint at the same octave within one camera pixel, with octave coordinates
scaled by 2^octave. At octaves 1 and 2 the positions must therefore be equal.
The share after the cap is the figure that the target applies to (at least
90 % at both resolutions). The other columns are reported alongside, as
listed below.

| Column | Float keypoints | Bit-exact keypoints | Distance |
|---|---|---|---|
| Share | delivered | delivered | camera pixels |
| Share (samples) | delivered | delivered | octave samples |
| Before cap | all candidates | all candidates | camera pixels |
| Untruncated | delivered, supports of +-ceil(4 sigma) | delivered | camera pixels |

The run was made with the command below from the repository root, which is
also the last step of `make release`. It writes the tables to report.txt and
the counts of every scene to figures.json in this directory. It ran on commit
84ebe1f with the working tree of the fitted kernels and the tie rule of the
26-neighbour test (runs/pyramid-scales), with Python 3.11.7 and numpy 2.4.6.
The run took 15 s for tracking and 44 s for mapping and exited with status 0.
The register defaults were `CONTRAST_THRESHOLD` = 16 and `CARRY_LIMIT` = 48.

```sh
PYTHONPATH=model python3 -m kpa.relocation --out runs/relocation
```

The same ten scenes are rendered at both resolutions, as listed below.

| Kind | Seeds and frame indices |
|---|---|
| room | seed 1 frame 0, seed 2 frame 40, seed 3 frame 80 |
| objects | seed 1 frame 0, seed 2 frame 40 |
| planes | seed 1 frame 0, seed 2 frame 40 |
| dense | seed 1 frame 0, seed 2 frame 40 |
| blank-top | seed 1 frame 0 |

## 2 Results

The target is met at both resolutions, with 2.6 points of margin in tracking
and 2.3 in mapping. The exact-variance kernels with the strict test gave
91.3 % and 92.0 %. The tracking figures (640x400, cap 384) are shown below.

| Scene | Float kept | Relocated | Share | Share (samples) | Before cap | Untruncated |
|---|---:|---:|---:|---:|---:|---:|
| room seed 1 frame 0 | 382 | 363 |  95.0 % |  95.3 % |  90.7 % |  79.9 % |
| room seed 2 frame 40 | 380 | 345 |  90.8 % |  91.3 % |  90.0 % |  81.1 % |
| room seed 3 frame 80 | 382 | 351 |  91.9 % |  92.1 % |  88.6 % |  81.7 % |
| objects seed 1 frame 0 | 384 | 360 |  93.8 % |  93.8 % |  89.4 % |  73.7 % |
| objects seed 2 frame 40 | 381 | 357 |  93.7 % |  93.7 % |  89.7 % |  76.1 % |
| planes seed 1 frame 0 | 383 | 360 |  94.0 % |  94.0 % |  89.7 % |  75.6 % |
| planes seed 2 frame 40 | 383 | 350 |  91.4 % |  91.4 % |  89.6 % |  80.7 % |
| dense seed 1 frame 0 | 379 | 353 |  93.1 % |  93.7 % |  91.0 % |  74.5 % |
| dense seed 2 frame 40 | 381 | 345 |  90.6 % |  91.1 % |  90.5 % |  78.0 % |
| blank-top seed 1 frame 0 | 229 | 209 |  91.3 % |  92.1 % |  90.6 % |  73.7 % |
| All scenes | 3664 | 3393 |  92.6 % |  92.9 % |  90.0 % |  77.7 % |

The mapping figures (1280x800, cap 1,536) are shown below.

| Scene | Float kept | Relocated | Share | Share (samples) | Before cap | Untruncated |
|---|---:|---:|---:|---:|---:|---:|
| room seed 1 frame 0 | 1536 | 1463 |  95.2 % |  95.3 % |  90.7 % |  81.3 % |
| room seed 2 frame 40 | 1531 | 1374 |  89.7 % |  90.3 % |  85.6 % |  76.0 % |
| room seed 3 frame 80 | 1536 | 1457 |  94.9 % |  95.1 % |  89.8 % |  83.1 % |
| objects seed 1 frame 0 | 1530 | 1454 |  95.0 % |  95.1 % |  92.5 % |  80.5 % |
| objects seed 2 frame 40 | 1531 | 1451 |  94.8 % |  95.0 % |  90.8 % |  78.3 % |
| planes seed 1 frame 0 | 1528 | 1433 |  93.8 % |  94.0 % |  89.2 % |  78.7 % |
| planes seed 2 frame 40 | 1535 | 1441 |  93.9 % |  93.9 % |  90.0 % |  81.5 % |
| dense seed 1 frame 0 | 1527 | 1374 |  90.0 % |  90.4 % |  89.3 % |  76.5 % |
| dense seed 2 frame 40 | 1525 | 1323 |  86.8 % |  87.5 % |  91.4 % |  74.6 % |
| blank-top seed 1 frame 0 | 795 | 688 |  86.5 % |  87.5 % |  89.9 % |  74.4 % |
| All scenes | 14574 | 13458 |  92.3 % |  92.7 % |  90.2 % |  78.7 % |

The float keypoints are now spread over both DoG levels, 1,065 and 2,599 at
levels 1 and 2 in tracking and 3,866 and 10,708 in mapping, and the bit-exact
ones follow (1,205 and 2,459, 4,497 and 10,078). Every tracking scene holds
at least 90.6 %. Three mapping scenes are below 90 % on their own, room
seed 2 (89.7 %), dense seed 2 (86.8 %) and blank-top (86.5 %).

The blank-top frames deliver about half of the cap in both models (229 of 384
and 795 of 1,536 in the float model). Tokens beyond `CARRY_LIMIT` are
discarded while the upper half is blank, so the frame can keep at most
48 + 25 x 7.68 = 240 keypoints in tracking and 48 + 50 x 15.36 = 816 in
mapping. This is not a loss of relocation.

## 3 Losses

Every float keypoint that was not relocated is assigned one cause from the
bit-exact stored D at its position. The causes are shown below.

| Cause | Tracking | Mapping |
|---|---:|---:|
| Stored D equal to an earlier neighbour (plateau tie) | 72 (2.0 %) | 285 (2.0 %) |
| Bit-exact candidate ordered below the interval's cut | 62 (1.7 %) | 322 (2.2 %) |
| Bit-exact candidate with the same abs(D) as the weakest kept one of its interval | 56 (1.5 %) | 232 (1.6 %) |
| Stored D exceeded by a neighbour | 39 (1.1 %) | 124 (0.9 %) |
| Edge test fails in the bit-exact model | 25 (0.7 %) | 79 (0.5 %) |
| Bit-exact keypoint one octave sample away | 11 (0.3 %) | 51 (0.3 %) |
| Bit-exact candidate dropped by the bucket cap or overflow | 6 (0.2 %) | 23 (0.2 %) |
| All causes | 271 (7.4 %) | 1116 (7.7 %) |

The plateau ties fell from 5.5 % and 5.8 % of the float keypoints, because
the tie rule keeps the earlier of two equal samples. Such a tie now loses
the float keypoint only when the earlier sample is more than one camera
pixel away (a diagonal neighbour, or any neighbour at octaves 1 and 2) or
fails a later step. The median float gap at these ties is 0.036 gray
levels in tracking and 0.037 in mapping. The selection causes come from the
1/8 step of the stored D. Candidates of equal stored abs(D) are ordered by
octave, y and x, and the float order differs near the cut of each interval.

The delivered abs(D) is lower than with the exact-variance kernels, because
the fitted peak gains are 0.168 instead of up to 0.193. Its median is 10.2
(tracking) and 9.5 (mapping) gray levels and its 95th percentile 17.9 and
16.1. No candidate and no delivered keypoint reaches the saturation level of
the stored D (31.875 gray levels). The run prints these figures below its
loss table, as in the lines below from report.txt.

```
Delivered float abs(D): median 10.2, 95th percentile 17.9, 0 of 3664 at or above 31.875 gray levels. Plateau ties: 72, median float gap 0.036 gray levels.
Delivered at DoG levels 1 and 2: float 1065 and 2599, bit-exact 1205 and 2459.
Bit-exact D at the clamp: 0 of 38376 candidates, 0 of 3664 delivered.
Delivered float abs(D): median 9.5, 95th percentile 16.1, 0 of 14574 at or above 31.875 gray levels. Plateau ties: 285, median float gap 0.037 gray levels.
Delivered at DoG levels 1 and 2: float 3866 and 10708, bit-exact 4497 and 10078.
Bit-exact D at the clamp: 0 of 146592 candidates, 0 of 14575 delivered.
```

The untruncated figures (78 % and 79 %) measure the 9-tap limit of the
pyramid and not the arithmetic. They rose from 59 %, because the fitted
kernels follow the DoG of untruncated Gaussians.

## 4 Not checked

The run uses ten single frames per resolution from the project's own
renderer, with no camera noise and no real camera images, and the blob
weight of the kernel fit was chosen on these same scenes. The frames were
rendered with one numpy version, and the repeat with Python 3.13.5 and
numpy 2.2.4 was not made for this change. The run is not part of CI. The
tree was dirty, so the run should be repeated on the commit that takes
these files.
