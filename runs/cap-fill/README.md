# Cap Fill on Dense Frames

## 1. Cause

The analysis of sections 1 to 5 was made on the tree of commit 84ebe1f, before the kernel change of e714820, with the exact-variance kernels and the strict 26-neighbour test. Its candidate counts, per-frame tables and relocation figures describe that tree and not main. Section 6 gives the per-frame figures of main.

The rate runs (runs/rates) delivered 0.2 to 0.3 % fewer keypoints than the cap rate on the dense scene, and the bit-exact model keeps the same shortfall. Over the 32 tracking frames of `rates_tracking.toml` it kept 12,254 of 12,288, and over the 10 mapping frames of `rates_mapping.toml` 15,331 of 15,360.

With the previous rule every interval added 8 x CAP tokens and a kept keypoint cost H. The last interval holds detection row H - 8 alone, which had 4 to 15 candidates in tracking and 12 to 22 in mapping. Its octave 0 keypoints release in bucket H/8, which the last rows of the interval before it also fill. The last interval therefore left part of its grant unused, and no interval followed to take it. On every dense frame each earlier interval used its whole grant, and neither the carry limit nor a full buffer discarded anything, so the unused grant of the last interval is the whole shortfall.

The loss of every camera frame is listed below. "Unused at the last interval" is its grant less its kept keypoints, "of it by the bucket cap" counts the candidates that the bucket cap dropped while grant remained (in the last interval only on these frames), and "carry limit" is the rest of the shortfall, which the carry limit discarded. Seed s is camera s - 1 of the scenario.

| Scene | Seed | Frame | Candidates | Kept, previous rule | Unused at the last interval | Candidates of the last interval | Of it by the bucket cap | Carry limit | Overflow | Kept, present rule |
|---|---|---|---|---|---|---|---|---|---|---|
| dense 640x400 | 1 | 0 | 5638 | 380 | 4 | 10 | 4 | 0 | 0 | 384 |
| dense 640x400 | 1 | 1 | 5631 | 381 | 3 | 5 | 0 | 0 | 0 | 384 |
| dense 640x400 | 1 | 2 | 5574 | 381 | 3 | 5 | 0 | 0 | 0 | 384 |
| dense 640x400 | 1 | 3 | 5604 | 380 | 4 | 4 | 0 | 0 | 0 | 384 |
| dense 640x400 | 1 | 4 | 5735 | 384 | 0 | 9 | 0 | 0 | 0 | 384 |
| dense 640x400 | 1 | 5 | 5681 | 380 | 4 | 4 | 0 | 0 | 0 | 384 |
| dense 640x400 | 1 | 6 | 5680 | 384 | 0 | 10 | 0 | 0 | 0 | 384 |
| dense 640x400 | 1 | 7 | 5683 | 382 | 2 | 6 | 0 | 0 | 0 | 384 |
| dense 640x400 | 2 | 0 | 4570 | 384 | 0 | 10 | 0 | 0 | 0 | 384 |
| dense 640x400 | 2 | 1 | 4522 | 382 | 2 | 8 | 2 | 0 | 0 | 384 |
| dense 640x400 | 2 | 2 | 4525 | 384 | 0 | 9 | 0 | 0 | 0 | 384 |
| dense 640x400 | 2 | 3 | 4526 | 384 | 0 | 8 | 0 | 0 | 0 | 384 |
| dense 640x400 | 2 | 4 | 4602 | 383 | 1 | 7 | 0 | 0 | 0 | 384 |
| dense 640x400 | 2 | 5 | 4561 | 384 | 0 | 9 | 0 | 0 | 0 | 384 |
| dense 640x400 | 2 | 6 | 4573 | 382 | 2 | 6 | 0 | 0 | 0 | 384 |
| dense 640x400 | 2 | 7 | 4588 | 383 | 1 | 7 | 0 | 0 | 0 | 384 |
| dense 640x400 | 3 | 0 | 4004 | 382 | 2 | 6 | 0 | 0 | 0 | 384 |
| dense 640x400 | 3 | 1 | 4041 | 383 | 1 | 11 | 1 | 0 | 0 | 384 |
| dense 640x400 | 3 | 2 | 4010 | 384 | 0 | 10 | 0 | 0 | 0 | 384 |
| dense 640x400 | 3 | 3 | 3960 | 382 | 2 | 6 | 0 | 0 | 0 | 384 |
| dense 640x400 | 3 | 4 | 3973 | 384 | 0 | 13 | 0 | 0 | 0 | 384 |
| dense 640x400 | 3 | 5 | 4022 | 384 | 0 | 10 | 0 | 0 | 0 | 384 |
| dense 640x400 | 3 | 6 | 4015 | 384 | 0 | 9 | 0 | 0 | 0 | 384 |
| dense 640x400 | 3 | 7 | 4034 | 384 | 0 | 8 | 0 | 0 | 0 | 384 |
| dense 640x400 | 4 | 0 | 3604 | 384 | 0 | 10 | 0 | 0 | 0 | 384 |
| dense 640x400 | 4 | 1 | 3581 | 384 | 0 | 12 | 0 | 0 | 0 | 384 |
| dense 640x400 | 4 | 2 | 3647 | 384 | 0 | 15 | 0 | 0 | 0 | 384 |
| dense 640x400 | 4 | 3 | 3634 | 383 | 1 | 14 | 1 | 0 | 0 | 384 |
| dense 640x400 | 4 | 4 | 3616 | 383 | 1 | 7 | 0 | 0 | 0 | 384 |
| dense 640x400 | 4 | 5 | 3607 | 384 | 0 | 12 | 0 | 0 | 0 | 384 |
| dense 640x400 | 4 | 6 | 3594 | 384 | 0 | 9 | 0 | 0 | 0 | 384 |
| dense 640x400 | 4 | 7 | 3608 | 383 | 1 | 7 | 0 | 0 | 0 | 384 |
| dense 1280x800 | 1 | 0 | 21594 | 1534 | 2 | 14 | 0 | 0 | 0 | 1536 |
| dense 1280x800 | 1 | 1 | 21672 | 1536 | 0 | 18 | 0 | 0 | 0 | 1536 |
| dense 1280x800 | 1 | 2 | 21787 | 1536 | 0 | 22 | 0 | 0 | 0 | 1536 |
| dense 1280x800 | 1 | 3 | 21711 | 1534 | 2 | 14 | 0 | 0 | 0 | 1536 |
| dense 1280x800 | 1 | 4 | 21876 | 1534 | 2 | 16 | 2 | 0 | 0 | 1536 |
| dense 1280x800 | 2 | 0 | 13145 | 1529 | 7 | 12 | 3 | 0 | 0 | 1536 |
| dense 1280x800 | 2 | 1 | 13211 | 1532 | 4 | 12 | 0 | 0 | 0 | 1536 |
| dense 1280x800 | 2 | 2 | 13199 | 1534 | 2 | 14 | 0 | 0 | 0 | 1536 |
| dense 1280x800 | 2 | 3 | 12983 | 1529 | 7 | 13 | 4 | 0 | 0 | 1536 |
| dense 1280x800 | 2 | 4 | 13016 | 1533 | 3 | 13 | 0 | 0 | 0 | 1536 |

## 2. Fix

Tokens are now added only at intervals 2 to H/8 - 2, which can hold candidates of full rows, and a kept keypoint costs M = H/8 - 3 tokens (47 in tracking, 97 in mapping). The frame still adds exactly CAP keypoints' worth, so it never exceeds its cap. While the carry limit discards nothing, interval H/8 - 2 is granted exactly the rest of the cap, and the last interval spends what that interval leaves. Intervals 0 and 1 no longer pile up tokens for interval 2, whose grant falls from 23 to 8 in tracking and from 46 to 15 in mapping. On every dense frame interval H/8 - 2 now uses its whole grant, so the last interval keeps no keypoint, where it kept 4 to 8 in tracking and 9 to 16 in mapping before. Strength still decides only within an interval, and a grant that an interval cannot use still moves on to the following intervals. Where the carry limit has discarded tokens, the last interval can be left without a grant, while the previous rule gave it 8 x CAP tokens of its own. A 104-row tracking frame with candidates on every octave 0 row and a carry limit of 12 keeps 118 keypoints under the present rule and 130 under the previous one (model test `test_last_interval_gets_nothing_after_the_carry_limit_binds`). The bucket cap, the buffers and the strength order are unchanged, so the holding-table bound and the builders' load per release bucket hold as before.

Every dense frame of both rate scenarios now keeps exactly its cap in the model. That is 12,288 keypoints in 32 tracking frames and 15,360 in 10 mapping frames, which is 184,320 per second in both variants.

## 3. Rules compared

The rules below were tried on the same candidates before the change was made. The middle three rows and the grants come from a scratch copy of the selection loop that is not kept in the repository, and the other figures from the script of section 7. The kept counts are per frame, over the 32 dense tracking frames, the 10 dense mapping frames and the four tracking and two mapping blank-top frames.

| Rule | Dense tracking | Dense mapping | Blank-top tracking | Blank-top mapping | Largest grant on a dense frame |
|---|---|---|---|---|---|
| Previous rule | 380 to 384 | 1,529 to 1,536 | 225 to 231 | 798 | 23, 46 (interval 2) |
| Previous rule, carry limit 255 | 380 to 384 | 1,529 to 1,536 | 317 to 330 | 1,005 | 23, 46 |
| Tokens of intervals 0, 1 and H/8 - 1 added at interval 2 | 384 | 1,522 | 224 | 785 | 30, 48 |
| Tokens of interval H/8 - 1 added at interval H/8 - 2 | 384 | 1,536 | 232 | 800 | 23, 46 |
| Tokens at intervals 2 to H/8 - 2 only (present rule) | 384 | 1,536 | 235 | 808 | 9, 16 |

A larger carry limit alone does not help a dense frame, because nothing is discarded there. Adding the spare tokens at interval 2 exceeds the carry limit of 48 in mapping, which discards about 14 keypoints' worth. Adding them at interval H/8 - 2 reaches the cap but doubles that interval's grant and keeps the large grant of interval 2. The present rule reaches the cap with the most even grants.

## 4. Blank-top scene

The blank-top frames are listed below with the default carry limit of 48 and with 255, the largest value that the core takes. The bound is the sum over release buckets of the smaller of `BUCKET_CAP` and the bucket's candidates, which no rule that keeps the bucket cap can exceed.

| Scene | Seed | Previous rule, 48 | Present rule, 48 | Previous rule, 255 | Present rule, 255 | Bucket-cap bound |
|---|---|---|---|---|---|---|
| blank-top 640x400 | 1 | 230 | 235 | 330 | 330 | 330 |
| blank-top 640x400 | 2 | 230 | 235 | 319 | 319 | 319 |
| blank-top 640x400 | 3 | 225 | 235 | 320 | 320 | 320 |
| blank-top 640x400 | 4 | 231 | 235 | 317 | 317 | 317 |
| blank-top 1280x800 | 1 | 798 | 808 | 1,005 | 1,015 | 1,221 |
| blank-top 1280x800 | 2 | 798 | 808 | 1,005 | 1,015 | 1,228 |

At the default limit the present rule keeps 149 fewer than the cap in tracking and 728 fewer in mapping, all of it discarded by the carry limit while the upper half is blank. With a limit of 255 a tracking frame reaches its bucket-cap bound, so the scene cannot reach the cap in tracking under any rule that keeps the bucket cap. A mapping frame would need a limit above 255. The reset value of `CARRY_LIMIT` is held in the locked shell, so it stays at 48, and a host can write 255.

## 5. Other scenes

The present rule never kept fewer keypoints than the previous one on the scenes of the relocation run at both sizes and on seven 104-row scenes. Room seed 2 frame 40 went from 381 to 384 in tracking and dense seed 2 frame 40 from 1,531 to 1,536 in mapping, and the short frames kept the same counts. The relocation run met its target before and after on that tree, as listed below. On main, with the fitted kernels, it gives 92.6 % and 92.3 % with the previous rule (commit e714820) and 92.8 % and 92.5 % with the present rule (commit 5f8df59, runs/relocation).

| Variant | Previous rule | Present rule |
|---|---|---|
| Tracking | 3,360 of 3,681 (91.3 %) | 3,376 of 3,691 (91.5 %) |
| Mapping | 13,450 of 14,614 (92.0 %) | 13,492 of 14,632 (92.2 %) |

## 6. Figures of main

Main holds the fitted kernels of commit e714820, which give a dense frame fewer candidates than the tree of section 1 (2,287 to 3,565 against 3,581 to 5,735 in tracking). The same frames were tallied on `git archive` copies of e714820, with the previous rule, and of 5f8df59, with the present rule. Both have the fitted kernels and the tie rule. The kept keypoints per scene are listed below.

| Scene | Frames | Cap per frame | Previous rule, e714820, min to max | Previous rule, total | Present rule, 5f8df59, min to max | Present rule, total |
|---|---:|---:|---|---:|---|---:|
| dense 640x400 | 32 | 384 | 377 to 384 | 12,173 | 384 to 384 | 12,288 |
| dense 1280x800 | 10 | 1,536 | 1,526 to 1,532 | 15,288 | 1,536 to 1,536 | 15,360 |
| blank-top 640x400 | 4 | 384 | 225 to 229 | 908 | 235 to 235 | 940 |
| blank-top 1280x800 | 2 | 1,536 | 794 to 796 | 1,590 | 808 to 808 | 1,616 |

The cause on main is the one of section 1. With the previous rule a dense frame lost 0 to 7 keypoints in tracking and 4 to 10 in mapping, 115 and 72 in all, and every one of them was grant left unused at the last interval. The carry limit and the buffers discarded nothing on these frames. The present rule keeps exactly the cap on every dense frame, which is 184,320 keypoints per second in both variants (384 x 4 x 120 and 1,536 x 2 x 60). The lines below show the frame with the largest loss in tracking, first at e714820 and then at 5f8df59.

```
scene candidates kept short last_grant_unused last_buffered bucket_drops carry_lost overflow bucket_bound
dense_640x400_s1_f005 3454 377 7 7 1 0 0 0 589
dense_640x400_s1_f005 3454 384 0 0 1 0 0 0 589
```

The blank-top frames of main are listed below with the default carry limit of 48 and with 255.

| Scene | Seed | Candidates | Previous rule, 48 | Present rule, 48 | Previous rule, 255 | Present rule, 255 | Bucket-cap bound |
|---|---:|---:|---:|---:|---:|---:|---:|
| blank-top 640x400 | 1 | 1,694 | 229 | 235 | 324 | 324 | 324 |
| blank-top 640x400 | 2 | 1,406 | 228 | 235 | 307 | 307 | 307 |
| blank-top 640x400 | 3 | 1,551 | 226 | 235 | 323 | 323 | 323 |
| blank-top 640x400 | 4 | 1,444 | 225 | 235 | 317 | 317 | 317 |
| blank-top 1280x800 | 1 | 4,718 | 796 | 808 | 1,003 | 1,015 | 1,226 |
| blank-top 1280x800 | 2 | 3,993 | 794 | 808 | 1,001 | 1,015 | 1,218 |

At the default limit the present rule keeps 149 fewer than the cap in tracking and 728 fewer in mapping on every frame, and the carry limit discarded all of them while the upper half was blank. The kept counts are the bound of the token rule, floor((48 x 47 + 23 x 384) / 47) = 235 and floor((48 x 97 + 48 x 1,536) / 97) = 808, derived in runs/relocation. With a limit of 255 every tracking frame again reaches its bucket-cap bound, and a mapping frame keeps floor((255 x 97 + 48 x 1,536) / 97) = 1,015.

## 7. Commands

Every figure of sections 1, 4 and 5 was made with the script in this folder, run from the repository root, once on the tree of 84ebe1f before the change and once after it. It renders each scene, runs the bit-exact model and prints one line per camera frame. Both runs took about 13 s with four processes.

    python3 runs/cap-fill/tally.py tests/cases/top/rates_tracking.toml tests/cases/top/rates_mapping.toml tests/cases/top/blank_full.toml blank-top_1280x800_s1_f000 blank-top_1280x800_s2_f000
    python3 runs/cap-fill/tally.py --carry-limit 255 tests/cases/top/blank_full.toml blank-top_1280x800_s1_f000 blank-top_1280x800_s2_f000
    python3 runs/cap-fill/tally.py room_640x400_s1_f000 room_640x400_s2_f040 room_640x400_s3_f080 objects_640x400_s1_f000 objects_640x400_s2_f040 planes_640x400_s1_f000 planes_640x400_s2_f040 dense_640x400_s2_f040 room_1280x800_s1_f000 room_1280x800_s2_f040 room_1280x800_s3_f080 objects_1280x800_s1_f000 objects_1280x800_s2_f040 planes_1280x800_s1_f000 planes_1280x800_s2_f040 dense_1280x800_s2_f040 room_640x104_s1_f000 room_1280x104_s2_f000 dense_640x104_s1_f000 dense_1280x104_s1_f000 blank-top_640x104_s1_f000 objects_640x104_s1_f000 planes_1280x104_s3_f000

The figures of section 6 come from the first two commands, with `--jobs 2`, run in a `git archive` copy of each commit. The script is not in e714820, so it was copied in from 5f8df59. Each run of the first command took about 50 s and every run exited with status 0.

    git archive e714820 | tar -x -C DIR/e714820
    mkdir -p DIR/e714820/runs/cap-fill && cp runs/cap-fill/tally.py DIR/e714820/runs/cap-fill/
    git archive 5f8df59 | tar -x -C DIR/5f8df59

Sections 1 and 4 were repeated in the same way. The previous-rule columns and the bucket-cap bounds come from a copy of 84ebe1f, and the present-rule columns from a copy of 5f8df59 whose `params.py`, `kernels.py` and `extrema.py` were taken from 84ebe1f as in runs/pyramid-scales, section 5. Every figure of both tables came out equal. The relocation run on the same two copies repeated both rows of section 5. The middle three rows and the grants of section 3 and the scenes of section 5 other than the relocation run were not repeated.

The relocation figures come from `PYTHONPATH=model python3 -m kpa.relocation --out DIR` on both trees, which exited with status 0 each time. The model tests (`PYTHONPATH=model python3 -m pytest -q model/tests`) passed, 255 tests in 21 s. The new model tests were seen to fail on three faulty copies of the compactor: tokens added at the last interval as well, the previous rule, and a last interval that may not spend the carried grant.

## 8. Changed RTL

The RTL change that the present rule needs in `compactor_select.sv` and `keypoint_compactor.sv` is part of commit 5f8df59. It was first tried on a copy of the tree of 84ebe1f, with the exact-variance kernels, which held this change and the changed RTL. The runs on that copy are listed below, each with `BUILD=DIR PYTHON=/usr/bin/python3` and DIR its build folder. `rates.py` was given the tracking and mapping runs only (`python3 tb/top/rates.py --out DIR/topsim/rates/tables.md DIR/topsim/rates/tracking DIR/topsim/rates/mapping`).

| Command | Result | Wall time |
|---|---|---|
| `make lint` | passed | 9 s |
| `make unit-compactor unit-compactor-full` | all cases passed | 1.2 min |
| `make -j4 sim` | every top-level scenario passed | 3.8 min |
| `make DIR/topsim/full/dense/passed` | 4 of 4 frames exact, 384 records per camera, 84 checks passed | 2.0 min with the build |
| `make DIR/topsim/full/blank/passed` | 4 of 4 frames exact, 235 records per camera (61.2 %), 80 checks passed | |
| `make DIR/topsim/rates/tracking/judged` | 32 of 32 frames exact, 12,288 records, 479 checks passed | 5.5 min in the simulator |
| `make DIR/topsim/rates/mapping/judged` | 10 of 10 frames exact, 15,360 records, 167 checks passed | 5.3 min in the simulator |

The rates of those runs are listed below, as `rates.py` reported them. Every frame delivered its cap, and the worst latencies fell from 273 us and 303 us in runs/rates to 164 us and 201 us.

| Run | At the pins (1/s) | Passed (1/s) | Kept (1/s) | Share of cap | Worst latency | Builder front (%) |
|---|---|---|---|---|---|---|
| tracking | 184,347 | 184,320 | 184,320 | 100.0 % | 164 us | 49.8 to 49.9 |
| mapping | 184,372 | 184,320 | 184,320 | 100.0 % | 201 us | 49.7 to 50.0 |

With the new vectors and the unchanged RTL, `make unit-compactor` and `make sim` still passed, and `make unit-compactor-full` failed 1,414 of 1,800,888 checks of its first case. The 104-row frames of continuous integration keep the same keypoints under both rules, because their grants of 29 to 38 keypoints per interval are above what the bucket cap lets through. Only the full-size runs and the model test of section 2 with the 104-row frame at a carry limit of 12 tell the two rules apart.

## 9. Not run

The stall run of `make rates` was not repeated, and the selection cycles of the specification's Selection timing subsection were not measured again. The full-size runs of section 8 are not part of continuous integration, and none of the runs of section 8 was repeated at 5f8df59 with the fitted kernels. No scenario file holds the mapping blank-top frames, which were rendered by name. The frame-by-frame counts of runs/rates differ from those of section 1, because those runs used an earlier tree.
