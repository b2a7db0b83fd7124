# Release 1.2 Runs

## 1. Runs

Release 1.2 is commit 95f824c. Its RTL is that of commit 771ee69 except for the simulation checks of `record_stager.sv` inside `ifndef SYNTHESIS`, and its shell placement is the router1 reference of commit 771ee69 (runs/shell-reference, section 3).

The place and route runs were made in a clean clone of commit 95f824c with the command below, beside the simulation runs. `make release` was not run as one command: its other sets were run as listed in section 4.

    make PYTHON=/usr/bin/python3 -k -j12 rates release-pnr-tracking-1 release-pnr-tracking-2 \
        release-pnr-tracking-3 release-pnr-tracking-4 release-pnr-mapping-1 release-pnr-mapping-2 \
        release-pnr-mapping-3 release-pnr-mapping-4

`flow/release_report.py build/pnr OUT tracking-1 ... mapping-4` then judged the eight runs and wrote `signoff.txt` (this folder), the crossing lists (runs/crossings) and the pad path tables (runs/io-paths). Its last lines are shown below.

    mapping: committed seed passes, other seeds passing: 2, 3, release condition met
    tracking: committed seed passes, other seeds passing: 3, release condition met

The release condition is therefore met in both variants. Three runs have no result (section 3).

## 2. Place and route

Every figure below is taken from the run folder of the seed (`report.json`, `hold.txt`, `crossings.txt`, `io_paths.txt`, `shell_lock.txt`, `nextpnr.log` and `design.bit`). Frequencies are in MHz.

| Clock or check                 | Target | Tracking 1  | Tracking 3  | Mapping 1   | Mapping 2   | Mapping 3   |
|--------------------------------|-------:|------------:|------------:|------------:|------------:|------------:|
| `engine_clock`                 | 100.00 | 123.23      | 121.23      | 103.53      | 112.76      | 122.14      |
| `descriptor_clock`             |  75.00 | 100.34      | 102.73      | 107.38      | 103.14      | 76.80       |
| `shell.hyperram_clock`         | 100.00 | 121.95      | 117.77      | 119.39      | 122.73      | 119.89      |
| `shell.hyperram_ck_clock`      | 100.00 | 243.78      | 264.41      | 264.41      | 264.41      | 264.41      |
| `shell.hyperram_capture_clock` | 100.00 | 356.13      | 356.13      | 356.13      | 356.13      | 356.13      |
| `shell.bridge_domain_clock`    |  60.00 | 97.48       | 97.45       | 100.01      | 98.66       | 99.17       |
| `shell.camera_clock[0]`        |  96.01 | 143.02      | 143.99      | 143.99      | 140.25      | 140.79      |
| `shell.camera_clock[1]`        |  96.01 | 131.73      | 132.52      | 132.70      | 133.64      | 133.74      |
| `shell.camera_clock[2]`        |  96.01 | 127.57      | 136.39      | 138.89      | 141.80      | 130.43      |
| `shell.camera_clock[3]`        |  96.01 | 127.65      | 127.94      | 129.55      | 129.82      | 130.29      |
| `osc_clock`                    |  25.00 | 342.00      | 342.00      | 342.00      | 333.89      | 342.00      |
| Worst hold slack (ns)          |        | 0.017       | 0.059       | 0.017       | 0.017       | 0.017       |
| Hold violations                |        | 0           | 0           | 0           | 0           | 0           |
| Crossing groups met            |        | 57 of 57    | 57 of 57    | 57 of 57    | 57 of 57    | 57 of 57    |
| Pad budgets met                |        | 7 of 7      | 7 of 7      | 7 of 7      | 7 of 7      | 7 of 7      |
| Shell cells on locked sites    |        | 21823/21823 | 21823/21823 | 21823/21823 | 21823/21823 | 21823/21823 |
| Locked capture routes the same |        | 8 of 8      | 8 of 8      | 8 of 8      | 8 of 8      | 8 of 8      |
| Router time (s)                |        | 1,523       | 1,306       | 4,009       | 3,563       | 1,627       |
| Bitstream packed               |        | yes         | yes         | yes         | yes         | yes         |
| `release_report.py` result     |        | met         | met         | met         | met         | met         |

The hold check adds the assumed clock-tree margin of 0.300 ns, as in release 1.1. The HyperRAM capture spread is 0.138 ns (0.628 to 0.766 ns) in every run, from the locked routes. The routed TXE_N delay is 4.344, 4.760, 4.732, 4.793 and 4.715 ns in the order of the table, against the 5.8 ns of the bridge budget. The camera clock group has no routed figure and is listed, not judged.

The HyperRAM clock, which the router2 references of the present stager missed (runs/shell-reference), reaches 117.77 to 122.73 MHz in every locked run. The worst engine and descriptor paths are listed below, from the last critical path report of each `nextpnr.log`.

| Run        | Engine path (ns, of it routing) | Engine path, from and to | Descriptor path (ns, of it routing) |
|------------|---:|---|---:|
| tracking-1 | 8.12, 6.28 | patch band `y_4` to the band's `done_3` logic | 9.97, 8.13 |
| tracking-3 | 8.25, 6.41 | compactor `token_active` to `live_overrun` | |
| mapping-1  | 9.66, 7.68 | compactor selection `q2_word` to the histogram memory | 9.32, 6.97 |
| mapping-2  | 8.86, 6.72 | compactor selection `q2_word` to the histogram memory | |
| mapping-3  | 8.19, 6.35 | compactor `token_active` to `live_overrun` | 13.03, 11.19 |

The descriptor path of mapping seed 3 runs from the builder scan's `step` to its `need_credit` flop, 10 cells with 11.19 ns of routing, and keeps 2.3 % of margin at 75 MHz. The same path takes 9.97 ns in tracking seed 1, so its length there is set by placement, not by logic depth. The descriptor figures of tracking seed 3 and mapping seed 2 were not read beyond the clock table.

## 3. Runs without a result

| Run | What happened | Time |
|---|---|---|
| tracking-2 | nextpnr stopped with `Assertion failure: slot == nullptr (ecp5/arch.h:585)` at the start of the annealing refinement after the static placer | 13 min into the run |
| tracking-4 | the same assertion at the same step | 13 min into the run |
| mapping-4 | the static placer held its RAM overlap at 15.7 % from about iteration 560 and had not met its end condition at iteration 1,070, when the run was stopped by hand to free its core; the other runs left the placer after 577 to 586 iterations | 18 min into the run |

The assertion is the one that stopped every locked run on an earlier shell placement (README, known issues). It was not seen in release 1.1, whose placement held 20,367 shell cells; this placement holds 21,823. `flow/shell_lock.py` puts back shell cells that the legaliser moves, but only before routing, and the assertion fires earlier, when the annealer binds a cell to a BEL already bound. nextpnr's Python API does not expose the placement clusters, so whether the moved cells share a cluster with a core cell could not be checked. The stuck placer is the behaviour of tracking seed 3 in release 1.1, on another seed.

## 4. Other release sets

| Set | Tree | Result | Record |
|---|---|---|---|
| `make test` | commit 9c0ec7a (RTL of 771ee69) and clean clones up to 95f824c in `.ci/run` | passed | runs/top-sim, section 5 |
| `make model` | commit 771ee69 (the models have not changed since) | no error, 20 of 21 planted faults caught | runs/top-sim, section 5 |
| `make full-sim` | commit 771ee69 | 10 of 10 runs bit-exact | runs/top-sim, section 5 |
| `make coverage` | commit 771ee69 | 98.0 % | runs/coverage, section 7 |
| `make four-state` | working tree of commit 771ee69 with the stager check of ffabd70 | no unknown control output after reset | runs/top-sim, section 5 |
| `make rates` | commit 95f824c | "rates: 3 runs, 0 faults": every dense frame at its cap, 184,350 and 184,493 records per second at the pins, worst latency 196 us, 250 ms stall with no record lost and the ring empty 0.791 s after it | runs/rates |
| `make netlist-sim` | commit 95f824c | smoke scenario passed on the netlist, 56 checks | runs/top-sim, section 7 |
| relocation | the bit-exact model, unchanged since release 1.1 | 92.8 % and 92.5 % (release 1.1) | runs/relocation |

## 5. Placement pictures

`tracking-placement.png` and `mapping-placement.png` were generated from seed 1 of each variant by `make PYTHON=/usr/bin/python3 placement-pictures SEED=1` (`flow/placement_png.py`) in the same clone. Each engine, compactor, patch band and builder group and the shell has its own colour. Two cells of each variant match no unit and are drawn grey.

## 6. Not checked

The three runs of section 3 have no timing, hold, crossing or pad figures. No run was made with `--router router2`. The hold margin is assumed, as in release 1.1.
