==========================================
termite-kpa Headset Tracking Processor
==========================================

.. sectnum::

.. contents::
   :local:
   :depth: 2

Device
======

The processor turns LVDS camera streams into described keypoint records on one
LFE5U-85F-8BG381 (speed grade 8, CABGA381). Two variants are built from one
SystemVerilog source, selected by the top-level parameter ``VARIANT``.

The variants are listed below.

=================  ============  ==============  ===========  ==========  ==============
Variant            ``VARIANT``   Cameras         Image        Frame rate  Cap per frame
=================  ============  ==============  ===========  ==========  ==============
Tracking           0             0, 1, 2, 3      640 x 400    120 Hz      384
Mapping            1             0, 1            1280 x 800   60 Hz       1,536
=================  ============  ==============  ===========  ==========  ==============

Both variants deliver 184,320 keypoint records per second at the cap. Engine 0
serves the left cameras (0 and 2, or 0 alone) and engine 1 the right cameras
(1 and 3, or 1 alone), so each engine takes 61.44 Mpixel/s in both variants.
Within an engine a camera is named by its local index, 0 for the upper camera
(0 or 1) and 1 for the lower camera (2 or 3).

The design is split into a shell and a core. The shell holds every I/O cell,
the PLLs, the four camera receivers, the HyperRAM controller and record stager,
the USB bridge with the packetizer and register bus, and frame sync with sensor
control. Its placement is identical in both variants. The core holds the two
scale-space engines, the extremum and compactor units, the patch row bands,
the four descriptor builders and the record merger. The pins, banks, external
interfaces and registers are specified in the Interface document.

Camera Link
===========

Lanes and words
---------------

Each camera drives two LVDS data lanes and a forwarded clock of 192 MHz,
centre-aligned to the data. A lane carries 8-bit words, most significant bit
first, at 384 Mb/s (one word per 20.8 ns). Lane 0 carries even pixels and lane 1
odd pixels, so pixel 2i is on lane 0 and pixel 2i+1 on lane 1 in the same word
slot. Every other word is sent on both lanes in the same slot.

The word codes are listed below.

=============  ===============================  =================================
Word           Code                             Use
=============  ===============================  =================================
Training       ``0x5A``                         every word slot outside a line
Preamble       ``0xFF 0x00 0x00``               first three words of a sync
SOF            ``0xAB``                         fourth word, start of frame
SOL            ``0x80``                         fourth word, start of line
EOL            ``0x9D``                         fourth word, end of line
Header         ``{2'b01, line[11:6]}``,         two words after SOF or SOL
               ``{2'b01, line[5:0]}``
CRC            ``{2'b01, crc[15:10]}``,         three words after the pixels
               ``{2'b01, crc[9:4]}``,
               ``{2'b01, crc[3:0], 2'b00}``
Pixel          ``0x00`` to ``0xFE``             ``0xFF`` is excluded by the camera
=============  ===============================  =================================

The eight rotations of ``0x5A`` are distinct, so the training word fixes the word
boundary. No payload word can be ``0xFF``, so the preamble marks every sync.

Line and frame
--------------

A line is sent as the sync (SOF for line 0, SOL otherwise), the header, W/2
pixel words per lane, the CRC and the EOL sync, which is 13 + W/2 word slots.
The CRC is CRC-16/CCITT (polynomial ``0x1021``, initial value ``0xFFFF``, no
reflection, no final XOR) over the pixels of the line in pixel order
p0, p1, ..., p(W-1). The header carries the line number 0 to H-1.

The frame timing is shown below.

=========  ======  ======  ==============  ===============  ====================
Variant    W       H       Line periods    Line period      Active slots / line
=========  ======  ======  ==============  ===============  ====================
Tracking   640     400     416             20.032 us        333 of 961.5
Mapping    1280    800     816             20.425 us        653 of 980.4
=========  ======  ======  ==============  ===============  ====================

Lines 0 to H-1 start at the beginning of line periods 0 to H-1 of the frame.
The last 16 line periods carry training words only.

Lock, loss and rejoin
---------------------

The receiver runs the ECP5 x2 input gearing, which delivers four bits per lane
per 96 MHz camera clock cycle. Each lane is word-aligned by searching the eight
bit offsets for 16 consecutive training words. The lanes are then aligned to
each other by the position of the sync preamble, within two word slots. Lock is
declared when both lanes are aligned and two consecutive lines are received
without a line error. A locked receiver delivers pixels only from the next SOF.

A line error is any of the following: a header line number other than the
next expected one, a CRC mismatch, an EOL that is not exactly W/2 pixel words
after the header, a preamble followed by an unknown code, a payload word
``0xFF`` outside a sync, and a missing SOL later than 1.5 line periods after
the previous EOL within a frame. A line error ends lock and is counted once.
The frame being delivered is aborted and the receiver is aligned again, so
further faults of the same line are not counted.

Each camera clock may be offset by up to 100 ppm from its nominal frequency,
with up to 50 ppm of slow wander on top (periods of 0.5 ms or more). The lane
alignment window of two word slots is the lane skew limit in either
direction.

The receiver takes the line and frame sizes as static inputs, which may change
only while its camera domain is in reset. Their values are listed below, with
the SOL timeout of 1.5 line periods in camera clock cycles.

=========  ==========  ============  ==============
Variant    line_words  frame_height  line_timeout
=========  ==========  ============  ==============
Tracking   320         400           2,885
Mapping    640         800           2,941
=========  ==========  ============  ==============

The clock monitor counts edges of each camera clock in the engine domain. A
camera clock without an edge for 2 us is lost. The gearing is then restarted
with the ECP5 start-up sequence for ECLKSYNCB and CLKDIVF, run from the engine
clock, and the frame being delivered is aborted. The gearing is restarted once
more when the clock has run again for 2 us, because the divider may have
started on a runt edge. A camera that is lost never stalls the other cameras. It rejoins at the first SOF after lock returns.

Pixel FIFO
----------

Pixels cross to the engine clock through a 2048-entry asynchronous FIFO per
camera (one EBR). An entry is 9 bits. Bit 8 clear marks a pixel in bits 7:0.
Bit 8 set marks a marker with the code in bits 7:0.

The marker codes are listed below.

=======  ==============  =========================================================
Code     Marker          Meaning
=======  ==============  =========================================================
0x01     Frame start     precedes the first line start of a frame
0x02     Line start      precedes the W pixels of each line
0x03     Frame end       follows the last line after its CRC has passed
0x04     Frame abort     the frame ended with an error, no further pixels of it
=======  ==============  =========================================================

A line's pixels are written before its CRC has been checked, so a CRC error is
reported by a frame abort that follows the line. A pixel that finds the FIFO
full aborts the frame with the overflow flag. The stream on the engine side
always has whole frames: each starts with a frame start marker and ends with a
frame end or a frame abort marker. When the camera domain is reset with a
frame open on the engine side, the port itself delivers the frame abort
marker.

Scale-Space Pyramid
===================

Structure
---------

Each engine builds three octaves of five Gaussian scales for every camera it
serves, following the sub-kernel architecture of the DoG pyramid thesis
(Chapter 4, Section 4.2). Every scale of an octave is filtered directly from the
octave input with a separable symmetric kernel, vertical pass first, so that
one 9-row window serves all five scales. Octave 0 input is the camera image.
Octave 1 and 2 inputs are scale 3 of the octave above, taken at even rows and
even columns.

The octave sizes are listed below.

=========  ==============  ==============  ==============
Variant    Octave 0        Octave 1        Octave 2
=========  ==============  ==============  ==============
Tracking   640 x 400       320 x 200       160 x 100
Mapping    1280 x 800      640 x 400       320 x 200
=========  ==============  ==============  ==============

Kernels
-------

Scale n has sigma 0.8 x 2^(n/3). The supports of 5, 5, 7, 7 and 9 taps end
near 2 sigma, so no kernel on them has both the variance and the shape of a
Gaussian of that sigma. The kernels are fitted instead so that the four DoG
levels respond like those of untruncated Gaussians, and a blob is then found
at the level and octave that an untruncated pyramid would give it. The fit
minimizes the sum of squares of two errors over the real taps of scales 1 to
4, as listed below.

1. The 2-D response H_(l+1)(wx) H_(l+1)(wy) - H_l(wx) H_l(wy) of each DoG
   level against exp(-sigma_(l+1)^2 w^2 / 2) - exp(-sigma_l^2 w^2 / 2), on a
   96 x 96 grid over 0 to pi in wx and wy. Each squared error is weighted
   by 1/abs(w) (a natural-image spectrum), and the weights sum to 1.
2. The centre response of each DoG level to sampled 2-D Gaussian blobs of
   peak 1 and 48 widths from 0.5 to 4 samples (equal steps of the
   logarithm), against the response of untruncated kernels (support
   +-ceil(4 sigma)), weighted by 0.8.

Scale 0 is held at 1/2, 7/32 and 1/32, so that its centre and outer taps are
shifts. The fit is a Levenberg-Marquardt search that starts from Gaussians of
the exact variance. The integer outer taps are taken within 2 of 1024 times
the real taps and the centre tap takes the remainder of 1024. Each kernel in
turn keeps the integer set of least fit error, over four sweeps. The
floating-point model uses the real taps, and the bit-exact model holds both
tables and the fit that reproduces them.

The kernels are listed below, centre tap first.

=====  =======  =====  ==================================  ========
Scale  Sigma    Taps   Coefficients c[0], c[1], ...        Discrete
                                                           sigma
=====  =======  =====  ==================================  ========
0      0.800    5      512, 224, 32                        0.829
1      1.008    5      410, 232, 75                        1.019
2      1.270    7      326, 219, 112, 18                   1.272
3      1.600    7      260, 191, 132, 59                   1.562
4      2.016    9      208, 158, 138, 82, 30               1.941
=====  =======  =====  ==================================  ========

The discrete sigma is the square root of the sum over k of k^2 c[abs(k)] /
1024. The sigma ratios of DoG levels 0 to 3 are 1.229, 1.248, 1.228 and
1.242, and scale 3 decimated by two gives the next octave a base sigma of
0.781 in its own samples.

Each symmetric pair shares one pre-adder and one multiplier. The centre tap
(512) and tap c[2] (32) of scale 0 are shifts, so a pass takes 17
multipliers and an engine 34 MULT18X18D. Each multiplier holds the last pair
register and the product register inside its MULT18X18D as the operand and
output registers, so the latency is that of the fabric form.

The peak gain of DoG level l is the largest value of abs(H_(l+1)(w)^2 -
H_l(w)^2) for w from 0 to pi, which is the response of the 2-D kernels along
the diagonal. Untruncated Gaussians give 0.168 at every level. Three kernel
sets were measured, and they are compared below. The level 2 share counts
the candidates of the committed test images, and relocation is the share
after the cap in tracking and in mapping. The first two sets were measured
with a strict 26-neighbour test, and the fitted set with the tie rule of
the Extremum Test.

=======================  ========================  =======================  =======  ============
Kernel set               Discrete sigmas           Peak gain, levels 0-3    Level 2  Relocation
=======================  ========================  =======================  =======  ============
Gaussian of width sigma  0.79 0.97 1.25 1.47 1.86  0.157 0.185 0.135 0.182  0.0 %    93.6, 92.7 %
Exact variance           0.80 1.01 1.27 1.60 2.02  0.187 0.167 0.193 0.179  100.0 %  91.3, 92.0 %
Fitted (used)            0.83 1.02 1.27 1.56 1.94  0.168 0.168 0.167 0.170  58.6 %   92.6, 92.3 %
=======================  ========================  =======================  =======  ============

With the first two sets one level takes nearly every candidate, because the
flat tails of the truncated kernels give it the larger peak gain. The fitted
set shares the candidates between the levels, and its levels 1 and 2 are
then nearly equal at many blob centres. Their stored D (step 1/8 gray
level) ties there, and the tie rule keeps one of the two samples. With a
strict test the fitted set relocated only 83.4 % and 82.3 %.

Fixed-point arithmetic
----------------------

Every value below is an integer. The shift ``>>`` is arithmetic (floor). Rows
and columns outside the octave are replaced by the nearest edge row or column
(replicated border) in both passes.

The steps are listed below.

=====================  =========================================================  ======  ==========
Value                  Definition                                                 Bits    LSB (gray)
=====================  =========================================================  ======  ==========
Input x                octave 0: 2 x pixel. Octave 1, 2: N of the octave above    9 u     1/2
Vertical sum V_n       sum over k of c_n[abs(k)] x x(col, row + k)                19 u    1/2048
Vertical v_n           (V_n + 8) >> 4                                             15 u    1/128
Horizontal sum H_n     sum over k of c_n[abs(k)] x v_n(col + k, row)              25 u    1/131072
Scale S_n              (H_n + 512) >> 10                                          15 u    1/128
DoG level l            S_(l+1) - S_l for l = 0 to 3                               16 s    1/128
Stored DoG D_l         clamp((S_(l+1) - S_l + 8) >> 4, -256, 255)                 9 s     1/8
Band sample B          min((S_2 + 32) >> 6, 511)                                  9 u     1/2
Next octave N          min((S_3 + 32) >> 6, 511) at even rows and columns         9 u     1/2
=====================  =========================================================  ======  ==========

Every coefficient is positive and each kernel sums to 1024, so V_n is at most
1024 x 511, below 2^19, and H_n at most 1024 x 32,704, below 2^25. Every
stored sample is 9 bits wide.

The step of D stays 1/8 gray level, so D saturates at -32 and +31.875 gray
levels. No candidate or delivered keypoint of the relocation scenes reaches
that limit. A step of 1/16 gray level in the same 9 bits clamps at 16 gray
levels. It was measured with the fitted kernels and the tie rule, and 492 of
3,664 delivered keypoints (13 %) in tracking and 952 of 14,576 (6.5 %) in
mapping then had D at the clamp. The clamped samples tie in broad plateaus
and in the strength order, and relocation fell to 87.1 % and 90.7 %.

Scale-Space Engine
==================

Rows and streams
----------------

Each engine runs one pipeline that takes one sample per cycle and works in
rows. A row is one output row of one stream, and a stream is one camera and
one octave, so an engine serves six streams in tracking and three in mapping.
The head of the pipeline issues a row as W_o column tokens, four pad tokens
that carry the right border through the horizontal filter, and one done token
that becomes ``row_done``. A row costs W_o + 10 head cycles: one to choose it,
three to work out its window, W_o columns, four pads, the done token and one
cycle to settle. Camera rows 0 to 3 are only written into the octave 0 store,
which costs W_o + 5 cycles and emits nothing. A frame event costs two cycles.

Octave 0 rows read their ninth window row straight from the pixel FIFO, so
their columns leave the head only as pixels arrive and the gaps travel down
the pipeline as bubbles. Octave 1 and 2 rows read line stores only and never
stall. A column token reaches the sample bus 22 cycles after it is issued, and
the decimated scale 3 pair of an octave 0 or 1 row is written into the next
octave's store one cycle later.

The sample bus carries at most one item per cycle: a sample, a ``row_done`` or
a ``frame_event``. ``row_done`` follows the last sample of its row by exactly
one cycle and carries the row's camera, octave and y on the sample fields.
Rows of different streams interleave row by row, never within a row.

Scheduling
----------

A row is ready when its input rows have been written. Octave 0 row y is ready
when the line start of camera row y + 4 has left the port's input register,
one cycle after it was taken from the FIFO. Octave 1
row y is ready when octave 1 input rows up to min(y + 4, H_1 - 1) have been
written, and octave 2 likewise. An input row counts as written when the done
token of the row that decimated it has left the pipeline.

The head picks among the ready rows by class, in the order listed below.
Within a class the camera not served last goes first, and within a camera
octave 2 goes before octave 1 and octave 1 before octave 0.

=======  ============================================================
Class    Rows
=======  ============================================================
1        octave 1 and 2 rows of a frame whose pixels are arriving
2        octave 0 rows of a frame whose pixels are arriving
3        every row of a frame being flushed after its frame end
=======  ============================================================

Two further rules hold. An octave 0 row waits while a row of its camera that
decimates into the next octave is still in the pipeline (26 cycles from its
done token). Otherwise a whole octave 0 row could slip in ahead of the octave 1
or 2 row that the decimated row is about to make ready. A row that decimates
into slot j mod 9 waits until the next octave has started its row j - 5, the
last reader of the row held in that slot. The second rule never binds in
normal operation and guards the store against any order of events.

Octave 1 row y is emitted within one line period after the ``row_done`` of
octave 0 row 2y + 8, and octave 2 row y within one line period after that of
octave 0 row 4y + 24, for every row whose camera row (2y + 12 or 4y + 28) lies
in the frame. The worst cases are listed below in engine cycles, against line
periods of 2,003 (tracking) and 2,042 (mapping), with the values measured in
full-size timed runs.

========  =======  =================================================  ======  ========
Variant   Octave   Worst case                                         Bound   Measured
========  =======  =================================================  ======  ========
Tracking  1        other camera's octave 0 row, then the row          1,030   982
Tracking  2        as above, then the other camera's octave 1 row     1,560   1,524
Mapping   1        hold, then the row                                 680     675
Mapping   2        as above, then a hold and the row                  1,035   1,030
========  =======  =================================================  ======  ========

Line stores
-----------

Octave 0 keeps its last eight camera rows, one row slot per EBR in the
2048 x 9 shape. Camera row r is held in slot r mod 8 at address c x 640 + x in
tracking (local camera c) and x in mapping. The arriving row y + 4 replaces
row y - 4, which output row y reads last. It is written one cycle after the
read of the same column, so the old value is always read first.

Octaves 1 and 2 keep nine rows each, input row j in slot j mod 9, because the
ninth row is the decimated input that waits until the row it completes is
issued. These slots share five EBRs in the 1024 x 18 shape. A word holds two
adjacent columns, column 2w in bits 8:0 and column 2w + 1 in bits 17:9. EBR k
holds slots 2k and 2k + 1 for k = 0 to 3, and EBR 4 holds slot 8. The even slot
is read on even columns and the odd slot on odd columns, so one read port
serves two slots at one column per cycle each.

The word map of an octave 1 and 2 store EBR is shown below. Slot A is the
even slot of the EBR and slot B the odd slot.

===========  =================  ================================================
Words        Region             Content
===========  =================  ================================================
0 to 319     octave 1, slot A   camera 1 from word 160 in tracking
320 to 639   octave 1, slot B   camera 1 from word 480 in tracking
640 to 799   octave 2, slot A   camera 1 from word 720 in tracking
800 to 959   octave 2, slot B   camera 1 from word 880 in tracking
===========  =================  ================================================

The EBR count is derived below. It is the same in both variants, because
tracking holds two cameras of half the width.

==================  =============================  ===========================  ====
Store               Rows                           Words per EBR                EBR
==================  =============================  ===========================  ====
Octave 0            8 slots                        1,280 of 2,048               8
Octaves 1 and 2     9 slots of each, 2 per EBR     2 x 320 + 2 x 160 = 960      5
Total                                                                           13
==================  =============================  ===========================  ====

Frames
------

A frame start marker starts a frame of its camera, and ``frame_event`` start
precedes the frame's first row. The engine counts line starts. A frame end
marker after exactly H line starts begins the flush of the bottom border,
with virtual rows that repeat row H_o - 1 of each octave, and ``frame_event``
end follows the last row of all three octaves. The flush runs 4 rows of
octave 0, 6 of octave 1 and 7 of octave 2.

A frame is aborted in the cases listed below. ``frame_event`` abort then
follows every row of the frame that was issued, the rows not yet issued are
dropped, and the other camera is never held. ``format_error`` is a one-cycle
pulse for the camera whose FIFO entries broke the marker format.

================================================  ============  ======================
Cause                                             format_error  Then
================================================  ============  ======================
Frame abort marker                                no            wait for a frame start
``camera_abort`` asserted before the frame end    no            wait for a frame start
Frame start marker inside a frame                 yes           start the new frame
Pixel, unknown marker or frame end out of turn    yes           wait for a frame start
Frame end after other than H lines                yes           wait for a frame start
Line start after H lines                          yes           wait for a frame start
================================================  ============  ======================

An octave 0 row whose line is cut ends without ``row_done``, so the bus shows
a partial row of that stream and then the abort. While it waits for a frame
start the engine takes and drops every entry of that camera's FIFO, and while
``camera_abort`` is asserted it drops frame starts too. Each camera port has a
two-entry input register between the FIFO and the scheduler, so that
``pixel_ready`` comes from a flip-flop. The register is emptied while
``camera_abort`` is asserted, and entries arriving meanwhile are taken and
dropped in any state, so a frame start taken in the two cycles before
``camera_abort`` rises is dropped. A frame whose frame end
marker has been taken is flushed to its end even if ``camera_abort`` rises.
The counters of a camera are cleared 40 cycles after its end or abort event,
when its last token has left the pipeline. ``camera_abort`` is asserted while
the camera is lost or its camera domain is in reset. In mapping the camera 1
inputs of each engine are ignored and its ``pixel_ready`` stays low.

Extremum Test
=============

A sample of DoG level 1 or 2 at octave coordinates (x, y) is tested only when
12 <= x <= W_o - 13 and 12 <= y <= H_o - 13, so every patch lies inside the
octave. The test uses the stored values D.

1. The sample must be greater than the 13 neighbours that come before it and
   greater than or equal to the 13 that come after it, or less than those
   before and less than or equal to those after. The 26 neighbours in levels
   l-1, l and l+1 are ordered by level, then row, then column, so neighbour
   i (0 to 26, without 13) is at level l - 1 + floor(i / 9), row
   y - 1 + floor((i mod 9) / 3) and column x - 1 + (i mod 3). Of two
   neighbouring samples with equal D, only the earlier one can pass, and a
   flat region gives no candidate.
2. abs(D) must be at least the contrast threshold (register
   ``CONTRAST_THRESHOLD``, default 16, which is 2.0 gray levels).
3. If both levels pass steps 1 and 2 at one position, only the level with the
   larger abs(D) goes on, and level 1 on a tie.
4. The edge test uses Dxx = D(x+1,y) + D(x-1,y) - 2D(x,y), Dyy likewise,
   Dxy4 = D(x+1,y+1) - D(x+1,y-1) - D(x-1,y+1) + D(x-1,y-1), Tr = Dxx + Dyy and
   Det16 = 16 Dxx Dyy - Dxy4^2. It passes if Det16 > 0 and
   160 Tr^2 < 121 Det16, which is Tr^2 / Det < (r+1)^2 / r with r = 10.

A sample that passes is a candidate. It carries camera, octave, level,
polarity (1 for a maximum), x, y and D. Polarity follows the comparison, so a
maximum can have a negative D.

The test takes one sample per cycle without stalls. A camera is gated on at an
accepted frame start and off at its end or abort, and samples of a camera that
is gated off are ignored. A sample in the same cycle as a frame event of its
camera is taken as before the event, and ``row_done`` applies to the row of
the last sample before it. Row-done and frame events pass through a 12-stage
delay, so they reach the compactor after the candidates of the samples before
them.

The contrast threshold and the carry limit of a frame are taken together, at
the engine clock edge after the edge at which the extremum test takes the
accepted frame start. The threshold is held per camera in the extremum test,
and the carry limit goes down the event delay with the start, so the
compactor uses the value of the start rather than the one on its port when
the start leaves the delay. The shell registers both values once on their way
from the configuration crossing, so a frame takes the bundle that the engine
side of the crossing held in the cycle of its start, as the interface
document states. A refused frame start takes neither value.

Each stream keeps rows y - 1 and y of its four DoG levels. Column x of a stream
is address a = base + x of a 2,240-column space, which holds camera 0 octaves
0, 1 and 2 at bases 0, 640 and 960 and camera 1 at 1,120 more in tracking,
and octaves 0, 1 and 2 at bases 0, 1,280 and 1,920 in mapping. Each column has
two 36-bit words, levels 0 and 1 at word address a and levels 2 and 3 at
a + 2,304, and each word holds the older and the newer row of its two levels.
The words are spread over nine 512 x 36 EBRs by the upper address bits, and
the offset of 4.5 EBRs puts the two words of a column in different EBRs, so
both are read in the same cycle. Each word is written back three cycles after
its read with the newer row moved down and the new sample added. The store
holds 161,280 bits in 165,888, so nine EBRs is the least that holds it.
Only the chosen level reaches the edge test, so its three MULT18X18D serve
both levels. The second differences of stage G are the operand registers of
these blocks, and the products of stage H their output registers.

Keypoint Compactor
==================

Row labels
----------

Selection and release are decided in camera rows (octave 0 rows of the
candidate's own camera), computed from the candidate's octave o and row y. The
labels follow the data dependencies of the pyramid. Octave 1 input row j is
complete with camera row 2j + 4, and octave 2 input row k with camera row
4k + 12.

The labels are listed below.

===========================  ===========  ===========  ===========
Label                        Octave 0     Octave 1     Octave 2
===========================  ===========  ===========  ===========
Detection row L              y + 5        2y + 14      4y + 32
Release row R                y + 16       2y + 36      4y + 76
Overwrite row E (D_B = 42)   y + 34       2y + 72      4y + 144
===========================  ===========  ===========  ===========

A candidate belongs to selection interval floor(L / 8) and to release bucket
floor(R / 8). Every candidate has L <= H - 8, so every interval closes within
the frame's active rows.

Selection
---------

Each camera has its own compactor state, reset to zero at its frame start.
Interval k closes when the extremum unit has tested every row with a detection
row up to 8k + 7 in all three octaves. With N_o the number of completed rows
of octave o, that is when N_0 >= 8k + 4 (for k >= 2), N_1 >= 4k - 2 (for
k >= 4) and N_2 >= 2k - 5 (for k >= 10), each bound clipped to H_o - 11. At
the frame end every remaining interval closes.

Tokens are added only at the token intervals 2 to H/8 - 2, which number
M = H/8 - 3 (47 in tracking, 97 in mapping and 10 at H = 104). Interval 2 holds
the first octave 0 row (L = 17) because of the 12-sample border, and the last
interval H/8 - 1 holds detection row H - 8 alone. A closed interval runs the
steps below, with CAP the frame cap.

1. At a token interval the token count T grows by CAP and is limited to
   ``CARRY_LIMIT`` x M. ``CARRY_LIMIT`` defaults to 48 keypoints. At the
   other intervals T is unchanged.
2. The grant is g = floor(T / M).
3. The interval's candidates are visited in strength order: abs(D)
   descending, then octave, y, x and level ascending.
4. A candidate is kept if fewer than g have been kept in this interval and its
   release bucket holds fewer than ``BUCKET_CAP`` kept keypoints of this
   camera. Otherwise it is dropped.
5. T falls by M for every kept keypoint.

``BUCKET_CAP`` is 12 per camera in tracking and 24 in mapping, so each engine's
two builders are offered at most 24 keypoints per eight-row release bucket.
The tokens added over a frame are exactly CAP x M, so a frame never exceeds its
cap. While the carry limit has discarded no tokens, T at the close of interval
H/8 - 2 is M times the keypoints that the frame still owes, so that interval is
granted exactly the rest of the cap, and the last interval spends what it
leaves (nothing on a dense frame). A frame therefore keeps exactly CAP when the carry limit discards
nothing and its last two intervals hold that many candidates in release
buckets that are not full. A dense frame's interval is granted 8 or 9
keypoints in tracking and 15 or 16 in mapping, far below the default carry
limit.

Strength is compared only among the candidates of one interval. The grant
spreads the cap evenly over the token intervals, so a weak keypoint of one
interval can be kept while a stronger one of another interval is dropped. A
grant that an interval cannot use stays in T and goes to the following
intervals, up to the carry limit.

The kept keypoints are numbered 0, 1, ... in the order of intervals and,
within an interval, in strength order. The number is the keypoint index of the
record.

The candidates of one interval are buffered per octave. A buffer that is full
drops further candidates of its octave in raster order and counts them as
overflow. The buffer capacities per camera and interval are listed below.

=========  ==========  ==========  ==========
Variant    Octave 0    Octave 1    Octave 2
=========  ==========  ==========  ==========
Tracking   192         48          16
Mapping    384         96          32
=========  ==========  ==========  ==========

Selection depends only on the candidates, never on cycle timing, so the
bit-exact model predicts every kept keypoint while the selection keeps up with
the intervals (see Selection timing below).

Candidate store
---------------

A candidate of interval k goes to buffer slot k mod 2 of its camera. Each slot
has three regions with the capacities above, at offsets 0, 192 and 240 in
tracking and 0, 384 and 480 in mapping. The store is one 1,024 x 32 memory
addressed by {camera, slot, offset} in tracking and {slot, offset} in mapping.
A slot is owned by interval k from the end of the selection of interval k - 2
until the end of its own selection. A candidate whose interval is neither the
one selected next nor the one after it is counted as overflow and sets error
flag bit 7 (overrun).

Selection timing
----------------

One selection runs at a time per engine, for either camera, in interval order
per camera. Its phases are listed below, with N the buffered candidates and K
the kept keypoints of the interval. The strength order is built by a counting
sort on abs(D) (257 bins) that visits the octave 0, 1 and 2 regions in order
and each region in raster order, so equal abs(D) keeps the tie order of the
selection rule. The close test is registered, so an interval closes at most
every second cycle.

======================  ===============================  =================================
Phase                   Work                             Cycles
======================  ===============================  =================================
Request                 camera picked and registered     2
Set-up                  T grows and is limited, g is     4
                        formed, bucket k + 6 is cleared
Count                   histogram of abs(D)              N + 3
Prefix                  start position per abs(D)        258
Place                   stable scatter into strength     N + 3
                        order
Walk                    grant and bucket cap, number     at most N + 6 + 3K
                        and keep
Drain                   memory write-to-read spacing     22
======================  ===============================  =================================

An interval therefore takes at most 3N + 298 + 3K cycles. K is at most the
grant, and it is at most 5 x ``BUCKET_CAP`` at any ``CARRY_LIMIT``, because
the keypoints of interval k release in buckets k + 1, k + 2, k + 3, k + 5 and
k + 6 only. With K at most 60 in tracking and 120 in mapping this is 1,246 per
tracking camera (N <= 256) and 2,194 in mapping (N <= 512), and both tracking
cameras closing together need 2,492. The longest selections measured were
799 cycles (tracking, full size, dense scene), 1,233 (mapping, full size) and
1,090 (full buffers, synthetic DoG values). Interval k closes after camera row
8k + 7 and the octave 1 and 2 rows behind it, which the engine emits within one
line period. Its earliest release is an octave 0 keypoint with L = 8k, whose
release row 8k + 11 comes four line periods after camera row 8k + 7, which
leaves at least three line periods (6,009 cycles in tracking) for the
selection. A kept keypoint that reaches the table after its row has been
completed is released on the next sweep. Interval k + 2 needs the buffer slot
of interval k, and its first candidates arrive eight line periods after
interval k closes.

Holding and release
-------------------

Kept keypoints wait in a holding table of 256 entries per engine until scale 2
row y + 12 of their stream has been completed on the sample bus. The bucket cap
bounds the table at 7 x 24 = 168 waiting keypoints per engine, because a
keypoint waits at most 44 camera rows (octave 2) and at most seven buckets are
open. The bound depends on the bucket cap alone and holds at every
``CARRY_LIMIT``. It holds while the job FIFO takes words, and the testbench
checks it in every cycle.

The free list is filled during the 256 cycles after reset. A sweep reads one
table slot per cycle. When it reaches slot 0 it samples the completed rows of
every stream, the live frame of each camera, which frames have ended and
which cameras have a closing frame whose token is not yet written. A keypoint
of a frame that has ended is released at once, and one of the live frame when
its row has been completed. A keypoint of the live frame waits while the
closing frame of its camera has not written its token, so that no job of a
frame enters the job FIFO ahead of the token of the frame before. This
matters only while the job FIFO is full, because the closing frame's
keypoints are otherwise released before any of the next frame. A release that the job FIFO
cannot take at once is staged in a release register, and a release that
finds the register full holds the sweep on that slot, so the table releases
at most one keypoint every two cycles. Keypoints therefore leave in the
order of the sweeps that found them releasable and, within one sweep, in slot
order. An insertion takes the table's write port from the sweep, and the
selection waits while no free slot is ready.

Frames and tokens
-----------------

Each camera has a live frame and a closing frame. A frame start is accepted
only when the live frame of its camera has been handed off. A start that finds
the live frame not yet handed off is refused: its samples are ignored, it gets
no frame-end token, and the next token of the camera carries error flag bit 7.
The frame counter still counts it, so the gap in the frame counters shows the
frame that has no record. A refused start that finds the live frame not yet
ended also aborts that frame.

A frame abort of a camera (a frame abort marker, a lost clock or a reset of
its camera domain) stops its selection. Its unreleased keypoints are removed
by the sweep and counted as lost, and its released keypoints finish. The live
frame is handed off to the closing frame when it has ended and all its
intervals are selected, or when it was aborted and its last selection has
finished. The token of the closing frame is written when neither the table,
its insertion register nor its release register holds a keypoint of it. A
staged keypoint that meets a descriptor-side reset is dropped and counted as
lost. The next frame of that camera starts with empty state.

The token counts are defined below.

==========  ==================================================================
Count       Value
==========  ==================================================================
Candidates  every candidate of the frame, counted in 21 bits (saturating)
Kept        kept keypoints
Dropped     candidates - kept, which includes the overflow and the candidates
            of intervals not selected after an abort (saturating)
Overflow    candidates lost to a full buffer or an overrun
Lost        kept keypoints that were never written to the job FIFO
==========  ==================================================================

While the descriptor side of the job FIFO is in reset, released keypoints are
discarded and counted as lost, a word in the output register is dropped, a
token being written is started again afterwards, and every frame in progress
gets error flag bit 5.

Compactor memories
------------------

The EBR use of one extremum and compactor unit is listed below. The job FIFO
(512 x 72) takes two more EBRs per engine.

==========================  ==================  ====
Memory                      Shape               EBR
==========================  ==================  ====
DoG row stores              9 x 512 x 36        9
Candidate store             1,024 x 32          2
Histogram                   512 x 11            1
Strength order              512 x 9             1
Holding table               256 x 64            2
Free list                   256 x 8             1
Total                                           16
==========================  ==================  ====

Patch Row Band and Builders
===========================

Band
----

The band keeps the last D_B = 42 rows of scale 2 (sample B) of every stream
(camera and octave) of its engine. Row r of a stream is held in bank r mod 7,
slot (r div 7) mod 6, both taken from r mod 42. Each of the seven banks is
seven 2048 x 9 EBRs (14,336 samples), written from the engine clock and read
from the descriptor clock. Within a bank a sample lies at base + slot x W_o +
x, and address bits 13:11 select the EBR. A 25-row column lies in at most four
rows of one bank, so a column is read in four cycles and a 25 x 25 patch in
100 descriptor cycles.

The stream bases are listed below. Camera 1 follows camera 0 inside each
octave region in tracking, and the regions are the same in both variants. The
last address in use is 13,439, which leaves 896 locations of each bank spare.

=========  ===========  ==========================  ==============
Octave     W_o (T, M)   Tracking base, camera 0/1   Mapping base
=========  ===========  ==========================  ==============
0          640, 1280    0, 3,840                    0
1          320, 640     7,680, 9,600                7,680
2          160, 320     11,520, 12,480              11,520
=========  ===========  ==========================  ==============

A sample passes five register stages between the sample bus and its EBR, and
each bank has its own copy of the address and data registers. The band follows
frames by the row numbers alone, so ``sample_dog`` and the frame events are
not used.

The band serves one patch load at a time and alternates when both builders
request. After three set-up cycles it issues 100 reads, four per column (groups
j = 0 to 3) for columns x - 12 to x + 12. In group j every bank returns the one
row of y - 12 + 7j to y - 6 + 7j that it holds, and the read pipeline rotates
the seven bank outputs into row order.

Complete-row pointers
---------------------

A row of a stream is complete when its last sample has been written. Each
stream keeps a target count on the engine side, which becomes y + 1 when row
y completes and y when a row below the count starts (the first row of the next
frame). A 10-bit pointer follows the target by single steps, one per engine
cycle, upwards and through the wrap from 1023 to 0. Its Gray code crosses to
the descriptor clock through a two-flop synchronizer, with a pending level
(pointer not equal to target) beside it, so the descriptor side only ever sees
a valid count that moves forward.

At a frame change the count passes through every value from the old row count
to 1023 before it returns to 0. A job of the earlier frame that is checked
meanwhile sees a count of at least y + 29 and is expired. The stepping takes
at most 1024 - H_o engine cycles (924 for octave 2 in tracking), far less than
the 25 rows that the first job of the new frame waits for. Rows that complete
meanwhile only move the target further.

Patch loads and expiry
----------------------

A patch of a keypoint at row y needs rows y - 12 to y + 12. Before the load
the builder waits until the count of its stream is at least y + 13. Row
y - 12 is overwritten when row y + 30 starts, so the builder treats the patch
as lost once the count reaches y + 29 (one guard row). The job is expired in
the cases below, and the expiry is reported to the dispatcher.

- The count is at least y + 29 before or after the load.
- The count stays below y + 13 for 16 cycles while the band reports no pending
  step. This covers a job whose rows are not in the band, such as a job of an
  earlier frame after the frame change or any job after an engine-side reset.

The overwrite row E therefore applies within one frame only, and a job must
start its load before row 0 of the same stream starts in the next frame.
Expiry is an error count and must never occur while the bucket cap holds.

Deadline
--------

A released keypoint becomes ready after camera row R and expires at camera row
E - 1, which leaves 42 - 24 - 1 = 17 line periods for octave 0 and more for
octaves 1 and 2. The worst backlog arises when two full buckets of both
cameras release at their common boundary, which is 48 jobs. A builder takes at
most 900 descriptor cycles per keypoint (12.0 us), so the two builders clear
48 jobs in 288 us, or 14.4 line periods. With one job of blocking and one line
period of engine lag the last job starts its load within 16.7 line periods,
inside the 17 available.

Dispatcher
----------

Each engine's dispatcher takes the words of its job queue in order. A keypoint
job goes to a builder that can accept it. If both can, it goes to the one with
fewer jobs, and on a tie to the one not chosen last. The first word of a
frame-end token waits until every job dispatched before it has completed, as
defined in the Record order subsection of the Record Ring section, or has been
reported as expired. The following token words pass as they come, and a
following word without a first word (a token cut by a reset upstream) is
dropped. Expiries of both builders are passed to the merger one per cycle.
The job, record and token ports are refused until the first clock edge after
the descriptor reset ends.

Descriptor builder
------------------

Each builder loads a 25 x 25 patch P(dx, dy), dx and dy from -12 to 12, of
band samples around the keypoint. Every step below is an integer operation. As
in the pyramid, ``>>`` is an arithmetic shift, and x mod m lies in 0 to m - 1.

1. Gradients at abs(dx), abs(dy) <= 11 are gx = P(dx+1, dy) - P(dx-1, dy) and
   gy = P(dx, dy+1) - P(dx, dy-1), 10-bit signed. The y axis points down.
2. Magnitude M and angle A (0 to 65535, units of 1/65536 turn, measured from
   +x towards +y) come from a vectoring CORDIC. If gx = gy = 0 then M = 0 and
   A = 0. Otherwise X = gx, Y = gy and Z = 0, and if X < 0 then X = -X, Y = -Y
   and Z = 32768. X and Y are shifted left by 4. For i = 0 to 11, if Y >= 0
   then X, Y, Z become X + (Y >> i), Y - (X >> i), Z + T[i], and otherwise
   X - (Y >> i), Y + (X >> i), Z - T[i]. The table T is 8192, 4836, 2555, 1297,
   651, 326, 163, 81, 41, 20, 10, 5. Then A = Z mod 65536 and M = (X + 8) >> 4.
3. The orientation histogram has 36 bins over positions with
   dx^2 + dy^2 <= 36. Each adds Wo[dx^2 + dy^2] x M to bin (A x 36) >> 16, where
   Wo[r2] = round(255 exp(-r2 / (2 x 1.905^2))), the Gaussian of 1.5 times the
   sigma of scale 2.
4. The histogram is smoothed circularly, hs[i] = h[i-1] + 2h[i] + h[i+1].
5. The peak p is the first index of the largest hs. With l = hs[p-1],
   c = hs[p], r = hs[p+1] (circular) and d = 2c - l - r, the offset is
   o16 = 8 (r - l) / d rounded towards zero, or 0 when d = 0. The orientation
   is q = (16p + 8 + o16) mod 576, in units of 1/576 turn. Only the highest
   peak is used.
6. The rotation uses C = Ct[q] = round(4096 cos(2 pi q / 576)) and
   S = St[q] = round(4096 sin(2 pi q / 576)), and the orientation angle
   Aq = (q x 7282) >> 6 in units of 1/65536 turn.
7. For every position with abs(dx), abs(dy) <= 11, u = C dx + S dy and
   v = C dy - S dx (units of 1/4096 sample). The position is used only if
   -32768 < u < 32768 and -32768 < v < 32768, which is the rotated 16 x 16
   square. Then tu = u + 24576 gives column cell ic = floor(tu / 16384)
   (-1 to 3) and fraction fc = (tu mod 16384) >> 10 (0 to 15), and tv = v +
   24576 gives row cell ir and fraction fr likewise. The relative angle
   phi = (A - Aq) mod 65536 gives bin io = phi >> 13 and fraction
   fo = (phi >> 9) mod 16.
8. The weight is wm = (M x Wd[dx^2 + dy^2] + 128) >> 8, where
   Wd[r2] = round(255 exp(-r2 / 128)). For each a, b, c in {0, 1}, with
   row = ir + a, col = ic + b and ori = (io + c) mod 8, if row and col are both
   within 0 to 3 the element (row x 4 + col) x 8 + ori gains
   (wm x wr x wc x wo) >> 12, where wr is 16 - fr for a = 0 and fr for a = 1,
   and wc and wo likewise.
9. With N2 the sum of the squares of the 128 elements and n = isqrt(N2), the
   clip level is (n x 13107) >> 16 and every element is limited to it. With
   n2 = isqrt of the new sum of squares, the reciprocal is R = floor(2^32 / n2),
   and each element becomes min(255, (e x R) >> 23). If n2 = 0 every element
   is 0.

The rotated-patch bound is given with the model tests: a textured patch and
the same patch rotated by 30 and 45 degrees must give descriptors whose
Euclidean distance is at most 0.35 of the descriptor norm.

Builder schedule
----------------

A builder has two job slots, each with its own patch buffer. Jobs go into
alternate slots, and loading and description follow job order, so records
leave a builder in job order. Each keypoint runs an orientation pass (O) over
the 113 positions with dx^2 + dy^2 <= 36, a descriptor pass (D) over the 401
positions with dx^2 + dy^2 <= 125, which hold every position that the rotated
square includes at any q, and normalization (N). N of one keypoint runs beside
O of the next, and the patch load of the next job beside both, so the steady
interval between load starts is D + max(O, N).

A builder must start a new patch load at least every 900 descriptor cycles in
steady state while its record port is ready. A record held back at the record
port stalls quantization once the 16-word output FIFO is full, and the next
descriptor pass waits for it. The cycles measured by the builder testbench on
59 model vectors and 89 generated ones, with every port ready, are listed
below.

=====================================  ==============  ==================================
Phase                                  Cycles          Note
=====================================  ==============  ==================================
Load, request to last word             106             100 reads and the read latency
Orientation, pass start to q, C, S     221             139 reads, CORDIC, peak and tables
Descriptor pass                        592 to 595      2 cycles per included position
Normalization, start to last word      232
Interval between load starts           at most 828     817 to 819 on average
=====================================  ==============  ==================================

Each builder uses three EBRs, two for the patches of its job slots and one for
the weight tables Wd and Wo and a quarter-wave cosine table from which Ct and
St are taken, and four MULT18X18D. The operand registers and the product
register of each are inside the block.

Reset of the band pointers
--------------------------

Each domain takes the other domain's reset through a two-flop synchronizer
and clears its side of the pointer crossing on its own clock, as in the
asynchronous FIFO. Their effects are listed below.

===========================  ===============================================
Reset                        Effect on the pointers
===========================  ===============================================
Engine domain                The counts fall to 0 and stay there until row 0
                             of the stream's next frame has started, because
                             rows cut by the reset may be incomplete. Stored
                             rows stay readable.
Descriptor domain            The pointer falls to 0 and steps back up to the
                             engine-side count with pending set.
===========================  ===============================================

Records
=======

Every record is 144 bytes, a 16-byte header and a 128-byte body, with
multi-byte fields little-endian. Records of one camera frame are sent in any
order, and the frame-end record of that frame follows all of them.

Keypoint record
---------------

The keypoint header is shown below. The body is the descriptor, element i in
byte 16 + i.

======  =============================================================================
Bytes   Field
======  =============================================================================
0       Record type ``0x4B``
1       Bits 1:0 camera, bits 3:2 octave, bit 4 level (0 for DoG 1, 1 for DoG 2),
        bit 5 polarity (1 for a maximum), bits 7:6 zero
2-3     Frame counter bits 15:0
4-5     x in octave samples
6-7     y in octave samples
8-9     Orientation q (0 to 575)
10-11   D, sign-extended to 16 bits
12-13   Keypoint index within the camera frame
14-15   Zero
======  =============================================================================

Frame-end record
----------------

The frame-end header is byte 0 ``0x46``, byte 1 the camera, bytes 2-3 the frame
counter bits 15:0, and zero in bytes 4 to 15. The body is shown below. Bytes
38 to 127 are zero.

======  =============================================================================
Bytes   Field
======  =============================================================================
0-3     Frame counter (frame starts of this camera since the engine domain
        reset, refused starts included, the first frame after reset is 0)
4-7     Start-of-frame timestamp (us)
8-11    End-of-frame timestamp (us), the end of the last line or the abort
12-13   Candidates (saturating)
14-15   Kept
16-17   Dropped, candidates less kept (saturating)
18-19   Overflow
20-21   Expired jobs of this camera reported since the last frame-end record
        of this camera that the merger wrote, with those carried from lost
        frame-end records (see Accept and drop)
22-23   Lost (kept but never written to the job FIFO)
24-25   Keypoint records dropped by the ring since the last frame-end record
        of this camera that was written
26-27   Frame-end records of this camera dropped by the ring since then, with
        the frames lost (bytes 32-33) that those records carried
28-29   Error flags
30-31   Keypoint records of this camera passed to the stager since the last
        frame-end record of this camera that the merger wrote, with those
        carried from lost frame-end records
32-33   Frames lost: frame starts of this camera that end without a frame-end
        record of the merger, since the last frame-end record of this camera
        that the merger wrote (see Frames without a frame-end record)
34-35   Start number: frame starts of this camera since configuration, the
        first start being 0, bits 15:0
36-37   Jobs destroyed: keypoint jobs of this camera that were written into the
        job FIFO and destroyed by a reset of the engine or descriptor domain,
        since the last frame-end record of this camera that the merger wrote,
        with those carried from lost frame-end records
======  =============================================================================

Every 16-bit count saturates at 65,535, except the expired, passed, frames
lost, start number and jobs destroyed fields, which are taken modulo 65,536.
The error flags are listed below.

=====  ===========================================================
Bit    Flag
=====  ===========================================================
0      Camera clock lost
1      Line error (lock lost)
2      CRC error
3      Pixel FIFO overflow
4      Frame aborted (any cause)
5      Frame cut by a reset of the descriptor domain
6      Record ring was reset since the last frame-end record
7      Overrun: a candidate found its interval's buffer still in use,
       or a frame start of this camera was refused since the last
       frame-end record
8      Frame counter restarted: the start number less the frame
       counter (bits 15:0) differs from that of the last frame-end
       record of this camera that the merger wrote, because an engine
       domain reset came between the two frame starts
9      Descriptor domain reset since the last frame-end record of this
       camera that the merger wrote (the power-on reset is not counted)
15:10  Zero
=====  ===========================================================

Flags 0 to 3 report the link events of the camera since its previous
frame-end token, so an event between two frames is reported with the next
one.

Frames without a frame-end record
---------------------------------

Every frame start of a camera has a start number, counted from 0 at
configuration and never reset by a domain reset. The start number is the
frame counter plus the number of frame starts of the camera before the last
engine domain reset, so it equals the frame counter until the first engine
reset. A frame start that the compactor refuses has a start number too.

The merger keeps, per camera, the start number of the last frame-end record
that it wrote whole into the record FIFO. When it writes the next one, the
frames lost field is the difference of the two start numbers less one. The
start numbers of the frames lost are the numbers in between. A frame is lost
when its start is refused (flag 7 in the record that counts it), when a core
reset destroys its frame-end token, or when a descriptor domain reset cuts
the frame-end record that the merger is writing. Frame-end records that the
ring drops or destroys are not in this field, because the merger wrote them.
They are counted in bytes 26-27 of the next frame-end record of the camera
that the stager accepts, together with the frames lost that they carried, and
their expired, passed and jobs destroyed counts are added to the same fields
of that record.

The host can therefore tell the following from the records alone:

- The start numbers missing between two frame-end records of a camera that
  reach the host name exactly the frames of that camera without a record.
  Their number is the frames lost field plus bytes 26-27 of the later record,
  unless a frame-end record in between was completed with zero bytes and
  counted in ``RECORDS_CUT`` (see Records after a reset).
- If flag 8 is clear, the frame counters of the frames lost are the frame
  counter of the record less 1 to less the frames lost. If flag 8 is set, the
  frame counter has restarted in between, and the frames lost are identified
  by their start numbers only.
- Keypoint records of a frame without a frame-end record that reach the host
  carry that frame's counter. The passed, expired and jobs destroyed counts of
  the next frame-end record of the camera include the jobs of those frames,
  whether the merger lost their record or the ring dropped or destroyed it,
  so the number of jobs that the compactor wrote for the frames lost follows
  from the balance below.
- Keypoints that the compactor kept for a frame lost to an engine domain reset
  but had not yet written into the job FIFO are not jobs and are not counted.
  The frame is counted in frames lost, and its kept count was never sent.

The keypoint balance of a frame-end record is shown below, with the names of
the byte table above. Of the records passed, those that the ring drops are
counted in bytes 24-25 of the same frame-end record, because the stager
decides on them before it. A record that a reset of the HyperRAM or bridge
domain destroys is counted in a later frame-end record of the camera, as the
Records after a reset subsection lists.

==========================  ==================================================
Condition                   Balance
==========================  ==================================================
frames lost 0 and           kept = lost + expired + passed + jobs destroyed
bytes 26-27 0
frames lost or bytes        passed + expired + jobs destroyed - (kept - lost)
26-27 above 0               is the number of keypoint jobs that the
                            compactor wrote for the frames without a record
                            since the last frame-end record of the camera
                            that reached the host
==========================  ==================================================

The balance does not close where a frame-end record of the camera in between
was completed with zero bytes (counted in ``RECORDS_CUT``), because the counts
of a cut record are not carried, apart from the exception that Records after a
reset names.

Flag 5 is set on every frame whose frame-end token is still in the compactor
while the descriptor domain is in reset. A frame whose token had already left
the compactor loses the token and is counted as lost. The jobs of either
frame that the reset destroyed are counted in the jobs destroyed field.

The jobs destroyed field is the difference of two counts per camera, each
taken modulo 65,536 and cleared only by configuration. The compactor counts
the keypoint jobs of the camera that the job FIFO takes (issued), and the
fourth word of a frame-end token carries the issued count when the token is
written. The merger counts the keypoint records of the camera that it
passes and the expired jobs that are reported (finished). When the merger
completes a token, the jobs destroyed are the issued count of the token less
the finished count, less that same difference at the last frame-end record of
the camera that the merger wrote. Every job that the job FIFO takes is
passed, expired or destroyed before the token of its frame completes, because
the token waits for every earlier job of its engine, and no job of a later
frame of the camera enters the job FIFO before it (Holding and release). The issued count freezes while the engine
domain is in reset, and the finished count counts a record closed in the last
cycle before a descriptor domain reset.

The merger's passed and expired counts, its start numbers and flags 8 and 9
are held in flops that only configuration clears, so a descriptor domain reset
does not restart them. A keypoint record is counted as passed when the merger
writes its last word, because a record cut by a reset is withdrawn from the
record FIFO.

Record Ring
===========

The stager writes records into a ring of contiguous 144-byte slots in the
8 MB HyperRAM and reads them back in the order written into the output FIFO
towards the bridge. The ring has 58,254 slots, slot s at byte address 144 s.
The last 1,024 free slots are reserved for frame-end records. No record that
the merger has written whole is lost without a count, and the frame-end
record of a camera frame leaves the device after every keypoint record of that
frame that is delivered.

Record order
------------

A frame-end token at the head of an engine's job queue holds the queue, so
that later jobs wait behind it, until every job handed out before it has
completed (builders 0 and 1 serve engine 0, builders 2 and 3 engine 1). A job
has completed when the merger has written the last word of its record into
the input FIFO of the stager, or when the job has been reported as expired. A
finished record that still waits for the merger has not completed, because
the token could otherwise overtake it. The merger's one-word output register
passes words to the input FIFO in the order taken, so the dispatcher counts a
job complete when the merger takes its last word. The token then goes to the
merger, which formats the frame-end record from it.

The merger counts, per camera, the keypoint records that it passes (when it
writes their last word) and the expired jobs that are reported, from
configuration on and modulo 65,536. When it completes a frame-end token of
the camera, it takes both counts and writes their increase since the last
frame-end record of the camera that it wrote whole into bytes 30-31 and 20-21
of the body. The counts taken become the new starting points only when the
record's last word is written, so the jobs of a frame whose record a reset
cuts are counted in the next record of the camera. Because the token waits
for every earlier job of its engine, the counts of a record that follows its
camera's last record are those of the frame that the token ends.

The merger writes whole records into the input FIFO and never interleaves two
records. Its six sources (builders 0 to 3 and the frame-end records of engines
0 and 1) are served round-robin, one whole record per grant, starting after
the source granted last. While an engine's frame-end record waits, that
engine's builders are not served, so no record of a later frame can pass it.
One cycle passes between records for the grant. The worst wait of a record,
from its first word being offered, is the rest of the record in progress and
one record of each other source, 6 x 37 = 222 descriptor cycles (2.96 us)
while the record FIFO takes a word per cycle, and the merger testbench
measured at most 218. Records of different cameras may be interleaved in any
order. The ring and both
FIFOs keep the order in which records are written, so the order at the bridge
is the order in which the stager accepted them.

Accept and drop
---------------

The stager decides on a record when its first word (bit 33 set) is at the head
of the input FIFO and the previous record has left the head. It reads the
record type (bit 32) and the camera (word 0, bits 9:8), and compares the free
slots with the reserve. The free slots are 58,254 minus the used count, taken
at the start of the decision cycle. The used count rises when a record is
accepted, before its write starts, and falls when its read burst completes.
A write that is still in flight is therefore always counted, and a slot freed
in the decision cycle is seen one cycle later.

The decision is shown below.

==============  ==========================  ==========================================
Record          Free slots                  Action
==============  ==========================  ==========================================
Keypoint        more than 1,024             accepted
Keypoint        1,024 or fewer              dropped, ring-dropped count of its camera
                                            raised by one
Frame-end       1 or more                   accepted, counts of its camera written
                                            into it and then cleared
Frame-end       0                           dropped, lost-frame count of its camera
                                            raised by one and by the frames lost
                                            that the record carries, and its job
                                            counts added to those of its camera
==============  ==========================  ==========================================

A dropped record is removed from the input FIFO word by word and none of its
words is written, so records are dropped whole. An accepted record is given
the slot at the allocation pointer, which then advances and wraps from 58,253
to 0.

Each camera has two 16-bit counts, which saturate at 65,535, and three job
counts (expired, passed and jobs destroyed), which are taken modulo 65,536.
The counts are
taken and cleared in the cycle in which a frame-end record of that camera is
accepted, not when its write completes. During the write the stager replaces
word 10 of the record (bytes 40 to 43) with the ring-dropped count in bits
15:0 and the lost-frame count in bits 31:16. The merger leaves these bytes
zero. The stager also adds the job counts of the camera to the fields of the
record as their words are copied (word 9 bits 15:0 expired, word 11 bits
31:16 passed, word 13 bits 15:0 jobs destroyed), modulo 65,536. It takes them
in the cycle after the decision, when the counts are cleared, and a cut found
in that cycle waits one cycle. The job counts of a dropped frame-end record
are added to those of its camera when its word 13 passes. After a reset of the ring the stager also sets bit 6 of the error flags
(word 11, bit 6) in the first frame-end record of each camera that it writes.

Bursts and commits
------------------

The HyperRAM controller runs one burst at a time, so a read and a write are
never in flight together. Every burst moves one whole record, and there is no
read-modify-write. A write burst starts only when all 36 words of the record
are in the input FIFO, because a burst cannot wait for data once chip select
is low. A read burst starts only when the output FIFO has room for 36 words,
because it cannot wait for room either. When a write and a read are both
waiting, the controller alternates between them, starting with the one that
was not served last.

The ring registers are listed below.

=====================  =================================  =============================================
Register               Changes when                       Used for
=====================  =================================  =============================================
Allocation pointer     a record is accepted               slot of the next accepted record
Read pointer           a read burst completes, with the   slot of the next read, and the slot freed
                       last word in the output FIFO
Used count             +1 on accept, -1 on read           accept decision
                       completion
Readable count         +1 on write completion, -1 when    read request
                       a read starts
=====================  =================================  =============================================

The readable count takes the place of a committed write pointer, because
writes complete in the order of allocation. A slot is therefore read only
after its write burst has completed, and it is written again only after its
read burst has completed and the record is in the output FIFO. The pointers
are slot numbers from 0 to 58,253, and the used count tells an empty ring from
a full one.

The input FIFO of these rules is the record FIFO from the merger (512 words,
which hold 14 records) together with a one-record staging buffer (one EBR). An accepted record is copied into
the buffer, with words 10 and 11 patched for a frame-end record, and its write
burst starts when all 36 words are there. The next decision waits until the
write burst has taken the last word from the buffer, and for one cycle after a
count change or a change of the ring tallies by the read side. A record is therefore decided while the
previous write burst is still in flight, but never while the previous record
is being copied. A read starts when records are readable, the output FIFO has
room for 36 words and the bridge side of the output FIFO is not in reset, and
its words go straight into the output FIFO with bit 32 marking the first. The
stager takes ``out_free``, the free words of the output FIFO as its write side
sees them, for the room test.

The stager keeps a list of the records in the output FIFO, from the cycle
after the first word of each is read until the bridge begins it or a walk
after a reset counts it. The bridge can begin a record while its read is still
pushing words. The bridge keeps two counts, which ``begun_count`` carries to
the HyperRAM clock in Gray code, four cycles late. Neither count nor any of
its synchronizer stages has a reset.

=============  ====================================================  ==========================
Count          Steps when                                            Used by the stager
=============  ====================================================  ==========================
``out_taken``  the packetizer takes a first word from the output     walk after a HyperRAM
               FIFO                                                  domain reset
``out_begun``  the chip takes the first byte of a record at the      every step takes the
               pins                                                  oldest entry off the list
=============  ====================================================  ==========================

A record that the packetizer has taken but whose first byte the chip has not
taken is in flight. It is always the oldest entry, and there is at most one,
because the byte path between the packetizer and the pins holds four bytes
and a record has 144. A reset of the HyperRAM domain leaves a record in
flight to the bridge, which completes it, and a reset of the bridge side
destroys it.

The used count and the two counts of every camera can be read in the ring
window of the register map. The stager takes the slot count, the reserve and
the output FIFO size (512 words) as parameters, with the values above as
defaults, so that its unit testbench can run the ring at the size of the
model check. The top level passes ``RING_SLOTS`` and ``RING_RESERVE`` to the
first two (see Parameters).

Record FIFO
-----------

The record FIFO keeps its content across a reset of either side, so that no
record that the merger has written whole is lost there. Counting the records
destroyed in it instead would need a per-camera tally of its content, with
the counts that its frame-end records carry, kept in the descriptor domain
and carried across to the stager. Keeping the content needs only pointers that
survive the reset.

The FIFO (``record_fifo``, 512 x 34 in one EBR) has the four pointers listed
below. Every pointer, and every synchronizer stage of a published pointer,
is cleared only by configuration.

================  ==========  ===================================================
Pointer           Side        Moves
================  ==========  ===================================================
Write             descriptor  +1 for each word written
Commit            descriptor  to the write pointer when the last word of a record
                              is written (``merged_last``)
Published write   descriptor  +1 per cycle towards the commit pointer, sent to the
                              HyperRAM side in Gray code
Fetch             HyperRAM    +1 for each word fetched into the two output stages
Taken             HyperRAM    +1 for each word that the stager takes, sent to the
                              descriptor side in Gray code
================  ==========  ===================================================

The published write pointer steps by one per cycle, so that exactly one bit of
its Gray code changes in a cycle, although a record commits 36 words at once.
The HyperRAM side therefore sees whole records only. The descriptor side
counts its free space from the taken pointer, so a word fetched but not taken
is never overwritten.

A reset of the descriptor side returns the write pointer to the commit
pointer, which withdraws the words of a record that the merger had not
finished. A reset of the HyperRAM side empties the two output stages and
returns the fetch pointer to the taken pointer, so the words fetched but not
taken are fetched again. Each side refuses transfers from the assertion of
its own reset until the first rising edge of its clock after release, and the
other side keeps working meanwhile. A record that the stager was copying when
its reset came has been accepted, so the walk after the reset counts it as
destroyed, and the words of it still in the FIFO are removed as words outside
a record once the input opens.

Host stalls
-----------

The bridge may stop taking words for any time. The output FIFO then fills,
reads stop, and the ring fills with accepted records. Keypoint records are
dropped once 1,024 or fewer slots are free, and frame-end records once none
is free. Nothing upstream of the stager is stopped by a stall, because the
stager always empties its input FIFO. When the bridge resumes, the ring drains
in order, and the first frame-end record of each camera that is accepted
carries the counts of what was dropped since the last one.

Reset of the HyperRAM domain
----------------------------

A reset of the HyperRAM domain alone empties the ring, resets and retrains the
device, and counts every record that it destroys in the stager. The following
records are destroyed and counted:

- the record that the stager is copying or writing
- every record in the ring
- every record in the output FIFO that the bridge has not begun

A destroyed keypoint record raises the ring-dropped count of its camera by
one. A destroyed frame-end record raises the lost-frame count of its camera by
one and by the frames lost that it carries, and adds the two counts and the
three job counts that it carries to the counts of its camera. The frames
lost are in word 12, which follows the decision, so the stager adds them to
the lost-frame count when word 12 of a dropped record passes, and to the ring
tallies when word 12 of an accepted record is copied. The job counts of an
accepted record join the ring tallies with its last word. Until then the
stager holds them, with those that the record took at its decision, in flops
that only configuration clears, and the walk after a reset adds them to the
counts of the camera. The fields of a record that a reset cuts before its
word 9, 11 or 13 is copied are lost, like its frames lost before word 12,
because the rest of the record is removed from the record FIFO as words
outside a record. The record FIFO keeps its content (see Record FIFO), and the merger goes on
writing into it during the reset, so no record that waits there is lost. A
record that the bridge has begun is completed with zero bytes and counted by
the bridge, as the Record stream section of the interface document defines.

The bridge has begun a record when the packetizer has taken its first word,
because the packetizer then completes it. The bridge side can take a word at
its first three edges after the reset is asserted and is flushed by its
fifth (see Resets in the Clocks and Resets section), so the last step of
``out_taken`` reaches the stager at most 90 ns after the reset is asserted.
The walk reaches the list nine cycles after release at the earliest, and the
reset lasts at least four bridge cycles (67 ns), so the walk reads the
settled count.

The counts, the per-camera tallies of the records held in the ring (keypoint
records, frame-end records and the counts these carry) and the list of
records in the output FIFO are held in flops that only configuration clears.
A record leaves the tallies and joins the list in the cycle after its first
word is read from the device. The counts that a frame-end record
carries are read with its words 9 to 13, so they leave the tallies and join
its list entry only when its read completes. A reset that cuts the read
therefore leaves them in the tallies, and they are counted whether or not the
bridge had begun the record.
After release the stager adds the tallies and every listed record not begun
to the counts, and only then opens its input. The listed records not begun
are all but those in flight by ``out_taken``. The walk counts them from the
newest entry, and the record in flight stays listed until the step of
``out_begun`` for its first byte takes it off. It takes no word from the
record FIFO and starts no read until this is done, and the output FIFO
refuses transfers until both of its sides report release. The first
frame-end record of each camera accepted after a reset (not after the
start-up) has bit 6 of its error flags set.

A reset of the bridge side alone flushes the output FIFO. The bridge has
begun a record when the chip has taken its first byte, because the bridge
then completes it after the reset (see the Record stream section of the
interface document), and a record in flight is lost with the bridge's state.
The stager stops starting reads and withdraws a read request that the
controller has not yet taken. Once it has seen the bridge side in reset for
four cycles, ``out_begun`` has settled, and the stager adds every listed
record still there to the counts, from the oldest entry, while decisions
wait. A listed record whose read is still running is counted once its read
completes, with the counts that it carries. Until the walk is done the stager
pushes no word into the output FIFO, so a record read meanwhile is destroyed
and counted as well, and none can reach the bridge behind the records that the
walk counts. A record whose next first word arrives before its 36th word
is destroyed and counted, and its slot is handed back. The record FIFO
passes whole records only, so this is a guard against a fault upstream.

Model check
-----------

The ring protocol was model-checked with Rumur before the stager was designed,
with two models at the smallest size at which requests collide. The record
path model (``model/murphi/record_path.m``) follows every record as a message
from the job queue to the host. A message that its receiver does not expect in
its state (a job for a busy builder, a completion without a job, a controller
command during a burst, a burst completion that the stager did not start) is
an error. It resets the engine, descriptor or HyperRAM domain once, at any
time, and checks the frames lost, the jobs destroyed and the keypoint balance
of the Records section. Each token carries the issued count of its camera.
The merger keeps its passed and expired counts from configuration on, with
the values of the last frame-end record that it wrote whole. It completes a
token in one step and writes the frame-end record in a later one, and builder
records wait in between. The stager pipeline model (``model/murphi/stager_pipeline.m``)
follows the accept stage, the controller and both FIFOs cycle by cycle, with
the ring registers above and only the stalls of this section. The merger and
the host may each move or wait in every cycle.

The model sizes are listed below. Three slots with a reserve of one is the
smallest ring in which a slot is being read, a slot is unread and a slot is
being written at once, and in which the reserve is a strict part of the ring.
Two builders can finish out of order, and two cameras and two frames make the
counts ride from one frame-end record to the next. The record path model has
only two keypoint jobs, so it takes a reserve of two, with which one keypoint
record too many already breaks the reserve.

======================  ============================  ==============================
Size                    Record path model             Stager pipeline model
======================  ============================  ==============================
Cameras                 2 on one engine               2
Builders                2                             none
Frames per camera       2                             not modelled
Keypoint jobs           at most 2 per frame, 2 in     at most 6 records in all,
                        all                           each of either type
Job queue               2 entries                     none
Input FIFO              2 records                     4 words
Record length           1 message                     3 words
Output FIFO             1 record                      4 words
Ring                    3 slots, reserve 2            3 slots, reserve 1
Resets                  1 of the engine,              none
                        descriptor or HyperRAM
                        domain, at any time
Count modulus           4                             not modelled
Burst timing            start and completion          command 1, read latency 1,
                                                      1 word per cycle, end 1
======================  ============================  ==============================

Neither model has the bridge's counts of records taken and begun. The host
of the record path model takes a whole record in one step, and the stager
pipeline model has no reset. The ``begun`` test of the stager testbench and
the top-level scenario ``begun_resets`` cover the begun test instead.

The properties are listed below. Both models also check that the used count
equals the slots actually held, and that a record is dropped only when the
reserve or the whole ring is really full. Each model declares cover
conditions (ring full, both kinds of drop, counts delivered, a decision during
an uncommitted write, a token waiting for both builders, a reset
with records destroyed, a record held in the record FIFO through a HyperRAM
reset, a frames lost count delivered, a jobs destroyed count delivered, also
with frames lost, an expired count delivered, the stager carrying the job
counts of a dropped or destroyed frame-end record, a job dispatched while a
frame-end record waits in the merger) and fails if one is never reached.

=========================================  ===================================================
Property                                   Checked by
=========================================  ===================================================
Frame-end order per camera                 record path: no record of a camera reaches the host
                                           after a later frame-end record of that camera
Frames lost counted                        record path: tokens destroyed = frames lost not yet
                                           written + carried in records + delivered +
                                           handed to the lost-frame count, and the frames
                                           lost written equal the tokens destroyed since the
                                           last frame-end record
Keypoint balance                           record path: a delivered frame-end record with no
                                           frames lost and lost-frame count 0 has kept =
                                           passed + expired + jobs destroyed, and any other
                                           has passed + expired + jobs destroyed - kept equal
                                           to the jobs issued for the frames that have no
                                           record at the host since its last one
Job accounting                             record path: per camera, jobs issued = keypoint
                                           records delivered + the dropped, expired and
                                           jobs destroyed counts delivered + jobs in flight
                                           (in the queue, dispatcher and builders, keypoint
                                           records behind the merger, counts not yet
                                           reported, the job counts that the stager carries
                                           from dropped or destroyed frame-end records, and
                                           the merger's balance above that of its last
                                           written record, which is never negative)
No loss without a count                    record path: produced = held + delivered +
                                           destroyed, and destroyed = counts pending +
                                           carried + delivered in frame-end records;
                                           pipeline: the same balance once it is empty
No read before the write completes         both: the controller checks the slot state
No overwrite of an unread slot             both: the controller checks the slot state
Whole-record drops and bursts              pipeline: decisions only at a first word, drops and
                                           bursts take exactly the words of one record, no
                                           record split or interleaved at the host
Data and order                             pipeline: the host receives the accepted records
                                           in order, with the counts written by the stager
Reserve                                    both: at most 3 less the reserve keypoint
                                           records in the ring
Freedom from deadlock                      both: from every state the model can reach the
                                           state in which every record is delivered or
                                           counted (Rumur liveness)
=========================================  ===================================================

``model/murphi/run.sh`` (``make model``) generates each verifier with Rumur
2025.02.02, compiles it with ``gcc -O2 -mcx16``, and runs it for at most 300 s.
It fails unless each model explores its whole state space with no error and
every cover is reached. ``THREADS`` sets the verifier threads, one per core
by default. The results of ``THREADS=2 make model`` are shown below.

=================  ============  ==============  ==========
Model              States        Rules fired     Time (s)
=================  ============  ==============  ==========
Record path        1,455,573     4,751,787       143
Stager pipeline    4,300,847     15,124,194      149
=================  ============  ==============  ==========

The same script plants the faults below, one at a time, in a copy of a model,
and fails unless each run reports the property listed. The last change is
masked by the one-burst controller, because a read cannot start before the
write burst in flight has ended, so its run must pass. The accept decision
still has to count the write in flight, as the used count fault shows.

===========================  ================  =====================================================
Fault                        Model             Reported
===========================  ================  =====================================================
Job completes when the       record path       builder received a job while busy, or every
builder finishes                               issued job is received, counted or in flight
                                               (the verifier threads may meet either first)
Token passes with one job    record path       every issued job is received, counted or in flight
outstanding                                    (the merger counts the outstanding job as
                                               destroyed, so the record balances, but its
                                               balance goes negative)
Keypoint records may use     record path       no keypoint record in the reserve
the reserve
Read starts during a write   record path       command while a burst is in flight
Reset forgets the ring       record path       no record vanishes
Counts not written into the  record path       every destroyed record is counted
frame-end record
Merger never reports a job   record path       liveness: every record is delivered or counted
complete
Record FIFO flushed by a     record path       no record vanishes
HyperRAM reset
Start numbers restart at a   record path       frames lost do not match the tokens destroyed
descriptor reset
Passed counts cleared by a   record path       every issued job is received, counted or in flight
descriptor reset
Passed count taken when the  record path       passed and jobs destroyed miss the jobs of the
token completes                                frames lost
Passed starting point never  record path       kept less passed is not the jobs destroyed, or
moved                                          passed and jobs destroyed miss the jobs of the
                                               frames lost (the verifier threads may meet
                                               either first)
Jobs destroyed starting      record path       every issued job is received, counted or in flight
point moved when the token
completes
Dropped frame-end record     record path       every destroyed record is counted
forgets its frames lost
Dropped frame-end record     record path       every issued job is received, counted or in
forgets its jobs destroyed                     flight, or passed and jobs destroyed miss the
                                               jobs of the frames lost
Used count raised at write   stager pipeline   ring pointers match the slots held (without that
completion                                     check, no keypoint record in the reserve)
Read starts with room for    stager pipeline   output FIFO overflow
one word
Write starts on the first    stager pipeline   write burst ran out of data
word
Counts cleared by an         stager pipeline   every record is delivered or counted once the
accepted keypoint record                       pipeline is empty
Reader waits for two         stager pipeline   liveness: pipeline empties with every record sent
readable records
Readable count raised at     stager pipeline   no error (masked)
burst start
===========================  ================  =====================================================

One counterexample was found against the first version of the frames lost
rules. A frame-end record that reported frames lost was dropped by a full
ring, and the count went with it. The stager now adds the frames lost of a
dropped or destroyed frame-end record to the lost-frame count, and the ring
case ``frames_lost_carried.txt`` replays the case. Each counterexample of a
planted fault is kept as a case in ``tests/cases/ring/``, which the stager
and record path testbenches replay, or is covered by a unit test (the
record FIFO flush by the stager ``resets`` test, the start numbers and counts
across a descriptor reset by the merger testbench). An input FIFO shorter
than one record was also tried, and the model then never wrote a record.

The jobs destroyed field brought two more counterexamples. In the first, a
descriptor domain reset cut a frame-end record after its token had completed,
and the merger had already cleared the passed and expired counts of that
frame, so the next record reported frames lost 1 without the jobs of the lost
frame. The merger now moves the starting points of its counts only when a
record is written whole, and the merger testbench replays the case. In the
second, the ring dropped a frame-end record that carried jobs destroyed and
expired counts, and the stager handed on only its frames lost. The stager now
adds the expired, passed and jobs destroyed counts of a dropped or destroyed
frame-end record to those of the next frame-end record of the camera that it
accepts, and the ring case ``job_counts_carried.txt`` replays the case.

The models leave out the following:

- the second engine, whose dispatcher is independent of the first and only
  adds another source to the merger
- refused frame starts, flag 8 and the restart of the frame counter, so start
  numbers equal frame numbers. An engine domain reset loses a camera's frame
  in the model only if the frame has jobs issued
- the compactor during a descriptor reset, which waits in the model instead
  of discarding released keypoints as lost, and flags 5 and 9
- a record cut part way by a reset, because the merger writes a record in
  one step, so the withdrawal of its words by the record FIFO is not checked.
  A reset can cut a frame-end record between its token and its writing
- the copy of a record into the staging buffer word by word, so a reset that
  cuts the copy of a frame-end record before its job fields is not checked
- the read of a record into the output FIFO word by word, which the record
  path model completes in one step, so the host never begins a record whose
  read is still running
- the second job slot of each builder, because a builder of the model holds
  one job at a time and takes the next only when idle
- expiry other than of a job in a job channel at an engine domain reset,
  which reaches the dispatcher and the merger in one step, and frame aborts
  and their error flags
- a second reset, so a starting point moved at the wrong time is caught only
  by the job accounting property
- counts above 3, because the model takes them modulo 4
- count saturation, and bit 6 of the error flags after a reset
- the timing of a reset, which the record path model takes as one step and
  the pipeline model leaves out, so the walk of the FIFO memories after
  release is not checked
- the real burst timing (3 command cycles, 11 latency cycles, 2 cycles per
  word, chip-select high and recovery) and the clock ratios of the crossings
- records longer than 3 words, rings larger than 3 slots and more than 6
  records in the pipeline model

The first record path model, with up to 2 keypoint jobs per frame and no limit
in all, had passed 43 million states after 300 s and was cut down to a total
of 3 keypoint jobs. With the descriptor reset added, 3 jobs in all gave 6.9
million states in 311 s on 2 threads before the liveness proof had started,
so the total was cut to 2 and the reserve raised to 2. The jobs destroyed
field, the separate token step of the merger and the engine domain reset
raised the record path model from 1,055,896 to 1,455,573 states (63 s to
137 s on 2 threads). Carrying the job counts of lost frame-end records in the
stager left it at 1,455,573 states (143 s on 2 threads).

Ring test cases
---------------

A ring test case is a text file with one event per line. A ``#`` starts a
comment, and blank lines are ignored. Lines run in order, and each waits for
the previous one to finish. Fields that a line does not give (keypoint
position, timestamps) are filled in by the testbench. The lines are listed
below.

===================================================  ==================================================
Line                                                 Meaning
===================================================  ==================================================
``ring slots=S reserve=R output=N``                  First line. Stager parameters, the output FIFO
                                                     holding N whole records and one word
``host stop``                                        The bridge takes nothing
``host go``                                          The bridge takes a word whenever one is there
``host take=K``                                      The bridge takes K whole records and stops
``push camera=C type=T frame=F [gap=G] [frames=N]``  One record (T is ``keypoint`` or ``frame-end``)
``[expired=E] [passed=P] [destroyed=J]``             is written into the input FIFO with G idle
                                                     cycles between words (default 0). A
                                                     frame-end record carries N frames lost
                                                     and the job counts E, P and J (default 0).
                                                     A word refused for 100,000 descriptor
                                                     cycles fails the case
``queue camera=C type=T frame=F``                    A keypoint job or a frame-end token enters the
                                                     job queue of the camera's engine
``finish builder=B``                                 Builder B completes its current job
``reset``                                            HyperRAM domain reset for 16 cycles. The next
                                                     line starts in the first cycle after release
``reset at_word=N``                                  The same reset, asserted once the stager has
                                                     taken words 0 to N-1 (N from 1 to 35) of the
                                                     last record pushed from the record FIFO, so
                                                     that words N to 35 are not copied
``reset at_read=N``                                  The same reset, asserted once the stager has
                                                     pushed words 0 to N-1 (N from 1 to 35) of a
                                                     record read from the ring into the output FIFO
``reset bridge [at_read=N]``                         The bridge side is reset for 16 bridge cycles
                                                     instead
``settle``                                           Wait until nothing moves without a further line,
                                                     failing after 100,000 HyperRAM cycles
``expect ring used=N``                               The used count is N
``expect cut records=N``                             The host has seen N records completed with zeros
                                                     since the case began
``expect counts camera=C dropped=D lost=L``          The counts of camera C are D and L, and its
``[expired=E passed=P destroyed=J]``                 job counts are E, P and J where given
``expect deliver camera=C type=T frame=F``           These lines, in file order, give every record
``[dropped=D lost=L]``                               that the bridge must deliver, in delivery order,
``[expired=E passed=P destroyed=J] [flags=X]``       with the counts of a frame-end record. The job
                                                     counts and the error flags (X, word 11 bits
                                                     15:0) are checked only where given
``expect end``                                       Every listed record was delivered, and no other
===================================================  ==================================================

When a reset cuts the copy of a record, the testbench checks that the words
of it left in the record FIFO are removed before the next first word and
that the record is never delivered. No random descriptor word of a cut
keypoint record may reach the host.
A record that the host has begun when a reset flushes the output FIFO is
expected to be counted as cut at the host only, and every other record read
from the ring and not yet delivered is expected to be counted as destroyed.

A case with ``queue`` or ``finish`` lines needs the dispatcher, builders and
merger, and the others run on the stager alone. The cases are listed below.

==================================  =====================================  =====================
Case                                Shows                                  Fault it catches
==================================  =====================================  =====================
reserve_keypoint_drop.txt           keypoint record decided as the         reserve_open,
                                    previous write completes               alloc_at_commit
frame_end_waits_for_builders.txt    token held for a builder that          token_early,
                                    finishes late                          done_at_ready,
                                                                           done_never_sent
read_write_exclusive.txt            writes and reads due together          read_during_write
reset_counts.txt                    reset with a full ring and a held      reset_forgets_ring,
                                    output record, push at release         patch_forgets_count
output_room.txt                     reads wait for room                    read_without_room
whole_record_write.txt              slow words into the input FIFO         write_before_record
count_survives_keypoint.txt         accepted keypoint leaves the counts    count_cleared_by_keypoint
single_record.txt                   one record alone is read out           reader_waits_for_two
frames_lost_carried.txt             dropped and destroyed frame-end        frames_not_carried
                                    records hand on their frames lost
job_counts_carried.txt              dropped and destroyed frame-end        jobs_not_carried
                                    records hand on their job counts
cut_before_word_9.txt               frame-end copy cut after words 0 and   copy not modelled
                                    0 to 8 keeps none of its fields
cut_after_word_9.txt                frame-end copy cut after words 0 to 9  copy not modelled
                                    and 0 to 10 keeps its expired count
cut_after_word_11.txt               frame-end copy cut after words 0 to    copy not modelled
                                    11 keeps expired and passed counts
cut_after_word_12.txt               frame-end copy cut after words 0 to    copy not modelled
                                    12 keeps its frames lost too
cut_after_word_13.txt               frame-end copy cut after words 0 to    copy not modelled
                                    13 and 0 to 34 keeps every field
cut_keypoint.txt                    keypoint copy cut after words 0 and    copy not modelled
                                    0 to 34 is counted as dropped
reset_during_read.txt               HyperRAM reset in a read that the      read not modelled
                                    bridge has begun, and in one that it
                                    has not
bridge_reset_during_read.txt        bridge reset in a read that the        read not modelled
                                    bridge has begun
==================================  =====================================  =====================

Clocks and Resets
=================

Clocks
------

The clocks are listed below. Every PLL output drives its own global clock.

======================  ==========  =====================================================
Clock                   Frequency   Source
======================  ==========  =====================================================
Oscillator              25 MHz      board oscillator on PLL input pin A6 (bank 0)
Engine                  100 MHz     PLL 0 CLKOP
Descriptor              75 MHz      PLL 0 CLKOS
HyperRAM                100 MHz     PLL 1 CLKOP
HyperRAM CK             100 MHz     PLL 1 CLKOS, 90 degrees after CLKOP
HyperRAM capture        100 MHz     PLL 1 CLKOS2, phase trained at start-up
Bridge                  60 MHz      PLL 2 CLKOS from the bridge CLKOUT on PLL input
                                    pin A19 (bank 1), 292.5 degrees after CLKOP
Camera edge (x4)        192 MHz     forwarded clock through ECLKSYNCB
Camera (x4)             96 MHz      CLKDIVF, divide by 2
======================  ==========  =====================================================

PLL 0 and PLL 1 are fed by the oscillator with a reference divider of 1, a
feedback divider of 4 and CLKOP as feedback, so both VCOs run at 600 MHz. Their
output settings are listed below.

===  ======  ================  ======  =======  ==============
PLL  Output  Clock             Divide  Phase    CPHASE, FPHASE
===  ======  ================  ======  =======  ==============
0    CLKOP   engine            6       0        2, 0
0    CLKOS   descriptor        8       0        2, 0
1    CLKOP   HyperRAM          6       0        2, 0
1    CLKOS   HyperRAM CK       6       90       3, 4
1    CLKOS2  HyperRAM capture  6       trained  2, 0
===  ======  ================  ======  =======  ==============

PLL 1 has dynamic phase control. ``phase_select`` must be 2'b01 (CLKOS2) for
every step, because 2'b00 would move the CK clock and 2'b11 the feedback
clock. A step is applied on the falling edge of ``phase_step``, which must be
high for at least 5 ns with ``phase_select`` and ``phase_direction`` stable
5 ns before it. ``phase_direction`` 0 delays the clock. One step is one eighth
of a VCO period (208 ps), so 48 steps span a 100 MHz period.

Camera gearing
--------------

The forwarded clock enters a PCLK pin of its bank and drives an ECLKSYNCB,
whose 192 MHz edge clock drives a CLKDIVF (divide by 2) and the IDDRX2F of
both lanes. Each lane passes a DELAYF in ``ECLK_CENTERED`` mode, the fixed
delay for a centre-aligned forwarded clock, so the receiver does not train the
bit phase. Each IDDRX2F delivers four bits per camera clock cycle, lane 0 in
bits 3:0 and lane 1 in bits 7:4 of ``lane_bits``, with bit 0 (and bit 4) the
earliest. A word is sent most significant bit first, so a word that starts at
bit 0 of one cycle has its MSB in bit 0 and its LSB in bit 3 of the next
cycle.

Both cameras of a side are in the upper bank of that side, because nextpnr
assigns the edge clocks of a bank in the order of the sorted port names,
always starting with edge clock 0. With one camera per bank both cameras of a
side would take edge clock 0, and the second could not reach its CLKDIVF. The
assignment is listed below, and the place and route log must show the four
promotions of the table.

======  ====  =============  ==========  ================
Camera  Bank  ECLKSYNCB      Edge clock  CLKDIVF
======  ====  =============  ==========  ================
0       7     ECLKSYNC0_BK7  0           X0/Y46/CLKDIV0
2       7     ECLKSYNC1_BK7  1           X0/Y46/CLKDIV1
1       2     ECLKSYNC0_BK2  0           X126/Y46/CLKDIV0
3       2     ECLKSYNC1_BK2  1           X126/Y46/CLKDIV1
======  ====  =============  ==========  ================

The gearing is brought up by the ECP5 start-up sequence for ECLKSYNC and
CLKDIV, run from the engine clock in four steps of eight engine cycles, which
are listed below.

====  ===============  ==============  ========================================
Step  ECLKSYNCB STOP   CLKDIVF, IDDR   Purpose
                       RST
====  ===============  ==============  ========================================
1     low              high            divider and IDDR held in reset
2     high             high            edge clock stopped
3     high             low             reset released while stopped
4     low              low             edge clock restarts, divider in phase
====  ===============  ==============  ========================================

``ready`` rises after step 4 (320 ns). The camera domain reset is released on
the second rising edge of the camera clock after that, so it stays asserted
while the forwarded clock is absent. A gearing reset or a restart by the
clock monitor starts the sequence again from step 1.

The clock monitor samples a divide-by-eight of the camera clock (12 MHz) in
the engine domain. When it has seen no edge for 200 engine cycles, the camera
is lost and the gearing is restarted. The camera is flagged between 1.95 and
2.05 us after the last forwarded clock edge. Once the clock has run for
another 200 engine cycles with edges of the divided clock less than 16 engine
cycles apart (about four times its half period), the gearing is restarted
once more and the camera is no longer lost. A lone edge, such as the one the
restart makes by clearing the divider while the clock is stopped, therefore
does not end the loss.

Crossings
---------

Every crossing uses one of three structures: an asynchronous FIFO with
Gray-coded pointers, a dual-clock EBR with Gray-coded row pointers (the band),
or two-flop synchronizers for levels, Gray-coded counts and the four-phase
handshake of register accesses. The crossings are listed below.

=============================  =================================  ======================
Crossing                       Structure                          Direction
=============================  =================================  ======================
Pixel FIFO (x4)                asynchronous FIFO, 2048 x 9        camera to engine
Receiver counts and levels     Gray-coded counts, levels          camera to engine
Receiver sizes                 quasi-static levels, changed only  engine to camera
                               while the camera domain is in
                               reset
Clock monitor (x4)             divided camera clock, sampled      camera to engine
Job FIFO (x2)                  asynchronous FIFO, 512 x 72        engine to descriptor
Patch row band (x2)            dual-clock EBR, complete-row       engine to descriptor
                               pointers in Gray code
Record FIFO                    asynchronous FIFO, 512 x 34,       descriptor to HyperRAM
                               whole records published, content
                               kept across resets
Output FIFO                    asynchronous FIFO, 512 x 33        HyperRAM to bridge
Configuration bundle           four-phase handshake, levels       bridge to engine
Frame sync and sensor windows  four-phase handshake               bridge to engine
Ring window                    four-phase handshake               bridge to HyperRAM
``STATUS`` bits 9:0            two-flop synchronizers             camera, engine, PLLs
                                                                  to bridge
``CONTROL`` reset requests     level, asserting the reset         bridge to reset
                               asynchronously                     controller
Records taken and begun        Gray-coded counts without reset    bridge to HyperRAM
=============================  =================================  ======================

Two crossings inside the HyperRAM PHY hold by construction, because their
clocks come from one PLL: the CK enable is taken on the falling edge of
CLKOS, 7.5 ns after CLKOP launched it, and the capture ring entries are read
on CLKOP 40 to 60 ns after CLKOS2 wrote them.

Register accesses to another domain use a four-phase level handshake with one
request level from the bridge and one acknowledge level back. The bridge side
raises request only when request and the synchronized acknowledge are both low
and the other side reports that it has left reset. The target side copies the
access when it sees request, strobes its target until the target
acknowledges, and raises acknowledge with the response. The bridge side lowers
request when it sees acknowledge, and the target side lowers acknowledge when
it sees request low. The access bundle does not change from before request
rises until the target side has copied it, and the response does not change
from before acknowledge rises until request falls, so each bundle and
response net must have a routed delay below one period of the receiving clock
(10 ns into the engine and HyperRAM domains, 16.7 ns into the bridge domain).

An access that gets no acknowledge within 1,024 bridge cycles ends with
status 3, but its request stays high until acknowledge or a flush, so the
target performs it at most once and possibly late. A following access waits
until that handshake has returned to idle. The reset controller holds a
domain in reset while its clock is not running, so that a stopped clock ends
a pending access through the flush.

Resets
------

Each domain has its own reset, asserted asynchronously and released on the
second rising edge of its own clock. The sources of each reset are listed
below. A request is a bit of ``CONTROL`` in the bridge domain, which holds the
domain in reset for as long as it is set.

===========  ================  ==============================================
Reset        Clock             Asserted by
===========  ================  ==============================================
gearing      engine            power-on, PLL lock lost
engine       engine            power-on, PLL lock lost, engine request
descriptor   descriptor        power-on, PLL lock lost, descriptor request
HyperRAM     HyperRAM          power-on, PLL lock lost, HyperRAM request
bridge       bridge            power-on, PLL 2 not locked
camera c     camera c          power-on, PLL lock lost, camera c request,
                               gearing start-up or restart of camera c
===========  ================  ==============================================

Power-on lasts 16 oscillator cycles from configuration. PLL lock counts as
present after PLL 0 and PLL 1 have both reported lock for 256 oscillator
cycles (10.24 us), and its loss resets every domain clocked by them at once.
The bridge reset follows the lock output of PLL 2 directly. The gearing reset
runs the gearing start-up and the clock monitors. It is
separate from the engine reset, so that an engine reset does not restart the
cameras.

A reset of either side of a crossing is synchronized into the other side.
Each side is cleared asynchronously only by its own domain reset, and it
takes the other side's reset through a two-flop synchronizer of its own clock
and clears itself on that clock, so no flop takes a value that a reset of
another clock is clearing. Both ends return to idle together, and the
crossing refuses transfers until both sides report release, so no access is
repeated and none is invented. After a reset of one side is asserted, the
other side can still make a transfer at the first three edges of its own
clock and is cleared at its fifth edge. A word that the write side of a FIFO
accepted in that time is flushed with the rest, and a word read in that time
was written before the reset. A Gray-coded pointer or count passes three
flops into the other domain, one more than the reset and release levels, so a
value taken while the other side's reset clears it is replaced before any
logic uses it. The register access bundle and response have no reset and stay
as they were under the handshake. The counts of records taken and begun by the
bridge have no reset at all, so that no reset moves their Gray code by more
than one step. Every domain reset lasts far longer than
the four cycles of the other clock that this takes, because it is held by a
``CONTROL`` bit, a PLL lock or a stopped clock. The record FIFO is the one
exception, because it keeps its content and each side's reset stays on its
own side (see Record FIFO in the Record Ring section). The effects of a reset of one domain alone, at both ends of every
crossing that it has, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - Effect
   * - Camera c
     - The receiver loses lock and its pixel FIFO is flushed at both ends. A
       frame that the engine side had open is closed with a frame abort
       marker, so the engine aborts it and its frame-end record carries flag 4.
       The receiver counts restart from zero, and the engine side keeps
       totals of their increments. The camera rejoins at the first SOF after
       lock returns. No other camera is affected, and the gearing is not
       restarted.
   * - Gearing
     - Asserted only together with the other domains of PLL 0 and PLL 1. The
       gearing sequences and the clock monitors restart, which resets every
       camera domain through its gearing.
   * - Engine
     - The engines, compactors, band write sides, frame sync and sensor
       control restart. The pixel FIFOs are flushed at both ends. Each
       receiver keeps lock, drops the frame it is delivering without a
       marker, and delivers again from the first SOF after the FIFO has
       been released. Every frame in progress ends without a frame-end
       record, and the frame counters restart from 0. The per-camera counts
       of frame starts, which give the start numbers, are cleared only by
       configuration and keep counting. The job FIFOs are flushed, so the
       tokens in them are lost, and jobs already dispatched expire because
       the band counts stay at 0 until row 0 of each stream's next frame.
       Frame sync and sensor window accesses end with status 3 until
       release, the configuration is sent again after it, counters and the
       timebase restart from zero, a running I2C transfer is cut, triggers
       stop, and the camera reset pins stay high until the configuration has
       arrived again.
   * - Descriptor
     - The dispatchers, builders and merger restart. The merger's passed and
       expired counts, start numbers and flags 8 and 9 are kept. The job
       FIFOs are flushed. While their descriptor side is in reset the
       compactors discard released keypoints as lost, drop a word in their
       output register, restart a token being written afterwards, and set
       flag 5 on every frame in progress. The band pointers fall to 0 on the
       descriptor side and step back up to the engine-side counts. Tokens in
       the job FIFOs, the dispatchers and the merger are lost, so those
       frames get no frame-end record. The record FIFO keeps its whole
       records and withdraws the words of a record that the merger had not
       finished, and the stager goes on reading it.
   * - HyperRAM
     - Described in the Reset of the HyperRAM domain subsection. The record
       FIFO keeps its content and the merger goes on writing into it. The
       output FIFO is flushed, the device is reset and trained again, and
       ring window accesses end with status 3 until release.
   * - Bridge
     - The pins return to their idle levels at once. The command being
       received and the queued responses are lost, and the record or
       response being written is cut. Page 0 returns to its reset values, so
       every ``CONTROL`` request is released, and the engine copy of the
       configuration returns to the reset values through the flush of its
       crossing. The output FIFO is flushed, and the stager counts the
       records in it that the bridge had not begun.

Records after a reset
---------------------

The record stream after a reset of one domain alone is listed below. The
fields named are those of the frame-end record in the Records section, and
"the next record" of a camera is the next frame-end record of that camera
that reaches the host. Frame starts are counted in every case, so the frames
lost field of the next record of a camera counts every frame that the reset
left without a frame-end record, and the start numbers name them.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Domain
     - Frames without a frame-end record
     - What the host sees
   * - Engine
     - Every frame of every camera whose frame-end token had not left the job
       FIFOs: the frames being received, the frames waiting for their
       keypoints, and the tokens in the job FIFOs.
     - A frame whose token had left the job FIFOs still ends with its record,
       with flag 8 clear. The first record of each camera for a frame started
       after the reset has flag 8 set, a frame counter that counts from 0
       again, and frames lost equal to the frames of that camera lost to the
       reset (together with any refused starts since the previous record).
       Keypoint records of the lost frames that the builders finish reach the
       host with their old frame counters. These records, and the jobs of the
       lost frames that expire instead, are in the passed and expired counts
       of that first record. The jobs in the job FIFOs are destroyed and
       counted in its jobs destroyed field.
   * - Descriptor
     - Every frame whose token was in a job FIFO, a dispatcher or the merger,
       including a frame-end record that the merger had not finished
       writing.
     - The next record of each camera has flag 9 set and frames lost equal to
       those frames of that camera (with any refused starts). A frame whose
       token was still in its compactor ends with a record that has flag 5
       set. The jobs in the job FIFOs, the dispatchers, the builders and the
       merger are destroyed and counted in the jobs destroyed field of the
       next record of their camera. Every keypoint and frame-end record that
       the merger had written whole reaches the stager.
   * - HyperRAM
     - None. A frame-end record destroyed in the stager is counted in bytes
       26-27 instead.
     - The first frame-end record of each camera accepted after the reset
       has flag 6 set and carries in bytes 24-25 and 26-27 the keypoint and
       frame-end records of that camera that the reset destroyed (the record
       being copied or written, the ring, and the output FIFO records not
       begun), with the counts and frames lost that the destroyed frame-end
       records carried, and their expired, passed and jobs destroyed counts are
       added to bytes 20-21, 30-31 and 36-37 of that record. Frames lost is 0
       unless a start was refused. The
       record that the bridge had begun is completed with zero bytes and
       counted in ``RECORDS_CUT``, not in the record stream.
   * - Bridge
     - None. A frame-end record in the output FIFO is counted in bytes 26-27
       instead.
     - The records in the output FIFO that the bridge had not begun, including
       one whose first byte the chip had not yet taken, are
       counted in bytes 24-25 and 26-27 of the next frame-end record of their
       camera accepted by the stager, without flag 6, and the job counts of
       the frame-end records among them are added to bytes 20-21, 30-31 and
       36-37 of that record. The record that the
       bridge was writing is cut, and after the reset the bridge completes
       it with zero bytes and counts it in ``RECORDS_CUT``, not in the
       record stream. The bridge
       domain is reset alone only when PLL 2 loses lock, that is when the
       bridge chip stops its clock.
   * - Camera c
     - None. The frame being received ends with a record that has flag 4
       set, and the camera rejoins at its next frame start.
     - Only camera c is affected. Frames lost is 0, and frames that the
       camera sends while it is in reset or before lock returns are never
       started and have no start number.

Records are lost without a count in the record stream only where the table
says so. The record that the bridge was writing at a reset of the bridge or
the HyperRAM domain is completed with zero bytes and counted in
``RECORDS_CUT`` only, and the job counts of a frame-end record cut there are
lost with it. The one exception is a frame-end record whose read from the
ring a HyperRAM domain reset cut. Its counts are still in the ring tallies,
so they are counted like those of a destroyed record. Keypoints of a frame lost to an engine domain reset that the compactor
had not yet written into the job FIFO are not counted, because that frame's
kept count was never sent.

Floorplan
=========

The shell (every I/O cell, the PLLs, the camera ports, the record FIFOs, the
HyperRAM controller and stager, and the bridge with the register file) is
placed once and locked, and both variants are placed around it identical
cell for cell. The placement rules that the locked shell must keep are listed
below.

- PLL 1 sits at the upper-left PLL, next to the oscillator pin A6. PLL 0 sits
  at the lower-left PLL and receives the oscillator through the clock network.
  The upper-right PLL is the bridge deskew PLL, next to A19.
- The edge clocks and CLKDIVF of the cameras are those of the Camera gearing
  table.
- The HyperRAM output, tristate and RESET# flops are in the I/O cells. The
  read capture flops are fabric flops on CLKOS2, whose pad-to-flop spread
  enters the HyperRAM read budget of the Interface. Each DQ bit's two flops
  are bound in the logic tile beside its pad, and their routes from the pads
  are locked with the shell, as the Shell Lock subsection describes.
- Every bridge pin flop is in its I/O cell, except for TXE_N, whose routed
  delay is bounded in the bridge timing budget of the Interface.

Every multiplier is bound to a DSP site before placement by
``flow/multiplier_sites.py``, which every ``pnr`` and reference run takes
(``FLOORPLAN`` in the Makefile). The four MULT18X18D of one DSP block share
its clock inputs, and where two clocks meet in one block nextpnr moves one
multiplier to CLK1 but still times it against CLK0. Each block therefore
holds multipliers of one clock, and the crossing check fails when a
multiplier uses any clock pin but CLK0. Engine 0 serves the left cameras and
takes the left half of the die, and engine 1 the right half. The groups are
listed below, and within its half-row each group fills the whole blocks
nearest its anchor first.

==================================  ==========  =========  =====================  ===========
Group                               Clock       DSP row y  Half-row, anchor       Multipliers
==================================  ==========  =========  =====================  ===========
Vertical pass of engine e           engine      34         side e, centre         17
Horizontal pass and edge test of e  engine      10         side e, centre         20
Builders of engine e                descriptor  58         side e, quarter point  8
==================================  ==========  =========  =====================  ===========

The rest of the core is placed by wirelength around the bound multipliers
and the locked shell. Every multiplier keeps its operand and product
registers inside the block, so each path to or from a multiplier is one
route.

Internal Interfaces
===================

The internal interfaces between units are fixed here so that the units can
be built and tested separately. Every stream uses valid and ready with a
transfer on a clock edge where both are high, unless it is marked as
push-only (valid without ready).

Parameters
----------

The top level and every unit of the core take the parameters ``VARIANT`` (0
for tracking, 1 for mapping) and ``FRAME_HEIGHT``, the number of active lines,
which defaults to 400 or 800 by variant. A simulation can set
``FRAME_HEIGHT`` to a smaller multiple of 8, at least 104 so that octave 2 has
candidates, to run short frames at full width. Every rule of this
specification then uses H = ``FRAME_HEIGHT``. Synthesis always uses the
default. The shell takes the variant and the receiver sizes as constant
inputs from the top level, so that one shell serves both variants.

The top level also takes ``RING_SLOTS`` (default 58,254) and ``RING_RESERVE``
(default 1,024), which pass through the shell to the stager as its slot count
and reserve. A test build can set a small ring, so that a stalled host fills
it within a short scenario. The ring then needs more than ``RING_RESERVE``
slots and at most 65,535, and every rule of the Record Ring section holds with
these values in place of 58,254 and 1,024. Synthesis always uses the defaults,
so both variants keep one shell.

Engine sample bus
-----------------

Each engine drives one push-only sample bus in the engine domain. Rows of one
stream are sent in order, each row with x ascending, and a row is never
interleaved with another.

==================  ======  ====================================================
Signal              Bits    Meaning
==================  ======  ====================================================
sample_valid        1       sample present
sample_camera       1       local camera
sample_octave       2       octave 0 to 2
sample_x            11      column in octave samples
sample_y            10      row in octave samples
sample_dog          36      D_0 in bits 8:0 to D_3 in bits 35:27
sample_scale2       9       band sample B
row_done            1       pulse after the last sample of a row
frame_event         1       pulse with frame_event_type and frame_event_camera
frame_event_type    2       0 start (before the first row), 1 end (after every
                            row of all three octaves), 2 abort
frame_event_camera  1       local camera
==================  ======  ====================================================

Job queue
---------

Each engine's compactor writes 72-bit words into an asynchronous FIFO to the
descriptor domain. Bits 71:70 give the word type: 0 for a keypoint job,
1 for the first word of a frame-end token and 2 for its following words.

The keypoint job word is shown below.

===========  ======  ===========================================
Bits         Field   Meaning
===========  ======  ===========================================
71:70        type    0
69:68        camera  global camera 0 to 3
67:66        octave
65           level   0 for DoG 1, 1 for DoG 2
64           polar   1 for a maximum
63:53        x
52:43        y
42:34        D
33:23        index   keypoint index within the frame
22:7         frame   frame counter bits 15:0
6:0          zero
===========  ======  ===========================================

A frame-end token is four words. The first word carries the camera in bits
69:68, the frame counter in bits 63:32 and the error flags in bits 15:0. On
the way into the job FIFO the core adds the camera's link errors to the flags
and writes the start base in bits 31:16, the frame starts of the camera
before the last engine domain reset. The merger adds the frame counter to it
to give the start number. The
second word carries candidates (63:48), kept (47:32), dropped (31:16) and
overflow (15:0). The third word carries the start-of-frame timestamp (63:32)
and the end-of-frame timestamp (31:0). The fourth word carries lost (63:48)
and the issued count of the camera when the token is written (47:32), which
the Frame-end record section defines.
Unused bits are zero. The compactor takes the timestamps from the frame sync
unit, which captures its microsecond timebase when the receiver's frame-active
level rises and falls (within three engine cycles of the receiver).

Record words
------------

Builders, the merger and the stager carry records as 36 words of 32 bits.
Word i holds bytes 4i to 4i+3 with byte 4i in bits 7:0. The merger writes
34-bit words into the asynchronous FIFO to the stager: bit 33 marks the first
word of a record and bit 32 a frame-end record.

Core boundary
-------------

The core (``kpa_core``) is the part that differs between the variants, and
its ports are the only connection to the locked shell. They are listed below.
The camera-indexed buses are in global camera order, camera c in bits
9c + 8:9c of ``pixel_data`` and 32c + 31:32c of the timestamps.

====================  =====  ===  ========================================================
Port                  Bits   Dir  Meaning
====================  =====  ===  ========================================================
engine_clock,         1      in   engine clock and its reset
engine_reset_n
descriptor_clock,     1      in   descriptor clock and its reset
descriptor_reset_n
pixel_valid,          4      in   pixel FIFO heads of cameras 0 to 3
pixel_ready           4      out  registered ready of the port's two-entry input
                                  register. Cameras 2 and 3 are drained in mapping.
pixel_data            36     in   FIFO entries (9 bits each)
camera_abort          4      in   level, camera lost or its camera domain in reset
frame_start_time,     128    in   frame sync timestamps (us) of cameras 0 to 3
frame_end_time
contrast_threshold    8      in   from the configuration bundle, held at 255
                                  above 255, taken for a frame in the same
                                  cycle as the carry limit (Extremum Test)
carry_limit           8      in   from the configuration bundle, held at 255
                                  above 255
merged_valid,         1      out  record FIFO write side (record words above)
merged_ready
merged_data           34     out
merged_last           1      out  last word of a record, which commits it
status_address        6      in   status word select, engine domain, from the
                                  frame sync window
status_read_data      32     out  status word, engine domain
====================  =====  ===  ========================================================

The status words are listed below. Engine e serves local camera 0 (camera e)
and local camera 1 (camera e + 2), and its words start at 6e. The counts are
those of the last frame-end token of the camera, loaded as the job FIFO takes
its words.

============  ================================================================
Word          Content
============  ================================================================
6e + 3l       overflow (31:16), lost (15:0) of local camera l
6e + 3l + 1   kept (31:16), dropped (15:0)
6e + 3l + 2   frame counter bits 15:0 (31:16), candidates (15:0)
12 + e        format error pulses of the two cameras (10:9), holding table
              occupancy (8:0) of engine e
============  ================================================================

Derived Budgets
===============

Engine load
-----------

An engine processes every sample of its streams once, and every row costs 10
head cycles on top of its samples. A decimating row holds the next octave 0
row of its camera for up to 24 idle cycles, and one octave 0 row per line
period runs at the camera rate of 0.96 pixel per cycle instead of one. The
load per line period during the active lines is derived below.

=====================  =====================  =====================
Item                   Tracking (cycles)      Mapping (cycles)
=====================  =====================  =====================
Octave 0 rows          2 x 650 = 1,300        1 x 1,290 = 1,290
Octave 1 rows          1 x 330 = 330          0.5 x 650 = 325
Octave 2 rows          0.5 x 170 = 85         0.25 x 330 = 82.5
Holds                  1.5 x 24 = 36          0.75 x 24 = 18
Camera rate            27                     53
Total                  1,778                  1,768.5
Line period            2,003.2                2,042.5
Load                   88.8 %                 86.6 %
Samples alone          1,680 (83.9 %)         1,680 (82.3 %)
=====================  =====================  =====================

Over a whole frame, including the 16 blank line periods, the samples alone
take 1,680 x 400 / (2,003.2 x 416) = 80.6 % of the engine in both variants,
which is the 81 % of the requirements. With the row overheads the engine is
busy for 1,778 x 400 / (2,003.2 x 416) = 85.3 % of a tracking frame and
1,768.5 x 800 / (2,042.5 x 816) = 84.9 % of a mapping frame.

The flush after a frame end takes 5,770 cycles in tracking and 11,370 in
mapping. It has the lowest priority, so in tracking it shares the engine with
the other camera. The delay from the last pixel of a frame to its end event,
measured in full-size timed runs, is listed below.

==========================================  ==============  ========
Case                                        Cycles          Time
==========================================  ==============  ========
Tracking, other camera mid-frame            10,014          100 us
Tracking, both cameras ending together      12,222          122 us
Mapping                                     11,481          115 us
==========================================  ==============  ========

Pixel FIFO
----------

In mapping the longest wait follows a line whose octave 0 row is followed by
an octave 1 and an octave 2 row, each with its hold, and the cycle of the
port's input register: 1,351 + 26 + 651 + 26 + 331 + 1 = 2,386 cycles from its
line start, which is 343.5 cycles into the next line period. The next line has
then written 1 + 0.96 x (343.5 - 12.5) = 319 entries, and its row catches up because it reads one entry per cycle against
0.96 arriving.

In tracking a line can wait for one row in progress (688 cycles), the other
camera's octave 0 row (654), the octave 1 and 2 rows of both cameras
(2 x 508), four holds (104) and the cycle of the port's input register, or
2,463 cycles in all. The waiting line then holds its 641 entries, the next
line 1 + 0.96 x (2,463 - 2,003.2 - 12.5) = 430, and two frame markers may be
present, while two entries sit in the input register, so the FIFO holds at
most 1,073 of its 2,048 entries. This bound counts every delay at once. The bounds and the
values measured in full-size timed runs are listed below.

==========  ============  ==========  =================================
Variant     Bound         Measured    Condition
==========  ============  ==========  =================================
Tracking    1,073         641         line starts of both cameras aligned
Tracking    1,073         615         cameras half a frame apart
Mapping     319           318         every frame
==========  ============  ==========  =================================

Builders
--------

A builder must start a load at least every 900 descriptor cycles while its
record port is ready, and measures at most 828. The cap rate is 92,160
keypoints per second per engine, or one per 1,627 cycles per builder, so a
builder is at most 55 % busy on average (51 % at the measured interval). The
band depth and the bucket cap are derived in the Deadline subsection.

HyperRAM
--------

A record burst is 144 bytes, or 72 cycles of CK at 100 MHz double data rate.
The device counts its fixed double latency of 6 (12 clocks) from the third
command cycle. With one cycle of chip select before CK, 3 command cycles, 11
further latency cycles and 4 cycles of chip select high, a write takes 91
cycles (0.91 us). A read ends when its last word has been captured, about 96
cycles after it started, depending on the trained read delay. Chip select is
low for at most 88 cycles, inside the 4 us maximum chip-select low time of the
device. At the cap rate 184,800 records per second are written and read
(keypoint and frame-end records), which keeps the controller 35 % busy, and
40 % while the ring drains at 35 MB/s after a stall. A training of at most
61.6 us every second holds the bursts.
The burst timing and the device figures are given in the HyperRAM section of
the Interface.

Record ring
-----------

The ring holds 58,254 slots, of which 57,230 can take keypoint records. At the
cap rate the records arrive at 26.6 MB/s (184,320 keypoint and 480 or 120
frame-end records per second). A 250 ms stall needs 46,200 slots (6.65 MB),
so it loses nothing, and a stall of up to 309 ms is lossless.

Latency
-------

The latency budget from the last pixel of a frame to its last record on the
bridge holds while the host keeps up, which is defined as an empty ring at the
end of the frame. Its parts are listed below. The flush is the worst measured
case of the Engine load subsection, both tracking cameras ending together.

=====================================================  ==========
Part                                                   Time
=====================================================  ==========
Engine flush of the bottom borders of three octaves    0.122 ms
Release of the last held keypoints                     included
Builder backlog of 48 jobs per engine                  0.29 ms
Merger, stager and HyperRAM write and read             0.01 ms
HyperRAM training, when one falls in the frame end     0.06 ms
Bridge transfer of 96 records at 35 MB/s               0.40 ms
Total                                                  0.88 ms
=====================================================  ==========

The total is within the 1.5 ms of the requirements. After a 250 ms stall the
ring holds 6.65 MB and drains at 35 - 26.6 = 8.4 MB/s, so the latency bound
returns 0.79 s after the stall ends. This follows from two external figures,
a lossless 250 ms stall and a 35 MB/s bridge.

Resources
---------

The resources per unit are shown below. The LUT estimates are the
requirements' figures, and the measured LUTs are the packed LUT counts of
units placed and routed alone, where they have been measured. The EBR and
multiplier counts are those of the design. The requirements' table gives
64 EBR for the two patch row bands. A 25 x 25 patch rotated to any orientation
and the 17 line periods of deadline margin need 42 rows per stream, which is
42 x 2,240 = 94,080 samples per engine. Read in four cycles per column through
seven banks, this takes 49 EBR per engine, so the bands need 98.

=======================================  ======  ==========  ==========  ======  ==========
Unit                                     Count   LUTs,       LUTs,       EBR     MULT18X18D
                                                 estimate    measured
=======================================  ======  ==========  ==========  ======  ==========
Camera receiver and pixel FIFO           4       1,600                   4       0
Scale-space engine                       2       19,000      7,914       26      68
Extremum test, compactor, job FIFO       2       5,000       10,650      36      6
Patch row band                           2       600         2,874       98      0
Descriptor builder                       4       14,000      21,468      12      16
Record merger and HyperRAM stager        1       1,800       4,056       3       0
USB bridge, packetizer, registers        1       2,600                   0       0
Frame sync and sensor control            1       1,000                   1       0
Total                                            45,600                  180     90
Device                                           83,640                  208     156
=======================================  ======  ==========  ==========  ======  ==========

The measured figures are those of the units placed and routed alone in
tracking (the out-of-context runs of the run records). An engine measures
3,957 LUTs, a compactor 5,325, a band 1,437 and a builder 5,367. The builder,
the compactor and the band exceed their estimates (3,500, 2,500 and 300 LUTs
each), and so do the merger (1,208), HyperRAM controller (784) and stager
(2,026) together. Carrying the job counts of lost frame-end records raised
the stager, synthesized and placed alone on seed 1, from 2,013 to 3,042 LUTs,
which the table does not include yet. The builder's share goes to the 12-stage CORDIC, the trilinear shares and their
banks, the orientation histogram and peak, the sweep and the normalization,
all of which the bit-exact steps and the 900-cycle interval set. The band's
goes to the 7-to-1 block select of every bank, the rotation into row order and
the six stream pointers. Synthesis of the core (engines, compactors, job
FIFOs, bands, builders and merger) gives 172 DP16KD and 90 MULT18X18D in both
variants, as the table predicts. In the shell the record FIFO, the stager's
staging buffer and the output FIFO take one EBR each, and the bridge queues
sit in LUT RAM. The EBR total stays within the device's 208.

Sign-off Checks
===============

nextpnr-ecp5 0.11 times setup paths only. It has no hold analysis, its
``set_false_path`` has no effect, and it cannot tell whether a path between
two clocks is synchronized. Four checks of our own therefore run in every
``pnr-VARIANT`` target after nextpnr: the hold check, the crossing check, the
pad path check and the shell placement check. They read only the files that
nextpnr writes, so each judges a run in a fresh process. They run even when
nextpnr has failed on timing, so that a failing run is reported in full, and
the target fails when nextpnr or any check fails. No run uses
``--timing-allow-fail`` or ``--timing-allow-unconstrained``.

The files they read are listed below. A run directory is
``build/pnr/VARIANT-SEED``.

==================  ===================  ==================================================
File                nextpnr option       Read by
==================  ===================  ==================================================
``design.sdf``      ``--sdf``            hold check, crossing check, pad path check
``routed.json``     ``--write``          crossing check, pad path check, shell placement check
``report.json``     ``--report``         timing summary, crossing check (clock frequencies)
``placement.svg``   ``--placed-svg``     placement picture
==================  ===================  ==================================================

Build Steps
-----------

The shell is synthesized once on its own. The variant reaches it only through
its constant ports (``variant_mapping``, ``line_words``, ``frame_height`` and
``line_timeout``), so its netlist does not depend on the variant. The core is
synthesized once per variant. The join step (``flow/join.tcl``) loads the
two netlists and elaborates ``kpa_top`` around them, which checks every port
against the netlists, and writes one JSON file for nextpnr. nextpnr flattens
it and names every shell cell after the shell netlist, so the names are the
same in both variants. The parameter overrides in ``kpa_top`` are dropped in
this step, so the netlists must be mapped with the values that the top
passes in synthesis: the core with its ``VARIANT`` and default
``FRAME_HEIGHT``, and the shell with its default ``RING_SLOTS`` and
``RING_RESERVE``.

The make targets are listed below. Every step is redone when the content of
one of its inputs changes, and only then (``flow/cached.py``).

==========================  ================================================  ==========================================
Target                      Step                                              Output
==========================  ================================================  ==========================================
``synth-shell``             yosys, ``kpa_shell`` alone                        ``build/synth/shell.json``
``synth-core-VARIANT``      yosys, ``kpa_core`` of one variant                ``build/synth/core-VARIANT.json``
``synth-VARIANT``           yosys, join under ``kpa_top``                     ``build/synth/VARIANT.json``
``pnr-VARIANT SEED=n``      placement freshness, nextpnr with the shell       ``build/pnr/VARIANT-n``
                            lock, then the four checks
``shell-reference``         nextpnr on tracking seed 1 without the lock,      ``build/pnr/shell-reference``,
                            then the placement file                           ``constraints/shell_placement.txt``
``shell-compare SEED=n``    shell cells of both variants of one seed          none
``release``                 seeds 1 to 4 of both variants, then the summary   ``runs/release``, ``runs/crossings``,
                                                                              ``runs/io-paths``
==========================  ================================================  ==========================================

Every nextpnr run is ended after ``PNR_TIMEOUT`` (2 h), because the static
placer's final legalisation has been seen to stop making progress with
placement regions, and a run that is ended fails.

``flow/release_report.py`` writes the clock, hold, crossing, pad and shell
results of every release run to ``runs/release/signoff.txt`` and copies each
crossing list and pad path table to ``runs/crossings`` and ``runs/io-paths``.
It fails unless, in both variants, seed 1 and at least one other seed pass
every clock and every check.

Hold Check
----------

``flow/hold_check.py`` checks every register-to-register path whose launch
and capture clocks start at the same clock source. Its delays are the
smallest and largest values of the SDF triples, which nextpnr writes from its
delay model and the Trellis timing data of speed grade 8.

The clock of every clock pin is traced back through global buffers, edge
clock buffers and fabric LUTs to its source: a PLL output, a CLKDIVF output,
a clock pad or a logic output. The two clock paths of a register pair are
compared from their last shared node, so the shared part of the clock tree
adds no pessimism. A path is held when

    L_min + t_CO,min + d_min >= C_max + t_H,max + M

where L_min is the earliest delay from the shared node to the launching clock
pin, t_CO,min the earliest clock-to-output delay, d_min the earliest delay
through nets and logic, C_max the latest delay from the shared node to the
capturing clock pin, t_H,max the largest hold time of the capturing pin and M
the clock-tree skew margin, the larger of those of the launching and the
capturing clock network.

nextpnr gives the primary and edge clock networks zero delay, so two
flip-flops on one global clock would see no skew at all. The margins below
stand in for the skew of those networks. Both figures are assumed, because
the family data sheet was not at hand when they were set. They must be
replaced by its primary and edge clock skew figures for speed grade 8 before
a release, and the runs checked again.

==========================================  ==================  ======  =========================
Clock                                       Network             M       Source
==========================================  ==================  ======  =========================
engine, descriptor, HyperRAM (CLKOP,        primary, DCCA       300 ps  assumed
CLKOS, CLKOS2), bridge, cameras 0 to 3,
oscillator
camera edge clocks                          edge, ECLKSYNCB     160 ps  assumed
clock routed through fabric wires           general routing     0       routed delays in the SDF
==========================================  ==================  ======  =========================

The endpoints are listed below by cell. Every multiplier of the design uses
its input registers, so each is an endpoint.

==================  =========================================================
Cell                Pins checked
==================  =========================================================
TRELLIS_FF          DI, M, CE and LSR against CLK
DP16KD              data, address, enable and reset pins against CLKA, CLKB
MULT18X18D          A, B, sign, enable and reset pins against CLK0 to CLK3
TRELLIS_COMB (RAM)  WD, WAD and WRE against WCK
IOLOGIC, SIOLOGIC   TXDATA, LSR and CE against CLK, DI against ECLK
==================  =========================================================

The check fails on any negative slack. It fails as well on an SDF line that
it cannot parse, a cell type that it does not know, a clock that reaches two
inputs of one LUT, a combinational loop, a register whose clock pin is not
driven and a design without any path within one clock. It writes ``hold.txt``
in the run directory, with the worst slack and the number of violations per
clock and the worst path of each.

The following are not covered:

- The skew margin is one figure for the whole die. It does not grow with
  the distance between the two flip-flops, and a data sheet figure for a
  quadrant would not be used.
- A clock that passes a LUT branches at the net driver in this check, so the
  routing that two sinks of that net share is counted twice.
- Launch and capture on opposite edges are checked as if on the same edge,
  which gives away half a period of margin.
- Paths between two outputs of one PLL count as crossings even where the
  phases are fixed. The crossing check bounds them.
- Pad-to-register and register-to-pad paths are judged by the pad path check.
- The check believes the SDF, so an error in nextpnr's delay model is an
  error here too.

Crossing Check
--------------

``flow/crossing_check.py`` finds every path from a register on one clock to a
register pin on another. The clocks are the sources found by the same trace,
so every PLL output, every CLKDIVF and every clock pad is a clock of its own.
A PLL lock output is an asynchronous source, and a clock net that reaches
logic as data is a source of its own as well. For every crossing the check
records the source and destination registers, the logic cells between them,
and the latest and earliest delay from the source clock pin to the
destination pin.

Every crossing must end in one of the structures below. A LUT that only
buffers or inverts one input does not count as logic. A bus is the set of
first-stage flip-flops of one synchronizer instance.

=======================  ================================  ==================  =================================
Structure                Destination                       Logic allowed       Bound
=======================  ================================  ==================  =================================
Two-flop synchronizer    flip-flop with ``ASYNC_REG`` on   no, and the source  latest delay at most one
                         its output (``sync_bit``) that    is a register or a  destination period, and for a bus
                         feeds exactly one flip-flop on    PLL lock output,    the spread of the delays over the
                         the same clock                    never a clock       bits at most one source period
Gray-coded FIFO pointer  as a two-flop synchronizer, on    no                  as a two-flop synchronizer
                         a ``pointer_sync`` of a FIFO or
                         of the band
Reset synchronizer       asynchronous reset of either      yes                 none, the assertion is
                         flip-flop of ``reset_sync``                           asynchronous
Handshake data           flip-flop of                      yes, the data is    one destination period
                         ``register_crossing`` fed from    stable while it is
                         another one                       sampled
HyperRAM CK enable       ``ck_enable_late``, data and      yes                 7.5 ns, the falling edge of the
                         reset                                                 90 degree clock
Gearing reset            IDDRX2F reset of a camera lane,   no                  none, it is released while the
                         from ``gearing_reset``                                edge clock is stopped
Dual-clock memory        DP16KD or LUT RAM written on one  not a timed path    none, listed only
                         clock and read on another
=======================  ================================  ==================  =================================

Any other crossing fails the check as unsynchronized. It fails as well when a
synchronizer's first stage fans out, when logic or a clock feeds a
synchronizer, when a delay exceeds its bound and when a clock has no
frequency in ``report.json``. Register outputs that reach control pins
without a timing check (CLKDIVF reset, ECLKSYNCB stop, PLL phase step) are
listed but not judged.

A reset can make a crossing of its own. A flip-flop whose asynchronous
reset or set is asserted from another domain, directly or through logic, is
cleared at a moment that the other clock sets, so its output is followed
like data to the flip-flops of its own clock that it reaches within one
cycle. Every such flip-flop must share its reset, which means the same net
and polarity after buffers and inverters. Any other is listed as a reset
crossing and fails, because a clock edge within the spread of the clear can
take a torn word that nothing clears. What asserts a reset is traced back
through logic and through the reset pins of flip-flops. The output of a
``reset_sync`` whose own asynchronous input carries no reset of its clock is
the reset of that domain, and counts as that domain's own source wherever it
is asserted from. A ``reset_sync`` fed by a reset of its own clock together
with another domain's reset is a joint reset and is traced through to both.
A flush that is asserted only from its own domain's reset, with the other
side's reset brought in through a two-flop synchronizer of its own clock,
therefore passes, as do outputs registered under the consumer's own reset.

The reset crossings need no delays, so ``crossing_check.py --netlist``
lists them alone on a synthesized netlist, which it flattens first. Paths
that pass through a block RAM, multiplier or I/O register are not followed.

The check writes ``crossings.txt`` in the run directory. It starts with a
table in this format, one line per structure and destination with indices
replaced by ``*``, and follows with every crossing, the dual-clock memories
and the control pins. The release copies the file of every run to
``runs/crossings``.

The following are not covered:

- A synchronizer is recognized by its ``ASYNC_REG`` attribute or its source
  file. One written by hand without either fails the check even when it is
  correct.
- The write of a dual-clock memory to its read port is no timed arc in the
  device model, so only the FIFO pointer protocol keeps those reads safe.
- Handshake data is recognized by the source file of both flip-flops. A
  bundle register of one ``register_crossing`` captured by another instance
  of the module would pass.
- The bus bound limits the skew spread, not the order in which the bits
  change, which the Gray code keeps to one bit at a time.

Pad Path Check
--------------

``flow/io_paths.py`` follows every path from the fabric side of an input
buffer to the first register, and from the last register to the fabric side
of an output or tristate buffer. An input path ends at a flip-flop, memory or
multiplier pin with a timing check, at the input of an I/O logic cell or at
a clock input (ECLKSYNCB, PLL, DCCA). An output path starts at the clock pin
of a fabric register, including its clock-to-output delay, or at the output
of an I/O logic cell. The buffer delays themselves are not
in the SDF, and the budgets of the Interface take them from the Trellis
database.

The routed figures are compared with the budgets below. A "latest" limit
bounds every path of the group, a "spread" limit bounds the latest minus the
earliest path over the group, and "own I/O logic" requires every path of
every port to start or end in the I/O logic of that port's pad.

================  ======================================  =============  ============  =========
Group             Ports                                   Rule           Limit         Budget
================  ======================================  =============  ============  =========
bridge TXE_N      ``bridge_txe_n``                        latest         5.8 ns        Bridge
bridge inputs     ``bridge_data``, ``bridge_rxf_n``       own I/O logic  0.10 ns       Bridge
bridge outputs    ``bridge_data``, ``bridge_rd_n``,       own I/O logic  0.10 ns       Bridge
                  ``bridge_wr_n``, ``bridge_oe_n``,
                  ``bridge_siwu_n``
bridge clock      ``bridge_clock`` to the deskew PLL      latest         0.25 ns       Bridge
HyperRAM capture  ``hyperram_dq`` to the capture flops    spread         0.60 ns       HyperRAM
HyperRAM outputs  every HyperRAM output and tristate      own I/O logic  none          Floorplan
camera lanes      ``camera_lane0_p``, ``camera_lane1_p``  own I/O logic  none          Floorplan
camera clocks     ``camera_clock_p`` to ECLKSYNCB         latest         none, listed  none
================  ======================================  =============  ============  =========

The Bridge and HyperRAM budgets are the timing budgets of the USB Bridge and
HyperRAM sections of the Interface, and the Floorplan rules are those of the
Floorplan section here. The camera lanes have no routed figure in any
budget, because the lane delay is set against the edge clock by DELAYF. The
check fails on a missed limit, on a group without any routed path, on a pad
that is not in the routed netlist and on the SDF faults of the hold check. It
writes ``io_paths.txt`` in the run directory, with the table of groups and
the earliest and latest path of every port, and the release copies it to
``runs/io-paths``.

Shell Lock
----------

The shell is placed once, by the reference run, and every other run is
placed around it, so that both variants carry it cell for cell and one I/O
budget covers the board. The reference run is tracking on seed 1 without the
lock. It keeps parts of the shell beside their
pins (``flow/shell_floorplan.py``), as listed below, because the shell keeps
these sites in every run. ``make shell-reference`` runs it and writes its
shell sites to ``constraints/shell_placement.txt`` with
``flow/shell_lock.py``. The file is written only when the reference meets
every shell clock (the camera, HyperRAM, bridge and oscillator clocks),
because every locked run inherits the shell's paths, and only when the
nextpnr log holds no error other than a missed core clock. nextpnr logs an
illegal placement as an error and still routes it. The file is committed,
and it is regenerated by the same target after any change to the shell
netlist.

The shell regions of the reference run are listed below. Only LUTs and
flip-flops are constrained, so that a region is never asked for a block RAM
or clock site that it lacks. The margin is counted in tiles around the box
of the group's pads.

=================  ===========================================  ===========================  ======
Region             Cells                                        Pads                         Margin
=================  ===========================================  ===========================  ======
camera_left        ``shell.camera_ports[0]``, ``[2]``           lanes and clocks of 0 and 2  22
camera_right       ``shell.camera_ports[1]``, ``[3]``           lanes and clocks of 1 and 3  22
hyperram_capture   ``shell.memory_pads.capture_reset``          ``hyperram_dq``              3
=================  ===========================================  ===========================  ======

Without them the placer spread camera port 2 across the die, because its
overflow counters are read by the register file near the bridge pins. Its
clock then reached 78.7 MHz, and the HyperRAM capture spread was 1.08 ns
against the 0.60 ns of the read budget.

The 16 HyperRAM capture flops are bound to fixed BELs instead of a region.
The reference follows each DQ pad's input through the routing graph to the
CIB wire on which it enters the fabric (row 1), and binds the bit's rising
flop to SLICEA.FF1 of the logic tile below that wire (row 2) and its falling
flop to SLICEA.FF1 of the tile below that (row 3). Pin B of a pad pair
enters one column to the right of pin A, so the eight bits take columns 6, 7
and 9 to 14. The two flops of a bit need two tiles, because nextpnr allows
one clock net, clock polarity and LSR net per logic tile, and the reference
fails when a bound tile is not legal. The region of margin 3 had left flops
up to ten columns from their own pad, and the spread reached 0.53 to 0.73 ns
in the locked runs.

The reference also routes each of the eight nets from a pad to its two flops
on the pips of least delay, within three columns of the pad, and locks that
route before placement. The nets carry no timing constraint, so
the router otherwise detours them round busy wires, which once put DQ1
0.23 ns behind the other bits. Every route then has nine pips in the same
pattern (the pad input, its CIB wire and one V02 wire in common, then an H00
wire and the M input in each tile).

A shell cell is a cell whose name starts with ``shell.``, every I/O cell, a
global buffer that the shell drives and a carry-chain end cell that the packer
adds to a shell carry chain. The packer numbers those end cells across the
whole design, so they are named after the chain cell they continue. The
placement file holds one line per shell cell with its type, BEL, flip-flop
input (DI or M) and name, and one line per locked net with its driver pin
and the wires and pips of its route. Its header holds the SHA-256 hash of the
cells, parameters and connections of the shell netlist that the reference run
was built from. Attributes are not hashed, so an edit that only moves source
lines leaves the file valid.

The steps of every ``pnr-VARIANT`` run are listed below.

==================================  ===========================================================
Step                                Effect
==================================  ===========================================================
``shell_lock.py fresh``             fails, before nextpnr starts, when the hash of
                                    ``synth/shell.json`` differs from the file's, which means the
                                    file is stale and ``make shell-reference`` must be run
``--pre-place flow/shell_lock.py``  fails unless the design has exactly the shell cells of the
                                    file with the same types, then binds each at its BEL
``--pre-route flow/shell_lock.py``  puts back shell cells that the placer moved, then binds the
                                    route of every net of the file, and fails when a wire or pip
                                    of one is taken
``shell_lock.py check``             after routing, fails unless every shell cell of the file is
                                    in the routed netlist with the same name, type and BEL, no
                                    other shell cell is, and every net of the file has exactly
                                    its wires and pips; writes ``shell_lock.txt``
==================================  ===========================================================

Because both variants are checked against one file, they carry the same
shell cells on the same sites. ``make shell-compare SEED=n`` compares the
routed netlists of the two variants directly, with the same rule.

The static placer does not fully respect a locked cell. Its legaliser may rip
one up, and when it moves a cluster that holds a locked cell it leaves that
cell bound at two BELs, which stops the annealing step that follows on an
assertion. The lock therefore keeps shell cells out of clusters with cells
that move, and repairs what the placer still moves.

- A LUT in the shell that drives a single core flip-flop on DI forms one
  cluster with it, and so does a core LUT with a shell flip-flop. The lock
  fails on such a pair and names it, because the signal must be registered
  on the side of the LUT.
- A shell flip-flop fed on DI by a LUT that will not sit beside it is moved
  to the M input before it is bound. That is the case when the reference run
  used M and when the driver is outside the shell, such as the constant
  driver.
- Before routing, a shell cell that the placer moved is bound at its BEL
  again. A core cell of the same type that took the BEL goes to the BEL that
  the shell cell left. Where a slice is then illegal, because core cells of
  the same slice or tile use clock, clock-enable or set/reset signals that
  the shell cell cannot share with them, those core cells move one at a
  time, the cells of the same slice first, to the nearest free BEL of their
  type where their new slice is legal too. A flip-flop that leaves the LUT feeding its DI takes that
  signal on M. Carry-chain and RAM cells are not moved, and the lock fails
  when the slices cannot be made legal this way. Every move is logged.

The static placer stopped on that assertion on every mapping seed tried
around the present shell placement, and on every tracking seed tried around
earlier ones, although no cluster of the packed
netlists mixes shell and core cells by DI, carry or distributed RAM. Both
variants are therefore placed by HeAP (``PLACER_tracking``,
``PLACER_mapping``). HeAP also moves locked flip-flops, among them the first
stage of the camera 3 reset synchronizer on every mapping seed, and the lock
puts them back before routing as above.

The committed file holds the routes of the eight nets from the DQ pads to
the capture flops (``shell.memory_pads.dq_pin[k].dq_pad/O``), which
``make shell-reference`` selects with ``--routing``. They enter the flops on
M, which has no input permutation. The rest of the shell is routed afresh in
each variant, because on the full design 23 of 22,246 shell nets once ran
through LUT input permutations that the core cells sharing their slices no
longer allowed, and the router then stopped on an assertion. Global clock
nets are never locked, because nextpnr routes them with a router of its own.
nextpnr runs several ``--pre-place`` scripts in the order given, so the lock
works beside the engine floorplan.

The following are not covered:

- Every shell net other than the eight capture nets is routed afresh in each
  run, so the delays inside the shell and at its boundary differ between
  variants. The hold, crossing and pad path checks therefore run on every
  variant and seed.
- Any change to the shell or to a module it uses (``sync_bit``,
  ``async_fifo``, ``record_fifo``) renames cells throughout the shell, so the
  reference run is repeated and the file rewritten after it.
- The reference run may miss the engine and descriptor clocks, because every
  run places the core again. Only the shell clocks are required of it.

Placement Picture
-----------------

``flow/placement_png.py`` draws the placed cells of ``routed.json`` as a PNG
of at most 200 kB, with each engine, compactor, patch band, builder group and
the shell in a colour of its own and a legend. A cell belongs to the unit
whose hierarchy its name carries, and carry cells that lost their names are
traced along their carry chain. The script fails on a netlist without
placement. ``make placement-pictures`` writes one picture per variant for the
committed seed.

Self-test
---------

``make flow-selftest`` runs every check on a small two-module design in
``tests/cases/flow``, with the engine, descriptor and bridge clocks of the
processor. Its shell is synthesized once and its core is built in two
variants and with planted faults. Each check must pass the clean runs and
fail each fault with the message listed below.

========================================================  ==================================================
Case                                                      Expected result
========================================================  ==================================================
Reference run, saves the shell                            every check passes
Other variant, locked with routing                        every check passes, placement and routing identical,
                                                          the placement check and the pad path check pass
Shell with eight more flip-flops, locked                  lock fails, shell cells missing from the lock
Shell LUT driving one core flip-flop, locked              lock fails, LUT and flip-flop straddle the boundary
Capture clock through a gating LUT                        hold violations
Engine register sampled on the descriptor clock           unsynchronized crossing
AND of two registers into a synchronizer                  logic between source register and synchronizer
Engine clock sampled as data on the descriptor clock      unsynchronized crossing
Flush level at opposite corners, bridge clock at 150 MHz  delay over bound
Unlocked run against the reference                        shell cells sit on other BELs
Placement file against the shell with more flip-flops     placement file is stale
Reference report with every clock at 1 MHz                placement not written, reference misses shell clocks
Locked run with two shell flip-flops swapped, one         shell cells sit on other BELs, are missing from
renamed and one turned into a LUT                         the design and from the lock, changed type
Pad path budget of 0.2 ns on the data inputs              over the limit
SDF with a broken line                                    unparsed SDF line
Run directory without outputs                             missing
========================================================  ==================================================
