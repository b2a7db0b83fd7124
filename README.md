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
(full width, 104 lines, sixteen scenarios), and synthesis and packing with
the real LPF for both variants. It then plants every fault of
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
runs/ gives its command and the tree it ran on. Release 1.1 is commit
f22f5b4, and `make release` was run from a clean clone of it (runs/release).
Release 1.0 was commit 9c4a7af.

| Item | Status | Figure | From |
|---|---|---|---|
| Bit-exact model, both variants | Done | 261 model tests pass | `make model-test`, release 1.1 |
| Pyramid kernels | Fitted to the untruncated DoG, with a tie rule in the 26-neighbour test | peak gains 0.167 to 0.170, levels 1 and 2 hold 41 % and 59 % of the candidates, 159 of 176 isolated blobs at the octave and level of an untruncated pyramid | runs/pyramid-scales |
| Relocation (target 90 %) | Met | 92.8 % (640x400), 92.5 % (1280x800) after the cap | runs/relocation, releases 1.0 and 1.1 |
| Murphi models | Done | record path 1.46 M states (with the engine reset and the jobs destroyed count), stager pipeline 4.30 M states, no error; 19 of 20 planted faults caught, one masked | `make model`, release 1.1 |
| Main path, camera pins to bridge pins | Built | every keypoint record bit-exact to the model in twelve short-frame and ten full-size scenarios, 0 expired | `make sim`, `make full-sim` (runs/top-sim), release 1.1 |
| Jobs destroyed by core resets | Counted | in `resets` the engine reset destroyed 3 + 3 queued jobs and the descriptor reset 3 + 6 + 3 jobs in flight, each counted in the next frame-end record of its camera; jobs written equal the host's counts on every camera | `make sim` (runs/top-sim), release 1.1 |
| Concurrent requests at the top level | Partly built | resets in every phase of a window handshake answered as specified; merger and stager arbitration checked by a bound monitor (239 and 833 contested merger decisions in `collisions` and `resets`); a frame start meeting a configuration bundle fails (`bundle_start`, 7 failures, known issues) | `make sim`, `make sim-known-failing`, commit c5a9ae0 |
| Rates on consecutive full-size frames | Met | every dense frame at its cap (32 tracking frames at 120 Hz, 10 mapping frames at 60 Hz), 184,320 kept per second, 184,350 and 184,493 per second at the pins over the steady windows; worst latency 166 and 196 us; engines 80.6 % busy; HyperRAM 53.2 MB/s | runs/rates, release 1.1 |
| 250 ms host stall | Met | 576 frames bit-exact, 0 records dropped, 6.65 MB in the ring at the stall end, ring empty 0.791 s after it (0.79 s in the specification) | runs/rates, release 1.1 |
| Line coverage | Met | 97.5 % of RTL lines (97.3 % from the top-level scenarios alone) | runs/coverage, release 1.1 |
| Netlist smoke test, four-state run | Met | smoke scenario bit-exact on the synthesized netlist; no unknown control output after reset | runs/top-sim, release 1.1 |
| Out-of-context unit timing | Met | every core unit a third above its clock in both variants (compactor 143.8 and 143.9 MHz against 133, merger 120.6 and 129.2 MHz against 100) | runs/ooc, RTL of commit 345a51e |
| Shell lock | Met | 20,367 of 20,367 shell cells on their locked sites and the eight DQ capture routes locked in every finished release run | runs/release, release 1.1 |
| Place and route around the locked shell | Release condition met in both variants | tracking seeds 1, 2 and 4 and mapping seeds 1 to 4 meet every clock, hold and check (engine 101.19 to 115.07 MHz, 108.86 and 112.76 MHz on seed 1); tracking seed 3 never left the placer and was ended at 2 h | runs/release, release 1.1 |
| Synthesis and packing in CI | Done | both variants pack with the real LPF, 65 of 205 pins | `make test` |
| Planted faults in CI | Done | 3 of 3 caught (one in the LPF, two in the RTL) | `make mutants` |
| `.ci/run` on a clean clone, empty HOME | Passes | 742 s | commit c5a9ae0 |

## Targets of the requirements

The table below lists every target of the requirements with its figure,
the run that gave it and its state. Every figure marked release 1.1 comes
from `make release` on a clean clone of commit f22f5b4. Its sign-off summary
judged the release condition met in both variants (runs/release), while
`make release` itself exited with status 2, because tracking seed 3 never
left the placer and was ended at 2 h.

| Target | Figure | Run | State |
|---|---|---|---|
| Device LFE5U-85F-8BG381, one SystemVerilog source, two variants | `VARIANT` parameter of `kpa_top` | `make test` (lint, synthesis, packing of both) | Met |
| About 45,600 LUTs per variant | 57,429 (tracking) and 55,111 (mapping) LUTs after synthesis | `flow/check_synth.py`, release 1.1 | Not met |
| 151 EBR, 98 multipliers | 180 DP16KD, 90 MULT18X18D | synthesis statistics, release 1.1 | Multipliers met; EBR above the estimate (42-row band, derived in the specification) |
| 184,320 described keypoints per second | 184,320 per second at the bridge pins in both variants, every dense frame at its cap | runs/rates, release 1.1 | Met |
| Engines at 61.4 Mpixel/s, 81 % busy at 100 MHz | 80.6 % of engine cycles carry a sample in both variants | runs/rates, release 1.1 | Met |
| Three octaves, five scales, 9-tap largest kernel, separable symmetric integer filters, bit-exact, decimated octaves | every record bit-exact to the model in every scenario, short and full size | `make sim`, `make full-sim`, release 1.1 | Met |
| Relocation of 90 % within one pixel, same octave | 92.8 % (640x400), 92.5 % (1280x800) | runs/relocation, releases 1.0 and 1.1 | Met |
| 26.5 MB/s of records, 35 MB/s bridge, caps 384 and 1,536 | 26.6 MB/s written to HyperRAM at the cap, 35.0 MB/s at the bridge while the ring drains | runs/rates, release 1.1 | Met |
| 250 ms host stall loses nothing in 8 MB | 0 records lost, 6.65 MB at the stall end, recovery 0.791 s | runs/rates, release 1.1 | Met |
| Camera 96 MHz, engine 100, descriptor 75, HyperRAM 100, bridge 60 MHz, hold too, on the committed seed and one of three others | seed 1 and seeds 2, 4 (tracking), seed 1 and seeds 2, 3, 4 (mapping) meet every clock and hold; engine 108.86 and 112.76 MHz on seed 1, descriptor 94.56 and 102.49 MHz, worst hold slack +0.017 ns with an assumed 300 ps margin | runs/release (`signoff.txt`), release 1.1 | Met; tracking seed 3 has no result (known issues) |
| About 65 of 205 I/O, banks at 2.5, 1.8 and 3.3 V | 65 pins, every port with its pin and I/O standard | `flow/pins.py` in `make test` | Met |
| Last record within 1.5 ms of the last pixel | 196 us worst over consecutive full-size frames | runs/rates, release 1.1 | Met |
| Lost camera flagged, dropped without stalling the others, rejoins at a frame start | flags, counts and rejoin checked | `camera_loss`, `link_late` scenarios, short and full size | Met |
| Shell placed once and locked, identical cell for cell | 20,367 of 20,367 shell cells on their sites and the DQ capture routes locked in every finished release run | runs/release, release 1.1 | Met; the other shell nets are routed again per run |
| Each clock domain reset alone, access in the first cycle after | every domain, lost frames and destroyed jobs counted | `resets` scenario | Met, with the uncounted losses of the known issues |
| Every crossing listed, synchronized and bounded | 57 groups, none failing, in every finished release run | runs/crossings, release 1.1 | Met |
| Timing budgets of the external interfaces | camera, HyperRAM and bridge budgets with assumed figures marked; HyperRAM capture spread 0.138 ns against 0.60 ns and TXE_N at most 4.399 ns against 5.8 ns in every finished release run | doc/interface.rst, runs/io-paths, release 1.1 | Met |
| 90 % line coverage, netlist smoke test, four-state run | 97.5 %; smoke test passed on the netlist; no unknown control output after reset | runs/coverage, runs/top-sim, release 1.1 | Met |
| Bitstream packs | packed for every seed that met its checks | `make release` (`ecppack`), release 1.1 | Met |
| Murphi models of the record path and stager | no error | `make model`, release 1.1 | Met |
| CI of about twenty minutes with three planted faults | 742 s on a clean clone with an empty HOME, 3 of 3 faults caught | `.ci/run`, commit c5a9ae0 | Met |
| Tile masks of 16x16 pixels | not built (a later addition in the requirements) | | Open |

## Known issues

- **Tracking seed 3 never left the placer.** In release 1.1 the static
  placer of tracking seed 3 held its RAM overlap at 15.1 % from about
  iteration 580 on and never met its end condition, so `PNR_TIMEOUT` ended
  the run at 2 h without a result, and `make release` exited with status 2.
  The other seven runs left the placer after 577 to 587 iterations. The RAM
  group is 86.5 % full before spacers against the placer's target of 70 %
  in every seed. The same seed placed in release 1.0. No fix was tried
  (runs/release).
- **Engine clock margin.** The engine clock ranges from 101.19 to 115.07 MHz
  over the seven finished runs of release 1.1 (108.86 and 112.76 MHz on
  seed 1), after the selection walk was freed of its stall. The worst
  paths are now spread over the holding table, the intake, the selection
  histogram, the scheduler and three shell paths, each with 6.7 to 8.5 ns
  of routing, so tracking seed 4 and mapping seed 4 keep only 1.2 and
  1.9 % of margin.
- **Router time varies from run to run.** In release 1.0 the default router
  spent 6,126 s on tracking seed 1, most of it on its last arcs, and
  mapping seed 3 was ended at 2 h in the router. The release 1.0 placement
  of tracking seed 1, bound cell for cell in a run with a changed pre-place
  script, routed in 620 s to the same timing, and the seven finished runs
  of release 1.1 routed in 383 to 1,324 s. The tail is therefore not forced
  by the placement, but its cause was not found (runs/release).
- **Locked runs once stopped in nextpnr.** Every locked run on an earlier
  shell placement stopped with `Assertion failure: slot == nullptr` at the
  start of the annealing refinement. No run on the later placements did,
  but the cause was not found.
- **Committed shell placement from the tree before the multiplier change.**
  `constraints/shell_placement.txt` was written by `make shell-reference` on
  the tree before commit c703cb1, so that reference did not bind the
  multipliers. The shell netlist is the same, but the same target on the
  release commit places the core differently and would write other shell
  sites.
- **Hold margin assumed and thin.** The hold check adds an assumed
  clock-tree skew margin of 300 ps on the primary clock network and 160 ps
  on the edge clocks, because the family data sheet's skew figures were not
  at hand. With it the worst hold slack of the release runs is +0.017 ns, so
  a real skew above about 317 ps between neighbouring flip-flops would break
  hold (runs/release).
- **Shell routing is redone in every run, except at the HyperRAM capture.**
  The shell cells and the eight DQ routes to the capture flops are locked,
  but the other shell nets are routed again, so the other pad path figures
  move between runs. The shell outputs `pixel_data`, `pixel_valid` and four
  bits of `camera_events` leave the shell through one LUT after their
  flip-flops.
- **LUTs above the estimate.** Synthesis gives 57,429 LUTs for the tracking
  design and 55,111 for mapping (release 1.1) against the requirements'
  estimate of about 45,600. The descriptor builders measure about 5,380
  LUTs each out of context (estimate 3,500), the compactors 5,620 (2,500)
  and the bands 1,437 (300) (runs/ooc). The walk queue and the jobs
  destroyed count added 1,132 LUTs in tracking, 643 of them in the merger. EBR use is 180 of 208 against the
  estimate of 151, because the rotated patch and the deadline margin need a
  42-row band (derived in the specification).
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
  training length is checked against 57 us within 15 %, a
  tolerance that the interface document does not give.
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
