# termite-kpa

Headset tracking processor for one LFE5U-85F-8BG381. It turns LVDS camera
streams into SIFT-style keypoint records (scale-space pyramid, DoG extrema,
orientation and 4x4x8 descriptor), stages them in HyperRAM and sends them over
a USB FIFO bridge. Two variants, four-camera tracking and two-camera mapping,
are built from one SystemVerilog source selected by the `VARIANT` parameter of
`kpa_top`.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Camera link, pyramid arithmetic, engine, extremum and compactor rules, band and builders, descriptor, records, ring, clocks and resets, budgets |
| doc/interface.rst | Pins and banks, camera, HyperRAM and bridge interfaces, host packets, register map, outcomes of concurrent requests |
| doc/design_review.rst | Review cases, fixes and the tests that cover them |
| runs/ | Records of the runs that decided something |

## Layout

| Folder | Content |
|---|---|
| rtl/top | `kpa_top`, the variant-independent `kpa_shell` and the `kpa_core` |
| rtl/shell | Camera gearing and receivers, clocks and resets, HyperRAM controller and stager, USB bridge, registers, frame sync, sensor control |
| rtl/core | Scale-space engine, extremum test and compactor, patch band, dispatcher, descriptor builders, record merger |
| rtl/common | Synchronizers, asynchronous FIFO, dual-clock RAM |
| model/kpa | Bit-exact and floating-point models, scene renderer, link encoder, relocation run |
| model/murphi | Murphi models of the record path and the stager pipeline |
| tb/unit, tb/top, tb/models | Unit testbenches, the top-level testbench and its device models |
| constraints, flow | LPF and the flow scripts and checks |
| tests/cases | Test inputs written by the project (scenes, vectors, ring cases, top-level scenarios) |

## Build and test

The test command is `make test`. It runs lint of both variants, the model
tests, every unit testbench, the top-level testbench on short frames
(full width, 104 lines, sixteen scenarios), synthesis with the reset
crossing check of the netlist and packing with the real LPF for both
variants, and the self-test of the flow checks on their test design. It
then plants every fault of
tests/cases/mutants/table.txt in a copy of the tree and fails unless the named
check catches each (`flow/mutants.py`). `.ci/run` installs what it needs and
calls it. The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack,
Verilator, Icarus Verilog and Python 3 with numpy and pytest.

The targets are listed below.

| Target | What it does |
|---|---|
| `make test` | Continuous integration set |
| `make shell-reference` | Places the shell once (tracking, seed 1) and writes `constraints/shell_placement.txt` |
| `make pnr-tracking SEED=1` | Place and route of one variant and seed around the locked shell, then the hold, crossing, pad path and shell checks |
| `make bitstream-mapping SEED=1` | Place, route, check and pack the bitstream |
| `make ooc` | Every core unit synthesized, placed and routed alone against a clock a third faster than its own |
| `make full-sim` | Full-size frames of every top-level scenario |
| `make rates` | Consecutive full-size frames at 120 and 60 Hz, and the 250 ms host stall |
| `make coverage`, `make netlist-sim`, `make four-state` | Line coverage, smoke test on the synthesized netlist, Icarus run with unknowns after reset |
| `make release` | All of the above, four seeds per variant, the relocation run and `make model`, judged together |
| `make model` | Murphi model check of the record path and the stager pipeline |

`build/` is a scratch folder and is never committed. Every stage is redone
when the content of its inputs changes (`flow/cached.py`).

## Status

The figures below come from the runs named with them. Each run record in
runs/ gives its command and the tree it ran on. Release 1.3 is the RTL of
commit 2e26c70 with the shell placement of commit 94299f5
(runs/release-1.3). Its RTL differs from release 1.2 in the HyperRAM write
latency (eaa1fe4), the crossings, which are cleared only by their own
resets (df78532, ca72cf9), and the stager, which counts a record as in the
output FIFO from its first pushed word (de7e3f9), and the shell was placed
again for it (runs/shell-reference, section 5). Its mapping runs ran in a
clean clone of commit 94299f5 and its tracking runs in one of commit
a809163, which places tracking with HeAP. The simulation sets ran on commit
f93e81e, whose RTL is that of the release, with device models that count
the HyperRAM latency as the device does. The later commits change only
testbenches, flow settings and documents. Release 1.2 is commit 95f824c
(runs/release-1.2), release 1.1 commit f22f5b4 (runs/release) and release
1.0 commit 9c4a7af.

| Item | Status | Figure | From |
|---|---|---|---|
| Bit-exact model, both variants | Done | 261 model tests pass | `make test` in `.ci/run`, commit e8c5aa2 |
| Pyramid kernels | Fitted to the untruncated DoG, with a tie rule in the 26-neighbour test | peak gains 0.167 to 0.170, levels 1 and 2 hold 41 % and 59 % of the candidates, 159 of 176 isolated blobs at the octave and level of an untruncated pyramid | runs/pyramid-scales |
| Relocation (target 90 %) | Met | 92.8 % (640x400), 92.5 % (1280x800) after the cap | runs/relocation, releases 1.0 and 1.1 |
| Murphi models | Done | record path 1.46 M states (with the carried job counts), stager pipeline 4.30 M states, no error; planted faults caught | `make model`, commit f93e81e |
| Main path, camera pins to bridge pins | Built | every keypoint record bit-exact to the model in sixteen short-frame and ten full-size scenarios, 0 expired | `make sim` (`.ci/run`, commit 94299f5), `make full-sim` (commit f93e81e), runs/top-sim |
| Jobs destroyed by core resets | Counted | in `resets` the engine reset destroyed 3 + 3 queued jobs and the descriptor reset 3 + 6 + 3 jobs in flight, each counted in the next frame-end record of its camera; jobs written equal the host's counts on every camera | `make sim` (runs/top-sim), release 1.1 |
| Records begun at a reset | Counted once | a record that the bridge begins while its read burst runs is counted in `RECORDS_CUT` only at a HyperRAM or bridge-side reset; the stager `resets` test balances every record exactly | ring cases `reset_during_read`, `bridge_reset_during_read`, `make unit-stager` |
| Resets across clocks | Mended | no flop is cleared by a reset of another clock under logic that the reset does not clear: the crossing check's group of reset crossings lists none on the synthesized netlist and in every release 1.3 run, and fails its flow case of the old structure | runs/release-1.3, `make test` (synthesis and `flow-selftest`) |
| HyperRAM write latency | Mended | write data from CK pulse 15 (11 latency cycles after the command); adjacent slots written before either is read compare whole against the corrected device models | `make unit-stager` |
| Concurrent requests at the top level | Built, with the gaps of the known issues | resets in every phase of a window handshake answered as specified; bundles landed one cycle before, in and after a frame start (`bundle_start`); merger and stager arbitration checked by a bound monitor; trainings that meet a waiting burst in `retrain`; trainings on a full ring and a HyperRAM reset inside a training (`retrain_ring`); builders held behind a frame-end record and both frame-end records waiting (`held`, one decision each) | `make sim`, commit 94299f5 |
| Rates on consecutive full-size frames | Met | every dense frame at its cap (32 tracking frames at 120 Hz, 10 mapping frames at 60 Hz), 184,320 kept per second, 184,333 and 184,496 per second at the pins over the steady windows; worst latency 173 and 195 us; engines 80.6 % busy; HyperRAM 53.2 MB/s | runs/rates, commit f93e81e |
| 250 ms host stall | Met | 576 frames bit-exact, every held record whole, 0 records dropped, 6.65 MB in the ring at the stall end, ring empty 0.789 s after it (0.79 s in the specification) | runs/rates, commit f93e81e |
| Line coverage | Met | 98.1 % of RTL lines (97.9 % from the top-level scenarios alone) | `make coverage`, commit f93e81e |
| Netlist smoke test, four-state run | Met | smoke scenario bit-exact on the synthesized netlist, 56 checks; no unknown control output after reset | runs/top-sim, section 8, commit f93e81e |
| Out-of-context unit timing | Met | every unit a third above its clock in both variants (compactor 142.9 and 142.8 MHz against 133, merger 120.6 and 129.2 MHz against 100, stager 135.1 MHz against 133, and 134.5 and 141.3 MHz on seeds 2 and 3) | runs/ooc, sections 9 and 10, commits de7e3f9 and 2e26c70 |
| Shell lock | Met | 22,385 of 22,385 shell cells on their locked sites and the eight DQ capture routes unchanged in every release 1.3 run | runs/release-1.3 |
| Place and route around the locked shell | Release condition met in both variants | seeds 1 to 4 of both variants meet every clock, hold and check (engine 107.71 to 123.12 MHz, 113.20 and 119.36 MHz on seed 1; descriptor 97.59 to 104.42 MHz; HyperRAM 111.77 to 114.01 MHz); tracking is placed by HeAP, because the static placer stops on a nextpnr assertion on every tracking seed (known issues) | runs/release-1.3 |
| Synthesis and packing in CI | Done | both variants pack with the real LPF, 65 of 205 pins | `make test` |
| Planted faults in CI | Done | 3 of 3 caught (one in the LPF, two in the RTL) | `make mutants` |
| `.ci/run` on a clean clone, empty HOME | Passes | 594 s with no other run on the machine, with the flow self-test and the netlist reset check (759 s on commit 94299f5 beside the release place and route runs) | commit e8c5aa2 |

## Targets of the requirements

The table below lists every target of the requirements with its figure,
the run that gave it and its state. Every figure marked release 1.3 comes
from the runs of runs/release-1.3, whose sign-off summary judged the
release condition met in both variants with all eight runs passing. A
figure marked with commit f93e81e comes from the simulation sets on the
RTL of release 1.3 (runs/top-sim, section 8). A figure marked release 1.1
comes from `make release` on a clean clone of commit f22f5b4
(runs/release).

| Target | Figure | Run | State |
|---|---|---|---|
| Device LFE5U-85F-8BG381, one SystemVerilog source, two variants | `VARIANT` parameter of `kpa_top` | `make test` (lint, synthesis, packing of both) | Met |
| About 45,600 LUTs per variant | 59,098 (tracking) and 56,638 (mapping) LUTs after synthesis | `flow/check_synth.py`, release 1.3 | Not met |
| 151 EBR, 98 multipliers | 180 DP16KD, 90 MULT18X18D | synthesis statistics, release 1.3 | Multipliers met; EBR above the estimate (42-row band, derived in the specification) |
| 184,320 described keypoints per second | 184,320 per second at the bridge pins in both variants, every dense frame at its cap | runs/rates, commit f93e81e | Met |
| Engines at 61.4 Mpixel/s, 81 % busy at 100 MHz | 80.6 % of engine cycles carry a sample in both variants | runs/rates, commit f93e81e | Met |
| Three octaves, five scales, 9-tap largest kernel, separable symmetric integer filters, bit-exact, decimated octaves | every record bit-exact to the model in every scenario, short and full size | `make sim` (`.ci/run`, commit 94299f5), `make full-sim` (commit f93e81e), runs/top-sim | Met |
| Relocation of 90 % within one pixel, same octave | 92.8 % (640x400), 92.5 % (1280x800) | runs/relocation, releases 1.0 and 1.1 | Met |
| 26.5 MB/s of records, 35 MB/s bridge, caps 384 and 1,536 | 26.6 MB/s written to HyperRAM at the cap, 35.0 MB/s at the bridge while the ring drains | runs/rates, commit f93e81e | Met |
| 250 ms host stall loses nothing in 8 MB | 0 records lost and every held record whole, 6.65 MB at the stall end, recovery 0.789 s | runs/rates, commit f93e81e | Met |
| Camera 96 MHz, engine 100, descriptor 75, HyperRAM 100, bridge 60 MHz, hold too, on the committed seed and one of three others | seeds 1 to 4 of both variants meet every clock and hold; engine 113.20 and 119.36 MHz, descriptor 99.51 and 104.42 MHz, HyperRAM 114.00 MHz in both on seed 1; worst hold slack +0.017 ns with an assumed 300 ps margin | runs/release-1.3 (`signoff.txt`) | Met, with tracking placed by HeAP (known issues) |
| About 65 of 205 I/O, banks at 2.5, 1.8 and 3.3 V | 65 pins, every port with its pin and I/O standard | `flow/pins.py` in `make test` | Met |
| Last record within 1.5 ms of the last pixel | 195 us worst over consecutive full-size frames | runs/rates, commit f93e81e | Met |
| Lost camera flagged, dropped without stalling the others, rejoins at a frame start | flags, counts and rejoin checked | `camera_loss`, `link_late` scenarios, short and full size | Met |
| Shell placed once and locked, identical cell for cell | 22,385 of 22,385 shell cells on their sites and the DQ capture routes locked in every release 1.3 run | runs/release-1.3 | Met; the other shell nets are routed again per run |
| Each clock domain reset alone, access in the first cycle after | every domain, lost frames and destroyed jobs counted | `resets` scenario | Met, with the uncounted losses of the known issues |
| Every crossing listed, synchronized and bounded | 60 groups, none failing, and no reset crossing, in every release 1.3 run | runs/crossings, release 1.3 | Met |
| Timing budgets of the external interfaces | camera, HyperRAM and bridge budgets with assumed figures marked; HyperRAM capture spread 0.138 ns against 0.60 ns and TXE_N at most 4.498 ns against 5.8 ns in every release 1.3 run | doc/interface.rst, runs/io-paths, release 1.3 | Met |
| 90 % line coverage, netlist smoke test, four-state run | 98.1 %; smoke test passed on the netlist; no unknown control output after reset | runs/coverage, runs/top-sim, commit f93e81e | Met |
| Bitstream packs | packed for every seed | `ecppack` in the release runs, release 1.3 | Met |
| Murphi models of the record path and stager | no error | `make model`, commit f93e81e | Met |
| CI of about twenty minutes with three planted faults | 594 s on a clean clone with an empty HOME and no other run on the machine, 3 of 3 faults caught | `.ci/run`, commit e8c5aa2 | Met |
| Tile masks of 16x16 pixels | not built (a later addition in the requirements) | | Open |

## Known issues

- **Static placer stops on every tracking seed.** Around the shell
  placement of release 1.3, the static placer stopped with
  `Assertion failure: slot == nullptr` at the start of the annealing
  refinement on tracking seeds 1 to 7, with the parallel refinement too,
  and on seeds 1 to 4 around a second placement, while every mapping seed
  finished. In release 1.2 it stopped two tracking seeds of four. The
  legaliser leaves a BEL bound twice when it moves a cluster that holds a
  locked cell, but no cluster of the packed tracking netlist that mixes
  shell and core cells by DI, carry or distributed RAM was found, and
  nextpnr's Python API does not show the clusters, so the cause is not
  known. The locked tracking runs are therefore placed by HeAP
  (`PLACER_tracking`), which finished seeds 1 to 5, and mapping keeps the
  static placer. A later shell placement may bring the stop to mapping as
  well. In release 1.2 a static placer run of mapping also held its RAM
  overlap at 15.7 % and never left the placer (runs/release-1.2,
  runs/release-1.3).
- **Engine and descriptor clock margins.** The engine clock ranges from
  107.71 to 123.12 MHz over the eight runs of release 1.3, and the worst
  paths lie in the compactor's token logic, the job FIFO pointers into the
  compactor and the engine scheduler, with 4.8 to 7.3 ns of routing each.
  The descriptor clock ranges from 97.59 to 104.42 MHz (30 % of margin at
  least), and its worst tracking paths start at a band block RAM output or
  at a job FIFO flush flop that synthesis shares between the two slices.
- **Router time varies from run to run.** The default router took 368 to
  794 s on the eight runs of release 1.3, 1,306 to 4,009 s on the five
  finished runs of release 1.2 and 383 to 1,324 s in release 1.1, most of
  it on its last arcs. The unlocked shell reference took 2,297 s, and that
  of commit c113f72 still had 199 overused wires after 5,002 s and was
  ended by the 2 h time-out. In release 1.0 a placement that took 6,126 s
  routed in 620 s when bound again in another run, so the tail is not
  forced by the placement, but its cause was not found (runs/release,
  runs/release-1.2, runs/shell-reference).
- **HyperRAM clock margin depends on the router.** With the same
  placement, the router2 reference of the present RTL missed the 100 MHz
  HyperRAM clock (99.12 MHz) through the stager's request, the controller's
  start and its capture logic, eight LUT levels with 8.07 ns of routing,
  where router1 met it at 113.40 MHz (runs/shell-reference, section 5).
  The router2 references of commits 3bb0255, 511a870 and 771ee69 missed it
  as well. Every locked run is therefore routed by router1, whose time
  varies (above). The stager alone reaches 135.1 MHz against 133 MHz
  (runs/ooc, section 10); the controller is not timed alone.
- **Stager event check seen to fire only on a lowered threshold.** The
  seven count events of the stager form an AND-OR that is right only while
  they are exclusive, and a simulation check (`$error`) fails if two meet
  in one cycle. That check was seen to report only in a copy whose
  threshold was lowered to one event; a copy that let a held job walk meet
  a decision failed the ring cases on other checks before any two events
  met, so no design fault has yet been shown to reach it.
- **Hold margin assumed and thin.** The hold check adds an assumed
  clock-tree skew margin of 300 ps on the primary clock network and 160 ps
  on the edge clocks, because the family data sheet's skew figures were not
  at hand. With it the worst hold slack of the release 1.3 runs is
  +0.017 ns, so a real skew above about 317 ps between neighbouring
  flip-flops would break hold (runs/release-1.3).
- **Shell routing is redone in every run, except at the HyperRAM capture.**
  The shell cells and the eight DQ routes to the capture flops are locked,
  but the other shell nets are routed again, so the other pad path figures
  move between runs. The shell outputs `pixel_data`, `pixel_valid` and four
  bits of `camera_events` leave the shell through one LUT after their
  flip-flops.
- **LUTs above the estimate.** Synthesis gives 59,098 LUTs for the
  tracking design and 56,638 for mapping (release 1.3) against the
  requirements' estimate of about 45,600. The descriptor builders measure
  about 5,380 LUTs each out of context (estimate 3,500), the compactors
  5,620 (2,500) and the bands 1,538 (300) (runs/ooc). The walk queue and
  the jobs destroyed count added 1,132 LUTs in tracking in release 1.1, the
  changes of release 1.2 828 more, and those of release 1.3 (the crossing
  flushes and the stager's first-word listing) 841. EBR use is 180 of 208
  against the estimate of 151, because the rotated patch and the deadline
  margin need a 42-row band (derived in the specification).
- **Losses without a count in the record stream.** A record that a reset of
  the bridge or HyperRAM domain cuts while the bridge writes it is completed
  with zero bytes and counted in `RECORDS_CUT` only, and the job counts of a
  frame-end record cut so are lost with it. A HyperRAM domain reset that cuts
  the copy of a frame-end record into the ring before its words 9, 11 or 13
  loses those job counts, as specified. The stager's ring cases place the
  reset at each of these words (`cut_*` in tests/cases/ring), and no
  top-level scenario does. Keypoints that
  the compactor kept for a frame lost to an engine domain reset, but had not
  yet written into the job FIFO, are not counted, because that frame's kept
  count is never sent.
- **Begun test late by the output FIFO crossing.** The stager judges which
  records the bridge has begun from the free count of the output FIFO,
  whose read pointer reaches the HyperRAM clock three flops late, and after
  a HyperRAM reset the bridge side can still take a word at three of its
  own edges. A record that the bridge begins within those few cycles of a
  HyperRAM domain reset can therefore be counted both as ring dropped and
  in `RECORDS_CUT`. It also sees a read of one or two pushed words as
  begun only once three words have left the FIFO memory. No test places a
  reset in these windows, and neither was shown to be free of double
  counts.
- **Reset length taken, not checked.** A crossing sees the other side's
  reset through a two-flop synchronizer, so every domain reset must last at
  least four cycles of the other clock. Every reset source (a `CONTROL`
  bit, a PLL lock, the gearing sequence of 32 engine cycles, a stopped
  clock) holds it far longer, and the unit testbenches of the crossings
  hold their resets for at least five such cycles, but nothing checks the
  length in the design.
- **Late HyperRAM write shown at unit level only.** The adjacent-slot
  test of `make unit-stager` fails on the old latency count, but the
  top-level scenarios were not run with the corrected device models and
  the old controller, so which of them would have caught it is not known.
- **Flush structure written three times.** The asynchronous FIFO, the
  register crossing and the band pointer crossing each hold their own copy
  of the synchronizers that bring in the other side's reset. A shared
  module would change the locked shell netlist, so it was left for the next
  shell placement.
- **Job conservation checked exactly only in some scenarios.** The top-level
  check that the keypoint jobs written into the job FIFOs equal what the
  host counts is exact where no frame-end record of the camera was cut by a
  reset, and `ring_full` is now checked exactly. No short scenario has an
  expired job or a jobs destroyed count on a frame-end record that the ring
  drops, so only the passed count is carried at the top level, and a
  per-reset count can be wrong when two core resets come close together.
- **Concurrent requests not all built at the top level.** Resets in each
  phase of a window handshake, a frame start meeting a bundle, the merger's
  and stager's arbitration order (a bound monitor) and HyperRAM training
  periods meeting record traffic, a full ring and a HyperRAM reset
  (`retrain` and `retrain_ring`, with a 400 us interval) are checked at the
  top level (tests/cases/top/README.md). The `held` scenario gives one
  merger decision with a builder held behind its engine's frame-end record
  and one with the frame-end records of both engines waiting, and its
  timing leaves about 20 to 30 us of margin. The stager check would not see
  writes put first. The scoreboard takes a frame-end record that reaches the host
  just after a HyperRAM reset as one completed with zeros, so a scenario
  must keep such resets away from the delivery of frame-end records. The
  training length is checked against the range that the interface
  document gives (42.8 to 61.6 us, with 0.5 us of tolerance), not against
  the phase steps of each training, which the training monitor does not
  log.
- **Coverage rests on two measures.** Verilator 5.046 counts no case item of
  a function that ends in `return`, so a bound monitor
  (`tb/top/table_entries.sv`) counts the table entries that were selected,
  and 41 such lines are listed as unmeasured (96.8 % if counted as missed).
  Lines of `patch_band.sv` for rows 128 and above are reached only by its
  unit testbench, whose coverage is merged. The rate, coverage and job
  monitors read internal signal names, so a rename breaks their builds.
- **Multiplier model not checked against silicon.** The netlist run and
  `unit-multiplier` use the project's own behavioural MULT18X18D, and the
  mapped form is checked in two-state Verilator only.
- **Model check scope.** The record path model leaves out refused frame
  starts and the frame counter restart, records withdrawn part-way and a
  second reset in one run, and takes its counts modulo 4 (model/murphi).
- **Rotated-patch bound holds only for textures with a dominant orientation.**
  On random blob textures 17 to 20 % of rotated pairs exceed 0.35 of the
  descriptor norm, because only the highest orientation peak is kept.
- **Blank-top scene delivers 235 of 384 and 808 of 1,536 keypoints** at
  640x400 and 1280x800. While the upper half is blank the carry limit of 48
  discards the tokens, so 149 and 728 keypoints of the cap are lost. With a
  limit of 255, the largest value the core takes, a tracking frame reaches
  its bucket-cap bound of 307 to 324, so no rule that keeps the bucket cap
  can fill the cap there, and a mapping frame keeps 1,015 (runs/cap-fill).
  The reset value of `CARRY_LIMIT` is held in the locked shell and stays at
  48, and a host can write 255.
- **Relocation per scene.** Three mapping scenes of twenty fall below 90 %
  on their own (room seed 2 at 89.8 %, dense seed 2 at 86.7 % and blank-top
  at 86.4 %), and every tracking scene holds at least 90.6 %. The main
  losses are the strength order at the cut of an interval and ties of the
  stored DoG with an earlier neighbour. The relocation figure moves by about
  1.5 points between fitted kernel sets that differ by one or two units in a
  few taps, so the margin of 2.5 points is not much wider than that spread.
- **Assumed device figures.** The camera link budget, the clock-tree skew
  margins and parts of the HyperRAM and bridge budgets use figures marked as
  assumed in the documents, because the family data sheet was not at hand.
- **Tile masks** of the compactor are not built. The requirements add them
  later, after which both variants must close again.
