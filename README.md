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
(full width, 104 lines, seventeen scenarios), synthesis with the reset
crossing check of the netlist and packing with the real LPF for both
variants, and the self-test of the flow checks on their test design. It
then plants every fault of
tests/cases/mutants/table.txt in a copy of the tree and fails unless the named
check catches each (`flow/mutants.py`). `.ci/run` installs what it needs and
calls it. The tools are Yosys with `read_slang`, nextpnr-ecp5, ecppack,
Verilator, Icarus Verilog, Python 3 with numpy and pytest, and
`rsvg-convert` (Debian package librsvg2-bin), which the flow self-test uses
to draw a placement. `.ci/run` installs the Debian packages that the machine
lacks, and the flow self-test stops at once, naming the tool, when one of
its tools is missing.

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
runs/ gives its command and the tree it ran on. Release 1.4 is the RTL of
commit a7002f2 with the shell placement of commit 2eeaf13
(runs/release-1.4). Its RTL differs from release 1.3 in the bridge's counts
of records taken and begun and the stager's use of them at a reset of
either side of the output FIFO (d57126e, a7002f2, runs/begun-test), and the
shell was placed again for it (runs/shell-reference, section 6). Both
variants closed on all four seeds around that placement. Mapping needed the
lock to put back a shell flip-flop that the placer had moved, which commits
ce5e7d2 and a45a02c added to `flow/shell_lock.py`. The place and route
figures come from eight runs in a clean clone of commit ce5e7d2 with the
lock script of commit a45a02c, and the simulation sets from a clone of
commit a7002f2 (runs/top-sim, section 9). The commits after a7002f2 change
the shell placement file, the placer settings, the lock script, the flow
self-test, the CI script and the order of the `test` target, an Icarus-only form of `begun_count.sv`, documents and run
records, so the synthesized RTL is that of the release. Release 1.3 is the RTL of
commit 2e26c70 with the shell placement of commit 94299f5 (runs/release-1.3),
release 1.2 commit 95f824c (runs/release-1.2), release 1.1 commit f22f5b4
(runs/release) and release 1.0 commit 9c4a7af.

| Item | Status | Figure | From |
|---|---|---|---|
| Bit-exact model, both variants | Done | 261 model tests pass | `make test` in `.ci/run`, commit a948f85 |
| Pyramid kernels | Fitted to the untruncated DoG, with a tie rule in the 26-neighbour test | peak gains 0.167 to 0.170, levels 1 and 2 hold 41 % and 59 % of the candidates, 159 of 176 isolated blobs at the octave and level of an untruncated pyramid | runs/pyramid-scales |
| Relocation (target 90 %) | Met | 92.8 % (640x400), 92.5 % (1280x800) after the cap | runs/relocation, releases 1.0 and 1.1 |
| Murphi models | Done | record path 1.46 M states (with the carried job counts), stager pipeline 4.30 M states, no error; planted faults caught; neither has the begun counts (known issues) | `make model`, commit be0adb5 |
| Main path, camera pins to bridge pins | Built | every keypoint record bit-exact to the model in seventeen short-frame and ten full-size scenarios, 0 expired | `make sim` (`.ci/run`, commit a948f85), `make full-sim` (commit a7002f2), runs/top-sim |
| Jobs destroyed by core resets | Counted | in `resets` the engine reset destroyed 3 + 3 queued jobs and the descriptor reset 3 + 6 + 3 jobs in flight, each counted in the next frame-end record of its camera; jobs written equal the host's counts on every camera | `make sim` (runs/top-sim), release 1.1 |
| Records begun at a reset | Counted once | the bridge counts the first words it takes and the first bytes the chip takes, and the stager counts every other listed record at a HyperRAM or bridge-side reset; 388 resets swept in 2.9 ns steps around the first word taken and pushed leave no record counted twice or lost (120 did on the old RTL); `begun_resets` balances every camera with ten HyperRAM resets around the next first word (off by 2 and 6 on the old RTL) | `make unit-stager` (`begun` test), `make sim`, runs/begun-test |
| Resets across clocks | Mended | no flop is cleared by a reset of another clock under logic that the reset does not clear: the crossing check's group of reset crossings lists none on the synthesized netlist and in every release 1.4 run of both variants, and fails its flow case of the old structure | runs/release-1.4, `make test` (synthesis and `flow-selftest`) |
| HyperRAM write latency | Mended | write data from CK pulse 15 (11 latency cycles after the command); adjacent slots written before either is read compare whole against the corrected device models | `make unit-stager` |
| Concurrent requests at the top level | Built, with the gaps of the known issues | resets in every phase of a window handshake answered as specified; bundles landed one cycle before, in and after a frame start (`bundle_start`); merger and stager arbitration checked by a bound monitor; trainings that meet a waiting burst in `retrain`; trainings on a full ring and a HyperRAM reset inside a training (`retrain_ring`); builders held behind a frame-end record and both frame-end records waiting (`held`, one decision each); HyperRAM resets from two cycles before to four after the bridge takes a first word (`begun_resets`) | `make sim`, commit a948f85 |
| Rates on consecutive full-size frames | Met | every dense frame at its cap (32 tracking frames at 120 Hz, 10 mapping frames at 60 Hz), 184,320 kept per second, 184,333 and 184,496 per second at the pins over the steady windows; worst latency 173 and 195 us; engines 80.6 % busy; HyperRAM 53.2 MB/s | runs/rates, commit a7002f2 |
| 250 ms host stall | Met | 576 frames bit-exact, every held record whole, 0 records dropped, 6.65 MB in the ring at the stall end, ring empty 0.789 s after it (0.79 s in the specification) | runs/rates, commit a7002f2 |
| Line coverage | Met | 98.3 % of RTL lines (98.1 % from the top-level scenarios alone) | `make coverage`, commit a7002f2 |
| Netlist smoke test, four-state run | Met | smoke scenario bit-exact on the synthesized netlist, 56 checks; no unknown control output after reset | runs/top-sim, section 9, commit a7002f2 |
| Out-of-context unit timing | Met | every unit a third above its clock in both variants (compactor 142.9 and 142.8 MHz against 133, merger 120.6 and 129.2 MHz against 100, stager with the begun counts 136.0, 141.9 and 134.6 MHz against 133 on seeds 1 to 3) | runs/ooc, sections 9 to 11, commits de7e3f9, 2e26c70 and a7002f2 |
| Shell lock | Met | 22,427 of 22,427 shell cells on their locked sites and the eight DQ capture routes unchanged in all eight runs of release 1.4; HeAP moved one or two locked flip-flops in every run, and the lock put them back before routing (known issues) | runs/release-1.4 |
| Place and route around the locked shell | Met, both variants | seeds 1 to 4 of each variant meet every clock, hold and check, and pack: tracking engine 102.16 to 109.63 MHz, descriptor 94.25 to 102.71 MHz, HyperRAM 120.16 to 123.73 MHz; mapping engine 109.52 to 119.90 MHz, descriptor 99.11 to 102.69 MHz, HyperRAM 121.24 to 124.73 MHz | runs/release-1.4 |
| Synthesis and packing in CI | Done | both variants pack with the real LPF, 65 of 205 pins | `make test` |
| Planted faults in CI | Done | 3 of 3 caught (one in the LPF, two in the RTL) | `make mutants` |
| `.ci/run` on a clean clone, empty HOME | Passes, within the twenty-minute aim on this machine | 558 s on commit 3609cf7 with one make job a core (15) and no other run on the machine; 1,519 s at four jobs on commit 534d01a on the same machine (known issues) | commit 3609cf7 |

## Targets of the requirements

The table below lists every target of the requirements with its figure,
the run that gave it and its state. Every figure marked release 1.4 comes
from the runs of runs/release-1.4, whose sign-off summary judged the release condition met for both variants, with all four seeds of each passing. A figure marked with
commit a7002f2 comes from the simulation sets on the RTL of release 1.4
(runs/top-sim, section 9). A figure marked release 1.1
comes from `make release` on a clean clone of commit f22f5b4
(runs/release).

| Target | Figure | Run | State |
|---|---|---|---|
| Device LFE5U-85F-8BG381, one SystemVerilog source, two variants | `VARIANT` parameter of `kpa_top` | `make test` (lint, synthesis, packing of both) | Met |
| About 45,600 LUTs per variant | 59,118 (tracking) and 56,658 (mapping) LUTs after synthesis | `flow/check_synth.py`, release 1.4 | Not met |
| 151 EBR, 98 multipliers | 180 DP16KD, 90 MULT18X18D | synthesis statistics, release 1.4 | Multipliers met; EBR above the estimate (42-row band, derived in the specification) |
| 184,320 described keypoints per second | 184,320 per second at the bridge pins in both variants, every dense frame at its cap | runs/rates, commit a7002f2 | Met |
| Engines at 61.4 Mpixel/s, 81 % busy at 100 MHz | 80.6 % of engine cycles carry a sample in both variants | runs/rates, commit a7002f2 | Met |
| Three octaves, five scales, 9-tap largest kernel, separable symmetric integer filters, bit-exact, decimated octaves | every record bit-exact to the model in every scenario, short and full size | `make sim` (`.ci/run`, commit a948f85), `make full-sim` (commit a7002f2), runs/top-sim | Met |
| Relocation of 90 % within one pixel, same octave | 92.8 % (640x400), 92.5 % (1280x800) | runs/relocation, releases 1.0 and 1.1 | Met |
| 26.5 MB/s of records, 35 MB/s bridge, caps 384 and 1,536 | 26.6 MB/s written to HyperRAM at the cap, 35.0 MB/s at the bridge while the ring drains | runs/rates, commit a7002f2 | Met |
| 250 ms host stall loses nothing in 8 MB | 0 records lost and every held record whole, 6.65 MB at the stall end, recovery 0.789 s | runs/rates, commit a7002f2 | Met |
| Camera 96 MHz, engine 100, descriptor 75, HyperRAM 100, bridge 60 MHz, hold too, on the committed seed and one of three others | seeds 1 to 4 of both variants meet every clock and hold (seed 1: engine 102.16 and 119.90, descriptor 94.33 and 102.69, HyperRAM 122.59 and 121.42 MHz in tracking and mapping; worst hold slack +0.017 ns with an assumed 300 ps margin) | runs/release-1.4 (`signoff.txt`) | Met |
| About 65 of 205 I/O, banks at 2.5, 1.8 and 3.3 V | 65 pins, every port with its pin and I/O standard | `flow/pins.py` in `make test` | Met |
| Last record within 1.5 ms of the last pixel | 195 us worst over consecutive full-size frames | runs/rates, commit a7002f2 | Met |
| Lost camera flagged, dropped without stalling the others, rejoins at a frame start | flags, counts and rejoin checked | `camera_loss`, `link_late` scenarios, short and full size | Met |
| Shell placed once and locked, identical cell for cell | 22,427 of 22,427 shell cells on their sites and the DQ capture routes locked in all eight runs of release 1.4 | runs/release-1.4 | Met; the other shell nets are routed again per run |
| Each clock domain reset alone, access in the first cycle after | every domain, lost frames and destroyed jobs counted; records begun at a HyperRAM or bridge-side reset counted once | `resets` and `begun_resets` scenarios, stager `begun` test | Met, with the uncounted losses of the known issues |
| Every crossing listed, synchronized and bounded | 61 groups, none failing, and no reset crossing, in all eight runs of release 1.4 | runs/crossings, release 1.4 | Met |
| Timing budgets of the external interfaces | camera, HyperRAM and bridge budgets with assumed figures marked; HyperRAM capture spread 0.138 ns against 0.60 ns and TXE_N at most 5.143 ns against 5.8 ns in all eight release 1.4 runs | doc/interface.rst, runs/io-paths, release 1.4 | Met |
| 90 % line coverage, netlist smoke test, four-state run | 98.3 %; smoke test passed on the netlist; no unknown control output after reset | runs/coverage, runs/top-sim, commit a7002f2 | Met |
| Bitstream packs | packed for every seed of both variants; both variants pack from synthesis in CI | `ecppack` in the release runs, release 1.4, and `make test` | Met |
| Murphi models of the record path and stager | no error | `make model`, commit be0adb5 | Met |
| CI of about twenty minutes with three planted faults | 558 s on a clean clone with an empty HOME and no other run on the machine, 3 of 3 faults caught | `.ci/run`, commit 3609cf7 | Met (9.3 min) on a machine of 15 cores; a machine of four cores is over the aim (known issues) |
| Tile masks of 16x16 pixels | not built (a later addition in the requirements) | | Open |

## Known issues

- **Static placer stops on every seed tried.** Around the shell placement
  of release 1.4 the static placer stopped with `Assertion failure: slot ==
  nullptr` at the start of the annealing refinement on mapping seeds 1 to
  4. Around earlier placements it stopped on every tracking seed tried (1
  to 7, and 1 to 4 on another placement), while every mapping seed
  finished around that of release 1.3. The legaliser leaves a BEL bound twice
  when it moves a cluster that holds a locked cell, but no cluster of the
  packed netlists that mixes shell and core cells by DI, carry or
  distributed RAM was found, and nextpnr's Python API does not show the
  clusters, so the cause is not known. Both variants are therefore set to
  HeAP (`PLACER_tracking`, `PLACER_mapping`) (runs/release-1.3,
  runs/release-1.4).
- **HeAP moves locked flip-flops.** In every run of release 1.4 HeAP moved
  one or two shell flip-flops off their locked sites: the first stage of
  the camera 3 reset synchronizer in mapping, and flip-flops of the camera 3
  port in tracking. The lock puts them back before routing, and in mapping
  it moves 4 to 6 engine 1 flip-flops out of the slices of that tile, to
  free sites at most two tiles away, so the placer never timed those cells
  at their new sites (the router's timing report does). Why HeAP moves a
  cell bound at the locked strength was not traced (runs/release-1.4).
- **Engine and descriptor clock margins.** The engine clock ranges from
  102.16 to 109.63 MHz over the four tracking runs of release 1.4 (102.16 MHz on
  tracking seed 1, 2.2 % of margin), down from 107.71 to 123.12 MHz in
  release 1.3; in mapping it ranges from 109.52 to 119.90 MHz. The core RTL did not change. The worst paths are the same
  core paths as before, from the job FIFO's `write_gray` or the
  compactor's `token_active` to `closing_valid`, the compactor's token
  logic and the engine scheduler, with 7.1 to 7.8 ns of routing each, so
  the loss comes from the core's placement around the new shell sites. The
  descriptor clock ranges from 94.25 to 102.71 MHz (99.11 to 102.69 MHz in
  mapping), and its worst paths start at a block RAM output
  (runs/release-1.4).
- **Router time varies from run to run.** The default router took
  1,100 to 1,657 s on the first four tracking runs of release 1.4 and 515 to
  883 s on the eight later runs, where the tracking runs routed to the same
  result, all under load, 368 to 794 s in release
  1.3 and 1,306 to 4,009 s on the five finished runs of release 1.2, most
  of it on its last arcs. The unlocked shell reference of commit d57126e
  still had 97 overused wires after 4,012 s of routing and was stopped
  before its 2 h time-out, while those of commits be0adb5 (seed 2) and
  a7002f2 (seed 1) routed in 1,118 and 1,176 s. In release 1.0 a placement
  that took 6,126 s routed in 620 s when bound again in another run, so
  the tail is not forced by the placement, but its cause was not found
  (runs/release, runs/release-1.2, runs/shell-reference).
- **HyperRAM clock margin depends on the router and the reference.** The
  router2 references of release 1.3 and of commits 3bb0255, 511a870 and
  771ee69 missed the 100 MHz HyperRAM clock, so every run is routed by
  router1, whose time varies (above). No router2 reference was run for
  release 1.4. Its reference met the clock at 119.92 MHz, and the locked
  tracking runs at 120.16 to 123.73 MHz, but the reference of the previous stager
  (commit be0adb5, seed 2) reached only 107.20 MHz (runs/shell-reference,
  section 6). The stager alone reaches 134.6 to 141.9 MHz against 133 MHz
  (runs/ooc, section 11); the controller is not timed alone.
- **Less TXE_N margin.** The routed delay from the TXE_N pad to its
  registers is 5.003 to 5.143 ns in the runs of release 1.4 against the bridge budget of
  5.8 ns, up from 3.964 to 4.498 ns in release 1.3. The count of records
  begun at the pins steps on the TXE_N decode as the packetizer's unit at
  the pins does, which adds loads to that net. The worst destination was
  not read (runs/io-paths).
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
  at hand. With it the worst hold slack of the release 1.4 runs is
  +0.017 ns, so a real skew above about 317 ps between neighbouring
  flip-flops would break hold (runs/release-1.4).
- **Shell routing is redone in every run, except at the HyperRAM capture.**
  The shell cells and the eight DQ routes to the capture flops are locked,
  but the other shell nets are routed again, so the other pad path figures
  move between runs. The shell outputs `pixel_data`, `pixel_valid` and four
  bits of `camera_events` leave the shell through one LUT after their
  flip-flops.
- **LUTs above the estimate.** Synthesis gives 59,118 LUTs for the
  tracking design and 56,658 for mapping (release 1.4) against the
  requirements' estimate of about 45,600. The descriptor builders measure
  about 5,380 LUTs each out of context (estimate 3,500), the compactors
  5,620 (2,500) and the bands 1,538 (300) (runs/ooc). The walk queue and
  the jobs destroyed count added 1,132 LUTs in tracking in release 1.1, the
  changes of release 1.2 828 more, and those of release 1.3 (the crossing
  flushes and the stager's first-word listing) 841, and the begun counts of
  release 1.4 20. EBR use is 180 of 208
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
- **Begun counts: one reset at a time, and a settled count by timing.**
  The walk after a HyperRAM reset reads the bridge's count of first words
  taken nine cycles after release at the earliest, and that count is final
  only if the reset lasted at least four bridge cycles (the reset length
  issue below). A bridge-side reset that begins and ends while a PLL 0 or
  PLL 1 lock loss holds the HyperRAM domain in reset loses the record in
  flight without a count: the HyperRAM walk leaves that record to the
  bridge, and the stager never sees the bridge side in reset after its own
  release. A `CONTROL` reset of the HyperRAM domain cannot do this, because
  the bridge reset clears `CONTROL` and so releases the HyperRAM domain while
  the bridge is still in reset. No test resets two domains within one
  record. The Murphi models
  have no begun counts, the stager testbench models the packetizer's first
  byte as reaching the pins three cycles after its first word, and the
  four-state run elaborates the Gray-to-binary sum of `begun_count.sv` in a
  second form that Icarus accepts, because the first, which synthesis
  keeps, does not elaborate there (runs/begun-test).
- **CI time depends on the machine's cores.** `.ci/run` gives make one
  job a core. On this machine of 15 cores it took 558 s on commit 3609cf7,
  alone and with its packages already installed, and 618 s on commit
  2fe6f70 with python3-pytest and librsvg2-bin removed first, so that it
  installed them. At four jobs it took
  1,519 s on commit 534d01a on the same machine, including the install of
  python3-pytest and librsvg2-bin, so a machine of four cores is expected to
  be over the twenty-minute aim. Earlier machines of the same kind took
  720 s (commit 7e0ebae) and 1,356 s (commit 5cf46d1) at four jobs. The
  longest steps at four jobs on this machine were the synthesis of each
  core (530 s and 522 s), the flow self-test when its runs were made one
  after another (415 s), the planted-fault run (376 s) and the Verilator
  build of the camera port unit testbench (308 s).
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
  module would change the shell netlist, and the shell placement of release
  1.4 was made for the begun-count repair alone, so it is still open.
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
  writes put first. The scoreboard knows the records that the packetizer
  completes with zeros from a testbench log, except on the netlist, where it
  still takes a whole frame-end record that ends in zero bytes just after a
  HyperRAM reset for a cut one. The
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
