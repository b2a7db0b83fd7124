# Release 1.1 Runs

## 1. Run

The release set was run with `make release` from a clean clone of commit f22f5b4. The command runs `make test`, `make model`, `full-sim`, `coverage`, `netlist-sim`, `four-state` and `rates` side by side with place and route, every check and the bitstream of seeds 1 to 4 of both variants. `flow/release_report.py` then judges the eight runs and writes `signoff.txt`, the crossing lists in `runs/crossings` and the pad path tables in `runs/io-paths`, and the relocation run follows.

Release 1.1 differs from release 1.0 (commit 9c4a7af) in the compactor and the merger. The selection walk no longer stalls on the holding table (runs/ooc, section 2.7), the holding table keeps a live frame's keypoints back while the closing frame of the camera has not written its token, and the merger reports the jobs destroyed by core resets and keeps its counts from configuration. The shell, its committed placement and the flow are those of release 1.0.

The release ran from 08:53 to 11:01 UTC. `release_report.py` judged the release condition met in both variants, with the committed seed 1 passing and seeds 2 and 4 (tracking) and seeds 2, 3 and 4 (mapping) passing beside it. Its summary is in `signoff.txt`, and its last lines are shown below.

    mapping: committed seed passes, other seeds passing: 2, 3, 4, release condition met
    tracking: committed seed passes, other seeds passing: 2, 4, release condition met

`make release` itself exited with status 2, because tracking seed 3 never left the static placer and was ended by `PNR_TIMEOUT` after 2 h (section 3). Every other target passed.

## 2. Place and route

Every figure below is taken from the run folder of the seed (`report.json`, `hold.txt`, `crossings.txt`, `io_paths.txt`, `shell_lock.txt` and `design.bit`). Frequencies are in MHz. The tracking runs are listed below.

| Clock or check                 | Target | Seed 1      | Seed 2      | Seed 3      | Seed 4      |
|--------------------------------|-------:|------------:|------------:|------------:|------------:|
| `engine_clock`                 | 100.00 | 108.86      | 112.31      | timed out   | 101.19      |
| `descriptor_clock`             |  75.00 | 94.56       | 95.72       | timed out   | 95.82       |
| `shell.hyperram_clock`         | 100.00 | 113.16      | 115.53      | timed out   | 114.06      |
| `shell.hyperram_ck_clock`      | 100.00 | 276.40      | 276.40      | timed out   | 312.89      |
| `shell.hyperram_capture_clock` | 100.00 | 381.68      | 381.68      | timed out   | 381.68      |
| `shell.bridge_domain_clock`    |  60.00 | 108.05      | 109.72      | timed out   | 111.07      |
| `shell.camera_clock[0]`        |  96.01 | 125.25      | 126.41      | timed out   | 132.01      |
| `shell.camera_clock[1]`        |  96.01 | 131.03      | 130.74      | timed out   | 131.08      |
| `shell.camera_clock[2]`        |  96.01 | 142.96      | 141.56      | timed out   | 141.02      |
| `shell.camera_clock[3]`        |  96.01 | 137.40      | 132.21      | timed out   | 134.10      |
| `osc_clock`                    |  25.00 | 314.96      | 309.50      | timed out   | 314.76      |
| Worst hold slack (ns)          |        | 0.017       | 0.017       | timed out   | 0.017       |
| Hold violations                |        | 0           | 0           | timed out   | 0           |
| Crossing groups met            |        | 57 of 57    | 57 of 57    | timed out   | 57 of 57    |
| Pad budgets met                |        | 7 of 7      | 7 of 7      | timed out   | 7 of 7      |
| Shell cells on locked sites    |        | 20367/20367 | 20367/20367 | timed out   | 20367/20367 |
| Locked capture routes          |        | 8 of 8      | 8 of 8      | timed out   | 8 of 8      |
| Bitstream packed               |        | yes         | yes         | no          | yes         |
| `release_report.py` result     |        | met         | met         | FAILED      | met         |

The mapping runs are listed below in the same form.

| Clock or check                 | Target | Seed 1      | Seed 2      | Seed 3      | Seed 4      |
|--------------------------------|-------:|------------:|------------:|------------:|------------:|
| `engine_clock`                 | 100.00 | 112.76      | 105.86      | 115.07      | 101.94      |
| `descriptor_clock`             |  75.00 | 102.49      | 102.73      | 99.18       | 101.98      |
| `shell.hyperram_clock`         | 100.00 | 115.93      | 112.15      | 113.37      | 114.23      |
| `shell.hyperram_ck_clock`      | 100.00 | 312.89      | 312.89      | 312.89      | 312.89      |
| `shell.hyperram_capture_clock` | 100.00 | 381.68      | 381.68      | 381.68      | 381.68      |
| `shell.bridge_domain_clock`    |  60.00 | 110.52      | 110.23      | 109.29      | 107.76      |
| `shell.camera_clock[0]`        |  96.01 | 131.75      | 130.17      | 128.85      | 127.73      |
| `shell.camera_clock[1]`        |  96.01 | 133.30      | 127.49      | 131.58      | 127.06      |
| `shell.camera_clock[2]`        |  96.01 | 138.79      | 144.70      | 144.38      | 139.92      |
| `shell.camera_clock[3]`        |  96.01 | 131.94      | 131.46      | 130.40      | 134.99      |
| `osc_clock`                    |  25.00 | 314.76      | 314.96      | 314.76      | 314.96      |
| Worst hold slack (ns)          |        | 0.017       | 0.017       | 0.017       | 0.017       |
| Hold violations                |        | 0           | 0           | 0           | 0           |
| Crossing groups met            |        | 57 of 57    | 57 of 57    | 57 of 57    | 57 of 57    |
| Pad budgets met                |        | 7 of 7      | 7 of 7      | 7 of 7      | 7 of 7      |
| Shell cells on locked sites    |        | 20367/20367 | 20367/20367 | 20367/20367 | 20367/20367 |
| Locked capture routes          |        | 8 of 8      | 8 of 8      | 8 of 8      | 8 of 8      |
| Bitstream packed               |        | yes         | yes         | yes         | yes         |
| `release_report.py` result     |        | met         | met         | met         | met         |

The eighth pad group (camera clocks) has no routed figure and is listed, not judged. The worst hold slack (0.017 ns) lies on the core PLL domains in every finished run, with the assumed margin of 0.300 ns. The capture spread of the HyperRAM DQ flops is 0.138 ns in every finished run, and the routed TXE_N delay 1.196 to 4.399 ns against the 5.8 ns of the bridge budget.

The engine clock of the release 1.0 runs is compared below with this release, in MHz.

| Run      | Seed 1          | Seed 2          | Seed 3             | Seed 4          |
|----------|----------------:|----------------:|-------------------:|----------------:|
| Tracking | 100.81 / 108.86 | 97.39 / 112.31  | 111.69 / timed out | 108.01 / 101.19 |
| Mapping  | 110.42 / 112.76 | 96.83 / 105.86  | timed out / 115.07 | 107.67 / 101.94 |

No worst engine path of this release is in the selection walk. The worst paths of the seven finished runs are listed below. Each is mostly routing, and three lie in the shell, whose nets other than the DQ capture routes are routed again in every run.

| Run        | Delay (ns) | Routing (ns) | From                                              | To                                         |
|------------|-----------:|-------------:|---------------------------------------------------|--------------------------------------------|
| tracking-1 | 9.19       | 7.19         | `shell.status_address`                            | `shell.bridge.frame_sync_crossing.response_data` |
| tracking-2 | 8.90       | 7.25         | `core.slice[1].engine_unit.u_scheduler.entry[1]`  | the scheduler's `marker` of camera 1       |
| tracking-4 | 9.88       | 8.03         | `core.slice[0].compactor_unit.holding.refuse_camera` | the holding table memory                |
| mapping-1  | 8.87       | 6.86         | `shell.timing.pick_index`                         | the frame sync timestamp memory            |
| mapping-2  | 9.45       | 7.28         | `core.slice[1].compactor_unit.select.q2_word`     | the selection histogram memory             |
| mapping-3  | 8.69       | 6.69         | `shell.status_address`                            | `shell.bridge.frame_sync_crossing.response_data` |
| mapping-4  | 9.81       | 8.51         | `core.slice[0].compactor_unit.intake_slot`        | the compactor's intake window logic        |

## 3. Tracking seed 3 never left the placer

Tracking seed 3 started at 09:00 and was still in the static placer when `PNR_TIMEOUT` ended it at 2 h, so it has no result and `release_report.py` marks it FAILED. Every other run left the placer after 577 to 587 iterations, once the RAM overlap had fallen to 0.0 %. In seed 3 the RAM overlap reached 15.1 % after about 580 iterations and stayed there, while the logic overlap fell below 6 %, so the placer never met its end condition. The RAM group is 86.5 % full before spacers against a target of 70 %, the same in every seed. The last lines of its log are shown below.

    Info: overlap: COMB=4.8%, FF=0.8%, RAM=15.1%, MUL=0.0%
    Info: iter=19500 steplen=1.690339 a=9752.990234 penalty=[18966.50, 18966.50, 18966.50, 18966.50]
    make[2]: *** [Makefile:192: pnr-tracking] Error 1
    make[1]: *** [Makefile:246: release-pnr-tracking-3] Error 2

The same seed placed in release 1.0 on the tree before these changes. No fix was tried. Two other seeds of tracking pass, so the release condition does not depend on it.

## 4. Router time

The router took 383 to 1,324 s in the seven finished runs, and no run spent long on its last arcs. In release 1.0 the default router had spent 6,126 s on tracking seed 1, most of it on the last few hundred arcs, and mapping seed 3 was ended at 2 h in the router. To see whether that tail belonged to the placement, the placement of release 1.0 tracking seed 1 was routed again. A pre-place script, which was not kept, bound every cell to its site in that run's `routed.json` and fed the three flip-flops whose LUT was not beside them through M, and nextpnr was then run with the locked DQ routes and `--debug-router` on the same netlist. The router finished in 620 s with the same timing, as the lines below show.

    Info: Router1 time 620.44s
    Info: Max frequency for clock '$glbnet$engine_clock': 100.72 MHz (PASS at 100.00 MHz)

The tail therefore came from the order in which the router took the nets, which the changed names and the added script moved, and not from congestion that the placement forces. Its cause was not found further.

## 5. Other sets

The other sets of the release finished as listed below. Their records are in `runs/top-sim`, `runs/coverage` and `runs/rates`.

| Set              | Result                                                                 |
|------------------|------------------------------------------------------------------------|
| `test`           | "make test: all stages passed"                                          |
| `model`          | `record_path` and `stager_pipeline` with no error found (65 s and 109 s), every planted fault caught and one masked |
| `full-sim`       | 10 of 10 full-size scenarios passed, every frame of the uncut scenarios bit-exact |
| `coverage`       | 97.5 % of lines (4,585 of 4,702), every scenario passed its scoreboard   |
| `netlist-sim`    | smoke scenario passed on the synthesized netlist, 55 checks              |
| `four-state`     | no unknown control output after reset                                   |
| `rates`          | tracking and mapping passed at 184,350 and 184,493 records per second, and the 250 ms stall run lost no record (runs/rates) |
| relocation       | 92.8 % (3,425 of 3,691) and 92.5 % (13,536 of 14,632) after the cap, target met, the same as in release 1.0 |

The relocation run of the release used `/usr/bin/python3` (numpy 2.2.4), and the committed report of runs/relocation Python 3.11.7 with numpy 2.4.6. The rendered scenes differ slightly between the two numpy versions, so one tracking and a few mapping keypoints differ (3,426 and 13,533 in the committed report), and both shares are the same to one decimal.

## 6. Placement pictures

The pictures were drawn in the clone with `flow/placement_png.py` through the `runs/%-placement.png` rule of `flow/flow.mk`, for the committed seed of each variant (`make PYTHON=/usr/bin/python3 runs/tracking-placement.png SEED=1`, and the same rule for mapping). The cell counts of the two pictures are listed below.

| Unit              | Tracking seed 1 | Mapping seed 1 |
|-------------------|----------------:|---------------:|
| Engine 0          | 10,649          | 8,448          |
| Engine 1          | 9,162           | 8,235          |
| Compactor 0       | 10,345          | 10,144         |
| Compactor 1       | 10,317          | 11,603         |
| Patch band 0      | 2,575           | 2,357          |
| Patch band 1      | 2,594           | 2,500          |
| Builder group 0   | 19,688          | 19,564         |
| Builder group 1   | 19,241          | 18,607         |
| Shell             | 20,371          | 20,371         |
| Other core logic  | 3,058           | 2,331          |
| Unassigned        | 2               | 2              |
| Placed cells      | 108,002         | 104,162        |

## 7. Not checked

Tracking seed 3 has no result (section 3). The assumed clock-tree margins of the hold check were not replaced by device figures. The committed shell placement is still that of the reference made before the multiplier change (README, known issues).
