# Line Coverage

The `coverage` target measures Verilator line coverage of the RTL over every top-level scenario of `make sim`, run on the short-frame models (FRAME_HEIGHT 104, and the small ring for `ring_full`) built with `--coverage-line`. The RTL is copied once when the target starts, and every coverage model and the band and builder unit testbenches are built from that copy, so that all counts refer to the same lines. `tb/top/coverage.py` merges the counts, classifies the lines that Verilator cannot count, and fails below 90 % in total or in any of `patch_band.sv`, `builder_scan.sv` and `builder_cordic.sv`.

The figures below come from release 1.1, `make release` run in a clean clone of commit f22f5b4, which runs the `coverage` target beside the other release sets, and it passed. Release 1.0 (commit 9c4a7af) gave 97.7 % (4,535 of 4,644 lines), with the files that changed since listed in section 3. The figures of the earlier record were made with `make -j2 BUILD=build/cov coverage` on the working tree of commit 3a532d4.

## 1 Cause

The previous record gave 74.8 % for `patch_band.sv`, 76.7 % for `builder_scan.sv`, 73.3 % for `builder_cordic.sv` and 3.6 % for `builder_tables.sv`. Most of those misses were not lines that the scenarios fail to reach. They were case items of table functions that end in `return`, and Verilator 5.046 never counts such an item, even when it runs. A small module showed it. Over a 20-cycle run its function header was counted on every call and each `return` item 0 times, while the same table written as assignments to the function name counted 3, 3 and 14. The step angles of the CORDIC, the half-width and square tables of the sweep, the row placement of the band and the weight and cosine tables are all written this way. Most of these tables run in simulation and are not evaluated at elaboration. Only calls with constant arguments, such as the CORDIC step angles with a generate index, are.

A second fault was seen while measuring. An RTL edit landed between the builds of the tracking and mapping coverage models, and the merged counts of `patch_band.sv` came out shifted by two lines. Any edit in a shared tree can do this, and the lines of every file move while other work goes on.

## 2 Fix

The target now works as follows:

- The RTL is copied to `build/topsim/coverage-source` when the target starts, and every coverage model and unit testbench is built from the copy. The annotated sources in `build/topsim/coverage/annotated` and the line numbers of the report refer to the copy.
- `tb/top/table_entries.sv` is bound into the coverage models and records the case selector of each table function of the band, the sweep, the CORDIC and the weight tables. The band and builder unit testbenches record the same with `+entries=FILE`. A zero-count line inside a function that contains `return` counts as hit when its case label was seen, and as reached by a unit testbench when only a unit testbench saw it. Otherwise it is reported as unmeasured and left out of the share.
- Lines that no legal input reaches are listed in `coverage.py` by their text, with the reason, so they follow the RTL as it moves. Each is printed in every report, and a listed line that is hit fails the target. A listed text that no longer matches is reported with a warning and the line then counts as missed.
- `tb/top/test_coverage.py` runs `coverage.py` on small made-up counts in `make sim` (0.1 s). It shows the target failing on a missed line, a hit waiver, a file below its own target, an unparsed entries line and a missing count file.
- The runs are every `sim` scenario, listed by model in `COVERAGE_TRACKING`, `COVERAGE_MAPPING` and `COVERAGE_RING`. Before, only `tracking`, `mapping` and `resets` were run.

The short-frame models stop at row 103, so entries 2 to 12 of the row placement (`sixty_four_mod`, rows 128 to 799) are never used by a top-level scenario. A directed case was added to `tb/unit/builder/patch_band_tb.sv` for them. After its short frames, stream 0 sends one full-height frame (400 rows in tracking, 800 in mapping) while both requesters read and check patches throughout it. The testbench fails if a row block of 64 rows or a residue that a legal frame of its variant has was never placed. With the frame cut to 58 rows it failed as it should ("row block 1 never placed" to "row block 6 never placed", 6 errors). The case adds 1.7 s (tracking) and 5.7 s (mapping) to `make unit`, and 8,500 checked patch reads in mapping.

## 3 Results

The three files and the total are compared below with the first record and with the run on commit 3a532d4. The counted share leaves out unmeasured and unreachable lines, the top-level share leaves out the lines that only a unit testbench reached, and the last column counts the unmeasured lines as missed. The last three columns are those of the release.

| File | First record | 3a532d4 | Counted | Top-level alone | Unmeasured as missed |
|---|---|---|---|---|---|
| `patch_band.sv` | 74.8 % | 100.0 % | 100.0 % (236 of 236) | 95.3 % | 98.3 % |
| `builder_scan.sv` | 76.7 % | 100.0 % | 100.0 % (179 of 179) | 100.0 % | 100.0 % |
| `builder_cordic.sv` | 73.3 % | 100.0 % | 100.0 % (45 of 45) | 100.0 % | 100.0 % |
| `builder_tables.sv` | 3.6 % | 100.0 % | 100.0 % (81 of 81) | 100.0 % | 97.6 % |
| Total | 92.1 % (4,119 of 4,472) | 97.8 % (4,499 of 4,601) | 97.5 % (4,585 of 4,702) | 97.3 % | 96.6 % |

The line counts differ between the records because the RTL changed in between and because the unreachable lines are left out. The report lines of the release run were:

    total                                      4702   4585     11      42        5   97.5 %
    coverage: top-level scenarios alone 97.3 %, with the unit testbenches 97.5 %
    coverage: 42 lines unmeasured, each a case item or branch inside a function that ends in return, which Verilator line coverage never counts
    coverage: counted as missed they would give 96.6 %
    coverage: 97.5 % meets the target of 90 %

Every file of the release run is listed below. Unit counts the lines that only a unit testbench reached, and engine_package.sv, descriptor_cluster.sv and kpa_top.sv hold no instrumented line.

| File | Lines | Hit | Unit | Unmeasured | Unreachable | Share |
|---|---|---|---|---|---|---|
| `rtl/common/async_fifo.sv` | 31 | 31 | 0 | 0 | 0 | 100.0 % |
| `rtl/common/ram_dual_clock.sv` | 4 | 4 | 0 | 0 | 0 | 100.0 % |
| `rtl/common/registered_multiplier.sv` | 5 | 5 | 0 | 0 | 0 | 100.0 % |
| `rtl/common/reset_sync.sv` | 7 | 7 | 0 | 0 | 0 | 100.0 % |
| `rtl/common/sync_bit.sv` | 7 | 7 | 0 | 0 | 0 | 100.0 % |
| `rtl/shell/camera_port.sv` | 37 | 37 | 0 | 0 | 0 | 100.0 % |
| `rtl/shell/camera_receiver.sv` | 294 | 291 | 0 | 0 | 0 | 99.0 % |
| `rtl/shell/clock_monitor.sv` | 29 | 29 | 0 | 0 | 0 | 100.0 % |
| `rtl/shell/command_parser.sv` | 48 | 47 | 0 | 0 | 0 | 97.9 % |
| `rtl/shell/frame_sync.sv` | 110 | 110 | 0 | 0 | 0 | 100.0 % |
| `rtl/shell/hyperram_controller.sv` | 301 | 285 | 0 | 16 | 0 | 94.7 % |
| `rtl/shell/i2c_master.sv` | 176 | 172 | 0 | 0 | 0 | 97.7 % |
| `rtl/shell/packetizer.sv` | 83 | 78 | 0 | 0 | 0 | 94.0 % |
| `rtl/shell/record_fifo.sv` | 55 | 55 | 0 | 0 | 0 | 100.0 % |
| `rtl/shell/record_stager.sv` | 329 | 300 | 0 | 0 | 0 | 91.2 % |
| `rtl/shell/register_crossing.sv` | 83 | 78 | 0 | 0 | 0 | 94.0 % |
| `rtl/shell/register_file.sv` | 128 | 126 | 0 | 0 | 0 | 98.4 % |
| `rtl/shell/reset_controller.sv` | 15 | 15 | 0 | 0 | 0 | 100.0 % |
| `rtl/shell/sensor_control.sv` | 29 | 29 | 0 | 0 | 0 | 100.0 % |
| `rtl/shell/usb_bridge.sv` | 82 | 82 | 0 | 0 | 0 | 100.0 % |
| `rtl/core/builder_accumulate.sv` | 138 | 138 | 0 | 0 | 0 | 100.0 % |
| `rtl/core/builder_cordic.sv` | 45 | 45 | 0 | 0 | 0 | 100.0 % |
| `rtl/core/builder_normalize.sv` | 192 | 191 | 0 | 0 | 0 | 99.5 % |
| `rtl/core/builder_orientation.sv` | 137 | 136 | 0 | 0 | 0 | 99.3 % |
| `rtl/core/builder_scan.sv` | 179 | 179 | 0 | 0 | 3 | 100.0 % |
| `rtl/core/builder_tables.sv` | 81 | 81 | 0 | 2 | 0 | 100.0 % |
| `rtl/core/compactor_holding.sv` | 97 | 97 | 0 | 0 | 0 | 100.0 % |
| `rtl/core/compactor_select.sv` | 282 | 271 | 0 | 12 | 0 | 96.1 % |
| `rtl/core/descriptor_builder.sv` | 85 | 75 | 0 | 0 | 0 | 88.2 % |
| `rtl/core/engine_filter.sv` | 8 | 8 | 0 | 0 | 0 | 100.0 % |
| `rtl/core/engine_scheduler.sv` | 378 | 364 | 0 | 0 | 0 | 96.3 % |
| `rtl/core/extremum_test.sv` | 249 | 249 | 0 | 0 | 0 | 100.0 % |
| `rtl/core/keypoint_compactor.sv` | 318 | 308 | 0 | 8 | 0 | 96.9 % |
| `rtl/core/keypoint_dispatcher.sv` | 37 | 35 | 0 | 0 | 0 | 94.6 % |
| `rtl/core/patch_band.sv` | 236 | 236 | 11 | 4 | 2 | 100.0 % |
| `rtl/core/record_merger.sv` | 214 | 213 | 0 | 0 | 0 | 99.5 % |
| `rtl/core/scale_space_engine.sv` | 102 | 101 | 0 | 0 | 0 | 99.0 % |
| `rtl/top/kpa_core.sv` | 35 | 34 | 0 | 0 | 0 | 97.1 % |
| `rtl/top/kpa_shell.sv` | 36 | 36 | 0 | 0 | 0 | 100.0 % |
| Total | 4702 | 4585 | 11 | 42 | 5 | 97.5 % |

One file remains below 90 % and was not worked on: `descriptor_builder.sv` (88.2 %, 10 lines missed). `record_stager.sv` is at 91.2 % with 29 lines missed, and `engine_scheduler.sv` at 96.3 % with 14.

## 4 Lines from unit testbenches

Eleven lines are counted from a unit testbench only. They are entries 2 to 12 of `sixty_four_mod` in `patch_band.sv`, reached by the full-height frame of `patch_band_tb.sv` (entries 2 to 6 in tracking and 2 to 12 in mapping). The builder unit testbench is also run and merged, and it adds no line that the scenarios miss.

## 5 Lines left out

The unreachable lines are listed below with the reason that `coverage.py` prints.

| File | Line | Reason |
|---|---|---|
| `builder_scan.sv` | `if (next_half_width > half_width)` and its two assignments | the half-width tables never widen from one row to the next |
| `patch_band.sv` | `default: read_state <= READ_IDLE` and `default: ;` of the read state | `read_state` only ever holds its three named values |

The 41 unmeasured lines are return items that no monitor covers, or whose selector value never occurs. They are listed below.

| File | Lines | Reason |
|---|---|---|
| `patch_band.sv` | `sixty_four_mod` entries 13, 14 and default | rows from 832 up do not exist, the tallest frame has 800 |
| `patch_band.sv` | `place` default | the residue is reduced modulo 42 |
| `builder_tables.sv` | Wd entries 76 to 79 and 92 to 95 | no sum of two squares lies in these ranges, so no position has such an r2 |
| `hyperram_controller.sv` | 16 training pattern entries | no monitor, the training runs at every start |
| `compactor_select.sv`, `keypoint_compactor.sv` | 19 case items and if-else returns | no monitor, and a branch on VARIANT is taken in one model only |

## 6 Failed and not checked

Every scenario passed its scoreboard in the release run. In the run on commit 3a532d4, `camera_loss` failed two of its 200 checks (`STATUS` read back with the wrong lost-camera bits) and `collisions` one of 524 (a response waited 146 bytes, at most 144), and the target failed after reporting coverage. Both scenarios pass in the release with 200 and 502 checks.

The monitors read internal signals by hierarchical name (`valid_1`, `y_1`, `residue_3`, `read_y0`, `read_residue` and `setup_step` of the band, `active`, `distance`, `position_x`, `row_offset` of the sweep, `valid_stage` of the CORDIC and `address` of the tables). A rename breaks the coverage build, which then fails. A zero-count `return` line that no monitor covers is left out as unmeasured even if it is truly never reached, so the unmeasured list must be read with every run. Only line coverage is measured. The full-size models are not run with coverage.

## 7 Commit 771ee69

The `coverage` target was run again in a clean clone of commit 771ee69, beside the other simulation sets (runs/top-sim, section 5). It now also runs `retrain` and `retrain_ring`, and it passed. The three named files and the total are listed below, from `build/topsim/coverage/report.txt`.

| File | Lines | Hit | Unit only | Unmeasured | Unreachable | Share |
|---|---:|---:|---:|---:|---:|---:|
| `patch_band.sv` | 236 | 236 | 11 | 4 | 2 | 100.0 % |
| `builder_scan.sv` | 179 | 179 | 0 | 0 | 3 | 100.0 % |
| `builder_cordic.sv` | 45 | 45 | 0 | 0 | 0 | 100.0 % |
| Total | 4,763 | 4,670 | 11 | 42 | 5 | 98.0 % |

The top-level scenarios alone reach 97.8 %, and with the 42 unmeasured lines counted as missed the total is 97.2 %. The `held` scenario came later and is not in these figures.

## 8 Commit c113f72 (reverted)

The `coverage` target was run in a clean clone of commit c113f72 (runs/top-sim, section 6), whose stager change was later reverted, so the figure of the release RTL is that of section 7. It ran all sixteen short scenarios, `held` among them, and it passed. From `build/topsim/coverage/report.txt`:

| File | Lines | Hit | Unit only | Unmeasured | Unreachable | Share |
|---|---:|---:|---:|---:|---:|---:|
| `patch_band.sv` | 236 | 236 | 11 | 4 | 2 | 100.0 % |
| `builder_scan.sv` | 179 | 179 | 0 | 0 | 3 | 100.0 % |
| `builder_cordic.sv` | 45 | 45 | 0 | 0 | 0 | 100.0 % |
| Total | 4,774 | 4,681 | 11 | 42 | 5 | 98.1 % |

The top-level scenarios alone reach 97.8 %, and with the 42 unmeasured lines counted as missed the total is 97.2 %.

## 9 Commit f93e81e

The `coverage` target was run in a clean clone of commit f93e81e, the RTL of release 1.3 (runs/top-sim, section 8), and it passed. From `build/topsim/coverage/report.txt`:

| File | Lines | Hit | Unit only | Unmeasured | Unreachable | Share |
|---|---:|---:|---:|---:|---:|---:|
| `patch_band.sv` | 244 | 244 | 11 | 4 | 2 | 100.0 % |
| `builder_scan.sv` | 179 | 179 | 0 | 0 | 3 | 100.0 % |
| `builder_cordic.sv` | 45 | 45 | 0 | 0 | 0 | 100.0 % |
| `async_fifo.sv` | 53 | 53 | 0 | 0 | 0 | 100.0 % |
| `register_crossing.sv` | 94 | 92 | 0 | 0 | 0 | 97.9 % |
| `record_stager.sv` | 382 | 368 | 0 | 0 | 0 | 96.3 % |
| `hyperram_controller.sv` | 301 | 292 | 0 | 16 | 0 | 97.0 % |
| Total | 4,817 | 4,725 | 11 | 42 | 5 | 98.1 % |

The top-level scenarios alone reach 97.9 %, and with the 42 unmeasured lines counted as missed the total is 97.2 %.

## 10 Commit a7002f2

The `coverage` target was run in a clean clone of commit a7002f2, the RTL of release 1.4 (runs/top-sim, section 9), with the seventeen top-level scenarios, `begun_resets` among them, and it passed. From `build/topsim/coverage/report.txt`:

| File | Lines | Hit | Unit only | Unmeasured | Unreachable | Share |
|---|---:|---:|---:|---:|---:|---:|
| `begun_count.sv` | 23 | 23 | 0 | 0 | 0 | 100.0 % |
| `record_stager.sv` | 392 | 378 | 0 | 0 | 0 | 96.4 % |
| `packetizer.sv` | 103 | 98 | 0 | 0 | 0 | 95.1 % |
| `patch_band.sv` | 244 | 244 | 11 | 4 | 2 | 100.0 % |
| Total | 4,850 | 4,768 | 11 | 42 | 5 | 98.3 % |

The top-level scenarios alone reach 98.1 %, and with the 42 unmeasured lines counted as missed the total is 97.5 %. The four-state form of `begun_count.sv` is elaborated by Icarus only and has no Verilator coverage.

