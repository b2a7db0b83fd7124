# Pyramid Level Balance

## 1 Cause

With the exact-variance kernels, DoG level 2 took 40,502 of the 40,507
candidates of the 13 committed test images and level 1 almost none. The
kernels are truncated near 2 sigma, and their flat tails gave levels 0 and 2
the larger peak gain (0.187, 0.167, 0.193 and 0.179 against 0.168 for
untruncated Gaussians). The scale extremum of nearly every blob was
therefore at level 2, whatever its size. Isolated blobs show it directly.
Only 92 of 176 blobs were found at the octave and level of an untruncated
pyramid, and none at level 1.

A kernel set fitted to the Gaussian DoG balances the gains, but its levels 1
and 2 are then nearly equal at many blob centres. Their stored D (step 1/8
gray level) ties there, and the strict 26-neighbour test rejects both
samples. With the strict test the fitted set of this change relocated only
83.4 % in tracking and 82.3 % in mapping.

## 2 Fix

The kernels are fitted to the DoG responses of untruncated Gaussians, over a
1/|w|-weighted frequency grid and over the centre responses of sampled
blobs, with scale 0 held at 512, 224 and 32 so that two of its taps are
shifts (section Kernels of the specification). The fit and both tables are
in `model/kpa/kernels.py`, and a model test repeats the fit. The supports of
5, 5, 7, 7 and 9 taps stay, every tap is positive and at most 512, and every
kernel sums to 1024. The coefficients are listed below.

| Scale | Previous coefficients | New coefficients | Discrete sigma, previous | Discrete sigma, new |
|---:|---|---|---:|---:|
| 0 | 512, 232, 24 | 512, 224, 32 | 0.800 | 0.829 |
| 1 | 386, 252, 67 | 410, 232, 75 | 1.008 | 1.019 |
| 2 | 316, 235, 96, 23 | 326, 219, 112, 18 | 1.270 | 1.272 |
| 3 | 232, 201, 129, 66 | 260, 191, 132, 59 | 1.600 | 1.562 |
| 4 | 186, 168, 128, 81, 42 | 208, 158, 138, 82, 30 | 2.016 | 1.941 |

The peak gains are now 0.168, 0.168, 0.167 and 0.170. The octave base is
0.781 instead of 0.800, because scale 3 is narrower than its sigma.

The 26-neighbour test now takes a sample that is greater than the 13
neighbours before it in level, row and column order and greater than or
equal to the 13 after it (less and less or equal for a minimum). Of two
neighbouring samples with equal D only the earlier passes, so a tie between
levels leaves exactly one candidate. The stored D, the extremum store and
the compactor's sort do not change.

The filter pass was synthesized alone with the new table, with the command
below and again with `TAP_WIDTH=15` and `SHIFT=10`. The two shifts of scale
0 replace the shifts at the centre of scale 0 and at tap c[2] (128) of scale
4, so the count of multipliers does not change.

```sh
yosys -p "read_slang engine_filter.sv --top engine_filter -G TAP_WIDTH=9 -G SHIFT=4;
          synth_ecp5 -top engine_filter; stat"
```

| Pass | MULT18X18D, before | MULT18X18D, after | CCU2C, before | CCU2C, after |
|---|---:|---:|---:|---:|
| Vertical (`TAP_WIDTH` 9) | 17 | 17 | 221 | 212 |
| Horizontal (`TAP_WIDTH` 15) | 17 | 17 | 310 | 312 |

## 3 Results

The candidates and delivered keypoints of the 13 committed test images are
shown below by octave and level (before.txt and after.txt). The after
columns come from commit 5f8df59, which also holds the token rule of
runs/cap-fill, and the before columns from the exact-variance kernels with
the previous token rule. The token rule changes only the delivered counts.
With the fitted kernels and the previous rule (commit e714820) 3,151
keypoints were delivered, and the before steps of section 5 with the
present rule deliver 3,238.

| Octave | Level | Candidates, before | Candidates, after | Delivered, before | Delivered, after |
|---:|---:|---:|---:|---:|---:|
| 0 | 1 | 4 (0.0 %) | 7,813 (32.9 %) | 0 | 727 (23.0 %) |
| 0 | 2 | 33,789 (83.4 %) | 11,053 (46.5 %) | 1,988 (61.6 %) | 1,339 (42.3 %) |
| 1 | 1 | 0 | 1,677 (7.1 %) | 0 | 367 (11.6 %) |
| 1 | 2 | 5,653 (14.0 %) | 2,425 (10.2 %) | 1,120 (34.7 %) | 613 (19.4 %) |
| 2 | 1 | 1 (0.0 %) | 345 (1.5 %) | 0 | 47 (1.5 %) |
| 2 | 2 | 1,060 (2.6 %) | 440 (1.9 %) | 120 (3.7 %) | 72 (2.3 %) |
| All | 1 | 5 (0.0 %) | 9,835 (41.4 %) | 0 | 1,141 (36.1 %) |
| All | 2 | 40,502 (100.0 %) | 13,918 (58.6 %) | 3,228 (100.0 %) | 2,024 (63.9 %) |
| All | All | 40,507 | 23,753 | 3,228 | 3,165 |

Isolated Gaussian blobs of 22 widths from 0.8 to 9.05 camera pixels (steps of
2^(1/6)) were rendered into tracking frames, eight per width at four
subpixel offsets and both polarities, with an amplitude of 60 gray levels on
128 (`kpa.scales.blob_levels`). The octave and level of the strongest
candidate within max(1.5, sigma / 2) camera pixels of each centre, before
the cap, are compared below with those of the float model on untruncated
kernels. An entry shows the most frequent result and, where the eight blobs
differ, its count.

| Blob sigma | Untruncated float | Bit-exact, before | Bit-exact, after | Equal, before | Equal, after |
|---:|---|---|---|---:|---:|
| 0.80 | none | 0, 2 (4 of 8) | none | 4 | 8 |
| 0.90 | none (7 of 8) | 0, 2 (4 of 8) | none (7 of 8) | 3 | 8 |
| 1.01 | none (6 of 8) | 0, 2 (4 of 8) | 0, 1 (6 of 8) | 2 | 4 |
| 1.13 | 0, 1 (5 of 8) | 0, 2 (4 of 8) | 0, 1 (6 of 8) | 0 | 5 |
| 1.27 | 0, 2 (5 of 8) | 0, 2 (4 of 8) | 0, 2 (6 of 8) | 2 | 7 |
| 1.43 | 0, 2 (6 of 8) | 0, 2 (4 of 8) | 0, 2 | 4 | 6 |
| 1.60 | 1, 1 | 0, 2 (4 of 8) | 0, 2 (4 of 8) | 0 | 4 |
| 1.80 | 1, 1 | 0, 2 (4 of 8) | 1, 1 | 0 | 8 |
| 2.02 | 1, 2 | 1, 2 | 1, 2 | 8 | 8 |
| 2.26 | 1, 2 | 1, 2 | 1, 2 | 8 | 8 |
| 2.54 | 1, 2 | 1, 2 | 1, 2 | 8 | 8 |
| 2.85 | 2, 1 | 1, 2 | 2, 1 (6 of 8) | 0 | 6 |
| 3.20 | 2, 1 | 1, 2 | 2, 1 | 0 | 8 |
| 3.59 | 2, 2 (6 of 8) | 2, 2 (7 of 8) | 2, 2 (7 of 8) | 5 | 7 |
| 4.03 | 2, 2 | 2, 2 | 2, 2 | 8 | 8 |
| 4.53 | 2, 2 | 2, 2 | 2, 2 | 8 | 8 |
| 5.08 | 2, 2 | 2, 2 | 2, 2 | 8 | 8 |
| 5.70 | none | 2, 2 | none | 0 | 8 |
| 6.40 | none | 2, 2 | none | 0 | 8 |
| 7.18 to 9.05 | none | none | none | 24 | 24 |
| All | | | | 92 of 176 (52.3 %) | 159 of 176 (90.3 %) |

The detected place now steps through octave 0 level 1, octave 0 level 2,
octave 1 level 1 and so on as the blob grows, like the untruncated pyramid,
and 42 and 77 blobs are found at levels 1 and 2 against 47 and 65 for the
untruncated pyramid (0 and 142 before). Blobs narrower than about 1.1
pixels and from 5.7 pixels on have their scale extremum at level 0 of octave
0 or beyond level 2 of octave 2, which are not tested, so the untruncated
pyramid finds none of them either. The remaining differences are at the
borders between two places, where the eight offsets already split in the
untruncated pyramid. The worst is 1.60 pixels, where half of the blobs are
found at octave 0 level 2 instead of octave 1 level 1.

The relocation run (runs/relocation) gives the figures below for the ten
rendered scenes of each resolution. The after columns come from 5f8df59 and
the before columns from the exact-variance kernels with the previous token
rule. With the present rule the exact-variance kernels relocate 91.5 % and
92.2 % after the cap.

| Figure | Tracking, before | Tracking, after | Mapping, before | Mapping, after |
|---|---:|---:|---:|---:|
| Relocated after the cap | 91.3 % | 92.8 % | 92.0 % | 92.5 % |
| Relocated before the cap | 87.1 % | 90.0 % | 86.8 % | 90.2 % |
| Relocated, untruncated float model | 59.0 % | 78.3 % | 58.7 % | 78.8 % |
| Float keypoints at levels 1 and 2 | 0 and 3,681 | 1,070 and 2,621 | 0 and 14,614 | 3,823 and 10,809 |
| Bit-exact keypoints at levels 1 and 2 | 0 and 3,679 | 1,210 and 2,481 | 0 and 14,612 | 4,469 and 10,163 |
| Scenes below 90 % | 3 | 0 | 2 | 3 |
| Delivered at the stored D limit | 2 | 0 | 3 | 0 |

The share against the untruncated float model rose by 19 and 20 points, so
the bit-exact keypoints are much closer to those of an ideal Gaussian
pyramid.

## 4 Options measured

The options below were tried with the same relocation run, on a trial
script outside the repository that replaces the kernel table, the stored D
step or the neighbour test of the model. Every option was measured with the
previous token rule, so the used set shows 92.6 % and 92.3 % as at commit
e714820, against 92.8 % and 92.5 % at 5f8df59. Each used a contrast threshold of
2.0 gray levels in its own step. The clamp counts are bit-exact delivered
keypoints whose D is at -256 or 255.

| Kernels | Stored D | 26-neighbour test | Tracking | Mapping | Delivered at the clamp |
|---|---|---|---:|---:|---|
| Exact variance | 9 bits, 1/8 gray | strict | 91.3 % | 92.0 % | 2 and 3 |
| Exact variance | 9 bits, 1/8 gray | tie rule | 95.1 % | 95.3 % | 2 and 7 |
| Fitted | 9 bits, 1/8 gray | strict | 83.4 % | 82.3 % | 0 and 0 |
| Fitted (used) | 9 bits, 1/8 gray | tie rule | 92.6 % | 92.3 % | 0 and 0 |
| Fitted | 9 bits, 1/16 gray, clamp at 16 gray | tie rule | 87.1 % | 90.7 % | 492 of 3,664 and 952 of 14,576 |
| Fitted | 9 bits, 1/12 gray (3 x difference, shift 5) | tie rule | 93.6 % | 93.9 % | 43 of 3,667 and 112 of 14,577 |
| Fitted | 10 bits, 1/16 gray | tie rule | 94.9 % | 94.7 % | 0 and 0 |

The exact-variance set with the tie rule relocates best, but every one of
its keypoints stays at level 2, so it does not meet the level balance. The
1/16 step in 9 bits saturates 13 % of the delivered keypoints in tracking
and 6.5 % in mapping, where 516 of 38,408 and 967 of 146,009 candidates are
clamped. The tie rule keeps one sample of each clamped plateau, but it is
the first in scan order and not the float peak (145 losses in tracking with
a median float gap of 0.73 gray levels), and the strength order among
clamped candidates is raster order, which put 197 float keypoints below the
cut. The 1/16 step is therefore not used. The 1/12 step adds 1.0 and 1.6
points but needs an adder on each DoG level and changes the unit of the
record's D field and of `CONTRAST_THRESHOLD` (default 24), so it is left as
a reserve.

The blob weight of the fit was chosen by this run. With scale 0 held, blob
weights of 0.4, 0.6 and 0.8 relocated 89.5, 90.9 and 92.6 % in tracking and
89.6, 90.8 and 92.3 % in mapping, and six sets with a free scale 0 and
weights from 0.2 to 1.2 gave 89.1 to 92.0 % and 88.5 to 91.7 %. Kernel sets that differ by one or two
units in a few taps move the figure by up to 1.5 points, which is about the
margin of every option with a 1/8 step.

## 5 Commands

The after figures were first made on commit 84ebe1f with the working tree
of this change, from the repository root, with Python 3.11.7 and numpy
2.4.6. At commit 5f8df59 after.txt was written again with the first command
below, in the checkout and on a `git archive` copy with the same output, and
the after columns of section 3 were taken from the relocation run of that
commit (runs/relocation). Only the delivered counts differ from those of
e714820, whose after.txt came out unchanged when it was repeated on a copy
of that commit.

```sh
PYTHONPATH=model python3 -m kpa.scales --out runs/pyramid-scales/after.txt
PYTHONPATH=model python3 -m kpa.relocation --out runs/relocation
PYTHONPATH=model python3 -m pytest -q model/tests
PYTHONPATH=model python3 -m kpa vectors all --out tests/cases/vectors
```

The before figures were made with the same tools on a copy of the model that
takes `params.py`, `kernels.py` and `extrema.py` from commit 84ebe1f, with
the line `DOG_STEPS = 128 >> DOG_SHIFT` added to its `params.py`.

```sh
mkdir -p /tmp/before && cp -r model /tmp/before/
for f in params kernels extrema; do git show 84ebe1f:model/kpa/$f.py > /tmp/before/model/kpa/$f.py; done
echo 'DOG_STEPS = 128 >> DOG_SHIFT' >> /tmp/before/model/kpa/params.py
PYTHONPATH=/tmp/before/model python3 -m kpa.scales --root . --out runs/pyramid-scales/before.txt
PYTHONPATH=/tmp/before/model python3 -m kpa.relocation --out /tmp/before/relocation
```

before.txt was made with the previous token rule and is kept as it was. The
same steps on a `git archive` copy of 5f8df59 give the same candidates and
3,238 delivered keypoints (1,980, 1,136 and 122 at level 2 of octaves 0, 1
and 2), and their relocation run gives 91.5 % and 92.2 %. Both exited with
status 0.

## 6 Not checked

The RTL took the new table and tie rule in `engine_filter.sv` and
`extremum_test.sv`. `make unit-engine unit-compactor` passed against the
regenerated vectors, and `make sim` passed its twelve short-frame scenarios
on a tree that also held the token rule of runs/cap-fill. The full-size
scenarios were not run in this change. The trial script of section 4 is not kept in the repository, so those
rows cannot be repeated from it without rewriting the same replacements.
The blob measurement uses noise-free blobs in tracking
frames only, and the level counts come from the committed test images and
the rendered scenes, with no camera noise.
