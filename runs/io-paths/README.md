# Pad Paths and HyperRAM Capture Placement

## 1. Design

`flow/io_paths.py` measures the routed delay between every pad and its first or last register and compares it with the budgets of the Interface. The group that failed in every locked run was the HyperRAM DQ capture, whose 16 fabric flops (`capture_rise` and `capture_fall` of `hyperram_phy.sv`) must stay within 0.60 ns of each other from pad to flop. The reference now binds each bit's two flops beside the pad's entry into the fabric, routes the eight pad nets itself, and writes those routes into `constraints/shell_placement.txt` with the shell sites. Every locked run binds the routes again before routing, and `shell_lock.py check` fails when a locked route differs.

## 2. Cause

The committed placement came from a reference that kept the capture flops within three tiles of the box around the DQ pads. The box is 14 columns wide, so DQ0, which enters the fabric at column 6, had its flops at columns 14 and 16. That reference measured the following per bit (`io_paths.py` on the routed reference of the committed placement, nextpnr minimum and maximum delay in ns).

| Bit | Flops before | Before | Flops after | After |
|---|---|---:|---|---:|
| DQ0 | X14/Y2, X16/Y2 | 0.978 to 1.204 | X6/Y2, X6/Y3 | 0.628 to 0.766 |
| DQ1 | X14/Y2, X16/Y2 | 1.001 to 1.152 | X7/Y2, X7/Y3 | 0.628 to 0.766 |
| DQ2 | X14/Y2, X16/Y2 | 0.972 to 1.180 | X9/Y2, X9/Y3 | 0.628 to 0.766 |
| DQ3 | X14/Y2, X16/Y2 | 0.804 to 1.100 | X10/Y2, X10/Y3 | 0.628 to 0.766 |
| DQ4 | X13/Y3, X14/Y3 | 0.854 to 1.140 | X11/Y2, X11/Y3 | 0.628 to 0.766 |
| DQ5 | X13/Y3, X14/Y3 | 0.791 to 1.120 | X12/Y2, X12/Y3 | 0.628 to 0.766 |
| DQ6 | X13/Y3, X14/Y3 | 0.636 to 0.816 | X13/Y2, X13/Y3 | 0.628 to 0.766 |
| DQ7 | X13/Y3, X14/Y3 | 0.676 to 0.979 | X14/Y2, X14/Y3 | 0.628 to 0.766 |
| Spread | | 0.568 | | 0.138 |

Every locked run then routed the eight nets again. Checked against routes saved from that reference, all eight nets of the locked tracking seed-1 run were routed differently (`shell_lock: 8 locked shell nets are routed differently`), and the spread of the eight locked runs was 0.530 to 0.729 ns.

Fixed sites alone were not enough. With the flops beside their pads but the routes left to the router (second reference below), DQ1 and DQ6 took detours of two and one extra wires, because the pad nets have no timing constraint and the router treats them as slack:

```
hyperram_dq[1]         in      2    0.848    0.993  register
hyperram_dq[6]         in      2    0.720    0.841  register
```

A locked mapping run on those sites without the route lock routed three of the eight nets differently again (DQ0, DQ1, DQ7) and reached 0.361 ns.

## 3. Fix

- `flow/shell_floorplan.py` follows each DQ pad's input through the routing graph to the CIB wire on which it enters the fabric (row 1) and binds the rising flop to SLICEA.FF1 of the tile below it and the falling flop to SLICEA.FF1 of the tile below that. It then routes each pad net on the pips of least delay and locks the route. All eight nets take the same pattern of nine pips.
- `make shell-reference` saves those eight routes (`shell_lock.py write --routing`), and the pre-route hook of every locked run binds every route of the file. A route that is blocked stops the run.
- `shell_lock.py check` compares the wires and pips of every locked net with the file.
- `shell_lock.py write --log` refuses a reference whose nextpnr log holds any error other than a missed core clock.

The first attempt put both flops of a bit in one tile (slices A and B). nextpnr allows one clock net and one clock polarity per logic tile, so the reference logged `ERROR: post-placement validity check failed for Bel 'X6/Y2/SLICEA.K0' (no cell)`, routed the illegal placement anyway, and the target wrote it, because it ignores nextpnr's status. The floorplan now checks every bound tile with `isBelLocationValid`, and the new `--log` check catches the same fault at the write step.

## 4. Results

The runs below were made with `make BUILD=build/capture SHELL_PLACEMENT=...` from the working tree between commits 84ebe1f and c703cb1, with these flow changes uncommitted. The shell netlist hash was `341dd09d` throughout, and the core netlists changed between the runs as other work landed. The capture spread is listed below in ns.

| Run | Placement | Spread | Locked routes the same |
|---|---|---:|---:|
| committed reference | before | 0.568 | |
| tracking seeds 1 to 4, before | before | 0.729, 0.721, 0.703, 0.677 | |
| mapping seeds 1 to 4, before | before | 0.655, 0.685, 0.701, 0.530 | |
| second reference, sites only | second | 0.365 | |
| `make pnr-tracking SEED=1` | second | 0.365 | 8 of 8 |
| `make pnr-mapping SEED=1` | second | 0.365 | 8 of 8 |
| mapping seed 1 without route lock (nextpnr by hand) | second | 0.361 | 5 of 8 |
| third reference, sites and routes | third | 0.138 | |
| `make pnr-mapping SEED=1` | third | 0.138 | 8 of 8 |
| `make pnr-tracking SEED=1` | third | not finished | |

The shell clocks of the third reference and of the locked runs are listed below in MHz (T is tracking and M mapping, seed 1).

| Clock | Target | Third reference | T, second | M, second | M, third |
|---|---:|---:|---:|---:|---:|
| HyperRAM | 100.00 | 114.68 | 115.59 | 115.00 | 113.05 |
| HyperRAM CK (CLKOS) | 100.00 | 312.89 | 312.89 | 312.89 | 276.40 |
| HyperRAM capture (CLKOS2) | 100.00 | 381.68 | 381.68 | 381.68 | 381.68 |
| bridge | 60.00 | 106.96 | 108.96 | 108.47 | 106.86 |
| camera 0 | 96.01 | 130.06 | 130.63 | 125.61 | 130.67 |
| camera 1 | 96.01 | 130.96 | 129.77 | 130.98 | 124.19 |
| camera 2 | 96.01 | 138.58 | 141.74 | 144.07 | 139.04 |
| camera 3 | 96.01 | 132.75 | 136.74 | 132.66 | 132.43 |
| oscillator | 25.00 | 314.76 | 309.31 | 314.76 | 314.96 |

The three finished locked runs had no hold violation (worst slack +0.017 ns against the 0.300 ns margin, and +0.126, +0.126 and +0.061 ns on CLKOS2, where the capture flops feed the ring), met all 57 crossing groups, kept all 20,367 shell cells on their sites and all eight capture routes. The engine clock missed in mapping on the second placement (90.02 MHz). Mapping on the third placement ran after commit c703cb1 with `flow/multiplier_sites.py` and met every clock (engine 110.42 MHz, descriptor 97.90 MHz), and its make target passed.

All 16 flops are clocked from spine UL13 of the upper-left quadrant, through the left (columns 0 to 12) and right (13 to 21) branches of tap column 13, as the routed clock net of the references shows. nextpnr gives global clock nets no delay, so the skew row of the read budget stays an estimate.

## 5. Checks shown to fail

- `shell_lock.py check` on a copy of the reference's `routed.json` in which DQ3 was moved to the other V02 wire of its tile failed with `1 locked shell nets are routed differently: shell.memory_pads.dq_pin[3].dq_pad/O`.
- The pre-route hook failed on the flow test design when one net of the file was given the route of another (`1 locked shell routes are blocked`).
- `shell_floorplan.py` with both flops of a bit in one tile failed with `capture tiles not legal`.
- `shell_lock.py write --log` on the log of the first reference failed with the validity error quoted above, and passed on the log of the committed reference, whose only error is a missed descriptor clock.

`sh tests/cases/flow/run.sh` passed all 41 expectations with the changed `shell_lock.py` (3 minutes).

## 6. Release runs

Release 1.1 was `make release` in a clean clone of commit f22f5b4, whose committed placement is the third reference, as in release 1.0 (commit 9c4a7af). The tables of its runs were the `VARIANT-SEED.txt` files of this folder until release 1.2. The finished runs are listed below, with the routed TXE_N delay, whose budget is 5.8 ns.

| Run | Capture spread (ns) | Earliest and latest capture path (ns) | TXE_N latest (ns) | Pad budgets met | Locked routes the same |
|---|---:|---|---:|---:|---:|
| tracking seed 1 | 0.138 | 0.628 to 0.766 | 4.065 | 7 of 7 | 8 of 8 |
| tracking seed 2 | 0.138 | 0.628 to 0.766 | 4.026 | 7 of 7 | 8 of 8 |
| tracking seed 4 | 0.138 | 0.628 to 0.766 | 4.399 | 7 of 7 | 8 of 8 |
| mapping seed 1 | 0.138 | 0.628 to 0.766 | 4.027 | 7 of 7 | 8 of 8 |
| mapping seed 2 | 0.138 | 0.628 to 0.766 | 3.975 | 7 of 7 | 8 of 8 |
| mapping seed 3 | 0.138 | 0.628 to 0.766 | 4.106 | 7 of 7 | 8 of 8 |
| mapping seed 4 | 0.138 | 0.628 to 0.766 | 4.009 | 7 of 7 | 8 of 8 |

Every finished run kept the eight capture routes and all 20,367 shell cells of the reference, so the capture spread is that of the reference in each. The camera clock group has no routed figure and is listed, not judged. The TXE_N path is routed again in every run and moves between 3.975 and 4.399 ns.

Tracking seed 3 never left the placer and was ended at 2 h, so it has no tables. In release 1.0, mapping seed 3 was ended in the router and the seven other runs gave the same capture spread, with TXE_N at 1.196 to 4.088 ns.

Release 1.2 (commit 95f824c, runs/release-1.2) replaced the tables of this folder with those of its five finished runs, on the placement of the router1 reference of commit 771ee69:

| Run | Capture spread (ns) | Earliest and latest capture path (ns) | TXE_N latest (ns) | Pad budgets met | Locked routes the same |
|---|---:|---|---:|---:|---:|
| tracking seed 1 | 0.138 | 0.628 to 0.766 | 4.344 | 7 of 7 | 8 of 8 |
| tracking seed 3 | 0.138 | 0.628 to 0.766 | 4.760 | 7 of 7 | 8 of 8 |
| mapping seed 1 | 0.138 | 0.628 to 0.766 | 4.732 | 7 of 7 | 8 of 8 |
| mapping seed 2 | 0.138 | 0.628 to 0.766 | 4.793 | 7 of 7 | 8 of 8 |
| mapping seed 3 | 0.138 | 0.628 to 0.766 | 4.715 | 7 of 7 | 8 of 8 |

The TXE_N path takes 4.344 to 4.793 ns, against 3.975 to 4.399 ns in release 1.1, and keeps at least 1.0 ns of the 5.8 ns budget. Tracking seeds 2 and 4 and mapping seed 4 have no tables (runs/release-1.2, section 3).

Release 1.4 (runs/release-1.4) replaced the tables of this folder with those of its runs, on the placement of the router1 reference of commit a7002f2 (runs/shell-reference, section 6):

| Run | Capture spread (ns) | Earliest and latest capture path (ns) | TXE_N latest (ns) | Pad budgets met | Locked routes the same |
|---|---:|---|---:|---:|---:|
| tracking seed 1 | 0.138 | 0.628 to 0.766 | 5.003 | 7 of 7 | 8 of 8 |
| tracking seed 2 | 0.138 | 0.628 to 0.766 | 5.118 | 7 of 7 | 8 of 8 |
| tracking seed 3 | 0.138 | 0.628 to 0.766 | 5.118 | 7 of 7 | 8 of 8 |
| tracking seed 4 | 0.138 | 0.628 to 0.766 | 5.030 | 7 of 7 | 8 of 8 |
| mapping seed 1 | 0.138 | 0.628 to 0.766 | 5.118 | 7 of 7 | 8 of 8 |
| mapping seed 2 | 0.138 | 0.628 to 0.766 | 5.143 | 7 of 7 | 8 of 8 |
| mapping seed 3 | 0.138 | 0.628 to 0.766 | 5.118 | 7 of 7 | 8 of 8 |
| mapping seed 4 | 0.138 | 0.628 to 0.766 | 5.003 | 7 of 7 | 8 of 8 |

The mapping rows come from the second runs of release 1.4, after the lock learned to put back the flip-flop that HeAP had moved (runs/release-1.4, section 1). The tracking tables of those runs compare equal to the first ones. The tables of release 1.3 were removed with the old placement.

The TXE_N path takes 5.003 to 5.143 ns, against 3.964 to 4.498 ns in release 1.3, and keeps at least 0.65 ns of the 5.8 ns budget. The count of records begun at the pins (`begun_count`) steps on the same TXE_N decode as the packetizer's unit at the pins, which adds loads to that net; the worst destination was not read.

## 7. Not run

The third reference used the Makefile from before commit c703cb1, so it was placed without `flow/multiplier_sites.py`, which the current `make shell-reference` adds. The nextpnr delay model has no variation between pads of one bank, so the routed spread shows only the route differences. The `VARIANT-SEED.txt` files are now those of release 1.4.
