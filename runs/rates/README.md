# Rates Over Consecutive Full-Size Frames

The rate runs send consecutive full-size frames at the real frame period, with the dense scene on every camera, through the top-level testbench. The scoreboard compares every record with the bit-exact model, as in the other top-level runs. A monitor (`tb/top/rate_monitor.sv`) is bound into `tb_top` in the rate builds only, so the testbench of `make sim` is unchanged. It counts busy cycles in each clock domain, the HyperRAM bursts, the ring occupancy and the items at the bridge pins, and writes them to `rates.log` in the run folder every 100 us, with one line for every frame-end record at the pins. `tb/top/rates.py` turns that log, the camera frame marks and the scoreboard summary into the tables below. It fails on a missing log section, an unparsed line, a scoreboard failure, a byte count at the pins that differs from the host's, a ring drop, a latency over 1.5 ms while the host keeps up, and a ring that has not drained while the cameras still run.

## 1. Runs

The three runs are listed below. `make rates` builds the two full-size models with the monitor, runs the three scenarios and writes the tables to `$(BUILD)/topsim/rates/tables.md`. `make release` calls it after `four-state`.

| Scenario | Variant | Frames | Host | Simulated | Wall time |
|---|---|---|---|---|---|
| `rates_tracking.toml` | tracking | 8 per camera, 120 Hz | random TXE_N gaps, no stall | 68.3 ms | 6.4 min |
| `rates_mapping.toml` | mapping | 5 per camera, 60 Hz | random TXE_N gaps, no stall | 85.0 ms | 7.0 min |
| `stall_tracking.toml` | tracking | 144 per camera, 120 Hz | 35 MB/s on average, 250 ms stall from 30 ms | 1.20 s | 75.1 min |

The command is shown below. The stall run takes most of the time, and its simulator time-out is 4 h. The wall times above are the simulator times of release 1.1, beside the place and route runs.

    make BUILD=build/rates rates

The figures below come from commit f93e81e, the RTL of release 1.3, with `make PYTHON=/usr/bin/python3 -k -j6 rates full-sim coverage four-state model netlist-sim` in a clean clone of it, which reported "rates: 3 runs, 0 faults". The tables are those of its `tables.md`, apart from the specification's figure for the controller during the drain, which the script then gave as 41 % and now gives as 40 %, as the specification does. The simulator wall times were 2.4, 2.6 and 48.8 minutes. Release 1.2 (section 8) gave figures within a few units of these.

The same command in a clean clone of commit a7002f2, the RTL of release 1.4, beside the shell references and the release 1.4 place and route runs, reported "rates: 3 runs, 0 faults" and gave every figure of sections 3 to 5 unchanged: 184,333 and 184,496 records per second at the pins, worst latencies of 173 and 195 us, 53.2 MB/s of HyperRAM traffic with 35.1 % of controller time in bursts, and a stall run of 576 bit-exact frames (8,118 checks) with 0 records dropped and the ring empty 0.789 s after the stall. Its simulator wall times were 5.8, 6.7 and 89.8 minutes.

## 2. Tree state

The runs used the committed sources of f93e81e with no change, in the build folder of the clone. The rate files, the scenarios and the RTL are those of the commit. In this RTL a write burst takes 91 cycles and a read about 96, one fewer each than in release 1.2.

## 3. Busy and bandwidth

Every figure is counted in the clock of its unit, from the end of frame 0 to the end of the last frame (the mean over the cameras). The definitions are listed below, with the term of the specification that each one follows.

| Figure | Counted when | Specification |
|---|---|---|
| Engine samples | `sample_valid` of the engine's sample bus is high | every sample of its streams once, 80.6 % of a frame (the 81 % of the requirements) |
| Engine rows | the scheduler head is not idle (`head_state` from set-up to settle) | row passes with their head cycles and the camera-rate wait, 1,778 - 36 of 2,003.2 cycles per line period in tracking (83.6 % of a frame) and 1,768.5 - 18 of 2,042.5 in mapping (84.0 %), without the holds between rows |
| Builder front | the front sequence of a builder is not idle (orientation to hand-off) | the cycles a builder takes per keypoint, at most 55 % at the cap rate |
| Builder holds a job | either job slot of a builder is occupied | no figure |
| HyperRAM bandwidth | a burst request is accepted, 144 bytes each | 53 MB/s written plus read against 200 MB/s peak |
| Controller in a burst | from an accepted request to its `burst_done` | 35 % busy, 40 % while the ring drains |
| Records at the pins | a byte is written with WR_N and TXE_N low at a CLKOUT edge, items split by their type byte | 184,320 keypoint records per second at the cap |

## 4. Steady frames

The results of the runs without a stall are listed below. Every frame of both runs was bit-exact, with zero expired keypoints and zero ring drops.

| Run | Frames exact | Keypoint records | Checks | At the pins (1/s) | Share of 184,320 | Worst latency |
|---|---|---|---|---|---|---|
| tracking | 32 of 32 | 12,288 | 522 passed, 0 failed | 184,333 | 100.0 % | 173 us |
| mapping | 10 of 10 | 15,360 | 186 passed, 0 failed | 184,496 | 100.1 % | 195 us |

The passed and kept fields of the frame-end records give exactly 184,320 per second in both runs. The pin figure is counted between the window ends and the other two per frame period, so the pin share can exceed 100 %. The simulator ran at 481 us/s (tracking) and 538 us/s (mapping).

The busy shares and the HyperRAM use over the same windows are listed below. Engine figures are given for engines 0 and 1, builder figures for builders 0 to 3.

| Run | Engine samples (%) | Engine rows (%) | Builder front (%) | Builder holds a job (%) | HyperRAM write + read | Controller in a burst |
|---|---|---|---|---|---|---|
| tracking | 80.6, 80.6 | 83.6, 83.6 | 49.9, 49.8, 49.9, 49.8 | 54.1, 54.2, 54.4, 54.3 | 26.6 + 26.6 = 53.2 MB/s (26.6 % of peak) | 35.1 % |
| mapping | 80.6, 80.6 | 83.5, 83.5 | 49.9, 49.8, 49.9, 49.8 | 54.8, 54.8, 54.9, 54.8 | 26.6 + 26.6 = 53.2 MB/s (26.6 %) | 35.1 % |

The engine sample share equals the derived 80.6 % in both variants. The row share matches the derived load without holds in tracking and is 0.5 points below it in mapping. A builder front is busy for 49.8 to 49.9 %, inside the 55 % of the specification. The HyperRAM figures agree with the derived 53.2 MB/s and 35 %.

Every frame of the scene now fills the cap, 384 records per tracking frame and 1,536 per mapping frame, so the rate of 184,320 per second is shown at the pins.

The latency of every tracking frame is listed below in microseconds, from the last pixel of the frame to its frame-end record at the pins, with the keypoint records of the frame in parentheses.

| Frame | Camera 0 | Camera 1 | Camera 2 | Camera 3 |
|---|---|---|---|---|
| 0 | 166 (384) | 151 (384) | 167 (384) | 153 (384) |
| 1 | 167 (384) | 157 (384) | 168 (384) | 158 (384) |
| 2 | 164 (384) | 162 (384) | 167 (384) | 166 (384) |
| 3 | 167 (384) | 152 (384) | 167 (384) | 153 (384) |
| 4 | 165 (384) | 159 (384) | 166 (384) | 158 (384) |
| 5 | 160 (384) | 148 (384) | 159 (384) | 147 (384) |
| 6 | 159 (384) | 153 (384) | 159 (384) | 151 (384) |
| 7 | 162 (384) | 171 (384) | 164 (384) | 173 (384) |

The mapping latencies are listed below in the same form.

| Frame | Camera 0 | Camera 1 |
|---|---|---|
| 0 | 156 (1536) | 195 (1536) |
| 1 | 134 (1536) | 184 (1536) |
| 2 | 140 (1536) | 186 (1536) |
| 3 | 139 (1536) | 158 (1536) |
| 4 | 138 (1536) | 163 (1536) |

Every latency is below 0.2 ms, against the 1.5 ms limit and the 0.88 ms budget of the specification.

## 5. Host stall

The stall run sends 144 dense frames per camera at 120 Hz, so the cameras run at the cap rate for 1.2 s. The host holds TXE_N high from 30 ms to 280 ms. Outside the stall it takes bytes with random gaps of 1 to 64 CLKOUT cycles (21,612 ppm chance per open cycle), which averages 35 MB/s, the bridge rate of the specification's budget. The scoreboard checks every record and reports the latency of every frame without judging it. `rates.py` judges it by the specification's rule instead: every frame that ends after the ring has emptied must meet 1.5 ms.

The stall run of commit f93e81e passed: 576 of 576 frames bit-exact, 221,184 keypoint records, 0 mismatches and 0 expired, 8,118 checks passed, 1.2017 s simulated in 48.8 minutes. Every record held in the ring through the stall arrived whole, with its last word, which the late write burst of release 1.2 would have lost on a real device (the device models of release 1.2 counted the latency as the controller did). The figures from `tables.md` are listed below, with those of the specification beside them.

| Quantity | Measured | Specification |
|---|---|---|
| Stall | 30.0 to 280.0 ms | 250 ms |
| Records written into the ring during the stall | 26.61 MB/s | 26.6 MB/s |
| Ring used at the stall end | 46,183 slots (6.65 MB) | 46,200 slots (6.65 MB) |
| Ring high-water mark | 46,183 slots | at most 57,230 |
| Records dropped by the ring | 0 | 0 |
| Bridge rate during the drain | 35.03 MB/s | 35 MB/s |
| Net drain rate | 8.42 MB/s | 8.4 MB/s |
| HyperRAM before the stall, write + read | 52.2 MB/s, 34.4 % in bursts | 53 MB/s, 35 % |
| HyperRAM during the drain, write + read | 61.6 MB/s, 40.8 % in bursts | 40 % |
| Ring empty after the stall end | 0.789 s (window 0.1 ms) | 0.79 s |
| Latency within the limit from the frame ending at | 0.787 s after the stall end | 0.79 s |
| Worst latency | 249.7 ms | - |

No record was lost, and the ring emptied 0.789 s after the stall ended, which is 6.65 MB drained at 8.42 MB/s. The specification's 0.79 s is the same quotient rounded.

## 6. Checks of the script

The failure of `rates.py` was shown on copies of a tracking run folder, each with one fault put into its `rates.log`. The script stopped with "no end line" when the end line was removed and with "line not parsed" for an added `window 1 2 3` line. A frame-end record moved 2 ms later gave "latency 2273 us over 1500 us", and 144 bytes added to the pin count gave "monitor counted 1769344 bytes at the pins, the host 1769200". Each run exited with status 1, and the unchanged copy passed.

## 7. Not checked

No scene other than the dense one was run for rates. The cameras run free in these runs and ignore the triggers. The host model takes bytes at random times with a fixed mean, and no real FT232H or host driver is modelled. The busy figures depend on internal names (`u_scheduler.head_state`, `front_state`, `occupancy`, `stager.used`), so a renamed signal stops the rate build, which then fails.

## 8. Previous runs

Release 1.2 (commit 95f824c) gave 184,350 and 184,493 records per second at the pins, worst latencies of 166 and 196 us, 35.5 and 35.4 % of controller time in bursts, and a stall run that emptied the ring 0.791 s after the stall (8,118 checks, 113.9 minutes beside other runs).

Release 1.1 (commit f22f5b4) gave every figure of sections 3 to 5. Its stall run passed 8,112 checks.

Release 1.0 (commit 9c4a7af) gave the same records and rates. Its stall run passed 7,531 checks (the job checks came later), drained at 8.39 MB/s and emptied the ring 0.792 s after the stall, and it took 81.4 minutes.

The earlier rate records were made on older trees (commit 3a532d4 and working-tree copies), where the dense scene kept 379 to 384 of 384 records per tracking frame and 1,524 to 1,536 of 1,536 per mapping frame. They gave 183,897 (tracking) and 183,812 (mapping) keypoint records per second at the pins, and their stall runs recovered within 0.79 s with no ring drop.
