==========================================
termite-kpa Interface
==========================================

.. sectnum::

.. contents::
   :local:
   :depth: 2

Pins and Banks
==============

The device has four external interfaces: the camera connectors on the left
and right sides, the HyperRAM on the top 1.8 V bank, the USB FIFO bridge on
the top 3.3 V bank and the board oscillator. Every port below has its pin and
I/O standard in the constraint file, which is checked against the Trellis I/O
database. The shell, with every I/O cell, is placed identically in both
variants, so the pinout is the same for both. In mapping, cameras 2 and 3 get
no trigger, and any pixels that they send are discarded.

The banks in use are listed below. The bank supplies are fixed by the board.

======  =======  ====================================================  ====
Bank    VCCIO    Use                                                   Pins
======  =======  ====================================================  ====
7       2.5 V    cameras 0 and 2, left I2C                             18
2       2.5 V    cameras 1 and 3, right I2C                            18
0       1.8 V    HyperRAM, oscillator                                  14
1       3.3 V    USB FIFO bridge                                       15
6, 3    2.5 V    none                                                  0
======  =======  ====================================================  ====

That is 65 of the 205 user I/O. Both cameras of a side sit in the upper bank
of that side, so that camera 0 or 1 takes edge clock 0 and camera 2 or 3 edge
clock 1 of the side, each with its own CLKDIVF. A differential pair is
located by its true pin, and the complement pin is taken with it.

The pins are listed below. Direction is seen from the device, and for an LVDS
pair the true pin is given first. LVDS inputs have the on-chip 100 ohm
differential termination, and no other input is terminated on chip. A drive
strength is set only on the 3.3 V outputs, because nextpnr cannot set it for
the 1.8 V and 2.5 V outputs, which keep their default.

=====================  ==========  ====  ========  ===========  ================  ======  =============
Port                   Pins        Bank  I/O type  Termination  Drive, slew       Dir     Pin function
=====================  ==========  ====  ========  ===========  ================  ======  =============
osc_clock              A6          0     LVCMOS18  -            -                 in      ULC_GPLL1T_IN
camera_clock_p/n[0]    G3, F3      7     LVDS      100 ohm      -                 in      PCLKT7_1
camera_lane0_p/n[0]    H4, G5      7     LVDS      100 ohm      -                 in      GR_PCLK7_1
camera_lane1_p/n[0]    C1, D1      7     LVDS      100 ohm      -                 in      -
camera_trigger[0]      H5          7     LVCMOS25  -            slow              out     GR_PCLK7_0
camera_reset_n[0]      H3          7     LVCMOS25  -            slow              out     -
camera_clock_p/n[2]    F2, E2      7     LVDS      100 ohm      -                 in      PCLKT7_0
camera_lane0_p/n[2]    A2, B1      7     LVDS      100 ohm      -                 in      -
camera_lane1_p/n[2]    F4, E3      7     LVDS      100 ohm      -                 in      -
camera_trigger[2]      E5          7     LVCMOS25  -            slow              out     -
camera_reset_n[2]      F5          7     LVCMOS25  -            slow              out     -
i2c_scl[0]             C4          7     LVCMOS25  -            slow, open drain  in/out  -
i2c_sda[0]             B4          7     LVCMOS25  -            slow, open drain  in/out  -
camera_clock_p/n[1]    J19, K19    2     LVDS      100 ohm      -                 in      PCLKT2_1
camera_lane0_p/n[1]    G19, H20    2     LVDS      100 ohm      -                 in      GR_PCLK2_1
camera_lane1_p/n[1]    E20, F19    2     LVDS      100 ohm      -                 in      -
camera_trigger[1]      J18         2     LVCMOS25  -            slow              out     GR_PCLK2_0
camera_reset_n[1]      K18         2     LVCMOS25  -            slow              out     -
camera_clock_p/n[3]    J20, K20    2     LVDS      100 ohm      -                 in      PCLKT2_0
camera_lane0_p/n[3]    C20, D19    2     LVDS      100 ohm      -                 in      -
camera_lane1_p/n[3]    H18, H17    2     LVDS      100 ohm      -                 in      -
camera_trigger[3]      J17         2     LVCMOS25  -            slow              out     -
camera_reset_n[3]      J16         2     LVCMOS25  -            slow              out     -
i2c_scl[1]             D18         2     LVCMOS25  -            slow, open drain  in/out  -
i2c_sda[1]             E17         2     LVCMOS25  -            slow, open drain  in/out  -
hyperram_dq[0]         E6          0     LVCMOS18  pull-down    fast              in/out  -
hyperram_dq[1]         D6          0     LVCMOS18  pull-down    fast              in/out  -
hyperram_dq[2]         E7          0     LVCMOS18  pull-down    fast              in/out  -
hyperram_dq[3]         D7          0     LVCMOS18  pull-down    fast              in/out  -
hyperram_dq[4]         C6          0     LVCMOS18  pull-down    fast              in/out  -
hyperram_dq[5]         C7          0     LVCMOS18  pull-down    fast              in/out  -
hyperram_dq[6]         E8          0     LVCMOS18  pull-down    fast              in/out  -
hyperram_dq[7]         D8          0     LVCMOS18  pull-down    fast              in/out  -
hyperram_rwds          C8          0     LVCMOS18  pull-down    fast              in/out  -
hyperram_cs_n          B8          0     LVCMOS18  -            fast              out     -
hyperram_ck_p          A7          0     LVCMOS18  -            fast              out     -
hyperram_ck_n          A8          0     LVCMOS18  -            fast              out     -
hyperram_reset_n       D9          0     LVCMOS18  -            slow              out     -
bridge_clock           A19         1     LVCMOS33  -            -                 in      URC_GPLL1T_IN
bridge_data[0]         A15         1     LVCMOS33  -            8 mA, fast        in/out  -
bridge_data[1]         B15         1     LVCMOS33  -            8 mA, fast        in/out  -
bridge_data[2]         C15         1     LVCMOS33  -            8 mA, fast        in/out  -
bridge_data[3]         D15         1     LVCMOS33  -            8 mA, fast        in/out  -
bridge_data[4]         E15         1     LVCMOS33  -            8 mA, fast        in/out  -
bridge_data[5]         A16         1     LVCMOS33  -            8 mA, fast        in/out  -
bridge_data[6]         B16         1     LVCMOS33  -            8 mA, fast        in/out  -
bridge_data[7]         C16         1     LVCMOS33  -            8 mA, fast        in/out  -
bridge_rxf_n           D16         1     LVCMOS33  pull-up      -                 in      -
bridge_txe_n           B17         1     LVCMOS33  pull-up      -                 in      -
bridge_rd_n            C17         1     LVCMOS33  -            8 mA, fast        out     -
bridge_wr_n            A17         1     LVCMOS33  -            8 mA, fast        out     -
bridge_oe_n            B18         1     LVCMOS33  -            8 mA, fast        out     -
bridge_siwu_n          A18         1     LVCMOS33  -            8 mA, slow        out     -
=====================  ==========  ====  ========  ===========  ================  ======  =============

The oscillator (25 MHz) and the bridge clock (60 MHz) are on the dedicated PLL
inputs of the upper-left and upper-right PLLs, and each camera clock is on a
PCLK pair of its bank. The ports ``camera_clock_n``, ``camera_lane0_n`` and
``camera_lane1_n`` exist in the RTL but are removed as I/O after elaboration,
because a located complement pin would corrupt its pair. The HyperRAM uses
LVCMOS18 throughout, since the memory has CMOS input levels and SSTL18 would
need a reference voltage pin. CK and CK# are two single-ended outputs on one
A/B pair (A7, A8), which leaves SSTL18D possible without a new pinout. The
constraint file states the VCCIO of each bank, which nextpnr ignores, so
``flow/pins.py`` checks it against the I/O types, and also checks every port
against this plan and the Trellis I/O database.

Camera Connector
================

Each camera connector carries a forwarded clock pair, two data lane pairs,
a trigger, a reset and the I2C bus of its side. The framing on the lanes is
defined in the Camera Link section of the Specification.

The forwarded clock runs at 192 MHz and is centre-aligned to the data at the
connector. Each lane carries 384 Mb/s, one bit on each clock edge. The lane
input delay is set to match the edge clock insertion delay for a centre-aligned
clock (DELAYF in ECLK_CENTERED mode), so the receiver does not train the bit
phase, and the skew budget at the connector must keep the data eye centred on
the clock edge. A camera clock that has no edge for 2 us is lost, and the
receiver restarts its gearing when the clock has run again for 2 us.

The camera control outputs are listed below.

==================  ===============================================================
Signal              Behaviour
==================  ===============================================================
camera_trigger[c]   High for 10 us at each trigger of an enabled camera, low
                    otherwise. Triggers repeat every ``FRAME_PERIOD`` microseconds
                    while ``TRIGGER_CONTROL.RUN`` is set.
camera_reset_n[c]   Low while bit c of ``CAMERA_RESET`` is set, high otherwise.
                    It is driven high during an engine domain reset, so that the
                    sensors keep their settings, and follows ``CAMERA_RESET``
                    again once the configuration has been sent after the
                    release.
i2c_scl, i2c_sda    Open drain, one bus per side (0 left, 1 right). The board
                    provides the pull-ups.
==================  ===============================================================

Timing budget
-------------

A lane bit lasts 2.604 ns at 384 Mb/s, and the IDDRX2F samples it on an edge
of the 192 MHz edge clock. The forwarded clock is centre-aligned, so each edge
sits 1.302 ns from both data transitions at the connector, and DELAYF in
``ECLK_CENTERED`` mode delays the data by the insertion delay of the edge
clock to keep that position at the IDDRX2F. Nothing in this path is trained or
timed by nextpnr, so the budget below must hold by itself. Every device,
camera and board figure in it is assumed.

The budget is shown below for each half of the bit, from the clock edge to
the data transition before it (set-up) and after it (hold).

====================================================  ========  ========
Item                                                  Setup     Hold
====================================================  ========  ========
Half bit, clock edge at the centre                    1.30 ns   1.30 ns
Camera output skew, lanes to clock (assumed)          -0.20     -0.20
Forwarded clock duty-cycle distortion (assumed)       -0.10     -0.10
Board and connector skew, lanes to clock (assumed)    -0.10     -0.10
Data jitter against the forwarded clock (assumed)     -0.15     -0.15
LVDS input and ECLKSYNCB jitter (assumed)             -0.05     -0.05
Edge clock skew across the bank (assumed)             -0.10     -0.10
IDDRX2F set-up and hold, ECLK_CENTERED (assumed)      -0.32     -0.32
Margin                                                0.28 ns   0.28 ns
====================================================  ========  ========

The assumed figures and their sources are listed below.

===========================================  ============  ==========================================
Figure                                       Value         Source
===========================================  ============  ==========================================
IDDRX2F set-up and hold, centred receive     0.32 ns each  ECP5 and ECP5-5G High-Speed I/O Interface
interface with the clock on a PCLK pin                     technical note, Receive Centered Interface
                                                           (assumed, quoted there for 400 MHz)
Highest edge clock of that interface         400 MHz       the same section (assumed)
Edge clock skew across one bank              0.10 ns       assumed, no figure found
LVDS input and ECLKSYNCB jitter              0.05 ns       assumed, no figure found
Camera output skew, lanes to clock           +/- 0.20 ns   assumed, set for the camera module
Forwarded clock duty-cycle distortion        +/- 0.10 ns   assumed, set for the camera module
Data jitter against the forwarded clock      0.15 ns peak  assumed, set for the camera module
Board and connector skew, lanes to clock     +/- 0.10 ns   assumed, about 15 mm of mismatch
===========================================  ============  ==========================================

The technical note takes the set-up and hold figure from the External
Switching Characteristics section of the ECP5 and ECP5-5G Family Data Sheet,
where the current value must be checked. The figure is given at the pins for
the whole centred interface, so it already holds the DELAYF matching and part
of the edge clock spread. The edge clock line counts that spread again to be safe. The figure is
quoted for 800 Mb/s and is used unchanged at 384 Mb/s. Clock jitter common to
the forwarded clock and its lanes cancels and is not listed. Each camera
module must keep its lanes within 0.20 ns of the centre of the forwarded clock
edges, apart from jitter, and the board must match lanes and clock to within
15 mm. The 0.28 ns margin is what is left for intersymbol interference on the
cable, which is not estimated.

Sensor I2C
----------

Each side has an I2C master with a mailbox of three registers (see the Sensor
window). A transfer is started by a write of ``CONTROL.START`` and runs on its
own. The register address is sent most significant byte first, and so are the
data bytes of a write, from byte ``DATA_LENGTH`` of the data register down to
byte 0. The transfers are listed below.

=====================================  ======================================================
Transfer                               Sequence on the bus
=====================================  ======================================================
Write                                  start, device address and W, register address bytes,
                                       data bytes, stop
Read with a register address           start, device address and W, register address bytes,
                                       repeated start, device address and R, data bytes,
                                       stop
Read without a register address        start, device address and R, data bytes, stop
=====================================  ======================================================

With one register address byte, bits 23:16 of ``ADDRESS`` are sent, and with
two, bits 31:24 and then bits 23:16. A length field of 3 reads back as 3 and is
taken as 2. The master acknowledges every received byte except the last. The
data register is cleared when a read starts, and each received byte is
shifted into it from the right, so the first byte of a two-byte read ends in
bits 15:8 and bits 31:16 read as zero. A device that does not acknowledge ends the
transfer with a stop and sets ``ACK_ERROR``. The bus runs at 100 kHz (low and
high times of 5.0 us) or, with ``FAST`` set, at 400 kHz (1.4 us and 1.1 us).
A device may stretch the clock. A device left holding SDA low by a cut
transfer is clocked up to nine times before the start condition, and if SDA
is still low the transfer is abandoned with ``ACK_ERROR``.

HyperRAM
========

Signals
-------

The HyperRAM is an 8 MB device with an 8-bit double data rate bus, run at
100 MHz from PLL 1. Every output except CK leaves through an ODDRX1F clocked
by CLKOP, so the two bytes that the controller registers for a cycle appear
on the pins during the next cycle, the first byte in the high half. CK is sent
as two single-ended outputs of opposite sense from an ODDRX1F pair on CLKOS,
which lags CLKOP by 90 degrees (2.5 ns), so every CK edge falls in the middle
of its byte. The DQ and RWDS tristate flops sit in the I/O cells beside the
ODDRX1F.

An ECP5 I/O cell has one clock, which the ODDRX1F takes, so read data is
sampled by fabric flops on both edges of CLKOS2, whose phase is trained. The
samples pass through an eight-entry ring into the CLKOP domain 40 to 60 ns
after they were written, which needs no handshake because both clocks come
from PLL 1. RWDS is not used for reads. The top bank has no DQS circuit, and
the trained clock with data alignment also absorbs the device's read latency
and the RWDS behaviour before the first byte.

The signals are listed below.

==================  =========  =====================================================
Signal              Direction  Use
==================  =========  =====================================================
hyperram_ck_p/n     out        clock, pulsed only while a transaction needs an edge
hyperram_cs_n       out        chip select, low for one transaction
hyperram_dq[7:0]    in/out     command-address, write data, read data
hyperram_rwds       in/out     driven low during write data (no byte masked),
                               otherwise not driven
hyperram_reset_n    out        device reset, low from a HyperRAM domain reset until
                               32 cycles after its release
==================  =========  =====================================================

Start-up and training
---------------------

After the HyperRAM domain reset the controller runs the steps below, and
record bursts are refused until the last one has passed.

1. RESET# is held low for 32 cycles (320 ns) and then released.
2. The controller waits 15,000 cycles (150 us) for the device power-up time.
3. Configuration register 0 is written with ``0x8F1F``: normal operation,
   default drive strength, an initial latency of 6 clocks and fixed (double)
   latency. The wrap settings (legacy wrapped bursts of 32 bytes) are unused,
   because every burst is linear.
4. A 16-word pattern is written at word address ``0x3FFFF0``, the 32 bytes
   above the last ring slot.
5. The pattern is read at each of the 48 phase steps of CLKOS2 (208 ps each,
   one clock period in all). A read passes when its first byte (``0xA5``) is
   found within 60 cycles of the command and all 16 words match.
6. The capture clock is stepped to the centre of the longest circular run of
   passing steps. A run shorter than six steps is a training failure, and the
   training starts again from step 4.
7. The pattern is read once more at the chosen phase. The half-cycle in which
   its first byte arrives becomes the read delay of every later read.

The start-up takes about 207 us. A training takes about 42.8 us and 0.4 us
more for every phase step from the start of the sweep to the centre of the
window, so at most 61.6 us.
Training is repeated to follow the drift of the device output delay with
temperature. It comes due 10^8 + 1 cycles (1 s) after the previous training
ended. A burst in progress then finishes first, and no record burst starts
until the training has ended. Its result is readable in ``MEMORY_STATUS``.
The interval is the ``RETRAIN_CYCLES`` parameter of ``kpa_top``, which only
the top-level testbench sets to another value.

Bursts
------

Every record burst is a linear burst of 72 words (144 bytes) at word address
72 s for ring slot s. The command-address word is ``{R/W#, 0, 1,
address[31:3], 13'b0, address[2:0]}`` (memory space, linear burst). One burst
is in flight at a time. The cycles of a burst are listed below, counted on
CLKOP from the cycle in which chip select falls.

==============  ================  ===============================================
Cycles          Write             Read
==============  ================  ===============================================
0               CS# low, no CK    CS# low, no CK
1 to 3          command-address   command-address
4 to 14         latency           latency
15 to 86        data, RWDS low    data from the device
87              CS# high          CS# low, no CK, last byte held
88 and on       CS# high          CS# high
==============  ================  ===============================================

The device counts its initial latency of 2 x 6 clocks from the third
command-address clock, so it takes the first data word of a write on the CK
pulse of cycle 15. Chip select is low for 87 cycles in a write and 88 in a
read (880 ns), and high for at least four cycles (40 ns) between bursts. A
write takes 91 cycles. A read ends when its last word has been captured,
about 96 cycles after it started, depending on the trained read delay.

Timing budget
-------------

Every device figure is assumed, for a 64 Mbit 1.8 V HyperRAM at 100 MHz, and
every FPGA figure not taken from nextpnr is estimated. The output budget is
shown below for each half-cycle data window of 5 ns, with CK at its centre.

==================================================  ========  ========
Item                                                Setup     Hold
==================================================  ========  ========
Half window, CK at 90 degrees                       2.50 ns   2.50 ns
CLKOS to CLKOP static phase error (estimate)        -0.10     -0.10
PLL jitter (estimate)                               -0.10     -0.10
Pin-to-pin skew of ODDRX1F outputs (estimate)       -0.30     -0.30
ODDRX1F duty-cycle distortion (estimate)            -0.20     -0.20
Board length mismatch, 15 mm (estimate)             -0.10     -0.10
Device input setup and hold, tIS and tIH (assumed)  -1.00     -1.00
Margin                                              0.70 ns   0.70 ns
==================================================  ========  ========

The read budget is shown below for one byte of 5 ns at the capture flops.

=====================================================  ========
Item                                                   Window
=====================================================  ========
Byte period                                            5.00 ns
Device DQ-to-DQ skew and output jitter (assumed)       -1.00
CK duty-cycle distortion at the device (estimate)      -0.20
Board length mismatch between DQ lines (estimate)      -0.20
Pad to capture flop spread (limit, 0.14 ns routed)     -0.60
Capture clock skew across the 16 flops (estimate)      -0.10
Fabric flop setup and hold (estimate)                  -0.30
Capture clock jitter (estimate)                        -0.10
Half a phase step, centre error                        -0.10
Output delay drift between trainings (assumed)         -0.10
Remaining window, centred by training                  2.30 ns
=====================================================  ========

The absolute output delay of the device (tCKD, assumed 1.0 to 5.5 ns) and the
round trip do not enter, because training finds the centre and the read
delay. The other device figures are listed below against what the design
gives.

============================================  ================  ================
Figure                                        Assumed device    Design
============================================  ================  ================
Chip-select setup before the first CK rise    at least 3 ns     12.5 ns
Chip-select hold after the last CK fall       at least 0 ns     2.5 ns
Chip-select high time                         at least 10 ns    40 ns
Read-write recovery                           at least 40 ns    40 ns
Chip-select low time                          at most 4 us      880 ns
CK half period                                at least 4.5 ns   5 ns
RESET# pulse                                  at least 200 ns   320 ns
RESET# high to chip select                    at least 200 ns   150 us
Power-up time                                 150 us            150 us
============================================  ================  ================

The two crossings inside the PHY hold by construction, as the Crossings
subsection of the Specification states. The CK enable leaves 7.5 ns against
2.66 ns routed.

Each DQ bit's two capture flops sit in the two logic tiles below the point
where its pad enters the fabric, and the routes from the pads to them are
locked with the shell (Floorplan section of the Specification). Every bit
then has the same two delays in nextpnr, 0.628 to 0.758 ns to its rising flop
and 0.633 to 0.766 ns to its falling flop, so the routed spread of 0.138 ns
is almost entirely the minimum-to-maximum range of one route. The clock skew
row stays an estimate, because nextpnr gives a global clock net no delay. The
16 flops are in rows 2 and 3 and are clocked from one spine of the upper-left
quadrant, through the two branches of its tap at column 13.

USB Bridge
==========

Signals
-------

The bridge chip is an FT232H-style synchronous FIFO with its own 60 MHz clock
(CLKOUT), which enters on ``bridge_clock``. A PLL deskews it, and the bridge
logic runs on a copy 3.125 ns earlier than the clock at the pin. Every output,
the data inputs and RXF_N are registered in their I/O cells. TXE_N is used in
the cycle in which it arrives and has no input flop.

The signals are listed below.

==================  =========  =========================================================
Signal              Direction  Use
==================  =========  =========================================================
bridge_clock        in         CLKOUT of the bridge chip, 60 MHz
bridge_data[7:0]    in/out     bytes in both directions, driven by the device except
                               while OE_N is low and one cycle either side of it
bridge_rxf_n        in         low while the chip holds bytes from the host
bridge_txe_n        in         low while the chip can take a byte for the host
bridge_rd_n         out        low to take a byte from the chip
bridge_wr_n         out        low to give a byte to the chip
bridge_oe_n         out        low to let the chip drive the data bus
bridge_siwu_n       out        one-cycle low pulse to send a short packet at once
==================  =========  =========================================================

Protocol
--------

A byte is written to the chip at a rising edge of the clock at which WR_N and
TXE_N are both low. The device keeps the byte on the bus and WR_N low until
such an edge, so no byte is repeated or skipped when TXE_N rises. A byte is
read from the chip at an edge at which RD_N and RXF_N are both low.

The device writes by default and drives the bus while it does. It starts a
read when RXF_N is low and its 16-byte receive queue has at least eight free
entries. It then releases the bus for one cycle, lowers OE_N for one cycle,
and lowers RD_N while RXF_N stays low and at least five entries are free. It
raises OE_N and RD_N together and drives the bus again one cycle later.
Because RXF_N is registered, the device sees one cycle late that the chip has
run empty, and the chip ignores the extra strobe. A byte that was on the bus
when a read began stays pending and is written first when writing resumes.

SIWU_N is pulsed low for one cycle, with WR_N high, once the write stream has
been idle for 32 cycles after a byte was written. A command read in that time
starts the count again. A response or the last record of a burst then leaves
without waiting for the chip's latency timer.

While the bridge domain is in reset, RD_N, WR_N, OE_N and SIWU_N are high and
the data bus is not driven. The bridge domain is held in reset while the
deskew PLL is not locked to CLKOUT.

The device presents one byte per cycle while TXE_N is low, apart from one
idle cycle before each record or response and a pause before the zeros that
complete a record cut by a reset, which is 59.6 MB/s at the pins for
a stream of records. The rate to the host is therefore set by the chip and the
host, taken as 35 MB/s. A command costs 12 bus cycles (eight bytes, three
turn-around cycles and the cycle in which the chip is seen empty).

Timing budget
-------------

The budget is worked out from the rising edge of CLKOUT at the bridge chip.
The deskew PLL runs at 600 MHz with CLKOP as its feedback, and the bridge
logic runs on CLKOS, 292.5 degrees after CLKOP. The figures of the bridge
chip, the board and the parts of the FPGA that nextpnr does not model are
assumed, and they are listed below.

========================================  ===============  ============================
Figure                                    Value            Source
========================================  ===============  ============================
CLKOUT period                             16.667 ns        FT232H data sheet (assumed)
CLKOUT to RXF_N, TXE_N and read data      1.0 to 7.15 ns   FT232H data sheet (assumed)
RD_N, OE_N, WR_N, data set-up to CLKOUT   8.0 ns           FT232H data sheet (assumed)
Hold of the same after CLKOUT             0 ns             FT232H data sheet (assumed)
OE_N low to read data valid               1.0 to 7.15 ns   FT232H data sheet (assumed)
OE_N high to data bus released            7.15 ns          assumed, no figure found
Write strobe with TXE_N high, read        ignored          assumed chip behaviour
strobe with RXF_N high
Board trace, every bridge signal          0.3 to 0.8 ns    assumed
Global clock tree, DCC to flops           0.8 to 2.0 ns    assumed, not in nextpnr model
PLL static phase error                    +/- 0.3 ns       assumed
Clock jitter taken from set-up            0.2 ns           assumed
========================================  ===============  ============================

The FPGA figures are listed below. Routed delays come from the nextpnr SDF of
the bridge with the committed pins, seeds 1 to 4, and cell delays from the
Trellis timing database for speed grade 8.

=====================================  =================  ==========================
Figure                                 Min to max (ns)    Source
=====================================  =================  ==========================
Pad to input buffer output, LVCMOS33   0.921 to 0.970     database
Output buffer to pad, 8 mA             1.819 to 2.193     database
Output enable to pad                   2.113 to 2.542     database
Output flop clock to output            1.018              database
Enable flop clock to output            0.763              database
Input flop set-up, hold                0.317, 0.258       database
Fabric flop set-up, hold               0, 0.232           SDF
Clock pin to PLL input                 0.250              routed
PLL CLKOP to CLKFB                     0.586 to 0.696     routed
PLL CLKOS to global buffer             0.150              routed
I/O logic to buffer, each way          0.05 to 0.10       routed
TXE_N buffer to any register           0.913 to 4.762     routed, worst of 4 seeds
=====================================  =================  ==========================

With the PLL aligning CLKFB to CLKI, the bridge clock reaches its flops from
-1.700 ns to +0.759 ns after CLKOUT rises at the chip. The budget is listed
below. Arrival and required times are measured from the launching edge, and
for hold from the same edge.

=================================  ========  =========  =======
Path                               Arrival   Required   Slack
=================================  ========  =========  =======
Outputs to chip, set-up            4.870     8.667      3.797
Outputs to chip, hold              1.537     0          1.537
Data and RXF_N to input flops,     8.970     14.450     5.480
set-up
Data and RXF_N to input flops,     2.271     1.017      1.254
hold
TXE_N to registers, set-up         13.682    14.767     1.085
TXE_N to registers, hold           3.134     0.991      2.143
=================================  ========  =========  =======

The bus turns around with a gap of at least 15.1 ns from the device releasing
it to the chip driving it, and 5.9 ns from the chip releasing it to the device
driving it. Without the PLL the clock would reach the flops 4.8 to 7.0 ns
after CLKOUT, the outputs would miss set-up by 2.5 ns and the input flops
would miss hold by 5.0 ns. The routed delay from the TXE_N input buffer to any
register must stay at or below 5.8 ns in every build of the full design.
nextpnr does not check it, so the routed SDF is checked for it. In the seven
finished runs of release 1.1 it was 1.196 to 4.399 ns (runs/io-paths),
inside the 0.913 to 4.762 ns that the budget above uses.

Host Packets
============

Commands
--------

The host sends commands of exactly eight bytes, with multi-byte fields
little-endian. A command is executed after its eighth byte. One command is
executed at a time, in the order received, and the next is taken once the
response of the previous one is queued.

The command format is shown below.

======  ====================================================================
Bytes   Field
======  ====================================================================
0       Opcode: ``0x01`` read, ``0x02`` write
1       Tag, returned in the response
2-3     Byte address, a multiple of four
4-7     Write data, ignored by a read
======  ====================================================================

Bytes of a command that are followed by no further byte for 65,536 bridge
cycles (1.09 ms) are discarded. A command cut by a reset of the bridge domain
is lost without a response, and so are the responses still queued. The bytes
of the cut command that the chip still holds arrive after the reset and are
discarded after the same gap, so they never combine with the next command.
The host must therefore wait at least 1.1 ms after a command has gone
unanswered before it sends the next one.

Responses
---------

Every command that is executed gets exactly one response of 16 bytes. The
response format is shown below.

======  ====================================================================
Bytes   Field
======  ====================================================================
0       Response type ``0x52``
1       Tag of the command
2-3     Byte address of the command
4-7     Read data, or the write data of a write. Zero after a failed read
        and after an unknown opcode.
8       Status
9-15    Zero
======  ====================================================================

The status codes are listed below.

======  ====================================================================
Status  Meaning
======  ====================================================================
0       Done
1       Address not decoded or not a multiple of four, write to a read-only
        register, or an error reported by a register window
2       Unknown opcode, at any address, nothing done
3       Timeout: the register window did not answer within 1,024 bridge
        cycles (17.1 us), or its domain was reset during the access
======  ====================================================================

A write that ends with status 3 has been performed at most once, and it may
not have been performed. A read that ends with status 3 has no effect.

Record stream
-------------

The bytes to the host are a sequence of records (144 bytes) and responses
(16 bytes). The first byte tells them apart: ``0x4B`` is a keypoint record,
``0x46`` a frame-end record and ``0x52`` a response. The record formats are
defined in the Records section of the Specification. The stream obeys the
rules below.

- A response is sent only between two records, never inside one. A ready
  response goes before the next record, so it waits for at most one record.
- Records leave in the order in which the stager accepted them into the ring.
  Record byte 4i + k is bits 8k + 7:8k of output FIFO word i, and word 0
  carries the first-word mark (bit 32).
- The frame-end record of a camera frame follows every keypoint record of that
  frame that is delivered. Records of different cameras interleave in any
  order.
- Every frame that the compactor accepts gets one frame-end record, unless a
  reset of the engine or descriptor domain destroys its token, as the Records
  after a reset subsection of the Specification lists. A frame start that the
  compactor refuses has no record, and the frame counter skips it. Every frame
  start without a record is counted in the frames lost field (body bytes
  32-33) of the next frame-end record of that camera, and the start number
  (body bytes 34-35) names it. If the ring drops or destroys the record, the
  lost-frame count (body bytes 26-27) of the next frame-end record of that
  camera counts it instead.
- Error flag 8 of a frame-end record marks a frame counter that an engine
  domain reset restarted, and flag 9 a descriptor domain reset, each since
  the previous frame-end record of the camera that the merger wrote.
- A keypoint job that a reset of the engine or descriptor domain destroys
  after the compactor wrote it into the job FIFO is counted in the jobs
  destroyed field (body bytes 36-37) of the next frame-end record of its
  camera, whether its frame has a record or not.
- A FIFO word without the first-word mark outside a record is dropped and
  counted in ``WORDS_DROPPED``.
- A record that the bridge has begun (taken its first word) when the output
  FIFO is flushed by a reset of the HyperRAM domain is completed with zero
  bytes, so that the host
  keeps its framing, and is counted in ``RECORDS_CUT``. The flush is seen as a
  first-word mark inside a record, or as the FIFO reporting its peer in reset
  with no word left.
- A reset of the bridge domain cuts the record or response being written.
  The bytes that the chip has taken reach the host. After the reset the
  device first completes the cut record or response with zero bytes, so that
  the host keeps its framing, and then resumes with a whole record or
  response. A record completed this way is counted in ``RECORDS_CUT``. A
  record of which the chip had taken no byte is not delivered, and the next
  frame-end record of its camera counts it as destroyed by the ring (body
  bytes 24-25, or 26-27 for a frame-end record). A
  completed response cannot be told from a whole one by its bytes, so the
  host must treat the response in flight when the bridge chip stopped its
  clock as lost, as it treats the queued responses (see Commands).

Registers
=========

Address map
-----------

Registers are 32 bits wide at byte addresses that are multiples of four. The
address space is divided into pages of 256 bytes, each served by one domain.
An access to an address above 0x3FC, or not a multiple of four, ends with
status 1 and has no effect. Page 0 answers in the cycle after the command is
decoded. Pages 1 to 3 are windows reached through a register crossing, a
four-phase handshake into the domain of the window, which takes about 12
bridge cycles when the domain is running. A window decodes the word offset
(address bits 7:2).

The pages are listed below.

=======  ===========  ==========  ===================================================
Page     Addresses    Domain      Content
=======  ===========  ==========  ===================================================
0        0x000-0x0FC  bridge      identification, control, status, configuration
1        0x100-0x1FC  engine      frame sync window
2        0x200-0x2FC  engine      sensor window (I2C mailboxes)
3        0x300-0x3FC  HyperRAM    ring window (record stager)
=======  ===========  ==========  ===================================================

Page 0
------

The page 0 registers are listed below. Offsets not listed end with status 1.
A write to a read-only register ends with status 1 and has no effect.

=======  ======================  ======  ============================  ==============================
Address  Name                    Access  Reset value                   Content
=======  ======================  ======  ============================  ==============================
0x000    ``ID``                  RO      0x4B504131                    device identifier ("KPA1")
0x004    ``VARIANT``             RO      0x000000F0 (tracking),        variant and camera set
                                         0x00000031 (mapping)
0x008    ``CONTROL``             RW      0x00000000                    domain reset requests
0x00C    ``STATUS``              RO      see fields                    lock and reset state
0x010    ``CAMERA_ENABLE``       RW      0xF (tracking), 0x3           cameras that get triggers
                                         (mapping)
0x014    ``CONTRAST_THRESHOLD``  RW      16                            extremum contrast threshold
0x018    ``CARRY_LIMIT``         RW      48                            compactor carry limit
0x01C    ``FRAME_PERIOD``        RW      8,333 (tracking),             trigger period in us
                                         16,667 (mapping)
0x020    ``TRIGGER_CONTROL``     RW      0x1                           periodic triggers
0x024    ``CAMERA_RESET``        RW      0x0                           camera module reset pins
0x028    ``SCRATCH``             RW      0x00000000                    free for the host
0x02C    ``CONFIG_STATUS``       RO      0x0                           configuration delivery
0x030    ``RECORDS_SENT``        RO      0                             records sent whole
0x034    ``RECORDS_CUT``         RO      0                             records completed with zeros
0x038    ``WORDS_DROPPED``       RO      0                             stray words dropped
=======  ======================  ======  ============================  ==============================

Unlisted bits read as zero and are ignored on writes. The bit fields are
listed below.

======================  =======  ======================================================
Register                Bits     Field
======================  =======  ======================================================
``VARIANT``             0        ``VARIANT``: 0 tracking, 1 mapping
``VARIANT``             7:4      camera set: 0xF tracking, 0x3 mapping
``CONTROL``             0        engine domain held in reset while set
``CONTROL``             1        descriptor domain held in reset while set
``CONTROL``             2        HyperRAM domain held in reset while set
``CONTROL``             3        always 0 (the bridge domain has no software reset)
``CONTROL``             7:4      camera domain c held in reset while bit 4 + c is set
``STATUS``              3:0      receiver of camera c locked (bit c)
``STATUS``              7:4      camera c clock lost (bit 4 + c)
``STATUS``              8        PLL 0 (engine, descriptor) locked
``STATUS``              9        PLL 1 (HyperRAM) locked
``STATUS``              16       engine side of the frame sync or sensor window in
                                 reset
``STATUS``              17       HyperRAM side of the ring window in reset
``CAMERA_ENABLE``       3:0      camera c triggered (bit c). A write is masked by the
                                 camera set, so writing 0xF in mapping reads back 0x3.
``CONTRAST_THRESHOLD``  8:0      minimum abs(D), in stored DoG units. The core takes
                                 values above 255 as 255.
``CARRY_LIMIT``         11:0     carry limit in keypoints. The core takes values
                                 above 255 as 255.
``FRAME_PERIOD``        23:0     trigger period in microseconds, values below 20 are
                                 taken as 20. The reset value is the variant's frame
                                 period whatever ``FRAME_HEIGHT`` a test build has, so a
                                 short-frame build writes its own period.
``TRIGGER_CONTROL``     0        ``RUN``: periodic triggers, the first at once when set
``CAMERA_RESET``        3:0      ``camera_reset_n[c]`` low while bit c is set
``CONFIG_STATUS``       0        ``PENDING``: the engine domain does not yet hold the
                                 configuration registers
``RECORDS_SENT``        31:0     records sent whole since the bridge domain reset
``RECORDS_CUT``         31:0     records completed with zero bytes since then
``WORDS_DROPPED``       31:0     record words found outside a record since then
======================  =======  ======================================================

Status bits 9:0 are levels from other domains taken through two-flop
synchronizers, and they may lag by two bridge cycles. The three record
counters wrap at 2^32. ``RECORDS_SENT`` counts a record once its last byte has
left the packetizer, so every record that a read of it counts precedes its
response in the stream.

The configuration registers (``CAMERA_ENABLE`` to ``CAMERA_RESET``) are held
in the bridge domain and sent to the engine domain as one bundle of 54 bits
whenever they differ from the bundle last sent. The engine side keeps the
bundle as levels, which change only when a whole new bundle arrives. The
bundle is sent again after a failed delivery and after any reset of the
engine side, because that reset returns the engine copy to the reset values.
``PENDING`` is clear once the engine side holds what the registers hold. Each
user takes a field at its own point: ``CONTRAST_THRESHOLD`` and
``CARRY_LIMIT`` at the next frame start of each camera, ``CAMERA_ENABLE`` and
``FRAME_PERIOD`` at the next trigger, and ``TRIGGER_CONTROL`` and
``CAMERA_RESET`` at once.

A bundle takes one four-phase handshake, about four bridge cycles and four
engine cycles when the crossing is idle, and a write that meets a bundle in
flight waits for that handshake to end. The engine side therefore holds a
written value within 1 us of the write's response, and within 1 us of the
release of an engine reset. The trigger generator fires its first trigger
after a release at the earliest 1 us after it, at the first microsecond tick
with ``RUN`` set, so a host that cleared ``RUN`` before the reset gets no
trigger from the reset value.

Frame sync window
-----------------

The frame sync window (page 1) is listed below. The address of offset n is
0x100 + 4n.

=========  ===================  ======  ===========================================
Offset     Name                 Access  Content
=========  ===================  ======  ===========================================
0          ``TIMEBASE``         RO      microseconds since the engine domain reset
1          ``TRIGGER_COMMAND``  WO      bit 0 set fires one trigger of the enabled
                                        cameras at the next microsecond and
                                        restarts the period. Reads return 0.
16 + 4c    ``FRAME_STARTS``     RO      frame starts of camera c
17 + 4c    ``FRAME_ABORTS``     RO      frame aborts of camera c
18 + 4c    ``LINE_ERRORS``      RO      line errors of camera c
19 + 4c    ``CRC_ERRORS``       RO      CRC errors of camera c
32 + w     ``CORE_STATUS``      RO      core status word w (0 to 13), as defined
                                        in the Core boundary subsection of the
                                        Specification. Offsets 46 to 63 read 0.
=========  ===================  ======  ===========================================

The counters are 32 bits wide, start from zero after an engine domain reset
and wrap. They are counted from event pulses by a shared update, so two events
of one counter less than 64 engine cycles apart may be counted once. A write
to a read-only offset, or an access to another offset, ends with status 1. The
frame timestamps are not in the window, because the frame-end records carry
them. The core status words of one camera take three reads, and a frame-end
token that the compactor writes between them makes them come from two frames.
Reading the word with the frame counter before and after the other two shows
whether this happened.

Sensor window
-------------

The sensor window (page 2) holds one mailbox per side, side 0 for the left
bus at offsets 0 to 2 (0x200 to 0x208) and side 1 for the right bus at
offsets 4 to 6 (0x210 to 0x218). Other offsets end with status 1. The mailbox
registers are listed below, all reset to zero.

======  =============  ======  ======  ===========================================
Offset  Register       Access  Bits    Field
======  =============  ======  ======  ===========================================
0, 4    ``ADDRESS``    RW      6:0     device address
                               7       read (1) or write (0)
                               9:8     register address bytes, 0 to 2 (3 is
                                       taken as 2)
                               11:10   ``DATA_LENGTH``, data bytes less one
                               31:16   register address
1, 5    ``DATA``       RW      31:0    write data, or the bytes read
2, 6    ``CONTROL``    RW      0       ``START`` on write, ``BUSY`` on read
                               1       ``ACK_ERROR`` of the last transfer
                               8       ``FAST``: 400 kHz
======  =============  ======  ======  ===========================================

A transfer starts one cycle after a write of ``CONTROL`` with ``START`` set,
at the speed written with it. A write to any register of a busy mailbox is
ignored and answered with status 0, so the host reads ``BUSY`` before it
writes. Bits 15:12 of ``ADDRESS`` read as zero. The bus transfers are defined
in the Sensor I2C subsection.

Ring window
-----------

The ring window (page 3) is decoded by the record stager and listed below.
A write of any value to offset 0 restarts the high-water mark at the used
count. Every other write, and an access to an unlisted offset, ends with
status 1. The reset column gives what clears each field: a HyperRAM domain
reset, or power-on only.

======  ============================================================  ==========
Offset  Content                                                       Cleared by
======  ============================================================  ==========
0       high-water mark of the used count (31:16), used count (15:0)  domain
1       keypoint records dropped by the ring                          power-on
2       frame-end records dropped by the ring                         power-on
3       readable count (31:16), HyperRAM domain resets since          domain,
        start-up (15:0)                                               power-on
4       memory ready (27), training failures (26:19), read delay      domain
        (18:12), capture window (11:6), the passing phase steps of
        the run that training chose, capture phase (5:0), the chosen
        step counted from the phase at which the sweep began, which
        after a retraining is the previous training's phase
8 + c   camera c: lost-frame count (31:16), ring-dropped count        power-on
        (15:0)
======  ============================================================  ==========

The camera counts are the counts that the next frame-end record of the camera
will carry, as defined in the Record Ring section of the Specification.
Offsets 1 and 2 count the records that the ring drops for want of room. The
records that a HyperRAM domain reset destroys are not in them and reach the
host in the camera counts only.

Concurrent Requests
===================

The cases in which two requests can meet on one address or resource are
listed below with their outcome. Where the outcome depends on the order of
arrival, the order is free, and the host must not rely on either.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Two host accesses to one register or window
     - Never concurrent. Commands run one at a time in the order received.
       Bytes of the next command wait in the 16-byte receive queue and then
       in the bridge chip.
   * - Host write to a configuration register while a frame is in progress
     - The register changes at once. The frame in progress keeps the contrast
       threshold and carry limit that it took at its start, and each camera
       takes the new value at its first frame start after the bundle has
       reached the engine side. A frame start in the engine cycle in which the
       bundle arrives takes the old value.
   * - Configuration write while a bundle is in flight
     - The bundle in flight completes, and one bundle with the new value
       follows. The engine side never holds a mix of two bundles.
   * - Configuration write followed by a frame sync or sensor window access
     - The bundle and the window access use separate crossings, so their
       order in the engine domain is free. A ``TRIGGER_COMMAND`` sent right
       after a ``CAMERA_ENABLE`` write may fire with the old enable mask. The
       host waits for ``CONFIG_STATUS.PENDING`` to clear when the order
       matters.
   * - Read of a counter while it increments
     - Page 0 counters and ring window fields are read in their own domain as
       one word and return the value before or after the increment. A frame
       sync counter returns the count before or after an event that is being
       applied. No read returns a mix of two values.
   * - Read of the core status words of a camera while its frame-end token
       is written
     - Each word is read whole, but the three words of a camera can come from
       two frames.
   * - Read of a ring window camera count while a frame-end record of that
       camera is accepted
     - The read returns the counts before the record took them, or the counts
       gathered after it.
   * - Write to the high-water mark while the used count changes
     - The mark restarts from the used count at the start of that cycle.
   * - ``TRIGGER_COMMAND`` while a trigger fires or is high
     - Merged into that trigger. One pulse is sent, and the period restarts
       from it.
   * - Write to a busy sensor mailbox
     - Ignored, with status 0.
   * - ``CONTROL`` write that asserts a domain reset while traffic is in
       progress
     - The reset takes effect within a few cycles of the domain's clock, with
       the outcome given in the Resets section of the Specification.
   * - Window access while its domain is in reset, or a reset during the access
     - The access waits for the domain. It completes normally when the
       domain leaves reset within 1,024 bridge cycles of the access, and
       otherwise ends with status 3 after them, or at once when the reset
       falls into the handshake. A
       write may or may not have been performed, and never twice. A later
       access to the window waits until the abandoned handshake has returned
       to idle, within its own 1,024 cycles.
   * - ``CONTROL`` write that releases a domain, followed at once by an access
       to its window
     - The access waits until both sides of the crossing have left reset and
       then completes normally.
   * - Record and response ready at once
     - The response goes first, at the next record boundary. A response is
       queued within 8 bridge cycles of the command's last byte on page 0,
       or of the window's answer, so at most one record plus 8 bytes (two
       records plus 8 bytes for a window access) leave between the
       command's last byte and its response.
   * - Response queue full
     - The device stops taking command bytes, which stay in the bridge chip.
       Up to four responses wait in the queue. With TXE_N high the device
       takes at most 64 command bytes (six commands and its 16-byte receive
       queue).
   * - Two builders finishing together, or a builder and a frame-end record
     - The merger serves its six sources round-robin, starting after the one
       granted last, one whole record per grant.
   * - Frame-end records of both engines ready at once
     - As above. Each engine's waiting frame-end record holds back that
       engine's builders only.
   * - HyperRAM read and write due together
     - The one not served last goes first, and one burst runs at a time.
   * - HyperRAM training due while records wait
     - The burst in progress finishes, training runs for 42.8 to 61.6 us,
       and the records wait for it. Records are dropped only if the ring fills
       meanwhile.
