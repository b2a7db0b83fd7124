# Release 1.4 Runs

## 1. Runs

Release 1.4 is the RTL of commit a7002f2 with the shell placement of commit 2eeaf13, which the router1 reference of that RTL on seed 1 wrote (runs/shell-reference, section 6). It repairs the count of records begun by the bridge at a reset of either side of the output FIFO (runs/begun-test). The commits after a7002f2 change a form of `begun_count.sv` that only the four-state run elaborates, flow settings, documents and run records, so the synthesized RTL of the present tree is that of the release.

The runs were made in a clean clone of commit 2eeaf13, in the build folder of the reference, whose synthesized netlists `flow/cached.py` found unchanged, with the command below. They ran beside the simulation sets of runs/top-sim (section 9) and the CI run of commit a948f85.

    make PYTHON=/usr/bin/python3 -k -j8 release-pnr-tracking-1 release-pnr-tracking-2 \
        release-pnr-tracking-3 release-pnr-tracking-4 release-pnr-mapping-1 release-pnr-mapping-2 \
        release-pnr-mapping-3 release-pnr-mapping-4

In that clone every mapping seed stopped with the static placer on nextpnr's `Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)`, which in release 1.3 had stopped only tracking. Commit 1bef8ac places mapping with HeAP as well (`PLACER_mapping`), and the four mapping runs were made again in the same clone with `PLACER_mapping=heap` on the command line. All four stopped before routing, in the pre-route step of the lock, with the message below. HeAP had moved that flip-flop of the camera 3 reset synchronizer off its locked site and filled the slice there with core cells whose clock or reset the flip-flop cannot share.

    shell_lock: shell.resets.cameras[3].camera_sync.meta_TRELLIS_FF_Q cannot go back to X111/Y31/SLICEB.FF1 without breaking a slice

`flow/release_report.py` then judged the release condition met for tracking and not met for mapping.

Commit ce5e7d2 lets the lock's pre-route step put such a cell back: the core cells of its slice and tile move one at a time to the nearest free BEL of their type where both slices are legal (specification, Shell Lock). Its first form compared nextpnr's placement strengths directly, which the Python binding refuses. Commit a45a02c compares them as integers and adds a flow self-test case (`make flow-selftest`, cases `moved`) that moves a locked shell flip-flop away and binds a core flip-flop of another clock beside its BEL. With the lock script of commit 2330a61 that case stops as the mapping runs did (`shell.bridge_enable_TRELLIS_FF_Q cannot go back to X71/Y36/SLICEA.FF1 without breaking a slice`); with that of a45a02c the lock moves the core flip-flop one tile over and the shell check of the routed case passes. A later commit gathers the tile walk of the script into one function without changing what it does, and the flow self-test passed on it.

All eight runs were then made again, on a new machine, in a clean clone of commit ce5e7d2 with the `flow/shell_lock.py` of commit a45a02c put in place before any run reached its pre-route step (the rest of a45a02c changes only the flow self-test). Both netlists were synthesized afresh there, and the shell netlist matched the hash of the committed placement (`shell_lock.py fresh`). The command was the one above, with the eight runs side by side; it ran beside one `make test` and took 31 min 52 s, with exit status 0.

In each mapping run HeAP moved `shell.resets.cameras[3].camera_sync.meta` off X111/Y31/SLICEB.FF1 to a site between X106/Y32 and X110/Y33, twice with a core flip-flop of engine 1 taking its BEL. The lock put it back and moved 4 to 6 flip-flops of engine 1 (`core.slice[1].engine_unit`) out of the slices of tile X111/Y31, each to a free site at most two tiles away. In the other four runs the placer moved one or two flip-flops of the camera 3 port (`config_sync.meta`, `gearing.camera_reset_sync.meta`), and the lock swapped them back with no core cell to move. The runs print these messages into one make log, so the runs are told apart by their kind, as the first mapping runs had all stopped on the camera 3 reset synchronizer.

`flow/release_report.py` judged the release condition met for both variants (`signoff.txt`, this folder):

    mapping: committed seed passes, other seeds passing: 2, 3, 4, release condition met
    tracking: committed seed passes, other seeds passing: 2, 3, 4, release condition met

The tracking figures, crossing lists and pad tables of these runs are identical to those of the first tracking runs (the files compare equal), and only the router times differ.

## 2. Place and route

Every figure below is taken from the run folder of the seed (`report.json`, `hold.txt`, `crossings.txt`, `io_paths.txt`, `shell_lock.txt`, `nextpnr.log` and `design.bit`). Frequencies are in MHz.

T is tracking and M mapping, with the seed.

| Clock or check | Target | T1 | T2 | T3 | T4 | M1 | M2 | M3 | M4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| `engine_clock` | 100.00 | 102.16 | 104.56 | 104.99 | 109.63 | 119.90 | 115.71 | 119.70 | 109.52 |
| `descriptor_clock` | 75.00 | 94.33 | 96.40 | 102.71 | 94.25 | 102.69 | 99.99 | 102.42 | 99.11 |
| `shell.hyperram_clock` | 100.00 | 122.59 | 123.69 | 120.16 | 123.73 | 121.42 | 122.79 | 124.73 | 121.24 |
| `shell.hyperram_ck_clock` | 100.00 | 312.89 | 312.89 | 312.89 | 312.89 | 312.89 | 312.89 | 312.89 | 312.89 |
| `shell.hyperram_capture_clock` | 100.00 | 356.13 | 356.13 | 356.13 | 356.13 | 356.13 | 356.13 | 356.13 | 356.13 |
| `shell.bridge_domain_clock` | 60.00 | 125.38 | 126.29 | 124.47 | 124.78 | 125.49 | 123.27 | 125.47 | 126.68 |
| `shell.camera_clock[0]` | 96.01 | 128.63 | 134.17 | 137.12 | 141.02 | 131.82 | 134.95 | 132.45 | 134.99 |
| `shell.camera_clock[1]` | 96.01 | 135.23 | 135.98 | 136.07 | 135.23 | 134.97 | 135.65 | 136.09 | 135.98 |
| `shell.camera_clock[2]` | 96.01 | 132.68 | 132.68 | 129.67 | 132.54 | 129.50 | 131.61 | 130.68 | 134.84 |
| `shell.camera_clock[3]` | 96.01 | 128.77 | 135.23 | 132.35 | 129.99 | 132.64 | 130.98 | 133.65 | 130.01 |
| `osc_clock` | 25.00 | 329.82 | 331.67 | 329.82 | 329.82 | 329.82 | 319.49 | 332.45 | 329.82 |
| Worst hold slack (ns) |  | 0.017 | 0.017 | 0.059 | 0.017 | 0.017 | 0.017 | 0.059 | 0.059 |
| Hold violations |  | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| Crossing groups met |  | 61 of 61 | 61 of 61 | 61 of 61 | 61 of 61 | 61 of 61 | 61 of 61 | 61 of 61 | 61 of 61 |
| Reset crossings |  | none | none | none | none | none | none | none | none |
| Pad budgets met |  | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 |
| Shell cells on locked sites |  | 22427/22427 | 22427/22427 | 22427/22427 | 22427/22427 | 22427/22427 | 22427/22427 | 22427/22427 | 22427/22427 |
| Locked capture routes the same |  | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 |
| Placer |  | HeAP | HeAP | HeAP | HeAP | HeAP | HeAP | HeAP | HeAP |
| Router time (s), first runs |  | 1262 | 1657 | 1170 | 1100 | - | - | - | - |
| Router time (s), second runs |  | 691 | 883 | 639 | 588 | 864 | 515 | 564 | 578 |
| Bitstream packed |  | yes | yes | yes | yes | yes | yes | yes | yes |
| `release_report.py` result |  | met | met | met | met | met | met | met | met |

The hold check adds the assumed clock-tree margin of 0.300 ns, as in the earlier releases. The HyperRAM capture spread is 0.138 ns (0.628 to 0.766 ns) in every run, from the locked routes. The new crossing group is the pair of Gray-coded counts of `begun_count` (bridge to HyperRAM clock, 8 bits, at most 1.32 ns in tracking and 1.15 ns in mapping against 10 ns). The routed TXE_N delay is 5.003, 5.118, 5.118, 5.030, 5.118, 5.143, 5.118 and 5.003 ns in the order of the table, against the 5.8 ns of the bridge budget, up from at most 4.498 ns in release 1.3. The count of records begun at the pins steps on the same TXE_N decode as the packetizer's unit at the pins, which adds loads to that net; the worst destination was not read.

The worst paths of each clock, from the last critical path report of each `nextpnr.log`, are listed below (total and routing in ns).

| Run | Engine path | Engine path, from and to | Descriptor path | HyperRAM path |
|---|---:|---|---:|---:|
| tracking-1 | 9.79, 7.77 | job FIFO `write_gray` to compactor `closing_valid` | 10.60, 5.80 | 8.16, 6.14 |
| tracking-2 | 9.57, 7.55 | compactor `token_active` to `closing_valid` | 10.37, 5.57 | 8.09, 6.07 |
| tracking-3 | 9.53, 7.51 | scheduler `pass_live` to a camera marker | 9.74, 6.82 | 8.33, 6.49 |
| tracking-4 | 9.13, 7.11 | job FIFO `write_gray` to compactor `closing_valid` | 10.61, 5.81 | 8.09, 6.07 |
| mapping-1 | 8.34, 6.32 | compactor selection `r4_valid` to `request_next` | 9.74, 6.94 | 8.24, 6.24 |
| mapping-2 | 8.64, 6.80 | job FIFO `write_gray` to compactor `live_overrun` | 10.00, 5.19 | 8.14, 6.32 |
| mapping-3 | 8.35, 6.31 | compactor `refuse_camera` to the holding table address | 9.76, 4.96 | 8.02, 5.45 |
| mapping-4 | 9.13, 7.09 | compactor `refuse_tag` to the holding table address | 10.09, 5.29 | 8.25, 6.24 |

The descriptor paths start at a band block RAM output (an orientation histogram write on tracking seed 3 and mapping seed 1), and the HyperRAM paths run from the stager's `shadow_tail` or `begun_seen`, or the bridge's begun count register (mapping seed 2), into the count event register `applied_dropped`. On mapping seed 3 it runs from the HyperRAM pad logic to the stager's `leave_pending`. The mapping rows were read from the logs of the second runs, and the tracking rows from those of the first runs. On tracking seed 1 the second run gives the same engine path (9.79 ns, 7.77 ns of it routing), and the other tracking logs were not compared.

The engine clock has less margin than in release 1.3 (102.16 MHz on tracking seed 1 against 113.20). Its worst paths are the same core paths as before, from the job FIFO's `write_gray` or the compactor's `token_active` to `closing_valid`, with 7.1 to 7.8 ns of routing. The core RTL did not change, so the loss comes from the core's placement around the new shell sites. The HyperRAM clock gained (120.16 to 123.73 MHz against 111.77 to 114.01).

## 3. Not checked

- The hold check rests on the assumed clock-tree margin, as before.
- The other shell nets are routed again in every run; only the cells and the eight DQ routes are locked.
- The static placer stop and the HeAP moves of locked flip-flops were not traced to their causes (README, known issues). The moves that the lock makes are repairs after placement. The engine 1 flip-flops that it moved out of tile X111/Y31 are timed with the rest by the router's timing report, but the placer never saw them at their new sites.
- Which of the logged shell cell repairs belongs to which run was inferred from their kind, because the runs share one make log.
- The crossing lists and pad tables of all eight runs are in runs/crossings and runs/io-paths, and `mapping-placement.png` and `tracking-placement.png` (this folder) show seed 1 of each variant.
