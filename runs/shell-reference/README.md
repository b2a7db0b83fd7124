# Shell Reference Runs

## 1. Runs

`make shell-reference` places and routes the tracking variant on `REFERENCE_SEED` (seed 1 unless given) without the lock and writes `constraints/shell_placement.txt` only when every shell clock is met. The shell netlist changed with the carried job counts of the stager (commit 5257fd8), the bridge cut (3bb0255) and the stager changes that followed, so the committed placement no longer matches it and a new reference is needed before any locked run. Each reference was run in a clean clone of its commit, once with the default router and once with `PNR_FLAGS="--router router2"`, side by side. The placement is the same in both, since the placer and its seed are the same, and only the routing differs. The runs are listed below.

| Commit | Router | Placer estimate, HyperRAM clock | Routed HyperRAM clock | Routed engine clock | Result |
|---|---|---:|---:|---:|---|
| 3bb0255 | router1 | 100.10 MHz | none | none | stopped without a result, more than 3,792 s into routing with 301 arcs left and 311 wires overused at its last report |
| 3bb0255 | router2 | 100.10 MHz | 90.32 MHz | 102.33 MHz | HyperRAM clock missed, no placement written |
| 511a870 | router1 | 90.09 MHz | none | none | stopped in the router once the router2 run had missed |
| 511a870 | router2 | 90.09 MHz | 81.20 MHz | 93.69 MHz | HyperRAM clock missed, no placement written |
| 771ee69 | router1 | 101.06 MHz | 120.73 MHz | 120.69 MHz | every clock met, placement written (router 1,009 s) |
| 771ee69 | router2 | 101.06 MHz | 90.38 MHz | 99.28 MHz | HyperRAM and engine clocks missed, no placement written |

## 2. Cause and fix

Every miss lay in the stager, whose ring tallies and carried job counts grew with commit 5257fd8. On 3bb0255 the worst path ran from the tally event selection into the set and reset of the 144-bit tally delta, eight LUT levels and 8.95 ns of routing. On 511a870, with the tally events registered, it ran from the controller's burst end through `read_done`, the decision and the count event into the reset of the applied count flops:

```
clk-to-q  0.40  0.40 Source shell.memory.start_command_..._TRELLIS_FF_DI.Q
logic     0.18  2.37 Source shell.stager.read_done_LUT4_Z.F
logic     0.18  7.43 Source shell.stager.accept_LUT4_Z.F
logic     0.18  9.46 Source shell.stager.count_event_LUT4_Z.F
setup     0.29 12.32 Source shell.stager.applied_force_lost_TRELLIS_FF_Q.LSR
2.12 ns logic, 10.19 ns routing
```

Commit 771ee69 holds every completed read for a cycle in the leave register, so that the decision sees only flops, and forms the seven exclusive count events as an AND-OR. The out-of-context figures of each step are in runs/ooc, section 8.

## 3. Reference of commit 771ee69

With the default router the reference of commit 771ee69 met every clock, and `shell_lock.py write` saved 21,823 shell cells and the 8 DQ capture routes to `constraints/shell_placement.txt`. The clocks of the run are listed below, from `flow/timing_report.py`.

| Clock | Target (MHz) | Achieved (MHz) |
|---|---:|---:|
| `engine_clock` | 100.00 | 120.69 |
| `descriptor_clock` | 75.00 | 103.68 |
| `shell.hyperram_clock` | 100.00 | 120.73 |
| `shell.hyperram_ck_clock` | 100.00 | 264.41 |
| `shell.hyperram_capture_clock` | 100.00 | 356.13 |
| `shell.bridge_domain_clock` | 60.00 | 98.45 |
| `shell.camera_clock[0]` to `[3]` | 96.01 | 129.89 to 143.31 |
| `osc_clock` | 25.00 | 342.00 |

The router2 run of the same placement reached only 90.38 MHz on the HyperRAM clock, through `count_pending`, the record FIFO handshake and the job hold logic into the enable of the applied count flops (11.06 ns, 9.59 ns of it routing). The two routers therefore differ by 30 MHz on this clock with the same placement. Because router2 was the only reference of commits 3bb0255 and 511a870 that finished, it is not known whether router1 would have met the HyperRAM clock on them.

The reference ran on commit 771ee69. The later commits up to the one that holds this placement change only the simulation checks of `record_stager.sv`, inside `ifndef SYNTHESIS`, and the testbench, and `shell_lock.py fresh` accepted the placement against the shell netlist of the later tree.

## 4. References of commit c113f72

Commit c113f72 registered the stager's buffer write port (runs/ooc, section 8). Its unlocked reference was run in a clean clone with `make shell-reference`, and later, on the same synthesized netlist, in another clone with `PNR_FLAGS="--router router2"`. Both placed the design alike (placer estimate 102.34 MHz on the HyperRAM clock and 99.01 MHz on the engine clock).

| Router | Routed HyperRAM clock | Routed engine clock | Result |
|---|---:|---:|---|
| router1 | none | none | ended by `PNR_TIMEOUT` (2 h for the whole run) with no result; its router reports gave 127 overused wires at 2,410 s and 199 at 5,002 s, the last report |
| router2 | 102.36 MHz | 91.52 MHz | camera 3 clock missed (93.43 MHz against 96.01), through ten LUT levels of the receiver's `pixel_pair` and `line_error` logic, so no placement was written (router 370 s) |

The router2 run met the HyperRAM clock where the router2 run of commit 771ee69 had not (90.38 MHz), so the registered write port helps the full design as well as the unit. Without a placement the commit could not be released, and it was reverted; the committed placement stays that of commit 771ee69.

## 5. Reference of commit 2e26c70

Commits df78532 to 2e26c70 changed the shell: the asynchronous FIFO and the register crossing are cleared only by their own resets, the HyperRAM controller waits 11 latency cycles, and the stager counts a record as in the output FIFO from its first pushed word. Both references were run in clean clones of commit 2e26c70, side by side with `make PYTHON=/usr/bin/python3 shell-reference` and the same with `PNR_FLAGS="--router router2"`. The placer gave 103.00 MHz on the HyperRAM clock and 96.64 MHz on the engine clock in both.

| Router | Routed HyperRAM clock | Routed engine clock | Router time | Result |
|---|---:|---:|---:|---|
| router1 | 113.40 MHz | 113.78 MHz | 2,297 s | every clock met, placement written (22,385 shell cells, 8 DQ routes) |
| router2 | 99.12 MHz | 97.66 MHz | 173 s | HyperRAM and engine clocks missed, no placement written |

The worst HyperRAM path of the router1 run runs from the stager's `shadow_tail` into the enable of `shadow_begun` (8.82 ns, 6.06 ns of it routing). That of the router2 run runs from the stager's request through the controller's start and capture logic into the enable of `first_half` (10.09 ns, 8.07 ns of it routing, eight LUT levels). The other clocks of the router1 run are listed below, from `flow/timing_report.py`.

| Clock | Target (MHz) | Achieved (MHz) |
|---|---:|---:|
| `engine_clock` | 100.00 | 113.78 |
| `descriptor_clock` | 75.00 | 103.46 |
| `shell.hyperram_clock` | 100.00 | 113.40 |
| `shell.hyperram_ck_clock` | 100.00 | 306.37 |
| `shell.hyperram_capture_clock` | 100.00 | 327.44 |
| `shell.bridge_domain_clock` | 60.00 | 114.84 |
| `shell.camera_clock[0]` to `[3]` | 96.01 | 120.89 to 139.26 |
| `osc_clock` | 25.00 | 352.36 |

Two references of the same RTL with `--seed 2` and `--seed 3` in place of seed 1 were started as a fallback and stopped unfinished once the seed 1 reference had met every clock; their placers gave 97.46 and 94.60 MHz on the HyperRAM clock. An earlier pair on commit e9ecf16, before the stager change, gave 112.98 MHz with router1 and 90.29 MHz with router2. A trial in a scratch tree that opens the controller's capture one cycle after the start, so that the stager's request stays out of the capture logic, raised the router2 figure on its own placement to 101.95 MHz (engine clock 86.22 MHz, which the reference may miss); it passed `make unit-stager` and `make sim` but was not adopted, because the router1 reference of the committed RTL had met every clock. Its router1 reference was stopped unfinished after 2,164 s of routing with 537 overused wires.

## 6. References of the begun counts

The begun counts (commit d57126e) changed the stager, the packetizer and the bridge and added `begun_count`, so the shell was placed again, twice.

The router1 reference on seed 1 ran in a clean clone of commit d57126e with `make PYTHON=/usr/bin/python3 shell-reference`. Its router reached 97 overused wires after 4,012 s, the last thousand iterations taking 2,256 s, and it was stopped unfinished just before its 2 h time-out. A fallback on seed 2 from commit be0adb5, which adds `REFERENCE_SEED` to the Makefile (`make PYTHON=/usr/bin/python3 shell-reference REFERENCE_SEED=2`), met every clock with 107.20 MHz on the HyperRAM clock and was committed as 18505ff. The shell netlists of both trees have the same digest, because the commits between them change only comments and a form of `begun_count.sv` that synthesis does not read. The worst HyperRAM path of that reference ran from `out_taken` of `begun_count` through the stager's in-flight count and `walk_back` into the read address of the output list and on through the count event logic into `applied_dropped` (9.33 ns, 6.77 ns of it routing), and the stager alone missed its 133 MHz target (runs/ooc, section 11).

Commit a7002f2 registers the count in flight. Its references on seeds 1, 2 and 3 were run side by side in clean clones with `make PYTHON=/usr/bin/python3 shell-reference REFERENCE_SEED=N`. Seed 1 met every clock and wrote the committed placement (commit 2eeaf13, 22,427 shell cells and 8 DQ routes, 51 min in all, router 1,176 s), and seeds 2 and 3 were stopped in their routers once it had. The locked runs of 18505ff were stopped unfinished and are not used. The clocks of both finished references are listed below (routed, in MHz).

| Clock | Target | Seed 2, 18505ff | Seed 1, 2eeaf13 |
|---|---:|---:|---:|
| `engine_clock` | 100.00 | 120.93 | 115.39 |
| `descriptor_clock` | 75.00 | 103.81 | 106.32 |
| `shell.hyperram_clock` | 100.00 | 107.20 | 119.92 |
| `shell.hyperram_ck_clock` | 100.00 | 283.29 | 312.89 |
| `shell.hyperram_capture_clock` | 100.00 | 375.66 | 356.13 |
| `shell.bridge_domain_clock` | 60.00 | 117.05 | 125.72 |
| `shell.camera_clock[0]` to `[3]` | 96.01 | 114.81 to 140.23 | 132.57 to 135.24 |

The worst HyperRAM path of the committed reference runs from the stager's `begun_seen` (8.34 ns, 6.50 ns of it routing).

## 7. Not checked

The hold, crossing and pad path checks run only in the locked runs, not in the reference. The router2 run of 3bb0255 and the router1 runs of 3bb0255, 511a870 and c113f72 were stopped or did not finish, so their routed figures are missing, as are those of the seed 2 and seed 3 references of section 5 and the unfinished references of section 6.
