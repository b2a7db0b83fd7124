# Records Begun at a Reset of the Output FIFO

## 1 Fault

A reset of the HyperRAM domain destroys the records in the output FIFO that the bridge has not begun, and the stager counts them, while the bridge completes a record that it has begun with zeros and counts it in `RECORDS_CUT`. The stager judged which listed records were begun from `out_free`, the free count of the output FIFO on its write side. That count was four cycles late, and the judgement stood still through the stager's own reset, while the bridge side could still take a first word at its first edges after the reset was asserted. A record that the bridge began in those cycles was counted twice. The same test saw a read of one or two pushed words as begun only once three words had left the FIFO memory.

Working through the bridge-side reset gave a third case. The packetizer takes a record's first word from the FIFO several bridge cycles before the chip takes its first byte. A bridge reset in between loses the record with the packetizer's state, but the free count showed it as begun, so nobody counted it.

## 2 Fix

The bridge keeps two counts without reset, the first words that the packetizer takes (`out_taken`) and the records whose first byte the chip takes at the pins (`out_begun`), and `begun_count.sv` carries them in Gray code to the HyperRAM clock. Each step of `out_begun` takes the oldest entry off the stager's list. After a HyperRAM reset the walk counts every listed record except one that `out_taken` shows in flight, starting at the newest entry. After a bridge-side reset the walk waits until it has seen the bridge side in reset for four cycles, so that both counts have settled, and counts every listed record, the one in flight included. It pushes no word into the output FIFO until it is done, so no record can reach the bridge behind the ones it counts.

## 3 Tests

`make unit-stager` now runs `+test=begun` on the scaled ring (3,641 slots, 14 records in the output FIFO). It asserts a reset every 2.9 ns over the windows below and, after each one, checks that every record of the camera was delivered, counted or cut exactly once. The host model takes the record's first byte at the pins three bridge cycles after the first word, or later when the pins are held. The same testbench on the RTL of commit 152e33f (its begun_count instance left unconnected) gave the first column. Commit a7002f2 registers the count in flight for timing (runs/ooc, section 11) and gave the same zeros as d57126e.

| Reset | Window | Resets | Unbalanced, 152e33f | Unbalanced, d57126e and a7002f2 |
|---|---|---:|---:|---:|
| HyperRAM | -100 to +120 ns from the first word taken | 76 | 25 | 0 |
| bridge | -100 to +120 ns from the first word taken | 76 | 10 | 0 |
| HyperRAM | 1 to 120 ns from the first word pushed | 42 | 22 | 0 |
| bridge | 1 to 120 ns from the first word pushed | 42 | 4 | 0 |
| HyperRAM | as the first, first byte held at the pins | 76 | 22 | 0 |
| bridge | as the first, first byte held at the pins | 76 | 37 | 0 |
| All | | 388 | 120 | 0 |

```
begun: 388 resets, 1688 records pushed, 155 cut at the host, 64 lost at the bridge, 0 unbalanced
```

The top-level scenario `begun_resets` (`make sim`) uses the real packetizer and host model. Ten HyperRAM resets are requested 0 to 6 bridge cycles after the packetizer loads the last byte of a record, and the scoreboard's job balance of each camera counts every record once or fails. Five of the ten resets found the next first word taken 15 to 33 ns after the reset was asserted.

| Tree | Checks | Cameras 0 to 3, jobs counted by the host against 588 written |
|---|---|---|
| 152e33f RTL, new testbench | 399 passed, 2 failed | 588, 588, 590, 594 |
| d57126e, and a7002f2 in `make coverage` | 401 passed, 0 failed | 588, 588, 588, 588 |

The first version of the scenario also found a scoreboard fault. A whole frame-end record ends in zero bytes of its own, and one that arrived near a HyperRAM reset was taken for a cut one, so `RECORDS_CUT` (3) looked one short. The testbench now logs every cut that the packetizer makes, and the scoreboard uses that log where the probes exist.

## 4 Not covered

- The Murphi models have no begun counts. The record path model's host takes a whole record in one step.
- The settled count of the walk after a HyperRAM reset rests on the reset lasting at least four bridge cycles, which the known issue on reset length leaves unchecked.
- A bridge-side reset that begins and ends while a PLL 0 or PLL 1 lock loss holds the HyperRAM domain in reset loses the record in flight without a count, because the stager never sees the bridge side in reset after its own release. This follows from the stager's logic and was not run. A bridge-side reset that comes after a `CONTROL` reset of the HyperRAM domain, or during one (the bridge reset clears `CONTROL`, so the HyperRAM domain is released while the bridge is still in reset), leaves the stager to count the record in flight from the oldest entry. No test in the project's testbenches resets two domains within one record.
- Neither test runs on the synthesized netlist.
