==============================
termite-kpa Design Review
==============================

.. sectnum::

Architecture Review
===================

The architecture was given, with the requirements, to reviewers who had no
part in it. Each fault below was shown with a concrete case and has been fixed
in the specification. The test or run named in the last column must cover it.
A case marked as open has no passing test yet, and the known issues of the
README list it.

The faults of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Kept keypoints were released to the builders in one queue when their
       interval closed. An octave 2 keypoint's last patch row arrives 20 to 32
       line periods later, so the builder idled while octave 0 keypoints behind
       it expired. About 215 of 384 were delivered per tracking frame.
     - High
     - A holding table keeps every kept keypoint until scale 2 row y + 12 of
       its stream is written. Jobs leave in release order.
     - Top-level dense scene (all three octaves at the cap rate, zero
       expired). Expired count of the full-size runs.
   * - 2
     - The 16 x 16 grid rotated by 45 degrees reaches 10.6 samples from the
       keypoint, outside an 18-row patch. 23 % of the grid was lost and the
       descriptor changed with head roll.
     - High
     - The patch is 25 x 25 samples. Only positions inside the rotated square
       are used.
     - Model test of a textured patch rotated by 30 and 45 degrees. Builder
       unit test against the model's rotated-patch vectors.
   * - 3
     - The 7-tap and 9-tap kernels are truncated at about 1.9 sigma. Against
       untruncated kernels only 40 to 45 % of float keypoints were relocated.
     - High
     - The float model uses the same supports with real coefficients. The
       figure against untruncated kernels is reported separately.
     - Relocation run on rendered scenes at both resolutions (runs/relocation).
   * - 4
     - Toggle handshakes repeat the last register access after a reset of one
       side. A camera-domain reset left the FIFO read pointer behind the write
       pointer, so 3,096 stale entries were delivered.
     - High
     - A reset of either side of a crossing is synchronized into the other,
       both ends flush together and the port refuses until both are released.
       Register accesses use a four-phase level handshake.
     - Asynchronous FIFO, register crossing, cluster and bridge unit tests
       (each reset alone in mid-traffic, access in the first cycle after
       release). Top-level scenario ``resets`` (each domain alone).
   * - 5
     - The ring fills in 0.32 s of host stall. Frame-end records could be
       neither dropped nor written, so the merger blocked every builder.
     - Medium
     - 1,024 slots are reserved for frame-end records. Beyond the reserve they
       are dropped too and counted in the next frame-end record written.
     - Murphi model of the ring and its eight ring cases. Stager unit test that
       fills the ring with the output held (a sixteenth of the ring in CI, the
       whole ring in ``unit-stager-full``).
   * - 6
     - With a blank top half, carried credit let one interval keep 71 keypoints
       per camera. Most expired, and about 196 of 384 were delivered.
     - Medium
     - The bucket cap limits kept keypoints per eight-row release bucket to
       what the builders can load in time (see case 12).
     - Top-level blank-top scene, which reports the share of the cap delivered.
   * - 7
     - After a 250 ms stall the ring drains at 8.4 MB/s, so frame-end records
       leave up to 190 ms late for 0.79 s.
     - Medium
     - "The host keeps up" is defined as an empty ring at the end of the frame.
       The 0.79 s recovery is derived in the specification.
     - Stager unit test of a 250 ms stall at the cap rate on a sixteenth of the
       ring, which drains in the equivalent of 0.789 s. Full-size top-level
       run ``stall_tracking`` (``make rates``), whose ring emptied 0.784 s
       after the stall ended with no record lost (runs/rates).
   * - 8
     - PLL 0 was asked for five outputs. An EHXPLLL has four.
     - Medium
     - PLL 0 makes the engine and descriptor clocks, PLL 1 the three HyperRAM
       clocks.
     - Top-level place and route report (every PLL output on its own clock).
   * - 9
     - The bridge CLKOUT and the oscillator were on pins that are not PLL
       inputs, so no PLL could cancel the pad delay.
     - Medium
     - CLKOUT is on A19 and the oscillator on A6, both PLL inputs. The bridge
       budget is closed before the pinout is frozen.
     - Bridge timing budget in the specification. Pin check (flow/pins.py).

Second Review
=============

A second review worked further cases through the plan. Every case below held
for the plan and is fixed in the specification.

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - Mapping, interval of camera rows 400 to 407. Assigning candidates by
       position needs octave 2 rows that arrive with camera row 432, but octave
       0 patches of the interval are overwritten from row 421, so every octave 0
       keypoint expired before its interval could be decided.
     - High
     - Candidates belong to intervals by their detection row L (y + 5,
       2y + 14, 4y + 32), which is the camera row that completes their data.
     - Model test that every candidate's L is at most H - 8 and that the
       interval closes before its first release. Compactor unit test.
   * - 11
     - A patch load started late in its window read rows that were being
       overwritten, and the expiry check had already passed, so a wrong
       descriptor left without a flag.
     - High
     - One guard row, and the complete-row pointer is checked before and after
       the load. A keypoint whose oldest row has gone is dropped and counted.
     - Band unit test with a load started just before the guard row.
   * - 12
     - Two full intervals on both sides of a boundary release 48 keypoints one
       line apart. With a 33-row band only 28 loads fit before expiry, and
       which ones expire depended on clock phase.
     - High
     - The band holds 42 rows (17 line periods of margin for octave 0). The
       bucket cap applies to release buckets across intervals and octaves, so
       the worst backlog is 48 jobs and clears in 14.4 line periods.
     - Compactor unit test of the bucket cap across intervals and octaves.
       Derivation in the specification. Top-level scenarios ``boundary`` and
       ``boundary_mapping`` (short frames, in continuous integration) and
       their full-size versions, with rows of blobs on both sides of
       interval boundaries in all three octaves and zero expired keypoints.
   * - 13
     - Camera 0 lost its clock after row 200 with a kept octave 2 keypoint
       waiting for row 52. The keypoint was never released, so the error record
       either waited for ever or was sent while the entry stayed behind.
     - High
     - A frame abort passes through the engine to the compactor, which drops
       and counts the camera's unreleased keypoints, lets released ones finish,
       and then writes the frame-end token.
     - Compactor unit test with an abort mid-frame. Top-level scenario
       ``camera_loss`` and its full-size version (a clock stopped for longer
       than a frame with keypoints held, a clock that returns mid-frame, a
       lane that loses lock mid-line).
   * - 14
     - Mapping with keypoints nearly all in octave 2. A keypoint is held 44
       camera rows, and the 64-entry table needed 77 to 120 entries.
     - Medium
     - The holding table has 256 entries per engine. The bucket cap bounds the
       occupancy at 168.
     - Compactor unit test assertion on the occupancy bound.

Later Findings
==============

The cases below were found while the units were built and checked against
the models. Each changed the specification or is listed as open.

The later findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - With a carry limit of 32, intervals 0 and 1 of a mapping frame hold no
       candidate because of the 12-sample border, so 11,264 tokens are lost by
       interval 2 and a dense frame keeps at most 1,521 of its 1,536.
     - Medium
     - ``CARRY_LIMIT`` defaults to 48, with which a dense frame keeps exactly
       its cap in both variants.
     - Model tests ``test_tokens_add_up_to_exactly_the_cap`` and
       ``test_carry_limit_of_32_loses_no_tokens_at_the_frame_start``.
   * - 16
     - A HyperRAM reset flushes the record FIFO on both sides, but the ring
       rules count every record it destroys. The records in the FIFO are lost
       without a count. Engine and descriptor resets also end frames without
       a frame-end record and without a count.
     - Medium
     - The record FIFO publishes whole records and keeps its content across a
       reset of either side. Every frame start has a start number, and the
       next frame-end record of each camera counts the frames lost before it,
       with flags 8 and 9 for the core resets. The merger's counts survive a
       descriptor reset. A dropped or destroyed frame-end record hands its
       frames lost to the lost-frame count, as the record path model showed.
     - Record path model (three new faults). Stager unit test ``resets``
       (HyperRAM, bridge and descriptor resets with a record at release),
       ring case ``frames_lost_carried.txt`` and the merger unit test.
       Top-level scenario ``resets`` (start numbers, frames lost, flags 8
       and 9 and the keypoint balance after each domain reset alone).
   * - 17
     - Frame-end records carried no camera link error flags, because the
       receivers' error counts did not reach the tokens.
     - Low
     - The core adds the link events seen since a camera's last token to its
       next token.
     - Top-level scenario ``tracking`` (CRC error and clock stop flags).
   * - 18
     - The shell held the variant in parameters, so the two variants could
       not share one shell netlist.
     - Medium
     - The variant enters the shell as constant ports, and the register file
       loads the variant's defaults in the first cycle after reset.
     - Bridge unit test (both variants). Shell lock check of the place and
       route runs (runs/shell-lock).
   * - 19
     - With one camera per bank (cameras 0 and 2 in banks 7 and 6), nextpnr
       gives both cameras of a side edge clock 0 and cannot route the second
       to its CLKDIVF, because each side has exactly two.
     - Medium
     - Both cameras of a side sit in the upper bank of that side (bank 7 on
       the left, bank 2 on the right). The upper camera then takes edge clock
       0 and the lower edge clock 1, each with its own CLKDIVF. The board keeps
       its camera pairs on the left and right sides at 2.5 V.
     - Packing and place and route of both variants with the real LPF
       (runs/pnr-first). Pin check (flow/pins.py).
   * - 20
     - A camera clock stopped while bit 2 of the clock monitor's divider was
       set. The restart cleared the divider, which the engine side saw as one
       edge, and the return count then ran out while the clock was still
       stopped, so the lost flag fell after 2 us at half of the stop phases.
     - Medium
     - The return count restarts at every gap of 16 engine cycles between
       edges of the divided clock, so a lone edge does not end the loss.
     - Top-level scenario ``camera_loss`` (``STATUS`` lost bits during a
       3 ms clock stop).
   * - 21
     - The ring dropped a frame-end record that carried a frames-lost count,
       and the count was lost with it.
     - Medium
     - The stager adds the frames lost of a dropped frame-end record to the
       lost-frame count of the next one.
     - Record path model, ring case ``frames_lost_carried.txt``.
   * - 22
     - The five kernels were sampled Gaussians truncated near 2 sigma, whose
       discrete sigmas were 0.79 to 1.86 against 0.80 to 2.02. DoG level 1
       spanned a sigma ratio of 1.29 and level 2 only 1.18, so level 2 held
       2 of 51,065 candidates.
     - Medium
     - The kernels are fitted to the DoG responses of untruncated
       Gaussians, which balances the peak gains, and the 26-neighbour test
       lets a sample equal the neighbours that follow it, so that one sample
       of a tie between levels survives. Levels 1 and 2 hold 41 % and 59 %
       of the candidates, and relocation is 92.8 % and 92.5 % with the token
       rule of row 24.
     - Relocation run, runs/pyramid-scales (share per level and octave,
       isolated blobs against an untruncated pyramid) and the directed
       compactor cases ``ties_a`` and ``ties_b``.
   * - 23
     - The descriptor builder alone reached 97.3 MHz out of context, and the
       compactor's bucket test and the scheduler's pixel handshake were ten
       LUT levels deep on the engine clock.
     - Medium
     - The bucket is held one-hot and tested a stage later, each camera port
       has a two-entry input register so that ``pixel_ready`` leaves a
       flip-flop, and the builder's square test is registered.
     - Out-of-context runs of every core unit (runs/ooc). Unit tests of the
       engine, compactor and builders.
   * - 24
     - On the dense scene the last interval holds detection row H - 8 alone,
       which has 4 to 22 candidates, and cannot use its 8 x CAP tokens. A
       dense frame kept 380 to 384 of 384 in tracking and 1,529 to 1,536 of
       1,536 in mapping, 0.2 to 0.3 % below the cap rate.
     - Medium
     - Tokens are added only at intervals 2 to H/8 - 2, and a keypoint costs
       one token per such interval, so the last of them is granted the rest
       of the cap. Every dense frame of the rate scenarios keeps exactly its
       cap in the model.
     - Model tests ``test_a_sparse_last_row_still_fills_the_cap`` and
       ``test_dense_scene_keeps_exactly_its_cap``, the directed compactor
       cases ``tokens_a`` and ``tokens_b``, and runs/cap-fill.
   * - 25
     - Around the locked shell the engine clock reached 88.0 to 99.6 MHz.
       The static placer left filter multipliers up to 100 columns from
       their pair and product registers, synthesis merged the reset-release
       flops of both engines into one flop that drove both halves of the
       die, and the edge-test and builder multipliers were placed wherever
       sites were free.
     - High
     - Every multiplier takes its operand and product registers into the
       MULT18X18D (``registered_multiplier``), the reset-release flops are
       kept per instance, and every multiplier is bound before placement to
       a DSP block that holds only its own clock, because nextpnr times a
       multiplier moved to CLK1 against CLK0.
     - ``unit-multiplier`` (both forms against a reference product), the
       netlist smoke test, the crossing check (fails on a multiplier clocked
       through another pin), and the locked runs of runs/release.
   * - 26
     - An engine or descriptor domain reset flushes the job FIFO and empties
       the dispatchers and builders. The jobs destroyed there had no count in
       the record stream, because the token of their frame was often
       destroyed with them, so the host could tell which frames were lost but
       not how many records.
     - Medium
     - Each token carries the issued count of its camera, the merger keeps
       its passed and expired counts from configuration on, and body bytes
       36-37 carry the jobs destroyed since the last frame-end record of the
       camera written whole.
     - Top-level scenario ``resets`` (job monitor, exact balance and job
       conservation per camera), the merger testbench, the compactor
       testbench (issued count in every token), the record path model (job
       accounting property and three planted faults).
   * - 27
     - While the job FIFO was full, the holding table released keypoints of
       the next frame ahead of the token of the closing frame of the same
       camera (96 jobs ahead of two tokens in the compactor testbench), so
       the passed count and the jobs destroyed of one record belonged partly
       to the next frame.
     - Medium
     - A keypoint of the live frame is not released while the closing frame
       of its camera has not written its token.
     - Compactor testbench scenario ``end-stall`` (fails on any token behind
       a job of a later frame).
   * - 28
     - A descriptor domain reset that cut a frame-end record after its token
       had completed lost the passed and expired counts of that frame, since
       the merger cleared them at the token, and the next record reported
       frames lost 1 without the jobs of the lost frame.
     - Medium
     - The merger's counts run from configuration, and a record carries
       their increase since the last frame-end record of its camera written
       whole.
     - Record path model (planted fault ``passed_mark_at_token``), the merger
       testbench (counts of a record that never came go to the next).
   * - 29
     - In the release runs the compactor's selection walk was the worst
       engine clock path of both variants. A kept keypoint that the holding
       table did not take stopped the whole walk, and that stall fanned out
       to every walk register and both memory read enables, nine LUT levels
       spread over 40 columns (seeds 2 at 97.4 and 96.8 MHz).
     - High
     - The walk always advances and kept keypoints enter an eight-entry
       queue. A registered credit allows an issue only while the queue has
       room for every keypoint in flight, and the full test of the next
       keypoint is made a stage earlier.
     - Compactor unit tests (same jobs and lateness as before in every case,
       queue overflow check), out-of-context runs (runs/ooc), the place and
       route runs of runs/release.
   * - 30
     - The ring drops a frame-end record only when its reserve is full, and
       it then hands on the frames lost of that record but not its expired
       and jobs destroyed counts, which are lost.
     - Low
     - The stager adds the expired, passed and jobs destroyed counts of a
       frame-end record that the ring drops, or that a HyperRAM or bridge
       domain reset destroys, to the next frame-end record of the camera that
       it accepts, as it does with the frames lost.
     - Record path model (job accounting exact, planted fault
       ``jobs_not_carried``), ring case ``job_counts_carried.txt``, stager
       ``fill`` and ``resets`` tests, top-level ``ring_full`` (exact job
       conservation).
   * - 31
     - A configuration bundle that lands from one engine cycle before to
       about 11 cycles after a frame start gives that frame the old contrast
       threshold and the new carry limit, because the extremum test takes the
       threshold at the frame event and the compactor takes the carry limit
       13 cycles later, after the event delay. The interface document gives
       the frame one bundle.
     - Medium
     - Both values are taken at the edge after the extremum test takes the
       start, and the carry limit goes down the event delay with the start.
     - Top-level scenario ``bundle_start`` (failed with 7 checks before the
       fix), compactor unit case ``bundle`` (bundles swapped from one cycle
       before to 14 cycles after a start).
   * - 32
     - A reset of the bridge domain cut the record that the bridge was
       writing at the byte count the chip had taken, and nothing counted it.
       A cut frame-end record showed only as a missing start number, and its
       counts were lost to the host.
     - Medium
     - The packetizer keeps the position of the unit at the pins in flops
       that the reset does not clear, and after the reset it completes the
       cut record or response with zero bytes. A completed record is counted
       in ``RECORDS_CUT``.
     - Bridge unit test ``unit-bridge-cut`` (records and responses cut after
       bytes 1 to 143, twice in one record, with the behavioural and the
       real bridge pads), top-level ``resets`` scenario.
   * - 33
     - Carrying the job counts of lost frame-end records deepened the
       stager's ring tally logic. In the unlocked shell reference of the
       tracking variant (seed 1), the tally event selection ran through eight
       LUT levels into the set and reset of the 144-bit tally delta and
       missed the HyperRAM clock (90.32 MHz), so no shell placement could be
       written.
     - High
     - The five exclusive tally events are registered with their data, the
       delta is formed from these flops a cycle later, and the walk after a
       reset waits for the new stage. The job count patch adds all three
       fields before the word decode selects one. A completed read waits one
       cycle in the leave register, so that the controller's burst end stays
       out of the decision, and the seven exclusive count events form an
       AND-OR, checked in simulation. A registered buffer write port was
       tried and reverted, because no shell reference of it finished.
     - Stager in ``make ooc`` against a third above its clock (119.8 MHz
       before, 132.3 MHz after; 139.8 MHz on seed 1 and 132.1 MHz on seed 3
       with the registered write port), simulation checks of the event
       exclusivity, ``make unit-stager``, the shell reference.
   * - 34
     - The controller counted its initial latency of 12 clocks after the
       third command-address clock, but the device counts it from that clock
       and takes the first data word on CK pulse 15. Every write burst was
       one CK cycle late, so the last word of a record landed in word 0 of
       the next slot and was overwritten when the next slot was written while
       records waited in the ring. The device models counted as the
       controller did, so no test could show it.
     - High
     - The controller waits 11 latency cycles. Both device models count the
       latency from the third command-address clock, as the S27KS0641 does.
     - ``make unit-stager``: adjacent slots written before either is read
       (failed on word 35 of both slots before the fix), every ring case and
       the ``fill`` and ``stall`` tests against the corrected models.
   * - 35
     - A record left the ring tallies and joined the list for the begun test
       only when its read burst completed. The bridge begins a record as soon
       as its first word is in the output FIFO, so a HyperRAM domain reset
       during the burst counted a record that the bridge cut as ring dropped
       as well.
     - Medium
     - A record counts as in the output FIFO from the cycle after its first
       pushed word. The counts that a frame-end record carries leave the
       tallies when its read completes, and the walk after a bridge-side
       reset waits for that read.
     - Ring cases ``reset_during_read.txt`` and
       ``bridge_reset_during_read.txt`` (one extra dropped count before the
       fix), stager ``resets`` test with an exact balance.
   * - 36
     - The asynchronous FIFO, the band pointer crossing and the register
       crossing flushed both sides from the AND of the two resets, so a reset
       of one clock cleared flops of the other clock that feed logic this
       reset does not clear (pixel FIFO into the engine scheduler, job FIFO
       under the compactor, the configuration copy on the engine clock). An
       edge inside the spread of the clear could take a torn word.
     - High
     - Each side is cleared asynchronously only by its own reset and takes
       the other side's reset through a two-flop synchronizer, which clears
       it on its own clock. Gray pointers pass three flops, one more than
       the running level. The register bundle and response have no reset.
     - Crossing check group of reset crossings, with its flow case
       (``reset_case.sv`` fails joint, passes mended), which lists none on
       the synthesized netlist; FIFO, band and register crossing unit
       testbenches with the three-edge window and the clear by the fifth
       edge.
   * - 37
     - The stager judged which records the bridge had begun from the free
       count of the output FIFO, four cycles late, and froze the judgement
       during its own reset while the bridge side could still take a first
       word. A record that the bridge began within those cycles of a
       HyperRAM domain reset was counted as ring dropped and in
       ``RECORDS_CUT``. A record whose first word the packetizer had taken
       but whose first byte the chip had not was counted as begun at a
       bridge-side reset, which loses it.
     - High
     - The bridge counts the first words that it takes and the records whose
       first byte the chip takes, and both counts reach the stager in Gray
       code without reset. The first count decides the walk after a HyperRAM
       reset and the second every other case. The walk after a bridge-side
       reset waits until both have settled and withholds the words of any
       read meanwhile.
     - Stager ``begun`` test: 388 resets of either domain swept in 2.9 ns
       steps around the first word taken, the first word pushed and a first
       byte held at the pins, each followed by an exact balance (120
       unbalanced before the fix, none after).
