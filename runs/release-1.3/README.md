# Release 1.3 Runs

## 1. Runs

Release 1.3 is the RTL of commit 2e26c70 with the shell placement of commit 94299f5, which the router1 reference of that RTL wrote (runs/shell-reference, section 5). The commits after 2e26c70 change device models, testbenches, flow settings and documents only, so the RTL of the present tree is that of the release.

The mapping runs were made in a clean clone of commit 94299f5 with the command below, beside the simulation runs of runs/top-sim (section 8).

    make PYTHON=/usr/bin/python3 -k -j8 release-pnr-tracking-1 release-pnr-tracking-2 \
        release-pnr-tracking-3 release-pnr-tracking-4 release-pnr-mapping-1 release-pnr-mapping-2 \
        release-pnr-mapping-3 release-pnr-mapping-4

In that clone every tracking seed stopped on nextpnr's `slot == nullptr` assertion with the static placer (section 3). Commit a809163 places tracking with HeAP (`PLACER_tracking`), and the four tracking runs below were made in a clean clone of it with `make PYTHON=/usr/bin/python3 -k -j4 release-pnr-tracking-2 ... release-pnr-tracking-5` and `make PYTHON=/usr/bin/python3 release-pnr-tracking-1` beside it. Both clones took the synthesized netlists of the reference clone, whose inputs `flow/cached.py` found unchanged.

`flow/release_report.py` then judged the eight runs together and wrote `signoff.txt` (this folder), the crossing lists (runs/crossings) and the pad path tables (runs/io-paths). Its last lines are shown below.

    mapping: committed seed passes, other seeds passing: 2, 3, 4, release condition met
    tracking: committed seed passes, other seeds passing: 2, 3, 4, release condition met

## 2. Place and route

Every figure below is taken from the run folder of the seed (`report.json`, `hold.txt`, `crossings.txt`, `io_paths.txt`, `shell_lock.txt`, `nextpnr.log` and `design.bit`). Frequencies are in MHz.

| Clock or check                 | Target | Tracking 1  | Tracking 2  | Tracking 3  | Tracking 4  | Mapping 1   | Mapping 2   | Mapping 3   | Mapping 4   |
|--------------------------------|-------:|------------:|------------:|------------:|------------:|------------:|------------:|------------:|------------:|
| `engine_clock`                 | 100.00 | 113.20      | 109.13      | 114.92      | 107.71      | 119.36      | 123.12      | 120.74      | 119.65      |
| `descriptor_clock`             |  75.00 | 99.51       | 98.00       | 98.84       | 97.59       | 104.42      | 99.66       | 103.51      | 103.55      |
| `shell.hyperram_clock`         | 100.00 | 114.00      | 114.01      | 113.90      | 114.01      | 114.00      | 114.00      | 111.77      | 114.00      |
| `shell.hyperram_ck_clock`      | 100.00 | 306.37      | 306.37      | 306.37      | 306.37      | 306.37      | 306.37      | 306.37      | 306.37      |
| `shell.hyperram_capture_clock` | 100.00 | 325.52      | 325.52      | 325.52      | 325.52      | 325.52      | 325.52      | 325.52      | 325.52      |
| `shell.bridge_domain_clock`    |  60.00 | 109.84      | 114.51      | 113.20      | 113.78      | 109.28      | 109.00      | 110.45      | 109.83      |
| `shell.camera_clock[0]`        |  96.01 | 127.89      | 120.63      | 124.77      | 127.28      | 127.24      | 127.78      | 127.40      | 128.11      |
| `shell.camera_clock[1]`        |  96.01 | 118.91      | 123.46      | 125.03      | 125.50      | 125.49      | 126.29      | 119.15      | 122.14      |
| `shell.camera_clock[2]`        |  96.01 | 132.73      | 135.67      | 127.99      | 135.63      | 128.22      | 128.19      | 130.70      | 138.56      |
| `shell.camera_clock[3]`        |  96.01 | 140.35      | 137.04      | 142.69      | 140.31      | 141.60      | 140.96      | 141.24      | 141.66      |
| `osc_clock`                    |  25.00 | 350.51      | 352.49      | 351.86      | 339.79      | 351.86      | 352.36      | 352.36      | 352.36      |
| Worst hold slack (ns)          |        | 0.017       | 0.017       | 0.017       | 0.017       | 0.017       | 0.017       | 0.017       | 0.017       |
| Hold violations                |        | 0           | 0           | 0           | 0           | 0           | 0           | 0           | 0           |
| Crossing groups met            |        | 60 of 60    | 60 of 60    | 60 of 60    | 60 of 60    | 60 of 60    | 60 of 60    | 60 of 60    | 60 of 60    |
| Reset crossings                |        | none        | none        | none        | none        | none        | none        | none        | none        |
| Pad budgets met                |        | 7 of 7      | 7 of 7      | 7 of 7      | 7 of 7      | 7 of 7      | 7 of 7      | 7 of 7      | 7 of 7      |
| Shell cells on locked sites    |        | 22385/22385 | 22385/22385 | 22385/22385 | 22385/22385 | 22385/22385 | 22385/22385 | 22385/22385 | 22385/22385 |
| Locked capture routes the same |        | 8 of 8      | 8 of 8      | 8 of 8      | 8 of 8      | 8 of 8      | 8 of 8      | 8 of 8      | 8 of 8      |
| Placer                         |        | HeAP        | HeAP        | HeAP        | HeAP        | static      | static      | static      | static      |
| Router time (s)                |        | 485         | 794         | 534         | 516         | 373         | 368         | 393         | 430         |
| Bitstream packed               |        | yes         | yes         | yes         | yes         | yes         | yes         | yes         | yes         |
| `release_report.py` result     |        | met         | met         | met         | met         | met         | met         | met         | met         |

The hold check adds the assumed clock-tree margin of 0.300 ns, as in the earlier releases. The HyperRAM capture spread is 0.138 ns (0.628 to 0.766 ns) in every run, from the locked routes. The routed TXE_N delay is 4.336, 4.040, 4.498, 4.023, 4.030, 4.060, 4.089 and 3.964 ns in the order of the table, against the 5.8 ns of the bridge budget. The camera clock group has no routed figure and is listed, not judged. The crossing check now has the group of reset crossings (registers cleared from another domain and captured on their own clock), which lists none in any run.

Before routing, the lock put shell cells back that the placer had moved: the two constant-driven flip-flops of `camera_ports[3].port.config_sync` in five runs, and one flip-flop of `camera_ports[3].port.pixel_fifo` in four. The worst paths of each clock, from the last critical path report of each `nextpnr.log`, are listed below (total and routing in ns).

| Run        | Engine path | Engine path, from and to | Descriptor path | HyperRAM path |
|------------|---:|---|---:|---:|
| tracking-1 | 8.83, 7.00 | compactor `token_active` to `live_overrun` | 10.05, 8.14 | 8.77, 6.76 |
| tracking-2 | 9.16, 7.15 | scheduler `state` to `pass_decimate` | 10.20, 5.40 | 8.77, 6.76 |
| tracking-3 | 8.70, 6.69 | job FIFO `write_gray` to compactor `closing_valid` | 10.12, 5.31 | 8.78, 6.03 |
| tracking-4 | 9.28, 7.27 | job FIFO `write_gray` to compactor `refuse_camera` logic | 10.25, 5.44 | 8.77, 6.76 |
| mapping-1  | 8.38, 6.36 | compactor `token_active` to `live_overrun` | 9.58, 6.91 | 8.77, 6.76 |
| mapping-2  | 8.12, 4.80 | band `stream_3` to the extremum test's `c_inside` | 10.03, 7.35 | 8.77, 6.76 |
| mapping-3  | 8.28, 6.27 | job FIFO `write_gray` to compactor `live_overrun` | 9.66, 7.15 | 8.95, 6.93 |
| mapping-4  | 8.36, 6.16 | shell timebase `pick_index` to its memory | 9.66, 6.86 | 8.77, 6.76 |

The HyperRAM path runs from the stager's request through the controller's start into the enable of `first_half` in every run but tracking seed 3, where it runs from the stager's `shadow_tail` into the enable of `shadow_begun`. The descriptor paths of tracking seeds 2 to 4 start at a band block RAM output (4.80 ns of logic) and that of tracking seed 1 at the job FIFO flush of slice 1, which drives the read enable of the job FIFO memory of slice 0, because synthesis merged the two equal flush flops. The mapping descriptor paths run inside a builder's orientation histogram.

## 3. Runs without a result

| Runs | Placer | What happened |
|---|---|---|
| tracking seeds 1 to 4, commit 94299f5 | static | nextpnr stopped with `Assertion failure: slot == nullptr (ecp5/arch.h:585)` at the start of the annealing refinement, about 13 minutes in |
| tracking seeds 5 to 7, commit 94299f5 | static | the same assertion |
| tracking seed 1 with `--parallel-refine`, commit 94299f5 | static | the same assertion |
| tracking seeds 1 to 4 of a scratch tree with a registered capture start, around its own shell placement | static | the same assertion; the placement came from the router2 reference of that tree (runs/shell-reference, section 5) |

Tracking seed 5 of commit a809163 (HeAP) finished after the release was judged and met every clock and check as well (engine 109.24 MHz, descriptor 97.34 MHz, HyperRAM 111.31 MHz, hold +0.017 ns); it is not in `signoff.txt`. Every mapping run finished with the static placer. A pre-place script found no cluster of the packed tracking netlist that mixes shell and core cells through DI, carry or distributed RAM connections, apart from two flip-flops fed by the constant drivers, which the lock feeds through M. nextpnr's Python API does not show the placement clusters, so the cluster that the legaliser leaves bound twice was not found. A HeAP run of tracking seed 1 made beside the static runs, in a clean clone of commit 94299f5 with only the placer changed in the Makefile, met every clock and check with the figures of tracking seed 1 above apart from its router time (543 s); it was the evidence for commit a809163.

## 4. Other release sets

| Set | Tree | Result | Record |
|---|---|---|---|
| `make test` | `.ci/run` on clean clones of commits 94299f5 (759 s, beside the runs) and e8c5aa2 (594 s, alone), empty HOME | passed | README |
| `make model` | commit f93e81e | no error, planted faults caught | runs/top-sim, section 8 |
| `make full-sim` | commit f93e81e | 10 of 10 runs bit-exact | runs/top-sim, section 8 |
| `make coverage` | commit f93e81e | 98.1 % | runs/coverage, section 9 |
| `make four-state` | commit f93e81e | no unknown control output after reset | runs/top-sim, section 8 |
| `make rates` | commit f93e81e | "rates: 3 runs, 0 faults": every dense frame at its cap, 184,333 and 184,496 records per second at the pins, worst latency 195 us, 250 ms stall with no record lost and the ring empty 0.789 s after it | runs/rates |
| `make netlist-sim` | commit f93e81e | smoke scenario passed on the netlist, 56 checks | runs/top-sim, section 8 |
| `make ooc` | commit 2e26c70, both variants, seed 1 | every unit a third above its clock | runs/ooc, section 10 |
| relocation | the bit-exact model, unchanged since release 1.1 | 92.8 % and 92.5 % (release 1.1) | runs/relocation |

## 5. Placement pictures

`tracking-placement.png` and `mapping-placement.png` were generated from seed 1 of each variant by `make PYTHON=/usr/bin/python3 BUILD=DIR placement-pictures SEED=1` (`flow/placement_png.py`), with DIR holding the two run folders above. Each engine, compactor, patch band and builder group and the shell has its own colour. Two cells of each variant match no unit and are drawn grey.

## 6. Not checked

No run was made with `--router router2`. The hold margin is assumed, as in the earlier releases. The cause of the assertion with the static placer was not found, so a later shell placement may bring it to mapping as well.
