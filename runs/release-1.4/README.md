# Release 1.4 Runs

## 1. Runs

Release 1.4 is the RTL of commit a7002f2 with the shell placement of commit 2eeaf13, which the router1 reference of that RTL on seed 1 wrote (runs/shell-reference, section 6). It repairs the count of records begun by the bridge at a reset of either side of the output FIFO (runs/begun-test). The commits after a7002f2 change a form of `begun_count.sv` that only the four-state run elaborates, flow settings, documents and run records, so the synthesized RTL of the present tree is that of the release.

The runs were made in a clean clone of commit 2eeaf13, in the build folder of the reference, whose synthesized netlists `flow/cached.py` found unchanged, with the command below. They ran beside the simulation sets of runs/top-sim (section 9) and the CI run of commit a948f85.

    make PYTHON=/usr/bin/python3 -k -j8 release-pnr-tracking-1 release-pnr-tracking-2 \
        release-pnr-tracking-3 release-pnr-tracking-4 release-pnr-mapping-1 release-pnr-mapping-2 \
        release-pnr-mapping-3 release-pnr-mapping-4

In that clone every mapping seed stopped with the static placer on nextpnr's `Assertion failure: slot == nullptr (/.in/nextpnr/ecp5/arch.h:585)`, which in release 1.3 had stopped only tracking. Commit 1bef8ac places mapping with HeAP as well (`PLACER_mapping`), and the four mapping runs were made again in the same clone with `PLACER_mapping=heap` on the command line. All four stopped before routing, in the pre-route step of the lock, with the message below. HeAP had moved that flip-flop of the camera 3 reset synchronizer off its locked site and filled the slice there with core cells whose clock or reset the flip-flop cannot share.

    shell_lock: shell.resets.cameras[3].camera_sync.meta_TRELLIS_FF_Q cannot go back to X111/Y31/SLICEB.FF1 without breaking a slice

Release 1.4 therefore has no mapping layout, and `flow/release_report.py` judged the release condition met for tracking and not met for mapping (`signoff.txt`, this folder):

    mapping: committed seed fails, other seeds passing: none, release condition NOT MET
    tracking: committed seed passes, other seeds passing: 2, 3, 4, release condition met

Neither a further placer setting nor a lock that keeps HeAP off the shell sites was tried before the runs had to stop.

## 2. Place and route

Every figure below is taken from the run folder of the seed (`report.json`, `hold.txt`, `crossings.txt`, `io_paths.txt`, `shell_lock.txt`, `nextpnr.log` and `design.bit`). Frequencies are in MHz.

| Clock or check | Target | Tracking 1 | Tracking 2 | Tracking 3 | Tracking 4 |
|---|---:|---:|---:|---:|---:|
| `engine_clock` | 100.00 | 102.16 | 104.56 | 104.99 | 109.63 |
| `descriptor_clock` | 75.00 | 94.33 | 96.40 | 102.71 | 94.25 |
| `shell.hyperram_clock` | 100.00 | 122.59 | 123.69 | 120.16 | 123.73 |
| `shell.hyperram_ck_clock` | 100.00 | 312.89 | 312.89 | 312.89 | 312.89 |
| `shell.hyperram_capture_clock` | 100.00 | 356.13 | 356.13 | 356.13 | 356.13 |
| `shell.bridge_domain_clock` | 60.00 | 125.38 | 126.29 | 124.47 | 124.78 |
| `shell.camera_clock[0]` | 96.01 | 128.63 | 134.17 | 137.12 | 141.02 |
| `shell.camera_clock[1]` | 96.01 | 135.23 | 135.98 | 136.07 | 135.23 |
| `shell.camera_clock[2]` | 96.01 | 132.68 | 132.68 | 129.67 | 132.54 |
| `shell.camera_clock[3]` | 96.01 | 128.77 | 135.23 | 132.35 | 129.99 |
| `osc_clock` | 25.00 | 329.82 | 331.67 | 329.82 | 329.82 |
| Worst hold slack (ns) | | 0.017 | 0.017 | 0.059 | 0.017 |
| Hold violations | | 0 | 0 | 0 | 0 |
| Crossing groups met | | 61 of 61 | 61 of 61 | 61 of 61 | 61 of 61 |
| Reset crossings | | none | none | none | none |
| Pad budgets met | | 7 of 7 | 7 of 7 | 7 of 7 | 7 of 7 |
| Shell cells on locked sites | | 22427/22427 | 22427/22427 | 22427/22427 | 22427/22427 |
| Locked capture routes the same | | 8 of 8 | 8 of 8 | 8 of 8 | 8 of 8 |
| Placer | | HeAP | HeAP | HeAP | HeAP |
| Router time (s) | | 1262 | 1657 | 1170 | 1100 |
| Bitstream packed | | yes | yes | yes | yes |
| `release_report.py` result | | met | met | met | met |

The hold check adds the assumed clock-tree margin of 0.300 ns, as in the earlier releases. The HyperRAM capture spread is 0.138 ns (0.628 to 0.766 ns) in every run, from the locked routes. The new crossing group is the pair of Gray-coded counts of `begun_count` (bridge to HyperRAM clock, 8 bits, at most 1.32 ns against 10 ns). The routed TXE_N delay is 5.003, 5.118, 5.118 and 5.030 ns in the order of the table, against the 5.8 ns of the bridge budget, up from at most 4.498 ns in release 1.3. The count of records begun at the pins steps on the same TXE_N decode as the packetizer's unit at the pins, which adds loads to that net; the worst destination was not read.

The worst paths of each clock, from the last critical path report of each `nextpnr.log`, are listed below (total and routing in ns).

| Run | Engine path | Engine path, from and to | Descriptor path | HyperRAM path |
|---|---:|---|---:|---:|
| tracking-1 | 9.79, 7.77 | job FIFO `write_gray` to compactor `closing_valid` | 10.60, 5.80 | 8.16, 6.14 |
| tracking-2 | 9.57, 7.55 | compactor `token_active` to `closing_valid` | 10.37, 5.57 | 8.09, 6.07 |
| tracking-3 | 9.53, 7.51 | scheduler `pass_live` to a camera marker | 9.74, 6.82 | 8.33, 6.49 |
| tracking-4 | 9.13, 7.11 | job FIFO `write_gray` to compactor `closing_valid` | 10.61, 5.81 | 8.09, 6.07 |

The descriptor paths start at a band block RAM output (an orientation histogram write on seed 3), and the HyperRAM paths run from the stager's `shadow_tail` or `begun_seen` into the count event register `applied_dropped`.

The engine clock has less margin than in release 1.3 (102.16 MHz on tracking seed 1 against 113.20). Its worst paths are the same core paths as before, from the job FIFO's `write_gray` or the compactor's `token_active` to `closing_valid`, with 7.1 to 7.8 ns of routing. The core RTL did not change, so the loss comes from the core's placement around the new shell sites. The HyperRAM clock gained (120.16 to 123.73 MHz against 111.77 to 114.01).

## 3. Not checked

- The hold check rests on the assumed clock-tree margin, as before.
- The other shell nets are routed again in every run; only the cells and the eight DQ routes are locked.
- The static placer stop and the HeAP move of the locked camera 3 synchronizer flip-flop were not traced to their causes (README, known issues).
- Mapping has no routed figures, crossing lists, pad tables or placement picture for this placement; the `mapping-*.txt` tables of release 1.3 were removed from runs/crossings and runs/io-paths, because they belong to the previous shell placement.
