# Release 1.0 Runs

## 1. Run

The release set was run with `make release` from a clean clone of commit 9c4a7af. The command runs `make test`, `make model`, `full-sim`, `coverage`, `netlist-sim`, `four-state` and `rates` side by side with place and route, every check and the bitstream of seeds 1 to 4 of both variants. `flow/release_report.py` then judges the eight runs and writes `signoff.txt`, the crossing lists in `runs/crossings` and the pad path tables in `runs/io-paths`, and the relocation run follows.

The release ran from 04:39 to 06:47 UTC. `release_report.py` judged the release condition met in both variants, with the committed seed 1 passing and seeds 3 and 4 (tracking) and seed 4 (mapping) passing beside it. Its summary is in `signoff.txt`, and its last lines are shown below.

    mapping: committed seed passes, other seeds passing: 4, release condition met
    tracking: committed seed passes, other seeds passing: 3, 4, release condition met

`make release` itself exited with status 2, because it fails when any target fails: seeds 2 of both variants missed the engine clock (section 3), and mapping seed 3 was ended by `PNR_TIMEOUT` after 2 h, in the router's last 52 arcs, so it has no result. Tracking seed 1 finished 13 minutes before its own time-out, after 6,126 s in the router, of which most went to its last few hundred arcs.

## 2. Place and route

Every figure below is taken from the run folder of the seed (`report.json`, `hold.txt`, `crossings.txt`, `io_paths.txt`, `shell_lock.txt` and `design.bit`). Frequencies are in MHz. The tracking runs are listed below.

| Clock or check                 | Target | Seed 1      | Seed 2     | Seed 3      | Seed 4      |
|--------------------------------|-------:|------------:|-----------:|------------:|------------:|
| `engine_clock`                 | 100.00 | 100.81      | 97.39      | 111.69      | 108.01      |
| `descriptor_clock`             |  75.00 | 98.96       | 102.51     | 99.56       | 97.57       |
| `shell.hyperram_clock`         | 100.00 | 116.16      | 114.19     | 115.10      | 115.35      |
| `shell.hyperram_ck_clock`      | 100.00 | 276.40      | 276.40     | 312.89      | 312.89      |
| `shell.hyperram_capture_clock` | 100.00 | 381.68      | 381.68     | 381.68      | 381.68      |
| `shell.bridge_domain_clock`    |  60.00 | 112.84      | 106.20     | 108.26      | 109.60      |
| `shell.camera_clock[0]`        |  96.01 | 126.44      | 128.53     | 130.43      | 132.33      |
| `shell.camera_clock[1]`        |  96.01 | 122.68      | 132.29     | 129.45      | 134.52      |
| `shell.camera_clock[2]`        |  96.01 | 140.69      | 140.86     | 139.59      | 141.84      |
| `shell.camera_clock[3]`        |  96.01 | 139.31      | 131.89     | 131.44      | 137.91      |
| `osc_clock`                    |  25.00 | 314.37      | 314.76     | 314.96      | 314.76      |
| Worst hold slack (ns)          |        | 0.017       | 0.017      | 0.017       | 0.017       |
| Hold violations                |        | 0           | 0          | 0           | 0           |
| Crossing groups met            |        | 57 of 57    | 57 of 57   | 57 of 57    | 57 of 57    |
| Pad budgets met                |        | 7 of 7      | 7 of 7     | 7 of 7      | 7 of 7      |
| Shell cells on locked sites    |        | 20367/20367 | 20367/20367 | 20367/20367 | 20367/20367 |
| Locked capture routes          |        | 8 of 8      | 8 of 8     | 8 of 8      | 8 of 8      |
| Bitstream packed               |        | yes         | no         | yes         | yes         |
| `release_report.py` result     |        | met         | FAILED     | met         | met         |

The mapping runs are listed below in the same form.

| Clock or check                 | Target | Seed 1      | Seed 2      | Seed 3      | Seed 4      |
|--------------------------------|-------:|------------:|------------:|------------:|------------:|
| `engine_clock`                 | 100.00 | 110.42      | 96.83       | timed out   | 107.67      |
| `descriptor_clock`             |  75.00 | 97.90       | 93.30       | timed out   | 102.41      |
| `shell.hyperram_clock`         | 100.00 | 113.05      | 113.53      | timed out   | 111.47      |
| `shell.hyperram_ck_clock`      | 100.00 | 276.40      | 312.89      | timed out   | 276.40      |
| `shell.hyperram_capture_clock` | 100.00 | 381.68      | 381.68      | timed out   | 381.68      |
| `shell.bridge_domain_clock`    |  60.00 | 106.86      | 110.68      | timed out   | 107.03      |
| `shell.camera_clock[0]`        |  96.01 | 130.67      | 129.17      | timed out   | 130.43      |
| `shell.camera_clock[1]`        |  96.01 | 124.19      | 127.21      | timed out   | 124.66      |
| `shell.camera_clock[2]`        |  96.01 | 139.04      | 139.72      | timed out   | 138.77      |
| `shell.camera_clock[3]`        |  96.01 | 132.43      | 134.57      | timed out   | 132.00      |
| `osc_clock`                    |  25.00 | 314.96      | 309.31      | timed out   | 314.37      |
| Worst hold slack (ns)          |        | 0.017       | 0.017       | timed out   | 0.017       |
| Hold violations                |        | 0           | 0           | timed out   | 0           |
| Crossing groups met            |        | 57 of 57    | 57 of 57    | timed out   | 57 of 57    |
| Pad budgets met                |        | 7 of 7      | 7 of 7      | timed out   | 7 of 7      |
| Shell cells on locked sites    |        | 20367/20367 | 20367/20367 | timed out   | 20367/20367 |
| Locked capture routes          |        | 8 of 8      | 8 of 8      | timed out   | 8 of 8      |
| Bitstream packed               |        | yes         | no          | timed out   | yes         |
| `release_report.py` result     |        | met         | FAILED      | FAILED      | met         |

The eighth pad group (camera clocks) has no routed figure and is listed, not judged. The worst hold slack (0.017 ns) lies on the core PLL domains in every finished run, with the assumed margin of 0.300 ns. The capture spread of the HyperRAM DQ flops is 0.138 ns in every finished run.

Tracking seed 1 meets the engine clock by 0.8 % only. Its worst path is the same selection walk as that of the seeds 2 (section 3), with 8.08 ns of routing, of which 2.29 ns is one net from (34,40) to (69,45).

## 3. Seeds 2 failed

Seed 2 of both variants missed the engine clock, and `release_report.py` marks both runs FAILED for it. Every other clock, hold, crossing, pad and shell check of the two runs passed. The `pnr-tracking` and `pnr-mapping` targets then failed on nextpnr's status, so `ecppack` was never run and neither run has a bitstream. The log of the release shows the following.

    make[2]: *** [Makefile:192: pnr-tracking] Error 1
    make[1]: *** [Makefile:246: release-pnr-tracking-2] Error 2
    make[2]: *** [Makefile:192: pnr-mapping] Error 1
    make[1]: *** [Makefile:246: release-pnr-mapping-2] Error 2

In both runs the worst path is the selection walk of the compactor in engine 0 (`core.slice[0].compactor_unit.select`). It starts at an `r4_valid` register and runs through the `walk_hold` logic, and most of it is routing. The first net alone crosses 30 columns of the die in tracking and 37 in mapping. The lines of the two nextpnr logs are shown below.

    tracking-2
    ERROR: Max frequency for clock '$glbnet$engine_clock': 97.39 MHz (FAIL at 100.00 MHz)
    Info:    routing  1.48  1.88 Net core.slice[0].compactor_unit.select.r4_valid_LUT4_D_Z[1] (66,40) -> (36,39)
    Info: 1.84 ns logic, 8.43 ns routing

    mapping-2
    ERROR: Max frequency for clock '$glbnet$engine_clock': 96.83 MHz (FAIL at 100.00 MHz)
    Info:    routing  2.08  2.47 Net core.slice[0].compactor_unit.select.r4_valid_LUT4_D_Z[1] (74,40) -> (37,42)
    Info: 1.65 ns logic, 8.67 ns routing

The tracking path ends at another `r4_valid` register of the walk, and the mapping path at `index` of the same unit. No fix was tried in the release.

## 4. Other sets

The other sets of the release finished as listed below. Their records are in `runs/top-sim`, `runs/coverage` and `runs/rates`.

| Set              | Result                                                                 |
|------------------|------------------------------------------------------------------------|
| `test`           | "make test: all stages passed"                                          |
| `model`          | `record_path` and `stager_pipeline` with no error found (34 s and 125 s) |
| `full-sim`       | 10 of 10 full-size scenarios passed, every frame of the uncut scenarios bit-exact |
| `coverage`       | 97.7 % of lines (4,535 of 4,644), every scenario passed its scoreboard   |
| `netlist-sim`    | smoke scenario passed on the synthesized netlist, 53 checks              |
| `four-state`     | no unknown control output after reset                                   |
| `rates`          | tracking and mapping passed at 184,350 and 184,493 records per second, and the 250 ms stall run lost no record (runs/rates) |
| relocation       | 92.8 % (3,425 of 3,691) and 92.5 % (13,536 of 14,632) after the cap, target met |

The relocation run of the release used `/usr/bin/python3` (Python 3.13.5, numpy 2.2.4), and the committed report of runs/relocation Python 3.11.7 with numpy 2.4.6. The rendered scenes differ slightly between the two numpy versions, so one tracking and a few mapping keypoints differ (3,426 and 13,533 in the committed report), and both shares are the same to one decimal.

## 5. Placement pictures

The pictures were drawn in the clone with `flow/placement_png.py` through the `runs/%-placement.png` rule of `flow/flow.mk`, for the committed seed of each variant (`make PYTHON=/usr/bin/python3 runs/tracking-placement.png SEED=1`, and the same rule for mapping). The cell counts of the two pictures are listed below, and they depend on the netlist only.

| Unit              | Tracking seed 1 | Mapping seed 1 |
|-------------------|----------------:|---------------:|
| Engine 0          | 9,183           | 8,567          |
| Engine 1          | 9,143           | 8,495          |
| Compactor 0       | 10,038          | 11,162         |
| Compactor 1       | 11,533          | 9,767          |
| Patch band 0      | 2,953           | 2,593          |
| Patch band 1      | 2,580           | 2,501          |
| Builder group 0   | 19,091          | 18,997         |
| Builder group 1   | 18,929          | 18,831         |
| Shell             | 20,371          | 20,371         |
| Other core logic  | 2,563           | 1,769          |
| Unassigned        | 2               | 2              |
| Placed cells      | 106,386         | 103,055        |

## 6. Not checked

Mapping seed 3 has no result, because it was ended at 2 h in the router. The cause of the router's slow last arcs was not found (runs/engine-clock). A run of router2 with its congestion maps on the inputs of tracking seed 1 converged after 49 iterations but missed the engine and HyperRAM clocks (80.3 and 97.2 MHz), and its congestion was spread over the core rather than at the DSP rows. The assumed clock-tree margins of the hold check were not replaced by device figures.
