# Top-Level Scenarios

Each file here describes one run of the top-level testbench: the variant and frame height, the images that every camera sends, the link faults and clock stops, the host commands and stalls, and the domain resets. `tb/top/prepare.py` turns a scenario into camera streams, a host schedule and the expectations of the scoreboard, and `make sim` or `make full-sim` runs them.

## 1 Runs

The scenarios are listed below.

| File | Target | Variant | H | Content |
|---|---|---|---|---|
| `tracking.toml` | `sim` | tracking | 104 | four cameras, two frames each, a CRC error on camera 0, a 30 us clock stop on camera 2, drifting clocks, host gaps and a 0.8 ms stall |
| `mapping.toml` | `sim` | mapping | 104 | two cameras, two frames each, drifting clocks |
| `resets.toml` | `sim` | tracking | 104 | the reset of each domain alone in mid-traffic, seven frames per camera, with keypoint jobs destroyed by the engine and descriptor resets, and bridge resets inside a frame-end record, a keypoint record and a response |
| `tracking_full.toml` | `full-sim` | tracking | 400 | one full frame per camera |
| `mapping_full.toml` | `full-sim` | mapping | 800 | one full frame per camera |
| `dense_full.toml` | `full-sim` | tracking | 400 | the dense scene on every camera, which must show zero expired keypoints |
| `blank_full.toml` | `full-sim` | tracking | 400 | the blank-top scene on every camera, with the delivered share of the cap |
| `camera_loss.toml` | `sim` | tracking | 104 | three frames per camera, a clock stop longer than a frame on camera 0, a lane slip and a clock stop that ends in the same frame on camera 1, STATUS read during each loss |
| `link_alignment.toml` | `sim` | tracking | 104 | bit offsets 0 to 3, lane skew of two words both ways, a CRC, length, missing line start and bad sync fault, link counters |
| `link_late.toml` | `sim` | tracking | 104 | bit offsets 4 to 7, faults on lines 101 to 103 and a lane slip, three frames per camera, link counters |
| `boundary.toml` | `sim` | tracking | 104 | the boundary scene on every camera, two frames each, with zero expired keypoints |
| `boundary_mapping.toml` | `sim` | mapping | 104 | the boundary scene on both cameras, two frames each, with zero expired keypoints |
| `boundary_full.toml` | `full-sim` | tracking | 400 | the boundary scene on every camera, with zero expired keypoints |
| `boundary_mapping_full.toml` | `full-sim` | mapping | 800 | the boundary scene on both cameras, with zero expired keypoints |
| `camera_loss_full.toml` | `full-sim` | tracking | 400 | the losses of `camera_loss.toml` in full frames, camera 0 stopping in line 200 with octave 2 keypoints waiting |
| `link_full.toml` | `full-sim` | tracking | 400 | bit offsets 1, 3, 5 and 7, every fault kind, faults on lines 397 to 399, three frames per camera, link counters |
| `frame_sync.toml` | `sim` | tracking | 104 | triggered cameras, two frames each, a camera left out of one trigger and one held in reset for another, trigger command, RUN cleared and set, a period below the minimum, sensor transfers that are acknowledged, refused and stretched, writes to a busy mailbox |
| `frame_sync_mapping.toml` | `sim` | mapping | 104 | triggered cameras, one frame each, every camera enabled while only 0 and 1 may be triggered |
| `collisions.toml` | `sim` | tracking | 104 | two triggered cameras, three frames each, with the register collisions of section 7, a sensor read cut by an engine reset, and resets timed into each phase of a window handshake |
| `bundle_start.toml` | `sim` | tracking | 104 | camera 0 triggered, four frames, each with a threshold or carry limit bundle landed one cycle before, in, or one cycle after the engine cycle of its start |
| `ring_full.toml` | `sim` | tracking | 104 | two triggered cameras, three frames each, on a ring of 200 slots with a reserve of 2, and a 5.1 ms host stall that fills it |
| `retrain.toml` | `sim` | tracking | 104 | four cameras, two dense frames each, on a model that retrains the HyperRAM every 40,000 cycles, with a 0.6 ms host stall |
| `retrain_ring.toml` | `sim` | tracking | 104 | two triggered cameras, four frames each, on a model with both the 200-slot ring and the 40,000-cycle training interval, a 4.9 ms host stall that fills the ring while trainings run, and a HyperRAM reset timed 10 us into the training after the drain began (section 12) |
| `begun_resets.toml` | `sim` | tracking | 104 | four cameras, four dense frames each, and ten HyperRAM resets asserted 0 to 6 bridge cycles after the bridge loads the last byte of a record, from two cycles before the next first word is taken to four after it |
| `held.toml` | `sim` | tracking | 104 | four triggered cameras, two frames each, cameras 2 and 3 100 us behind cameras 0 and 1, a HyperRAM reset that fills the record FIFO and a descriptor reset that holds builders behind a waiting frame-end record (section 13) |
| `frame_sync_full.toml` | `full-sim` | tracking | 400 | triggered cameras, two frames each at the default 120 Hz |
| `frame_sync_mapping_full.toml` | `full-sim` | mapping | 800 | triggered cameras, two frames each at the default 60 Hz, every camera enabled |
| `smoke.toml` | `netlist-sim`, `four-state` | tracking | 104 | one frame on two cameras |
| `rates_tracking.toml` | `rates` | tracking | 400 | eight consecutive dense frames on every camera at 120 Hz |
| `rates_mapping.toml` | `rates` | mapping | 800 | five consecutive dense frames on both cameras at 60 Hz |
| `stall_tracking.toml` | `rates` | tracking | 400 | 144 dense frames per camera with a 250 ms host stall from 30 ms and a 35 MB/s host, run until the ring has drained |

Images under `{build}` are rendered by `kpa.render` from their names (`KIND_WxH_sSEED_fFRAME.pgm`) when they are missing. Every run keeps its own copy of the images it sent.

## 2 Keys

The top-level keys and tables are listed below. Times are in microseconds from the start of the simulation.

| Key | Meaning |
|---|---|
| `variant`, `frame_height` | variant name and H (the variant default when left out) |
| `seed` | seed of the random host gaps |
| `warmup_lines`, `tail_lines` | lines of a frame before frame 0, which let the receivers lock (8), and blank line periods after the last frame (40) |
| `[host] gap_ppm`, `gap_max` | chance per 60 MHz cycle that TXE_N goes high, and the longest such gap in cycles |
| `[host] stalls` | list of `[start, end]` host stalls with TXE_N high |
| `[host] commands` | `at_us`, `op` (`read` or `write`), `address`, `data`, `expect` (read value) and `note` |
| `[[camera]] index`, `images` | camera number and one image per frame |
| `ppm`, `wander_ppm`, `wander_period_us` | clock offset and a sine wander of the camera oscillator |
| `start_ns`, `bit_offset`, `lane_skew` | stream start, bit offset 0 to 7 on both lanes, and the skew in words (positive delays lane 1) |
| `faults` | `kind` (`crc`, `length`, `missing_sol`, `bad_sync` or `slip`), `frame` and `line` |
| `stops` | forwarded clock stops at `frame`, `line` for `duration_us` |
| `[[reset]] domain`, `at_us`, `length_us` | one reset of `engine`, `descriptor`, `hyperram`, `bridge` or `camera0` to `camera3` |
| `unit`, `position` of a bridge reset | the unit (`keypoint`, `frame_end` or `response`) inside which the testbench times the reset, and the bytes of it that the chip takes before (section 11) |
| `method = "take"`, `offset` of a HyperRAM reset | the testbench asserts the reset request 1 ns after the bridge clock edge at which the packetizer loads the last byte of a record (offset 0) or the offset-th edge after it (0 to 8), at or after `at_us`, and releases it at `at_us` + `length_us` |
| `during`, `delay_us` of a HyperRAM reset | `training` makes the testbench assert the reset `delay_us` (10) after the start of the next training at or after `at_us`, and release it at `at_us` + `length_us` (section 12) |
| `require_zero_expired`, `report_delivery` | extra checks of the full-size scenes |
| `require_boundary_keypoints` | least number of model keypoints kept on each side of an interval boundary in every clean frame |
| `require_jobs_destroyed` | domains (`engine`, `descriptor`) of which some reset must destroy keypoint jobs and have them counted in the jobs destroyed field |
| `require_exact_jobs` | the keypoint jobs written must equal the host's counts on every camera, and a run in which only the bound can be checked fails (section 10) |
| `since`, `increase` in a read command | note of an earlier read of the same counter, and the least and most step between the two |
| `recovery_us` | time after the end of a stall within which a frame that starts has its latency reported and not checked |
| `extra_us` | time after the expected end of the run before it counts as a time-out (4000) |
| `[frame_sync] triggered` | cameras send each frame on a trigger instead of running free |
| `[frame_sync] trigger_delay_us` | time from the rising trigger edge to the first of the 32 training words before the frame (20) |
| `[frame_sync] minimum_us` | least simulated time, for runs whose last frame follows a late trigger |
| `[ring] slots`, `reserve` | ring size of the model that runs the scenario, checked against the build |
| `[ring] require_drops`, `require_frame_drops` | the run must drop keypoint records, or frame-end records, in the ring |
| `[[handshake_reset]] window`, `phase`, `at_us`, `op`, `address`, `data` | a window access (`frame_sync`, `sensor` or `ring`) sent at `at_us`, whose domain the testbench resets in the given handshake phase (section 7) |
| `length_us`, `follow_up_us`, `follow_up`, `follow_up_expect` | length of that reset (5), and the read of the window that follows the release (20 us later, same address unless given) with its expected value |
| `[[bundle_start]] at_us`, `offset`, `address`, `data` | a configuration write sent 0.5 us after `at_us`, whose bundle the testbench lands `offset` engine cycles (-1, 0 or 1) from the next camera 0 frame start |
| `require_contested` | least number of merger (`merger`) or HyperRAM (`stager`) decisions taken while more than one source waited |
| `require_held` | least number of merger decisions taken while a builder was held behind its engine's frame-end record (section 13) |
| `require_both_frame_ends` | least number of merger decisions taken while the frame-end records of both engines waited |
| `[training] interval_cycles`, `require_met` | retraining interval of the model that runs the scenario, checked against the build, and the least number of trainings that meet a waiting burst while the host receives bytes |
| `[training] require_full`, `require_drain` | least number of trainings on a full ring, and of trainings that meet a waiting read while a full ring drains (section 12) |

A reset of a domain with a CONTROL bit is written by the host (set, then cleared, followed at once by a read that reaches the domain). The bridge domain has no reset bit, so the testbench forces the bridge reset of the reset controller, and the host reads `RECORDS_CUT` right after the release and again 30 us later.

## 3 Link faults and lost clocks

The link faults and the clock stop are listed below with the last camera row (r) that the receiver delivers from a fault on line L and the error flags of the frame-end record. A link fault adds one to `FRAME_ABORTS` and `LINE_ERRORS` of its camera, and a `crc` fault one to `CRC_ERRORS` as well.

| Fault | Sent on the lanes | r | Flags |
|---|---|---|---|
| `crc` | line L with bit 4 of its CRC inverted | L | 0x16 |
| `length` | line L one pixel word short on each lane | L - 1 | 0x12 |
| `missing_sol` | line L not sent | L - 1 | 0x12 |
| `bad_sync` | line L with the code 0xC3 after its preamble in place of SOL | L - 1 | 0x12 |
| `slip` | line L with one bit of lane 1 repeated in the middle of its pixels, after which lane 1 stays one bit late | L - 1 | 0x12 |
| clock stop | no forwarded clock edge from the start of line period L | L - 1 | 0x11 |

Lock needs two good lines after a line error, so a fault on one of the last two lines of a frame loses the next frame as well, and that frame must have no frame-end record. A frame whose start falls inside a clock stop must have none either. The first frame that starts four line periods after the clock returns must be exact.

The records of an aborted frame are checked against the model as follows, where R is the release row of a kept keypoint:

- Interval k closes after camera row min(8k + 7, H - 8). Kept is the model's count up to the end of an interval that closes by row r, and it includes every interval that closes by row r - 3. The three rows allow for the pixels that a lost clock leaves in the pixel FIFO.
- No keypoint with R > r has a record, and lost counts at least those keypoints.
- Every keypoint with R <= r - 3 has a record or is counted as expired, and none of them is counted as lost.
- Passed, expired and lost add up to kept.
- The end timestamp lies within two line periods from the start of line L, or within 2.05 us of a clock stop, and the frame-end record reaches the host within 1.5 ms of it.

The specification gives no limit for the offset or wander of a camera clock. The link scenarios run the camera clocks 100 ppm fast or slow with a further 50 ppm of sine wander.

## 4 Boundary scene

The boundary scene (kind `boundary` of `kpa.render`) puts rows of Gaussian blobs on a flat background on both sides of every fourth selection interval boundary (detection row 8k). The octave 0 blobs have a sigma of 1.1 pixels and lie on camera rows 8k - 6 and 8k - 5 in the left half of the image. The octave 1 blobs (sigma 1.8) lie on rows 8k - 16 and 8k - 14 in the third quarter, and the octave 2 blobs (sigma 3.0) on rows 8k - 36 and 8k - 32 in the last quarter. Octave 1 and 2 blobs are placed on even rows and columns and on multiples of four, because the decimation finds no blob between them. The spacing lets the two rows of one octave together fill one release bucket to its cap. In tracking, cameras 0 and 2 start together, so the builders of engine 0 get two full buckets at once.

## 5 Triggered cameras

A triggered camera sends its warm-up lines, then holds both lanes on training words. A rising edge of its `camera_trigger` pin starts the next frame `trigger_delay_us` later, at the same bit phase, and the camera goes back to training words after the end of the last line. A trigger is ignored while a frame is being sent, while `camera_reset_n` is low and after the last frame. The scoreboard reads every change of the trigger and camera reset pins from `pins.log`, and the time at which the device took each command and each response began from `host.log`.

The register values that the engine side may hold at a time are taken from the writes that were answered with status 0. A write may take effect from the moment the device took it until 2 us after its response begins, and within 10 us of an engine domain release the engine side may also hold the reset values. The documents give neither figure, so both are the testbench's own bounds. The trigger checks are listed below.

| Check | Rule |
|---|---|
| Width | every pulse is 10 us within 0.05 us, unless an engine reset cuts it |
| Cameras | the pulses of one trigger rise together, on the cameras of `CAMERA_ENABLE` within the camera set (0xF tracking, 0x3 mapping) |
| Cause | a trigger follows the previous one by `FRAME_PERIOD` (at least 20) within 0.05 us, or falls within 1 us after a `TRIGGER_COMMAND` write, after `RUN` is set or after an engine release |
| No loss | while `RUN` is set, the next trigger comes within one period, and every trigger command, every setting of `RUN` and every engine release with `RUN` set gives one pulse, unless the command meets a pulse that is already high |
| Engine reset | no pulse rises while the engine domain is in reset |
| Reset pins | `camera_reset_n[c]` follows bit c of `CAMERA_RESET`, is high through an engine reset, and changes only at such a write or reset |
| Timestamps | a frame starts `trigger_delay_us` and 0.67 us after its trigger, and its start timestamp is within 3 us of that time on the timebase |
| Frame period | successive start timestamps of a camera differ by the time between their triggers, within 3 us and the camera drift |
| Window reads | `TIMEBASE` lies between the times at which the read was taken and answered, `FRAME_STARTS` between the frames started by then, and `RECORDS_SENT` equals the records ahead of its response or one fewer |
| Response wait | between the command being taken and its response, at most one record is sent for page 0 and two for a window |

## 6 Sensor buses

Each side has one sensor at address 0x36 with 16-bit register addresses. It acknowledges its address and stretches SCL for 3 us after every acknowledged address, refuses any data byte written to a register with bit 15 set, and does not answer any other address. Its registers read as their address bytes XOR 0x5A until written. The model logs every start, repeated start, stop, byte with its acknowledge bit, and the shortest SCL low and high time of each transfer. An engine reset cuts the transfer in the log, because it resets the master.

For every mailbox start the scoreboard builds the bus sequence of the Sensor I2C subsection from the `ADDRESS` and `DATA` values that the mailbox holds, and the transfer on the bus must follow it up to the first refused byte, after which only a stop may come. Writes to a mailbox between its start and the stop of its transfer are left out, because a busy mailbox ignores them. The SCL low and high times must be at least 5.0 us at 100 kHz and 1.4 us and 1.1 us at 400 kHz. A read of `DATA` after a read transfer must hold the bytes read in its low bits, the first byte highest. A transfer cut by an engine reset must have followed its sequence as far as it went, and the mailbox registers are taken as zero after the reset. No SCL pulse may come outside a transfer, except at most nine recovery clocks between a cut and the next start.

## 7 Register collisions

The cases of the Concurrent Requests section of the interface document are listed below with the scenario that builds them.

| Requests | Scenario | Checked |
|---|---|---|
| Two host accesses to one register | `collisions` | six commands to `SCRATCH` sent at once, answered in order with each read giving the write before it |
| Configuration write while a frame is in progress | `collisions` | threshold and carry limit written in frames 0 and 1, each frame compared with the model at the values in force at its start |
| Frame start in the engine cycle in which a bundle arrives | `bundle_start` | the frame compared with the model at the old value when the bundle lands in that cycle or one later, and at the new value when it lands one cycle earlier |
| Configuration write while a bundle is in flight | `collisions` | two writes in a row, the next frame compared with the model at both new values |
| Configuration write followed by a frame sync window access | `collisions` | a trigger command right after a `CAMERA_ENABLE` write may reach the old or the new cameras, and after `CONFIG_STATUS` reads 0 only the new ones |
| Read of a counter while it increments | `collisions`, `frame_sync` | `RECORDS_SENT` during traffic and `FRAME_STARTS` at a frame start |
| Core status words while a frame-end token is written | `collisions` | words read frame counter first and last, and when both agree, candidates, kept, dropped, overflow and lost equal that frame's record |
| Ring window camera count while a frame-end record is accepted | `ring_full` | counts read while the ring is full are at most what the camera's frame-end records carry |
| Write to the high-water mark while the used count changes | `ring_full` | the mark restarted while the ring drains is below the mark before, and never below the used count |
| `TRIGGER_COMMAND` while a trigger fires or is high | `collisions` | commands in the microsecond of a periodic trigger and while it is high give no second pulse, and the period runs on from that trigger |
| Write to a busy sensor mailbox | `frame_sync` | writes of `ADDRESS`, `DATA` and `START` answered with status 0 and without effect on the transfer or the registers |
| `CONTROL` write asserting a reset in traffic | `resets` | the reset checks of that scenario |
| Window access while its domain is in reset | `collisions` | frame sync window read and write in an engine reset, ring window read in a HyperRAM reset, each with status 3 |
| Reset during a window access | `collisions` | resets timed into the handshake, answered as in the table below |
| `CONTROL` release followed at once by a window access | `collisions`, `resets` | the access in the first cycles after the release completes with status 0 |
| Record and response ready at once | every scenario | the response wait above |
| Response queue full | `collisions` | eight commands during a 100 us stall, all answered in order |
| Two builders finishing together, or a builder and a frame-end record | every RTL scenario | the arbitration monitor below |
| Frame-end records of both engines ready at once | `held` | the arbitration monitor below, with both records waiting at one decision and the builders of the engine served second held behind its record (section 13) |
| HyperRAM read and write due together | every RTL scenario | the arbitration monitor below |
| HyperRAM training due while records wait | `retrain` | the training monitor below |

A reset that falls into the handshake of a window access cannot be timed from the host, because commands run one at a time. The testbench therefore watches the request and acknowledge flops of the window's register crossing and, from `at_us` on, forces the reset request of the window's domain (engine for the frame sync and sensor windows, HyperRAM for the ring window) at the first moment the handshake is in the chosen phase. The phases and the outcomes that the scoreboard requires are listed below. The access after the release must complete with status 0 in every case.

| Phase | Request | Acknowledge | Access in `collisions` | Outcome |
|---|---|---|---|---|
| 1 | high | low | frame sync read, ring read | status 3 within 8 us of the reset |
| 2 | high | high | frame sync read, sensor write, ring read | status 3 within 8 us of the reset |
| 3 | low | high | frame sync read, sensor write, ring read | status 0, because the access had ended |
| 4 | low | low at the slave, still high at the master | frame sync read, ring read | status 0 |

The 8 us bound leaves room for two records ahead of the response and lies well below the 1,024-cycle time-out (17 us), which is what a reset that left the access waiting would give. A sensor write cut in phase 2 may or may not have been performed, and `ADDRESS` reads 0 afterwards in either case because the engine reset clears the mailbox.

A frame start in the engine cycle in which a bundle arrives cannot be timed from the host either. In `bundle_start` the testbench holds the slave side of the configuration crossing from seeing the request, watches stage 21 of the engine 0 pipeline for the start event of camera 0, and then lets the bundle land a set number of cycles from the edge at which the extremum test takes the frame start. It logs the cycle in which the bundle changed, and the scoreboard checks that offset and then compares the frame with the model at the value that the interface document gives. The hold stays below 15 us, inside the 1,024-cycle time-out of the bundle handshake. The results are listed below.

| Frame | Write | Lands | Interface value | Before the fix | Now |
|---|---|---|---|---|---|
| 0 | threshold 16 to 24 | 1 cycle before | 24 | 16, 19 of 165 records differ | 24, exact |
| 1 | carry limit 48 to 8 | in the cycle | 48 | 8, 80 keypoints kept against 148 | 48, exact |
| 2 | threshold 24 to 12 | in the cycle | 24 | 24, exact | 24, exact |
| 3 | carry limit 8 to 40 | 1 cycle after | 8 | 40, 149 keypoints kept against 80 | 8, exact |

Before the fix the extremum test took the threshold at the edge that takes the frame start, one edge before the value of the bundle that the engine side held in that cycle reached the core port, and the compactor took the carry limit when the start left the 12-stage event delay, 13 cycles later. Both values are now taken at the edge after the start and the carry limit goes down the event delay with the start (Extremum Test in the specification).

A monitor bound into every RTL model (`tb/top/arbitration_monitor.sv`) checks two arbitration rules cycle by cycle and writes its counts to `arbitration.log` in the run directory:

- Merger. In every cycle in which the merger is idle and a source requests, the requests are the valid builders whose engine has no frame-end record waiting, and the waiting frame-end records. The source granted next must be the first of them after the one granted last, counting round the six sources. While a grant is held, only that builder may be ready, no builder may be ready during a frame-end record, and a grant ends only with a record's last word. No builder of an engine may pass a word while that engine's frame-end record waits. The first grant after a descriptor reset is taken as the starting point, because the order gives none.
- Stager. When the stager is idle and both a write and a read wait, it must choose the kind that it did not serve last, and no burst may be accepted while another runs.

The scoreboard fails a run with any violation, and a run whose model has the monitor but left no complete log. `collisions` must have at least 100 merger decisions with more than one source waiting (it has 239). `resets` must also have at least one stager decision with a write and a read waiting (it has 9, and no other scenario has more than 2). The monitor also counts the decisions taken while a builder was held behind its engine's frame-end record, and those taken while the frame-end records of both engines waited. The scoreboard prints both counts, and a scenario with `require_held` or `require_both_frame_ends` fails when its count falls short. Only `held` has either (section 13).

A HyperRAM training comes due every 10^8 cycles (1 s) in the product. `kpa_top` and `kpa_shell` pass `RETRAIN_CYCLES` down to the HyperRAM controller with that default, and `retrain` runs on a model built with 40,000 cycles. A monitor bound into that model alone (`tb/top/training_monitor.sv`) writes the end of the start-up and every training period to `training.log` in the run directory. A period runs from the cycle in which the controller leaves its ready state to the cycle in which it returns. For each period the monitor counts the cycles in which the stager held a write or read request waiting, the words that the stager took from the merger and the bytes that the host received, and it reports an error when a burst is accepted during the period or is still running at its start. The scoreboard checks the following:

- The build has the interval of the scenario.
- Each training starts between 40,001 cycles and 40,001 cycles plus 2 us after the previous one ended (or after the start-up), and the run ends less than that after the last one, so none is dropped. At least one training came due during a burst and started after the burst had ended.
- Each training lasts 57 us within 15 %, counts no training failure, and has no burst accepted or running in it.
- Every `MEMORY_STATUS` read (ring window offset 4) after the start-up shows memory ready and no training failure.
- At least `require_met` trainings had a burst waiting while the host received bytes, and a waiting write and a waiting read each occur in one of them at least.

The records are compared with the model bit for bit as in every scenario, so a word read wrongly after a training fails the run, and the keypoint records dropped by the ring must read 0 at the end. The results of `retrain` are listed below.

| Figure | Value |
|---|---|
| Trainings | 13 |
| Trainings with a burst waiting while the host received bytes | 8 (4 with a write waiting, 4 with a read) |
| Trainings started late behind a burst | 5, by 0.04 to 0.81 us |
| Training length | 52.3 to 61.8 us |
| Keypoint records received | 1,168, every frame exact, none dropped by the ring |

The length varies with the number of centre steps of each training (0.4 us each). The 15 % bound on the 57 us of the interface document is the testbench's own, because the document gives no tolerance.

## 8 Ring full

The ring scenarios run on a model built with `RING_SLOTS` 200 and `RING_RESERVE` 2. For every frame-end record of a camera, its ring-dropped count must equal the model keypoints of that frame and of the frames since the camera's previous frame-end record that were not delivered, less the keypoint records completed with zeros in between, which are counted in `RECORDS_CUT` only. Its lost-frame count must equal the frames in between that got no frame-end record. Every frame-end record must match the model apart from the ring counts, the ring reset flag and the passed and expired counts, which run since the camera's last record that the merger wrote. Nothing may expire or be lost while the ring is full, and the totals of ring window offsets 1 and 2 read at the end must equal the sums that the frame-end records carry. After a HyperRAM reset the totals may fall short of those sums by the records that the reset destroyed (section 12).

## 9 Frames and records lost to resets

In a run with resets the scoreboard counts the frames and keypoint records that the host cannot receive, from the records alone, as the Specification allows (Frames without a frame-end record, Records after a reset). Two frame-end records of a camera that follow each other in the stream, the later of which is not cut, are checked as follows:

- The start numbers differ by one more than the frames lost field and the ring-dropped frame-end count of the later record, and by at most one more for each frame-end record of the camera that a reset cut in between.
- The frames between the two start numbers are no more than the frames that the camera sent between the two frames.
- Flag 8 is set exactly when an engine reset started between the two frame starts, which is exactly when the start number less the frame counter has moved.
- Flag 9 is set when a descriptor reset started after the earlier record arrived and before the later frame ended. It is clear when no descriptor reset started between one line period before the earlier frame ended and the arrival of the later record.
- The passed count of the later record equals the keypoint records of the camera received between the two, plus its ring-dropped keypoint count, plus at most the keypoint records cut in between. The check is left out when a frame-end record was dropped or cut in between, because its passed count is lost with it.

The first frame-end record of each camera after a HyperRAM reset must have flag 6 set, and a camera that sends frames after the reset must have such a record. The check is left out when a bridge reset cut a frame-end record of the camera in between, or when the record counts a dropped frame-end record while a host stall or a bridge reset since the HyperRAM reset could have dropped the flagged one. A frame-end record that the reset destroyed does not excuse a missing flag.

The first record of a frame that starts after an engine reset has flag 8 set, and its frames lost field counts at least the frames of its camera that were in progress at the reset. After a HyperRAM, bridge or camera reset the next record of the camera to arrive has a frames lost field of 0 unless flag 7 is set. That check is left out when an engine or descriptor reset started after the frame of the record before it. The totals of both counts for every camera are printed as notes.

## 10 Keypoint jobs

Every run checks the keypoint balance of the Records section on each frame-end record that no reset cut. A record whose frames lost field is 0 must have kept equal to lost, expired, passed and jobs destroyed together. For a record with frames lost above 0, passed + expired + jobs destroyed - (kept - lost) gives the jobs of the frames lost, and it must be at least the keypoint records received without a frame-end record that carry those frames' counters. When a frame-end record of the camera was dropped or cut since the record before, those frames cannot be told from the dropped one, and the bound falls to 0.

A monitor bound into every RTL model (`tb/top/job_monitor.sv`) counts, per camera, the keypoint jobs that each job FIFO takes, the keypoint records that the merger writes whole, the expired reports and, at the release of every engine or descriptor reset, the jobs that the reset destroyed. It writes them to `jobs.log` in the run directory. The netlist model has no monitor, and its run says so in a note. The scoreboard then checks the following for every camera:

- The jobs written equal the keypoint records received, ring-dropped, expired, destroyed (the jobs destroyed field) and cut by a reset, each summed over the camera's frame-end records.
- The jobs destroyed fields of the camera's records that arrive after a core reset, and before the next one, add up to what the monitor saw that reset destroy.

Equality cannot hold when a frame-end record of the camera was cut by a reset, when a record was cut before its camera byte, when jobs were still in flight at the end or when the camera's last frame has no record, because the counts of those records never reach the host. The run then says why in a note and checks only that the host counts no more jobs than were written, and a scenario with `require_exact_jobs` fails. A frame-end record that the ring drops or a HyperRAM reset destroys hands its counts on to the next record of its camera that the stager accepts, so equality is still checked. The per-reset comparison is left out, with a note, when one of the camera's records after the reset is cut or follows a ring drop. A scenario with `require_jobs_destroyed` fails unless a reset of each domain named destroys at least one job and the records after those resets count at least one. In `resets`, the engine reset at 3,700 us finds jobs queued in the job FIFOs, and the descriptor reset at 8,500 us jobs in flight.

## 11 Bridge resets inside a unit

A reset of the bridge domain keeps the framing of the stream. The unit that the chip was taking is completed with zero bytes after the release, a completed record is counted in `RECORDS_CUT`, and a completed response is taken as lost together with its command. The scoreboard parses the stream straight through and takes the host byte count logged at each bridge reset as the cut point. It checks the following:

- The unit that holds the cut point is zero from that byte to its end.
- The bytes before the cut point begin a unit that the design sends. A keypoint record must begin a model record of its camera, with its frame counter. A frame-end record must have zero reserved bytes, one frame counter, the start timestamp of a frame of its camera and, where they were taken, the candidates, kept, dropped and overflow of that frame in the model (unless the frame was aborted). A response must begin the response of a command sent.
- The cut unit is not taken as a record or a response. Every other unit must be whole and pass the checks of the sections above.
- A read of `RECORDS_CUT` gives at least the records completed with zeros since the last bridge reset whose last byte had reached the host when the device took the command, and at most those before its response. The counter rises when the last zero byte leaves the packetizer, so the read right after the release may still find 0, and the read 30 us later must count the record.

A bridge reset with a `unit` is timed by the testbench, which frames the stream at the bridge pins as the host does. From `at_us` on, it forces the reset 1 ns after the rising edge at which the chip takes byte `position` of a unit of that kind, and it releases the reset at `at_us` + `length_us`, so that the first access after the release keeps its planned time. For a response, the host reads `ID` at `at_us`. A unit that is not found 2 us before the release gives no reset, and the run fails. The run also fails unless the testbench counted as many bytes at the pins as the host, and the stream holds a unit of that kind cut after exactly `position` bytes.

The bridge resets of `resets` fall in frame 5, and the frame after them is clean. They are listed below with the `RECORDS_CUT` values that the scoreboard requires.

| Reset from | Unit cut | Bytes taken | `RECORDS_CUT` after the release | 30 us later |
|---|---|---|---|---|
| 12,450 us | first frame-end record of frame 4 (camera 0) | 40 | 0 or 1 | 1 |
| 13,300 us | keypoint record | 60 | 0 or 1 | 1 |
| 14,000 us | response to the `ID` read | 6 | 0 | 0 |

The host also reads `RECORDS_CUT` after the HyperRAM reset, which completes one record with zero bytes. The first reset also flushes the frame-end record of camera 2 from the output FIFO, and the next record of camera 2 counts it in bytes 26-27. The ring reset flag of the HyperRAM reset is therefore checked on cameras 1 and 3 only, and the keypoint jobs of camera 0, whose frame-end record was cut, are checked as a bound (section 10).

## 12 Trainings on a full ring and a HyperRAM reset

`retrain_ring` runs on a model built with `RING_SLOTS` 200, `RING_RESERVE` 2 and `RETRAIN_CYCLES` 40,000, with the training monitor of section 7 bound in. For each training the monitor also logs the used count at its start, the least used count during it, the records that the stager dropped during it, and whether the ring held a backlog at its start, that is whether it had reached its reserve and had not been empty since. At a HyperRAM reset it logs the training that the reset cut, if any, and the used count of the cycle before the reset, because the count is cleared with the stager.

A training runs on a full ring when the used count stays at or above the slots less the reserve throughout and the stager drops at least one record during it, which shows that records are decided while the bursts wait. A training meets the drain when the ring held a backlog at its start, a read waited during it and the host received bytes.

A HyperRAM reset with `during = "training"` is timed by the testbench. From `at_us` on, it waits for the next training that the monitor sees begin, forces the HyperRAM reset request `delay_us` after the start of that training and releases it at `at_us` + `length_us`, when the host reads the ring window as the first access after the release. A training that has not begun `delay_us` plus 2 us before the release gives no reset, and the run fails. The scoreboard adds the following checks to those of sections 7 to 10:

- The testbench found one training from `at_us` on and asserted the reset `delay_us` after its start, within 0.05 us.
- The monitor saw that reset cut that training, so a reset that lands after the training has ended fails.
- The monitor saw every HyperRAM reset of the run, with a start-up after each. The trainings after a reset are timed from the end of its start-up, and the training that it cut is checked for its start only.
- The records that the reset destroyed are the difference between the drop counts that the frame-end records carry and the totals of ring window offsets 1 and 2, which count drops only. For each reset the difference must lie between the used count at the reset less one and that count plus 14, the whole records that the 512-word output FIFO holds.

The scenario runs as follows. Frame k starts near 541 + 2,500 k us. The host takes nothing from 600 to 5,540 us, so frame 0 fills the ring and its reserve, and frame 1 loses every record, its frame-end records included. The training at 5,605 us meets the drain. The testbench asserts the reset 10 us into the next training, at 6,069 us, while the ring still holds the last keypoint records and the frame-end records of frame 0. Frame 2 then carries the counts of frames 0 and 1 and flag 6, and frame 3 is clean. The results are listed below.

| Figure | Value |
|---|---|
| Trainings | 26 whole, one cut by the reset and one open at the end |
| Trainings with the ring at its reserve | 7, from 2,429 to 5,151 us |
| Trainings on a full ring (dropping records) | 3, at 4,242, 4,696 and 5,151 us, with 7, 10 and 18 records dropped |
| Training meeting the drain | 5,605 us, 182 slots used, a read waiting for 5,158 cycles, 1,837 bytes to the host |
| Reset | 6,068.7 us, 10.0 us into the training at 6,058.7 us, 73 slots used, start-up ended at 6,299.6 us |
| Records destroyed | 82 keypoint and 2 frame-end records, one keypoint record completed with zeros (`RECORDS_CUT` 1) |
| First frame-end records after the reset | frame 2, flag 6 set, 226 keypoint and 2 frame-end records counted on each camera |
| Keypoint jobs | 582 written per camera, equal to the host's counts |
| Wall time | 95 s in `make -j6 sim`, 99 s alone |

The new checks were each seen to fail on a copy of the scenario with one change. With `delay_us` 70 and `length_us` 200 the reset landed 17 us after its training had ended, and the run failed on the cut of the training. With no host stall the run failed on `require_full`, `require_drain` and the ring drop requirements. Planted logs in `tb/top/test_scoreboard.py` fail each of the other checks.

## 13 Builders held behind a frame-end record

While an engine's frame-end record waits, the merger serves no builder of that engine (Record order in the specification). In normal traffic the record is granted within a few records of its token, long before a builder can finish a job dispatched after the token, so no builder is held. A full record FIFO does not change this by itself. A token passes the dispatcher only once the merger has taken the last word of every earlier job of its engine, and the full FIFO stops that last record as well. With the HyperRAM reset alone, asserted at six times from 2,560 to 2,730 us, no decision had a builder held.

`held` therefore empties the core with a descriptor reset while the record FIFO is full. Cameras 2 and 3 are triggered 100 us after cameras 0 and 1, by a `CAMERA_ENABLE` write between two `TRIGGER_COMMAND` writes. The HyperRAM reset from 2,560 to 2,585 us keeps the stager from taking words until its start-up and training have ended, and the merger stalls on the full FIFO from 2,641 us. The descriptor reset from 2,690 to 2,740 us destroys the jobs in flight and finds the frame-end tokens of cameras 0 and 1 in their compactors, which write them again after the release. Both tokens reach the merger in the same cycle with no earlier job to wait for. The record of engine 0 is granted and stalls on the full FIFO, while the dispatchers hand out the last jobs of cameras 2 and 3 and the builders of engine 1 finish records behind the waiting record of engine 1. The run gives one decision of each kind, because the record of engine 1 follows that of engine 0 in the round-robin order.

The results are listed below. The times come from a run of the same scenario with a trace of the merger signals bound into the model.

| Figure | Value |
|---|---|
| Frame-end records of both engines waiting | 2,740.5 us, one decision, engine 0 granted |
| Record of engine 0 stalled on the full FIFO | 2,740.6 to 2,790.7 us, with every builder ready from 2,763.2 us |
| Builders held | 2,791.1 us, one decision, builders 2 and 3 held and the record of engine 1 granted |
| Jobs destroyed by the descriptor reset | 12, 19, 8 and 8 on cameras 0 to 3, counted in their records of frame 0 (flags 5, 6 and 9) |
| Records destroyed by the HyperRAM reset | one keypoint record each of cameras 0 and 1, counted in bytes 24-25, and one completed with zeros (`RECORDS_CUT` 1) |
| Keypoint jobs | 276, 287, 287 and 287 written, equal to the host's counts on every camera |
| Frame 1 | exact on every camera |
| Wall time | 53 s alone |

Each requirement was seen to fail on a bad input. `tracking` with `require_held` and `require_both_frame_ends` set failed both (0 decisions of each kind), and so did `held` without its descriptor reset. Planted logs in `tb/top/test_scoreboard.py` fail each requirement, a merger line without the count of both records waiting, and a requirement on a model without the monitor.
