# Engine Clock Around the Locked Shell

## 1. Cause

The locked runs of runs/release-trial (commit b68f546) met every clock but
the engine clock, which reached 88.0 to 98.5 MHz in tracking and 91.3 to
99.6 MHz in mapping. Their worst path went from a filter pair register to a
MULT18X18D 41 columns away and on to a product register 97 columns back.
Trial runs on a copy of the tree with the filter multipliers registered in
their blocks (`REG_INPUTA_CLK`, `REG_INPUTB_CLK` and `REG_OUTPUT_CLK` on
CLK0) removed the filters from the worst paths and showed three further
causes, each seen in the reports below.

- Synthesis merged the reset-release flops of both engines (`engine_running`
  in `kpa_core` and `running` in each scheduler) into one flop, which then
  drove the schedulers on both halves of the die.
- The edge-test and builder multipliers had fabric registers on both sides
  and were placed wherever DSP sites were free, up to 5.4 ns of routing from
  their registers.
- When an engine-clock and a descriptor-clock multiplier share one DSP
  block, nextpnr 0.11 connects the second clock to CLK1 and changes the
  register settings of that block, but its timing model and SDF still time
  it against CLK0. The crossing check found 110 crossings that do not exist
  in the design in that run, and the figures of such a block are wrong.

```
Source core.slice[1].engine_running_TRELLIS_FF_Q
routing  5.78  Net core.slice[1].engine_running (71,16) -> (7,83)
Sink   core.slice[0].engine_unit.u_scheduler.g_camera[0].marker ... TRELLIS_FF_Q_1
1.48 ns logic, 9.01 ns routing (mapping seed 2, filter registers only, 95.39 MHz)

core.slice[0].cluster_unit.g_builder[1].builder.g_multiplier[3].multiplier.block
   CLK0 $glbnet$engine_clock  CLK1 $glbnet$descriptor_clock
   REG_INPUTA_CLK CLK1  REG_INPUTB_CLK CLK1  REG_OUTPUT_CLK CLK1
```

## 2. Fix

Every multiplier of the core is now a `registered_multiplier`, which keeps
its operand and product registers inside the MULT18X18D at the latency of
the fabric form. The reset-release flops carry `keep`, so each engine and
each dispatcher has its own. `flow/multiplier_sites.py` binds every
multiplier before placement to a DSP block that holds only its own clock,
the filters and edge tests of each engine in its half of the two upper DSP
rows and the builders in the bottom row (specification, section
Floorplan). The crossing check now fails on any multiplier clocked through
a pin other than CLK0; it did so on the run above and passes on the runs
below.

## 3. Results

The runs below were made around the committed shell placement of commit
b68f546, with nextpnr-ecp5 0.11, `--placer static` and the checks of the
`pnr` target, on a copy of the tree whose RTL equals commit c703cb1 except
for one comment. All figures are in MHz, and "before" is the range of the
seven locked runs of runs/release-trial.

| Clock or check | Target | Before | T s1 | T s2 | M s1 | M s2 |
|---|---:|---:|---:|---:|---:|---:|
| engine | 100.00 | 88.04 to 99.56 | 116.44 | 117.97 | 115.93 | 104.33 |
| descriptor | 75.00 | 78.14 to 100.74 | 98.20 | 101.91 | 92.52 | 99.99 |
| HyperRAM | 100.00 | 114.14 to 116.05 | 112.83 | 114.69 | 114.40 | 115.73 |
| bridge | 60.00 | | 104.85 | 104.85 | 103.09 | 105.11 |
| worst hold slack (ns, 300 ps margin) | 0 | +0.017 | +0.017 | +0.017 | +0.017 | +0.059 |
| crossing groups met | 57 | 57 | 57 | 57 | 57 | 57 |
| HyperRAM capture spread (ns) | 0.60 | 0.530 to 0.729 | 0.703 | 0.717 | 0.685 | 0.685 |

Every clock and hold is met in the four runs, and the engine clock has 4.3
to 18.0 % of margin. The engine's worst paths are now inside the
compactor (the holding table's write enable and the job FIFO's write side,
about nine LUT levels), and the descriptor's in the band and the
orientation sweep. The capture spread is unchanged, because this change
does not touch the shell.

The intermediate trials are listed below, each on tracking seed 1 unless
named otherwise.

| Trial | Engine | Descriptor | Note |
|---|---:|---:|---|
| Filter registers in the blocks | 100.62 | 95.29 | merged release flop limits; M s1 98.90 (edge test), M s2 95.39 |
| and filter multipliers bound per engine | 105.83 | 90.09 | compactor selection limits |
| all multipliers registered, kept flops, filters bound | 111.57 | 96.07 | three blocks mixed the clocks, figures invalid |
| all registered, nothing bound (M s1) | 100.26 | 78.55 | not checked for mixed blocks; T s1 and T s2 were stopped while routing slowly |
| final, `--router router2` (T s1, M s2) | 77.82, 93.48 | 84.74, 83.03 | HyperRAM clock missed in M s2 |

## 4. Not checked

Routing took up to about 50 minutes on mapping seed 2, with the router's
last few hundred arcs taking most of it, and the cause of that congestion
was not found. A spread binding with two builder multipliers per block was
started for comparison. The figures above come from trial runs on a copy of
the tree, not from `make release`, and the shell placement was the one of
commit b68f546.
