# Out-of-Context Unit Timing

## 1. Flow

Each core unit is synthesized on its own, with its real parameters, and placed and routed out of context on the full device. Synthesis is `read_slang` and `synth_ecp5 -nowidelut` with the unit as top (`flow/ooc.tcl`). Place and route is `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --seed 1`, with one `FREQUENCY PORT` line per clock port. Engine clock ports are constrained to 133 MHz and descriptor clock ports to 100 MHz, a third above the clocks, so that the routing of the full design has room.

The runs use `--lpf-allow-unconstrained`, because the unit ports have no pins, and `--timing-allow-fail`, so that a miss still gives a report. `flow/ooc.py table` then fails when any unit misses its target or a report is missing. These are not sign-off runs.

The target is defined in `flow/ooc.mk`, and the commands are listed below. A run of all eight units took about five minutes with two jobs.

| Run | Command |
|---|---|
| After, tracking | `make ooc BUILD=build/ooc OOC_DIR=build/ooc/mine-tracking-1 OOC_RTL="..."` |
| After, mapping | the same with `OOC_VARIANT=mapping` |
| Before | `make ooc BUILD=build/ooc OOC_DIR=build/ooc/before-tracking-1 OOC_RTL="..."` on an export of the `rtl/` tree of commit 3a532d4 |
| Working tree | `make ooc BUILD=build/ooc` |

The after runs use commit 3a532d4 with only the files of this change replaced, because the filter and the record merger were being changed at the same time. The LUT figure is LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4, as in `flow/check_synth.py`. Levels is the deepest LUT path between flip-flops and RAMs, from `flow/ooc.py depth`, with a carry chain counted once.

## 2. Causes and Fixes

### 2.1 Compactor selection

The full flag of the keypoint at walk stage r5 was registered from stage r4. It took the octave from `r4_offset` (two compares), the release bucket from the octave and y, a 16-way select of `bucket_full`, and a bypass for a keypoint of the same bucket kept in that same cycle. The bypass needed `keep_now`, so the path closed on itself:

```
clk-to-q  0.40  0.40 Source r4_offset_TRELLIS_FF_Q.Q
setup     0.00  6.71 Source r5_full_TRELLIS_FF_Q.DI
2.21 ns logic, 4.49 ns routing
```

The octave is now registered at r4 from `r3_offset`, and the bucket is registered one-hot at r5. The full test is made at r5 against `bucket_full` as it stands in that cycle, which already counts the keypoint kept in the cycle before, so the bypass and `bucket_almost` are gone. The flags seen by every keypoint are the same as before, cycle for cycle. A restart could make them differ, but a camera restarts only when it is not busy, and so never during its own walk.

### 2.2 Scheduler pixel handshake

`pixel_ready` was combinational from the camera state, the head state and the line flags, and the entry went straight into the state machine. In the full design the path ran from the shell FIFO's empty flag through the scheduler and back to the FIFO's read pointer, and the closure runs found it as the worst path without the floorplan.

Each camera port is now a two-entry skid buffer. `pixel_ready` leaves from a flip-flop, and `pixel_valid` and `pixel_data` land in registers. The head of the buffer reaches the scheduler one cycle later than the FIFO head did. The buffer is emptied while `camera_abort` is asserted, as the shell empties the FIFO, and entries that arrive meanwhile are taken and dropped. `pixel_ready` stays low in reset and in the first cycle after it, as before. A simulation check (`$error`) fails if an entry is accepted while both registers are full.

The buffer holds two entries outside the FIFO, and the extra cycle lets at most one more entry (0.96 at the line rate) arrive before the scheduler sees a line. The FIFO bound of 1,072 entries therefore holds. The FIFO peaks of the short runs fell by up to two entries, and the full-size runs did not change, as listed below. Both used the model and vectors of 3a532d4.

| Engine case | FIFO peak before | FIFO peak after | Octave 1 and 2 lag, before and after |
|---|---:|---:|---|
| `unit-engine`, tracking, timed | 640 | 638 | 982 and 1,524 |
| `unit-engine`, tracking, camera 0 abort while waiting | 626 | 625 | |
| `unit-engine`, mapping, timed | 318 | 318 | 675 and 1,030 |
| `unit-engine-full`, tracking, cameras half a frame apart | 615 | 615 | 980 and 1,523 |
| `unit-engine-full`, mapping | 318 | 318 | 675 and 1,030 |

### 2.3 Compactor intake

The fill count of the candidate's buffer was selected from twelve, incremented and written back in one cycle (`intake_octave` to `fill`, 135.8 MHz). Each buffer counter now increments itself, and the selected count only feeds the store address register. The behaviour is unchanged.

### 2.4 Compactor job output

In the flattened core, `job_ready` from the job FIFO's full compare ran through the compactor's release handshake into the holding table's sweep, free list and occupancy, and from there through `keep_ready` into the selection walk (10 to 11 levels with the FIFO). The unit run does not show it, because the port is not timed. A released keypoint is now staged in a register before the job output, and the holding table sees only whether that register is empty. A staged keypoint still counts as held, so the token of its frame cannot pass it, and it is dropped and counted as lost while the descriptor side is in reset.

The table now releases at most one keypoint every two cycles, and a release that finds the register full holds the sweep as a refused release did before. `make unit-compactor` passed in every case. The job counts are the same except in the mapping abort case (437 jobs against 432), where the abort now meets a different set of released keypoints. The largest time from a keypoint's row to its job rose from 521 to 535 cycles against the testbench bound of 1,024, and the largest table occupancy did not change.

`job_ready` now reaches only the output register and the counts of taken jobs. That path is still 10 levels deep in the flattened core, 5 of them inside the job FIFO's `write_ready` (`rtl/common/async_fifo.sv`). The end is a flip-flop of the frame control block, although the names that synthesis gave the cells point to the holding table (`flow/ooc.py depth` on the flattened core with `--into "slice[0].compactor_unit.holding"`):

```
10 levels into slice[0].compactor_unit.holding.s3_releasable_..._TRELLIS_FF
  LUT4         slice[0].compactor_unit.holding.s3_releasable_..._LUT4_D_Z_LUT4_Z
  LUT4         slice[0].compactor_unit.job_ready_LUT4_D
  LUT4         slice[0].job_fifo.write_ready_LUT4_Z
  TRELLIS_FF   slice[0].job_fifo.write_gray_TRELLIS_FF_Q_6
```

### 2.5 Builder sweep

`advance` enables about a hundred flip-flops of the sweep, and it waited for the two 18-bit compares of the rotated offsets against the square. The path also ran from the orientation unit's C and S table registers through the quadrant negation:

```
clk-to-q  0.40  0.40 Source scan.offset_u_TRELLIS_FF_Q_16.Q
setup     0.00 10.28 Source scan.half_width_TRELLIS_FF_Q_3.CE
1.84 ns logic, 8.45 ns routing
```

The square test is now registered together with the offsets, `emitting` is a register, and C, S, 11 C and 11 S are held from the start of a pass. A simulation check fails if C or S change during a descriptor pass. The cycle counts of `make unit-builder` are the same as on commit 3a532d4 (load 106, orientation 221, descriptor 592 to 595, normalization 232 cycles).

### 2.6 Hierarchy

`scale_space_engine`, `keypoint_compactor`, `descriptor_cluster`, `patch_band` and `descriptor_builder` carry `(* keep_hierarchy *)`. Note that `read_slang` flattens the design while it elaborates, so the attribute has no effect in the present `flow/synth.tcl`. With `read_slang --best-effort-hierarchy` every module is kept, and the `flatten` of `synth_ecp5` then keeps the attributed ones only. This was checked on the core with a copy of `flow/synth.tcl` that adds the option.

`flow/ooc.py shared` counts the cell inputs of one engine slice that are driven by a cell of the other slice, and it fails when there is any. It was run on the core netlist of the tracking variant, made by `flow/synth.tcl` with `STAGE=core` and then flattened in Yosys (`setattr -mod -unset keep_hierarchy *; flatten`). The results are listed below.

| Netlist | Cells in slices | Inputs driven from the other slice |
|---|---:|---:|
| Commit 3a532d4 | 70,651 | 1,706 |
| This change, `flow/synth.tcl` | 71,935 | 1,741 |
| This change, `--best-effort-hierarchy` | 71,241 | 195 |

Before the change, 668 inputs of the engine 0 compactor were driven from the engine 1 compactor, 563 ran between the clusters and 98 between an engine and the other slice's compactor, mostly shared reset and enable logic. With the option, every remaining crossing belongs to the two job FIFOs in `kpa_core`, whose reset and peer synchronizers are merged, and 24 inputs of the engine 1 compactor are driven by a `job_peer_in_reset` LUT named after slice 0:

```
71241 cells in engine slices, 195 inputs driven from another slice
     10  slice[0].job_fifo.read_pointer_sync <- slice[1].job_fifo.write_flush_sync
  for example slice[0].job_fifo.read_binary_TRELLIS_FF_Q.LSR <- slice[1].job_fifo.read_flush_sync.reset_n_LUT4_D
slice[1].compactor_unit.job_ready_LUT4_C.B <- slice[0].job_peer_in_reset_LUT4_Z (net slice[0].job_peer_in_reset)
```

### 2.7 Selection walk stall

In the release 1.0 runs the worst engine-clock path of both variants was the selection walk. A kept keypoint that the holding table did not take asserted `walk_hold` (`keep_valid && !keep_ready`, with `keep_ready` formed from the table's `insert_ready` and the aborted flag of the camera). That signal enabled every walk register, the read enables of the candidate store and the strength order, `walk_issue` and `keep_now`. In the flattened core it was 9 LUT levels, and tracking seed 2 reached 97.39 MHz.

The walk pipeline now advances in every cycle. A kept keypoint is written at r5 into an output queue in LUT RAM, whose head drives the `keep_*` outputs and is popped by `keep_ready`. A registered room flag allows an issue only while the `outstanding` count leaves room in the queue for every keypoint in flight. The flag leaves out the pop of the same cycle, so `keep_ready` reaches only the read pointer, the counts and `keep_valid`. At one keypoint per cycle six are outstanding, and the walk still issues in every cycle. The walk ends only when the queue is empty, and a simulation check (`$error`) fails when a keypoint is pushed into a full queue.

A first trial with only the queue made the full test of `keep_now` the longest walk path, and the mapping compactor reached 130.1 MHz against its 133 MHz target. The full flag of the r5 keypoint is now looked up at r4, and `r5_filled` adds a fill of the same bucket by the keypoint kept at r5 in that cycle, from new `bucket_almost` flags, so `keep_now` is one LUT from registers. The lookup selects from copies of the flags turned by the constants of `release_bucket` and needs no adder. It relies on a camera never being restarted during its own walk, as section 2.1 notes.

In the tracking core netlist (`make synth-core-tracking`, then `flow/ooc.py depth`), the deepest path into the selection fell from 9 levels (`select.r4_valid`) to 7 (`select.r5_filled`), and no path of 8 or more levels starts or ends in a selection unit, against 159 before. `make unit-compactor` gave the same job counts, table occupancies and lateness as before in every case. The queue check was seen to fail on a copy without the room flag. A throughput bench that was not kept walked 250 candidates in 256 cycles, as before.

## 3. Results

The results of tracking on seed 1 are listed below, in LUTs, levels and MHz.

| Unit | Clock target | LUTs before | LUTs after | Levels before | Levels after | MHz before | MHz after |
|---|---:|---:|---:|---:|---:|---:|---:|
| scale_space_engine | 133 | 3,916 | 3,957 | 7 | 7 | 163.1 | 150.9 |
| engine_scheduler | 133 | 1,346 | 1,390 | 7 | 7 | 165.9 | 169.8 |
| keypoint_compactor | 133 | 5,216 | 5,325 | 7 | 7 | 135.8 | 147.6 |
| compactor_select | 133 | 879 | 888 | 7 | 6 | 149.1 | 172.7 |
| patch_band, engine clock | 133 | 1,437 | 1,437 | 8 | 8 | 163.7 | 163.7 |
| patch_band, descriptor clock | 100 | | | | | 135.6 | 135.6 |
| keypoint_dispatcher | 100 | 34 | 34 | 5 | 5 | 326.9 | 326.9 |
| descriptor_builder | 100 | 5,301 | 5,367 | 8 | 9 | **97.3** | 111.7 |
| record_merger | 100 | 1,208 | 1,208 | 10 | 10 | 109.2 | 109.2 |

The results of mapping on seed 1 are listed below.

| Unit | MHz before | MHz after | LUTs before | LUTs after |
|---|---:|---:|---:|---:|
| scale_space_engine | 148.1 | 148.5 | 3,514 | 3,536 |
| engine_scheduler | 173.9 | 181.9 | 956 | 980 |
| keypoint_compactor | 141.2 | 141.6 | 5,203 | 5,322 |
| compactor_select | 166.1 | 178.4 | 862 | 852 |
| patch_band, engine and descriptor clock | 171.1, 132.4 | 171.1, 132.4 | 1,294 | 1,294 |
| descriptor_builder | 107.8 | 113.5 | 5,269 | 5,347 |
| record_merger | 113.9 | 113.9 | 875 | 875 |

The engine is limited by the filter, not by the scheduler. Its worst path after the change runs from a pre-adder register of the vertical filter into its multiplier (`engine_filter.sv`, unchanged here), with 2.21 ns of routing to the multiplier. The path and its 3.07 ns multiplier delay are the same as before the change, when less routing gave 163.1 MHz:

```
clk-to-q  0.40  0.40 Source u_vertical.g_scale[1].g_product[2].pair[0]_TRELLIS_FF_Q_8.Q
routing   2.21  2.61 Net u_vertical.g_scale[0].g_product[2].pair[0][45] (45,33) -> (79,34)
logic     3.07  5.67 Source u_vertical.g_scale[0].g_product[2].pair[0]_MULT18X18D_A9_1.P7
3.46 ns logic, 3.17 ns routing
```

The builder is now limited by the read-modify-write of the orientation histogram in distributed RAM (8.95 ns), and the compactor by the extremum test's row counts (6.77 ns). On the working tree, with the filter and merger changes made at the same time, `make ooc` met every target and gave 149.3 MHz for the engine and 140.1 MHz for the merger, and the other units as above.

## 4. Full Core

The core was synthesized alone (`STAGE=core`, tracking) as `flow/synth.tcl` does it. The LUT figures are listed below.

| Netlist | LUTs | Flip-flops |
|---|---:|---:|
| Commit 3a532d4 | 43,933 | 36,567 |
| This change, `flow/synth.tcl` | 44,552 | 37,045 |
| This change, `--best-effort-hierarchy` | 44,660 | 37,286 |

The deepest paths into some registers of the flattened core are listed below, from `flow/ooc.py depth --into`. The record path to the merger grew, because the kept builders and cluster can no longer be optimized together with the merger.

| Path end | Levels before | Levels after |
|---|---:|---:|
| Compactor selection, stage r5 (`select.r5`) | 11 | 4 |
| Engine scheduler (`u_scheduler`) | 11 | 7 |
| Builder sweep (`builder.scan`) | 9 | 9 |
| Record merger (`merger.first`) | 10 | 12 |

The logic grew by 619 LUTs without the kept hierarchy and by 727 LUTs (1.7 %) with it. In the unit runs the four builders grew by 66 LUTs each, the two compactors by 109 and the two schedulers by 44. The kept modules hold 9,196 and 9,194 cells for the compactors, 8,653 and 8,648 for the engines and about 7,500 for each builder. On the working tree, `make BUILD=build/ooc synth-tracking` gave 56,004 LUTs for the whole design and 44,910 for its core, against 44,238 for the same core with the files of this change taken from 3a532d4.

## 5. Checks

Each new check was seen to fail on a bad input. `flow/ooc.py table` failed on the before runs, where the builder reached 97.3 MHz, and `flow/ooc.py shared` failed on the core netlist of 3a532d4. The check of the scheduler's skid buffer stopped the engine testbench (tracking, 30 % stalls) on a copy of `engine_scheduler.sv` whose `pixel_ready` stayed high with both registers full. The check of the builder stopped the builder testbench on a copy of `builder_scan.sv` that did not hold C at the start of a pass.

## 6. Release Commit

Every unit was run again on commit 9c4a7af, where every multiplier keeps
its registers in the MULT18X18D and the kernels and token rule have
changed, with `make -j2 ooc` and `make -j2 ooc OOC_VARIANT=mapping` in a
clean clone. Every unit met its target in both variants, as listed below in
MHz and LUTs.

| Unit | Target | Tracking | Mapping | LUTs, tracking | LUTs, mapping |
|---|---:|---:|---:|---:|---:|
| scale_space_engine | 133 | 178.7 | 163.2 | 3,998 | 3,575 |
| engine_scheduler | 133 | 153.1 | 177.6 | 1,375 | 971 |
| keypoint_compactor | 133 | 147.0 | 146.3 | 5,381 | 5,386 |
| compactor_select | 133 | 163.1 | 178.7 | 896 | 914 |
| patch_band, engine clock | 133 | 163.7 | 171.1 | 1,437 | 1,294 |
| patch_band, descriptor clock | 100 | 135.6 | 132.4 | | |
| keypoint_dispatcher | 100 | 326.9 | 326.9 | 34 | 34 |
| descriptor_builder | 100 | 116.1 | 113.5 | 5,382 | 5,357 |
| record_merger | 100 | 133.6 | 135.5 | 1,486 | 1,117 |

The filter paths of section 3 are gone from the engine, which rose from
150.9 to 178.7 MHz in tracking, and its deepest path is now the scheduler's
abort input at seven levels.

## 7. Jobs Destroyed and Selection Walk

Every unit was run again on the RTL of commit 345a51e, which adds the selection walk queue of section 2.7, the issued count and release rule of the compactor and the jobs destroyed and count starting points of the merger, with `make -j3 ooc` and `make -j3 ooc OOC_VARIANT=mapping` (seed 1). Every unit met its target in both variants, as listed below in MHz and LUTs, with the figures of section 6 for the changed units.

| Unit | Target | Tracking | Mapping | LUTs, tracking | LUTs, mapping |
|---|---:|---:|---:|---:|---:|
| scale_space_engine | 133 | 178.7 | 163.2 | 3,998 | 3,575 |
| engine_scheduler | 133 | 153.1 | 177.6 | 1,375 | 971 |
| keypoint_compactor | 133 | 143.8 (147.0) | 143.9 (146.3) | 5,620 (5,381) | 5,649 (5,386) |
| compactor_select | 133 | 170.8 (163.1) | 173.6 (178.7) | 1,079 (896) | 1,098 (914) |
| patch_band, engine clock | 133 | 163.7 | 171.1 | 1,437 | 1,294 |
| patch_band, descriptor clock | 100 | 135.6 | 132.4 | | |
| keypoint_dispatcher | 100 | 326.9 | 326.9 | 34 | 34 |
| descriptor_builder | 100 | 116.1 | 113.5 | 5,382 | 5,357 |
| record_merger | 100 | 120.6 (133.6) | 129.2 (135.5) | 2,129 (1,486) | 1,409 (1,117) |

The compactor's worst paths are now in its frame and token logic, not in the walk. The merger grew by 643 LUTs in tracking for the issued, passed and expired starting points of four cameras and their differences at the record output, and its worst path runs from `source_last` to `first` (9 levels).

## 8. Frame Threshold and Stager Counts

Every unit was run again on commit 3bb0255, which takes the contrast threshold and the carry limit of a frame in one engine cycle (extremum test and compactor) and adds the carried job counts to the stager, with `make -j2 ooc BUILD=build/ooc-3bb0255` and the same with `OOC_VARIANT=mapping` (seed 1). Every core unit met its target in both variants, as listed below in MHz and LUTs. Only the compactor changed from section 7.

| Unit | Target | Tracking | Mapping | LUTs, tracking | LUTs, mapping |
|---|---:|---:|---:|---:|---:|
| scale_space_engine | 133 | 178.7 | 163.2 | 3,998 | 3,575 |
| engine_scheduler | 133 | 153.1 | 177.6 | 1,375 | 971 |
| keypoint_compactor | 133 | 142.9 | 142.8 | 5,613 | 5,639 |
| compactor_select | 133 | 170.8 | 173.6 | 1,079 | 1,098 |
| patch_band, engine clock | 133 | 163.7 | 171.1 | 1,437 | 1,294 |
| patch_band, descriptor clock | 100 | 135.6 | 132.4 | | |
| keypoint_dispatcher | 100 | 326.9 | 326.9 | 34 | 34 |
| descriptor_builder | 100 | 116.1 | 113.5 | 5,382 | 5,357 |
| record_merger | 100 | 120.6 | 129.2 | 2,129 | 1,409 |
| record_stager (commit de6dc4b) | 133 | 138.5 | 138.5 | 2,926 | 2,926 |
| record_stager (commit 771ee69) | 133 | **132.3** | | 2,731 | |
| record_stager (commit c113f72, reverted) | 133 | 139.8 | | 2,728 | |

On commit de6dc4b, `make -j3 ooc BUILD=build/ooc-511a870` and the same with `OOC_VARIANT=mapping` gave the figures above for every unit, with the stager added to the units (its last row). Before that commit the stager was not among the units of `make ooc` and was run alone, with `OOC_UNITS=record_stager`, `OOC_RTL` set to `rtl/common/ram_dual_clock.sv rtl/shell/record_stager.sv` and a 133 MHz target on its HyperRAM clock. On commit 3bb0255 it reached 119.8 MHz with 2,904 LUTs. Its worst path ran from `request_accepted` through the input handshake and the selection of the ring tally event into the set and reset of the 144-bit tally delta, seven LUT levels and 6.22 ns of routing:

```
clk-to-q  0.40  0.40 Source request_accepted_TRELLIS_FF_CE.Q
setup     0.29  8.34 Source tally_delta_TRELLIS_FF_Q_44.LSR
2.12 ns logic, 6.22 ns routing
```

In the unlocked shell reference of that commit (tracking, seed 1, `--router router2`), the same path missed the HyperRAM clock with 11.07 ns, 8.95 ns of it routing (90.32 MHz), so no shell placement was written. The five tally events (accept, cut, frames lost copied, job counts copied, read completed) are exclusive. Each is now registered with its data, the delta is formed from these flops in the next cycle and applied in the third, and the walk after a reset also waits for the new stage. The next worst path then ran from the word decode through the job count adder into the buffer memory (119.0 MHz), so the three job fields are now added before the decode picks one. The results are listed below.

| Stager | LUTs | Flip-flops | Levels | MHz (target 133) |
|---|---:|---:|---:|---:|
| Commit 3bb0255 | 2,904 | 804 | 8 | 119.8 |
| Tally events registered | 2,925 | 1,024 | 8 | 119.0 |
| Job fields added ahead of the decode (commit 511a870) | 2,926 | 1,024 | 8 | 138.5 |
| Burst end registered, count events as an AND-OR (commit 771ee69) | 2,731 | 1,024 | 8 | 132.3 |

The unlocked reference of commit 511a870 (router2) still missed the HyperRAM clock, at 81.20 MHz. Its worst path ran from the controller's burst end through `read_done`, the decision and the count event selection into the reset of the applied count flops, with 10.19 ns of its 12.32 ns in routing:

```
clk-to-q  0.40  0.40 Source shell.memory.start_command_..._TRELLIS_FF_DI.Q
logic     0.18  2.37 Source shell.stager.read_done_LUT4_Z.F
logic     0.18  7.43 Source shell.stager.accept_LUT4_Z.F
logic     0.18  9.46 Source shell.stager.count_event_LUT4_Z.F
setup     0.29 12.32 Source shell.stager.applied_force_lost_TRELLIS_FF_Q.LSR
2.12 ns logic, 10.19 ns routing
```

A completed read now always waits one cycle in the leave register, so a decision sees only flops, and the seven count events, which are exclusive, form an AND-OR instead of a priority chain. A simulation check (`$error`) fails if two count events meet in one cycle, and another if a read completes while a leave is held back. The stager alone then reached 132.3 MHz, 0.5 % below its target, with the buffer write data as its worst path (the word decode and the job count adder into the buffer memory, 7.56 ns with 5.55 ns of routing). The unit figure moves by several percent between these small changes (138.5 and 132.3 MHz for nearly the same logic), so the miss was not chased further out of context. `make unit-stager` passed every case after each change.

Commit c113f72 registers the buffer's write port: the write enable, the word address and the patched word are taken into flops, and each word lands in the buffer one cycle after it leaves the record FIFO. The burst fetches word 0 at the last word of the fill and the last word only after 34 more `write_next` pulses, so no fetch reads a word still on its way, and a simulation check (`$error`) fails if one does. With the fill fetch moved to word 34 in a copy of the tree, that check failed in the ring case `count_survives_keypoint` ("stager buffer word 34 fetched in the cycle it is written"), and `make unit-stager` passed every case on the commit itself. `make ooc OOC_UNITS=record_stager` was then run on seeds 1, 2 and 3:

| Stager, commit c113f72 | LUTs | Flip-flops | Levels | MHz (target 133) | Worst path |
|---|---:|---:|---:|---:|---|
| Seed 1 (the seed of `make ooc`) | 2,728 | 1,063 | 8 | 139.8 | ring tally read through the tally adder |
| Seed 2 | 2,728 | 1,063 | 8 | 144.2 | |
| Seed 3 | 2,728 | 1,063 | 8 | **132.1** | a burst flop through the decision into the enable of `patch_jobs`, 7 LUT levels, 5.74 ns of 7.57 ns in routing |

The stager has no variant parameter, so the mapping run would time the same netlist and was not made. The core units did not change after commit 3bb0255, so their figures above stand for this commit as well; `make ooc` of all units was not run again on it.

Commit c113f72 was reverted before the release runs. A changed shell needs a new shell reference, and neither reference of c113f72 gave one: with the default router the unlocked reference (tracking, seed 1) still had 199 overused wires 5,002 s into routing and was ended by the 2 h time-out, where the reference of commit 771ee69 routed in 1,009 s, and with `--router router2` it met the HyperRAM clock (102.36 MHz, against 90.38 MHz for router2 on commit 771ee69) but missed the camera 3 clock (93.43 MHz, a path of ten LUT levels through the receiver's `pixel_pair` and `line_error` logic, most of it routing). The release runs are therefore on the stager of commit 771ee69, whose figure out of context is 132.3 MHz, and the registered write port is left for the next shell reference.

## 9. Stager Reads Listed From the First Word

Commit de7e3f9 takes a record out of the stager's ring tallies and lists it for the begun test in the cycle after its first word is pushed into the output FIFO, where it was at the read completion before. A HyperRAM domain reset that met a record whose read was still running had counted it as ring dropped although the bridge had begun it and counted it in `RECORDS_CUT`. The counts that a frame-end record carries still leave the tallies at the read completion, as a second leave event.

The first version wrote the list from two places (the new entry and the counts of the entry being read). Yosys then built the list from 1,328 flip-flops instead of LUT memory, and the stager grew to 5,260 LUTs and 113.4 MHz on seed 1. With one write port, whose address selects the entry, the list is LUT memory again. `make ooc OOC_UNITS=record_stager OOC_SEED=N` was run for seeds 1, 2 and 3 on the commit before and on commit de7e3f9:

| Stager | LUTs | Flip-flops | Seed 1 MHz | Seed 2 MHz | Seed 3 MHz |
|---|---:|---:|---:|---:|---:|
| Commit f919d59 | 2,731 | 1,024 | **132.3** | **125.4** | 134.6 |
| Commit de7e3f9 | 2,839 | 1,040 | 135.1 | 134.5 | 141.3 |

Before the change every seed had the same worst path, from `jobs_held` through the word decode into the buffer memory (7.43 to 7.98 ns, 5.4 to 6.0 ns of routing). After it, seed 1 ends at `shadow_begun` (the begun test, 7.40 ns) and seeds 2 and 3 at the ring tally memory (7.44 and 7.08 ns). The words of the output FIFO are now taken from a register that holds OUTPUT_WORDS plus the words still to come of the listed read, so the begun test has no more adders than before. The shell was placed again with this stager (runs/shell-reference, section 5).

## 10. Crossings Cleared by Their Own Resets

Commit df78532 changed the asynchronous FIFO and the band pointer crossing (a third flop on each Gray pointer and a synchronous clear from the other side's reset), and with the stager of section 9 every unit was run again. `make PYTHON=/usr/bin/python3 -k -j3 ooc OOC_VARIANT=tracking` and the same with `OOC_VARIANT=mapping` were run side by side in a clean clone of commit 2e26c70 (seed 1). Both targets passed, with every unit a third above its clock:

| Unit | Tracking LUTs | Tracking MHz | Mapping LUTs | Mapping MHz | Target MHz |
|---|---:|---:|---:|---:|---:|
| `scale_space_engine` | 3,998 | 178.7 | 3,575 | 163.2 | 133 |
| `engine_scheduler` | 1,375 | 153.1 | 971 | 177.6 | 133 |
| `keypoint_compactor` | 5,613 | 142.9 | 5,639 | 142.8 | 133 |
| `compactor_select` | 1,079 | 170.8 | 1,098 | 173.6 | 133 |
| `patch_band` (engine clock) | 1,538 | 172.3 | 1,397 | 182.6 | 133 |
| `patch_band` (descriptor clock) | | 126.7 | | 137.3 | 100 |
| `keypoint_dispatcher` | 34 | 326.9 | 34 | 326.9 | 100 |
| `descriptor_builder` | 5,382 | 116.1 | 5,357 | 113.5 | 100 |
| `record_merger` | 2,129 | 120.6 | 1,409 | 129.2 | 100 |
| `record_stager` | 2,839 | 135.1 | 2,839 | 135.1 | 133 |

## 11. Stager With the Begun Counts

The begun counts (commit d57126e) gave the stager the bridge's count of first words taken (`out_taken`) and a walk that reads the count of records in flight. Run alone with `make PYTHON=/usr/bin/python3 OOC_SEED=N BUILD=... .../ooc/tracking-N/record_stager/summary.json` for seeds 1 to 3, it missed its 133 MHz target on every seed. Its deepest path ran from the `out_taken` port through the in-flight subtraction, the comparison with the listed count and the walk decision into the count event registers (8 levels). Commit a7002f2 registers the count in flight and holds the list front while the walk after a domain reset runs, so that the registered count holds still while the walk reads it.

| Tree | LUTs | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | Target |
|---|---:|---:|---:|---:|---:|
| d57126e | 2,790 | 127.6 | 113.2 | 129.4 | 133 |
| a7002f2 | 2,847 | 136.0 | 141.9 | 134.6 | 133 |

The other units did not change and were not run again.

## 12. Open Items

The following items failed or were not checked:

- Two handshakes between units remain deep in the flattened core (`flow/ooc.py depth`). The job FIFO full flag reaches the compactor's counts of taken jobs in 10 levels on the engine clock, 5 of them in the FIFO. The builder's record output reaches the merger's `first` and `token_source` and the cluster's token ready in 12 levels on the descriptor clock. Neither shows in the unit runs, because their ports are not timed.
- `--best-effort-hierarchy` is not in `flow/synth.tcl`, so the kept hierarchy is not in the full design yet, and the job FIFOs in `kpa_core` still share logic between the slices.
- Each core unit was run on one seed only, apart from the stager (seeds 1 to 3 in section 9).
- The compactors (5,325 LUTs) and builders (5,367 LUTs) remain far above the figures of 2,500 and 3,500 in the requirements. In a compactor, the extremum test takes about 1,830 LUTs, the selection 890, the holding table 280 and the frame and token logic about 2,300.
