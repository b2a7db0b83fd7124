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
(full width, 104 lines, twelve scenarios), and synthesis and packing with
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
runs/ gives its command and the tree it ran on.

| Item | Status | Figure | From |
|---|---|---|---|
| Bit-exact model, both variants | Done | 252 model tests pass | `make model-test` |
| Pyramid kernels | Fitted to the untruncated DoG, with a tie rule in the 26-neighbour test | peak gains 0.167 to 0.170, levels 1 and 2 hold 41 % and 59 % of the candidates, 159 of 176 isolated blobs at the octave and level of an untruncated pyramid | runs/pyramid-scales |
| Relocation (target 90 %) | Met | 92.8 % (640x400), 92.5 % (1280x800) after the cap | runs/relocation, commit 5f8df59 |
| Murphi models | Done | record path 1.06 M states, stager pipeline 4.3 M states, no error, 18 planted faults caught | `THREADS=2 make model`, commit 95a439e |
| Main path, camera pins to bridge pins | Built | every keypoint record bit-exact to the model in twelve short-frame and ten full-size scenarios, 0 expired | `make sim`, `make full-sim` (runs/top-sim, section 5), commit b68f546 |
| Rates on consecutive full-size frames | Measured | 183,897 (tracking) and 183,812 (mapping) keypoints/s at the pins against 184,320; worst latency 303 us; engine 80.6 % busy; HyperRAM 53.1 MB/s | runs/rates (trees before the registered record path of b68f546) |
| 250 ms host stall | Met | 576 frames bit-exact, no record lost, recovery 0.787 s against 0.79 s | runs/rates (same trees) |
| Line coverage | Met | 97.8 % of RTL lines; patch_band, builder_scan and builder_cordic 100 % | runs/coverage |
| Out-of-context unit timing | Met | every core unit a third above its clock (engine 150.9, compactor 147.6, builder 111.7, merger 109.2 MHz) | runs/ooc, commit d3aaaac |
| Shell lock | Built | 20,367 of 20,367 shell cells on the same sites in both variants | runs/release-trial, commit b68f546 |
| Place and route around the locked shell | Every clock but the engine met, hold met | engine 88.0 to 98.5 MHz (tracking s1 to s3), 91.3 to 99.6 MHz (mapping s1 to s4), descriptor 78.1 to 100.7 MHz | runs/release-trial, commit b68f546 |
| Synthesis and packing in CI | Done | both variants pack with the real LPF, 65 of 205 pins | `make test` |
| Planted faults in CI | Done | 3 of 3 caught (one in the LPF, two in the RTL) | `make mutants` |
| `.ci/run` on a clean clone, empty HOME | Passes | 709 s | commit df45bd3 |

## Targets of the requirements

Release 1.0 has not been made. `make release` needs every clock met on the
committed seed and one other in both variants around the locked shell, which
no run has shown yet. The table below lists every target of the
requirements with its present figure, the run that gave it and its state.

| Target | Figure | Run | State |
|---|---|---|---|
| Device LFE5U-85F-8BG381, one SystemVerilog source, two variants | `VARIANT` parameter of `kpa_top` | `make test` (lint, synthesis, packing of both) | Met |
| About 45,600 LUTs per variant | 56,125 (tracking) and 54,051 (mapping) LUTs after synthesis | `flow/check_synth.py` in `make test`, commit b68f546 | Not met |
| 151 EBR, 98 multipliers | 180 DP16KD, 90 MULT18X18D | synthesis statistics (`flow/check_synth.py` in `make test`) | EBR above the estimate (42-row band, derived in the specification) |
| 184,320 described keypoints per second | model 184,320 in both variants, every dense frame at its cap (commit 5f8df59); RTL 183,897 (tracking), 183,812 (mapping) on the dense scene with the previous token rule | runs/cap-fill, runs/rates | Not met until the full-size rate runs are repeated on the present token rule |
| Engines at 61.4 Mpixel/s, 81 % busy at 100 MHz | 80.6 % of engine cycles carry a sample | runs/rates | Met |
| Three octaves, five scales, 9-tap largest kernel, separable symmetric integer filters, bit-exact, decimated octaves | every record bit-exact to the model in the twelve short-frame scenarios with the fitted kernels; full-size runs not yet repeated | `make sim`, runs/pyramid-scales | Met on short frames |
| Relocation of 90 % within one pixel, same octave | 92.8 % (640x400), 92.5 % (1280x800) | runs/relocation, commit 5f8df59 | Met |
| 26.5 MB/s of records, 35 MB/s bridge, caps 384 and 1,536 | 26.5 MB/s written to HyperRAM at the cap rate | runs/rates | Met |
| 250 ms host stall loses nothing in 8 MB | 0 records lost, recovery 0.787 s | runs/rates | Met |
| Camera 96 MHz, engine 100, descriptor 75, HyperRAM 100, bridge 60 MHz, hold too | every clock but the engine met around the locked shell in seven runs; engine 88.0 to 98.5 MHz (tracking), 91.3 to 99.6 MHz (mapping); hold 0 violations | runs/release-trial, commit b68f546 | Not met (engine clock) |
| About 65 of 205 I/O, banks at 2.5, 1.8 and 3.3 V | 65 pins, every port with its pin and I/O standard | `flow/pins.py` in `make test` | Met |
| Last record within 1.5 ms of the last pixel | 303 us worst over consecutive full-size frames | runs/rates | Met |
| Lost camera flagged, dropped without stalling the others, rejoins at a frame start | flags, counts and rejoin checked | `camera_loss`, `link_late` scenarios | Met |
| Shell placed once and locked, identical cell for cell | 20,367 of 20,367 shell cells on the same sites in both variants | runs/release-trial, commit b68f546 | Met for placement; shell routing is redone per run |
| Each clock domain reset alone, access in the first cycle after | every domain, lost frames counted | `resets` scenario | Met |
| Every crossing listed, synchronized and bounded | 57 groups, none failing, in every locked run | runs/shell-lock, runs/release-trial | Met |
| Timing budgets of the external interfaces | camera, HyperRAM and bridge budgets with assumed figures; bridge TXE_N 4.53 ns against 5.8 ns; HyperRAM capture spread 0.530 to 0.729 ns against 0.60 ns | doc/interface.rst, runs/io-paths | Not met (HyperRAM capture spread) |
| 90 % line coverage, netlist smoke test, four-state run | 97.8 % of lines; no unknown control output after reset; the netlist smoke test last passed at commit 70e8bdc | runs/coverage, runs/top-sim (section 5) | Coverage and four-state met; smoke not rerun |
| Murphi models of the record path and stager | no error, 18 planted faults caught | `make model` | Met |
| CI of about twenty minutes with three planted faults | 709 s on a clean clone with an empty HOME, 3 of 3 faults caught | `.ci/run`, commit df45bd3 | Met |
| Tile masks of 16x16 pixels | not built | | Open |

## Known issues

- **Engine clock not met around the locked shell.** Without the engine
  floorplan the static placer leaves the filter multipliers far from their
  pair and product registers, and the engine clock reached 88.0 to 98.5 MHz
  in tracking seeds 1 to 3 and 91.3 to 99.6 MHz in mapping seeds 1 to 4 in
  the locked runs (113.9 MHz in the unlocked reference on the same netlist). The floorplan of `flow/floorplan.py` fixed this path before,
  but on the present netlists the static placer's final legalisation does
  not finish with it, so `make pnr` leaves it out (`FLOORPLAN=` is the
  default). Three attempts at the engine clock are recorded: the floorplan
  (closed on some seeds, now does not legalise), multiplier registers in the
  DSP blocks (the router stalled), and the pipelining of the compactor and
  the scheduler (out of context 150.9 MHz, full design 89.5 to 113.9 MHz).
  Tracking seed 4 was not finished, and the release condition is not met
  (runs/release-trial, runs/closure).
- **Locked runs once stopped in nextpnr.** Every locked run on an earlier
  shell placement stopped with `Assertion failure: slot == nullptr` at the
  start of the annealing refinement. The runs on the committed placement did
  not, but the cause was not found.
- **HyperRAM capture spread over budget.** The pad-to-capture spread of the
  read data is 0.530 to 0.729 ns in the locked runs against the 0.60 ns of
  the read budget (met only in mapping seed 4), because the capture flops are fabric flops whose routes
  are made again in each run (runs/io-paths).
- **Hold margin assumed and thin.** The hold check adds an assumed
  clock-tree skew margin of 300 ps on the primary clock network and 160 ps
  on the edge clocks, because the family data sheet's skew figures were not
  at hand. With it the worst hold slack of the locked runs is +0.017 ns, so a
  real skew above about 317 ps between neighbouring flip-flops would break
  hold (runs/release-trial).
- **Shell routing is redone in every run.** The shell cells are locked, but
  their nets are routed again, so the pad path figures move between the
  variants. The shell outputs `pixel_data`, `pixel_valid` and four bits of
  `camera_events` leave the shell through one LUT after their flip-flops.
- **Keypoint rate at the cap not yet shown in full-size RTL runs.** With the
  previous token rule the last interval left part of its grant unused, and
  the consecutive-frame runs delivered 183,897 and 183,812 keypoints per
  second against 184,320. Commit 5f8df59 adds tokens only at intervals 2 to
  H/8 - 2, so the model keeps exactly the cap on every dense frame of the
  rate scenarios (12,288 and 15,360 keypoints, runs/cap-fill). The RTL takes
  the same rule, and `make sim` passed its short-frame scenarios on a tree
  with the fitted kernels and the token rule (runs/pyramid-scales). The
  full-size rate runs have not been repeated at 5f8df59, and until they are
  the rate target stays open.
- **LUTs above the estimate.** Synthesis gives 56,125 LUTs for the tracking
  design and 54,051 for mapping (commit b68f546) against the requirements'
  estimate of about 45,600.
  The descriptor builders measure 5,367 LUTs each out of context (estimate
  3,500), the compactors 5,325 (2,500), the bands 1,437 (300) and the merger
  1,208. EBR use is 180 of 208 against the estimate of 151, because the
  rotated patch and the deadline margin need a 42-row band (derived in the
  specification). The engines use 90 MULT18X18D.
- **Losses without a count.** A record cut by a reset of the bridge domain
  has no count in the record stream (a cut frame-end record shows as a
  missing start number), and the keypoint jobs of a frame lost to an engine
  or descriptor reset are not counted, because that frame has no frame-end
  record.
- **Concurrent requests not built at the top level.** The merger's
  round-robin order, HyperRAM read and write arbitration, a training period
  meeting records, a reset inside a window handshake and a frame start in
  the cycle a configuration bundle arrives are covered by unit tests or by
  the specification only (tests/cases/top/README.md).
- **Coverage rests on two measures.** Verilator 5.046 counts no case item of
  a function that ends in `return`, so a bound monitor
  (`tb/top/table_entries.sv`) counts the table entries that were selected.
  Eleven lines of `patch_band.sv` (rows 128 and above) are reached only by its
  unit testbench, whose coverage is merged. `descriptor_builder.sv` is at
  88.9 %. The rate and coverage monitors read internal signal names, so a
  rename breaks their builds.
- **Model check scope.** The record path model leaves out the engine reset,
  refused frame starts and records withdrawn part-way (model/murphi).
- **Rotated-patch bound holds only for textures with a dominant orientation.**
  On random blob textures 17 to 20 % of rotated pairs exceed 0.35 of the
  descriptor norm, because only the highest orientation peak is kept.
- **Blank-top scene delivers 235 of 384 and 808 of 1,536 keypoints** at
  640x400 and 1280x800 (commit 5f8df59). While the upper half is blank the
  carry limit of 48 discards the tokens, so 149 and 728 keypoints of the cap
  are lost. With a limit of 255, the largest value the core takes, a
  tracking frame reaches its bucket-cap bound of 307 to 324, so no rule that
  keeps the bucket cap can fill the cap there, and a mapping frame keeps
  1,015 (runs/cap-fill). The reset value of `CARRY_LIMIT` is held in the
  locked shell and stays at 48, and a host can write 255.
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
- **Figures from earlier trees.** The rate, stall and coverage runs were made
  on working trees before the registered record path and orientation peak
  search of commit b68f546, and the netlist smoke test last passed at commit
  70e8bdc. These changes kept every unit and top-level test bit-exact, but
  the long runs were not repeated on them.
- **Tile masks** of the compactor are not built.
