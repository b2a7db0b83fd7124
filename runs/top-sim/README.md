# Top-Level Simulation Runs

The top-level testbench drives the camera lanes at the IDDR outputs from the link encoder, with drifting camera clocks, and puts a HyperRAM device model and a stalling FT232H host model on the pads. The scoreboard runs the bit-exact model on every frame sent and compares every keypoint record bit for bit, every predicted frame-end field exactly and the masked fields for consistency. The runs below were made by release 1.1, `make release` in a clean clone of commit f22f5b4, which runs `full-sim`, `netlist-sim`, `four-state` and the `sim` scenarios of `make test` beside the place and route runs.

## 1 Full-size frames

The full-size runs build the default-height models and run the ten full-size scenarios, with the command below.

    make full-sim

The results are listed below. The latency is the time from the end of a frame's last line to the arrival of its frame-end record at the host, with a host that has random short TXE_N gaps but no long stall.

| Run | Frames | Exact | Keypoint records | Mismatches | Expired | Delivered share | Worst latency | Checks | Wall time |
|---|---|---|---|---|---|---|---|---|---|
| tracking | 4 | 4 | 1,536 | 0 | 0 | 100.0 % | 139 us | 92 passed, 0 failed | 34 s |
| mapping | 2 | 2 | 3,072 | 0 | 0 | 100.0 % | 126 us | 58 passed, 0 failed | 58 s |
| dense | 4 | 4 | 1,536 | 0 | 0 | 100.0 % | 169 us | 93 passed, 0 failed | 38 s |
| blank | 4 | 4 | 940 | 0 | 0 | 61.2 % | 169 us | 89 passed, 0 failed | 38 s |
| boundary | 4 | 4 | 1,084 | 0 | 0 | 70.6 % | 209 us | 97 passed, 0 failed | 33 s |
| boundary_mapping | 2 | 2 | 2,376 | 0 | 0 | 77.3 % | 167 us | 59 passed, 0 failed | 58 s |
| frame_sync | 8 | 8 | 3,072 | 0 | 0 | 100.0 % | 137 us | 246 passed, 0 failed | 1 min 42 s |
| frame_sync_mapping | 4 | 4 | 6,144 | 0 | 0 | 100.0 % | 133 us | 157 passed, 0 failed | 3 min 4 s |
| camera_loss | 12 | 8 | 3,811 | 0 | 0 | 90.2 % | 142 us | 216 passed, 0 failed | 1 min 42 s |
| link | 12 | 4 | 3,239 | 0 | 0 | 84.3 % | 104 us | 289 passed, 0 failed | 1 min 45 s |

The frames counted as not exact in `camera_loss` and `link` are the frames that the scenarios cut on purpose, whose flagged frame-end records and counts the scoreboard checks instead. Every other frame is bit-exact. The tracking, mapping, dense and frame-sync scenes now fill the cap in every frame. The blank-top and boundary scenes deliver less because the bit-exact model keeps exactly the same keypoints, so the share is set by the selection rules and not by the hardware. Every latency is well inside the 1.5 ms limit.

## 2 Short frames and other targets

The twelve `sim` scenarios ran within `make test` of the release, which reported "make test: all stages passed". Their results are listed below, from the last line of each scoreboard log. The wall times of the single scenarios were not recorded in this release.

| Scenario | Checks |
|---|---|
| tracking | 175 passed, 0 failed |
| mapping | 292 passed, 0 failed |
| resets | 497 passed, 0 failed |
| camera_loss | 216 passed, 0 failed |
| link_alignment | 251 passed, 0 failed |
| link_late | 283 passed, 0 failed |
| boundary | 161 passed, 0 failed |
| boundary_mapping | 91 passed, 0 failed |
| frame_sync | 536 passed, 0 failed |
| collisions | 507 passed, 0 failed |
| ring_full | 194 passed, 0 failed |
| frame_sync_mapping | 131 passed, 0 failed |

In `resets` the job monitor saw the engine reset destroy 3 queued jobs each of cameras 0 and 3 and the descriptor reset 3, 6 and 3 jobs of cameras 1 to 3, and the jobs destroyed fields of the next records matched them. The jobs written equal the host's counts on every camera.

The other targets ran outside `make test`. Their results are listed below.

| Target | Run | Result | Wall time |
|---|---|---|---|
| `coverage` | line coverage of the RTL over the twelve `sim` scenarios and the band and builder unit testbenches | 97.5 % (4,585 of 4,702 lines), every scenario passed | not recorded |
| `netlist-sim` | smoke scenario on the Yosys netlist (FRAME_HEIGHT 104) | 55 passed, 0 failed | not recorded |
| `four-state` | Icarus run of the RTL, 400 us | no unknown control output after reset | not recorded |

In release 1.0 the netlist run took 23 min to build (66 MB of netlist, 27,283 LUT4, 34,477 flops, 180 DP16KD, 90 MULT18X18D) and 4 min 43 s to simulate. The timebase start comes from the data there, because the flattened netlist has no reset nets to probe ("no reset probes, timebase start estimated at 18.0 us"). The synthesis time was not recorded separately. The coverage figures by file are in the coverage record.

## 3 Faults found

Four design faults were found by these runs, each against the specification or the interface document. They are listed below with their state at commit 70e8bdc.

| Unit | Seen | Expected | State |
|---|---|---|---|
| `reset_controller` | `power_on_n` high for one oscillator cycle in 17 (620 ns, 1,300 ns, ...), because `power_on_count` wraps to 0 on the edge that raises it, so no domain left reset | power-on reset released once after 16 cycles | fixed before the top was integrated |
| `usb_bridge` | `CARRY_LIMIT` read back 32 after reset | 48 | fixed before the top was integrated |
| `keypoint_compactor`, `kpa_shell` | frame-end flags 0x10 for a CRC error and a clock stop, because the token held bits 3:0 at zero and the receiver flags were not connected | 0x16 and 0x11 (line error and CRC error, or clock lost, with aborted) | fixed in 506d45a |
| `record_stager` | ring window offsets 1 to 6 and the writable offset differed from the interface document | the document's map | the document was changed to the implemented map |

The four-state run failed at first, because Icarus refused the conditional assignments of enumeration values in `record_stager.sv` ("This assignment requires an explicit cast"). It passes in the release, checking every control output from 30 us on.

## 4 Not checked

The cameras run free and ignore the triggers, so the trigger period and the camera reset pins are not checked. The PLLs, the bridge deskew PLL and the camera gearing are behavioural models, so neither the I/O timing nor the ECP5 start-up sequence is simulated. The HyperRAM model has a fixed output delay and no refresh collision, and its register reads are not modelled. No host stall is long enough to fill the ring, so the ring drop counts are only checked for consistency. The full-size runs send one frame per camera, so the frame period is checked in the short runs only.

## 5 Commit 771ee69

After the stager changes of commits 511a870 and 771ee69, the simulation sets of `make release` were run in a clean clone of commit 771ee69 with `make PYTHON=/usr/bin/python3 -k -j10 test model full-sim coverage netlist-sim four-state rates`, beside two shell reference runs. `make test` reported "make test: all stages passed". The results are listed below, from the last line of each scoreboard log, with the wall time of each simulation under that load.

| Full-size run | Checks | Wall time |
|---|---|---|
| tracking | 98 passed, 0 failed | 85 s |
| mapping | 64 passed, 0 failed | 128 s |
| dense | 99 passed, 0 failed | 82 s |
| blank | 95 passed, 0 failed | 87 s |
| boundary | 103 passed, 0 failed | 81 s |
| boundary_mapping | 65 passed, 0 failed | 132 s |
| frame_sync | 252 passed, 0 failed | 228 s |
| frame_sync_mapping | 163 passed, 0 failed | 386 s |
| camera_loss | 222 passed, 0 failed | 241 s |
| link | 295 passed, 0 failed | 232 s |

The short scenarios of `make sim` are listed below. `held` was added after that commit. It ran in `make test` on the tree of commit 9c0ec7a, whose RTL is that of 771ee69.

| Scenario | Checks | Wall time |
|---|---|---|
| tracking | 181 passed, 0 failed | 53 s |
| mapping | 300 passed, 0 failed | 47 s |
| resets | 520 passed, 0 failed | 154 s |
| camera_loss | 222 passed, 0 failed | 66 s |
| link_alignment | 257 passed, 0 failed | 49 s |
| link_late | 289 passed, 0 failed | 70 s |
| boundary | 167 passed, 0 failed | 49 s |
| boundary_mapping | 97 passed, 0 failed | 46 s |
| frame_sync | 542 passed, 0 failed | 69 s |
| frame_sync_mapping | 137 passed, 0 failed | 30 s |
| collisions | 687 passed, 0 failed | 74 s |
| bundle_start | 196 passed, 0 failed | 65 s |
| ring_full | 206 passed, 0 failed | 66 s |
| retrain | 240 passed, 0 failed | 45 s |
| retrain_ring | 401 passed, 0 failed | 103 s |
| held (commit 9c0ec7a) | 297 passed, 0 failed | 52 s |

`make model` found no error (record path 1,455,573 states in 116 s, stager pipeline 4,300,847 states in 204 s), and 20 of its 21 planted faults were caught, one masked as before. `make coverage` gave 98.0 % of the RTL lines, 97.8 % from the top-level scenarios alone (runs/coverage).

The four-state run failed on this commit, with 16,791 lines "count events meet in one cycle" from the new simulation check of `record_stager.sv`. The vectors it printed after the first change of the check had one bit set (`0000100`), so the check was wrong in Icarus and not the design. `$onehot0` was replaced by a sum of the seven bits, guarded by `running === 1'b1`, and `make four-state` was run again on that working tree, where it reported "four-state: no unknown control output after reset" with no stager message in its log. The `rates` and `netlist-sim` targets were stopped before they finished, so neither the rate figures nor the netlist smoke test belong to this commit.

## 6 Commit c113f72 (reverted)

Commit c113f72 registered the stager's buffer write port and was reverted before the release runs, because no shell reference of it finished (runs/ooc, section 8). Its runs are kept here as a record of that RTL only; the release RTL is that of section 5. In a clean clone of it, `make PYTHON=/usr/bin/python3 -k -j8 shell-reference rates netlist-sim four-state full-sim coverage` was run beside eight place and route runs of an earlier commit. The scoreboard results are listed below, from the last line of each scoreboard log, with the wall time under that load.

| Full-size run | Checks | Wall time |
|---|---|---|
| tracking | 98 passed, 0 failed | 79 s |
| mapping | 64 passed, 0 failed | 117 s |
| dense | 99 passed, 0 failed | 86 s |
| blank | 95 passed, 0 failed | 70 s |
| boundary | 103 passed, 0 failed | 69 s |
| boundary_mapping | 65 passed, 0 failed | 114 s |
| frame_sync | 252 passed, 0 failed | 190 s |
| frame_sync_mapping | 163 passed, 0 failed | 309 s |
| camera_loss | 222 passed, 0 failed | 193 s |
| link | 295 passed, 0 failed | 202 s |

The sixteen short scenarios ran in the coverage build of the `coverage` target, whose scoreboards are the same as those of `make sim`:

| Scenario | Checks | Wall time |
|---|---|---|
| tracking | 181 passed, 0 failed | 63 s |
| mapping | 300 passed, 0 failed | 72 s |
| resets | 520 passed, 0 failed | 170 s |
| camera_loss | 222 passed, 0 failed | 81 s |
| link_alignment | 257 passed, 0 failed | 61 s |
| link_late | 289 passed, 0 failed | 85 s |
| boundary | 167 passed, 0 failed | 53 s |
| boundary_mapping | 97 passed, 0 failed | 80 s |
| frame_sync | 542 passed, 0 failed | 75 s |
| frame_sync_mapping | 137 passed, 0 failed | 56 s |
| collisions | 687 passed, 0 failed | 97 s |
| bundle_start | 196 passed, 0 failed | 125 s |
| ring_full | 206 passed, 0 failed | 137 s |
| retrain | 240 passed, 0 failed | 89 s |
| retrain_ring | 401 passed, 0 failed | 160 s |
| held | 297 passed, 0 failed | 66 s |

`make four-state` reported "four-state: no unknown control output after reset". `make coverage` gave 98.1 % of the RTL lines (runs/coverage, section 8). The tracking and mapping rate runs passed with the figures of release 1.1 (runs/rates). The stall run and `netlist-sim` were stopped when the commit was reverted.

## 7 Release 1.2 (commit 95f824c)

In a clean clone of commit 95f824c, whose RTL is that of section 5 with the corrected stager check, `make PYTHON=/usr/bin/python3 -k -j4 rates netlist-sim` was run beside the stall run. `netlist-sim` reported "netlist-sim: smoke scenario passed on the synthesized netlist", with "56 passed, 0 failed" in its scoreboard log and 317 s of simulation. The netlist model has no merger, burst or job monitor, so those checks are left out, as the scoreboard notes. The rate runs are in runs/rates.

## 8 Commit f93e81e

Commit f93e81e holds the HyperRAM write latency of 11 cycles, the crossings cleared only by their own resets, and the stager that counts a record as in the output FIFO from its first pushed word, with device models that count the latency from the third command-address clock. Its RTL is that of the shell reference of commit 2e26c70 and of release 1.3 (runs/release-1.3). In a clean clone of it, `make PYTHON=/usr/bin/python3 -k -j6 rates full-sim coverage four-state model netlist-sim` was run. The results other than the rates (runs/rates) are listed below.

| Set | Result |
|---|---|
| `full-sim` | ten runs bit-exact, 0 mismatches, 0 expired (table below) |
| `coverage` | 98.1 % of RTL lines, 97.9 % from the top-level scenarios alone (runs/coverage, section 9) |
| `four-state` | "four-state: no unknown control output after reset" |
| `model` | record path 1,455,573 states (46 s) and stager pipeline 4,300,847 states (85 s), no error; the planted faults gave "PASS" |
| `netlist-sim` | "netlist-sim: smoke scenario passed on the synthesized netlist", 56 passed, 0 failed, 219 s |

| Run | Frames | Keypoint records | Delivered share | Worst latency | Checks | Wall time |
|---|---:|---:|---:|---:|---|---:|
| tracking | 4 | 1,536 | 100.0 % | 139 us | 98 passed, 0 failed | 20 s |
| mapping | 2 | 3,072 | 100.0 % | 126 us | 64 passed, 0 failed | 35 s |
| dense | 4 | 1,536 | 100.0 % | 169 us | 99 passed, 0 failed | 22 s |
| blank | 4 | 940 | 61.2 % | 179 us | 95 passed, 0 failed | 21 s |
| boundary | 4 | 1,084 | 70.6 % | 199 us | 103 passed, 0 failed | 21 s |
| boundary_mapping | 2 | 2,376 | 77.3 % | 157 us | 65 passed, 0 failed | 36 s |
| frame_sync | 8 | 3,072 | 100.0 % | 138 us | 252 passed, 0 failed | 58 s |
| frame_sync_mapping | 4 | 6,144 | 100.0 % | 130 us | 163 passed, 0 failed | 100 s |
| camera_loss | 12 | 3,811 | 90.2 % | 151 us | 222 passed, 0 failed | 55 s |
| link | 12 | 3,239 | 84.3 % | 104 us | 295 passed, 0 failed | 59 s |

The sixteen short scenarios of `make sim` passed on commit 2e26c70 with the corrected device models applied to the tree (the content of commit ff18256), in a scratch clone. Before the scoreboard's training bound was changed in commit 2e26c70, `retrain_ring` failed one check there: a training of 42.75 us, whose centre lay at the phase where its sweep began, against the old band of 57 us within 15 %. The top-level scenarios were not run with the corrected device models and the old controller, so which of them the late write fails is not known. The unit test of adjacent slots in `make unit-stager` fails on it, with word 35 of both slots read back with bytes 142 and 143 zero ("slot 20 word 35 read 000027a4, expected d25e27a4").

## 9 Commit a7002f2

Commit a7002f2 holds the bridge's counts of records taken and begun and the stager that uses them (runs/begun-test). Its RTL is that of the shell reference of commit 2eeaf13 and of release 1.4 (runs/release-1.4). In a clean clone of it, `make PYTHON=/usr/bin/python3 -k -j5 rates full-sim netlist-sim four-state coverage` was run beside the shell references and the release place and route runs. `make model` ran in a clean clone of commit be0adb5; the Murphi models did not change. The results other than the rates (runs/rates) are listed below.

| Set | Result |
|---|---|
| `full-sim` | ten runs bit-exact, 0 mismatches, 0 expired (table below) |
| `coverage` | 98.3 % of RTL lines, 98.1 % from the seventeen top-level scenarios alone (runs/coverage, section 10); `begun_resets` 401 passed, 0 failed |
| `four-state` | "four-state: no unknown control output after reset" |
| `model` | record path 1,455,573 states (90 s) and stager pipeline 4,300,847 states (167 s), no error; the planted faults gave "PASS" |
| `netlist-sim` | "netlist-sim: smoke scenario passed on the synthesized netlist", 56 passed, 0 failed, 639 s |

| Run | Frames | Keypoint records | Delivered share | Worst latency | Checks | Wall time |
|---|---:|---:|---:|---:|---|---:|
| tracking | 4 | 1,536 | 100.0 % | 139 us | 98 passed, 0 failed | 46 s |
| mapping | 2 | 3,072 | 100.0 % | 126 us | 64 passed, 0 failed | 79 s |
| dense | 4 | 1,536 | 100.0 % | 169 us | 99 passed, 0 failed | 47 s |
| blank | 4 | 940 | 61.2 % | 179 us | 95 passed, 0 failed | 56 s |
| boundary | 4 | 1,084 | 70.6 % | 199 us | 103 passed, 0 failed | 51 s |
| boundary_mapping | 2 | 2,376 | 77.3 % | 157 us | 65 passed, 0 failed | 77 s |
| frame_sync | 8 | 3,072 | 100.0 % | 138 us | 252 passed, 0 failed | 123 s |
| frame_sync_mapping | 4 | 6,144 | 100.0 % | 130 us | 163 passed, 0 failed | 218 s |
| camera_loss | 12 | 3,811 | 90.2 % | 151 us | 222 passed, 0 failed | 117 s |
| link | 12 | 3,239 | 84.3 % | 104 us | 295 passed, 0 failed | 120 s |

The wall times are longer than those of section 8 because eight place and route runs shared the machine. The four-state run also failed once on commit d57126e, because Icarus did not elaborate the first form of `begun_count.sv` ("A reference to a net or variable (`index') is not allowed in a constant expression"). Commit d9c90df gives the four-state run a second form, and synthesis keeps the first, on which the shell was placed.

## 10 Previous runs

The earlier records were made at commit 70e8bdc and on the working tree of commit 0420aa8. Their full-size frames were bit-exact as well, but the tracking and mapping scenes delivered 99.8 to 99.9 % of the cap, and the worst latency was 257 us. The netlist smoke test then took 47 min and passed 42 checks.
