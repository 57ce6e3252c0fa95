# Redwing-NUFFT

Redwing-NUFFT is the nonuniform-FFT A-scan engine of a swept-source OCT
processor, hardened as one flat macro on IHP SG13G2 at 125 MHz. It takes a
sweep of 1,024 12-bit ADC samples, grids them onto a 2,048-point wavenumber
grid with a fifth-order calibration polynomial and a four-tap Kaiser-Bessel
kernel, applies a dispersion phase, runs two interleaved 1,024-point radix-4
FFTs in place, and sends 1,024 log-magnitude bins (unsigned Q6.10) out two per
cycle. Two sets of four two-port 512x32 SRAMs ping-pong between gridding and
processing. Configuration is over AHB-Lite at 50 MHz.

![Routed layout, run r08](runs/r08_routed.png)

The block is **not signed off**. The RTL is frozen (see below), and the whole
flow runs from the checkout: synthesis, scan, the designed clock tree,
routing, two ECO rounds on the routed database against sign-off's own
parasitics, GDS and the hand-off views. The last whole `signoff` run, r08,
passed 27 checks, DRC with the extra rules among them, and failed `slack`
and `electrical`; its misses stand in `signoff/pending`, with the project's
clock-skew check, which misses by 16 ps.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`).
r07 and r08 were made from the flow of commit `339be6e` (r07 stopped after
its first ECO round) and the RTL of commit `fe94236`, which has not changed
since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 8.0 ns, setup at 1.08 V 125 C with 5% OCV | sign-off -1.463 ns, 33 endpoints, nearly all from `scan_en` into clock-gate test enables; -0.039 ns worst elsewhere | r08 |
| Fabric clock `hclk` | 20.0 ns | met at sign-off | r08 |
| Scan shift | 40 ns | setup and hold met at sign-off (hold +0.043 ns) | r08 |
| Hold | fast corner, 50 ps | met at sign-off, +0.034 ns worst in `func` | r08 |
| Ports | budgets of the Interface note | sample, bin and AHB ports met at sign-off; `scan_en` (8 ns in `func`) is the setup miss above | r08 |
| Clock insertion | at most 2.7 ns | 2.557 ns (`clk`), 0.840 ns (`hclk`), sign-off parasitics | r08 |
| Clock skew | within 0.6 ns | 0.616 ns (`clk`, missed), 0.086 ns (`hclk`) | r08 |
| Clock-pin slew | 150 ps at typical | met at sign-off | r08 |
| Slew, capacitance, fanout | Liberty's and the SDC's | one pin over its capacitance limit (350.8 fF against 300 fF) | r08 |
| Outline | 1.5:1 at 54% starting utilization | die 2,466.00 x 1,644.00 um, 54.0%; 62% after routing | r02, r07 |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | held by `make floorplan-check`; nothing on TopMetal2 (TM2.bR check) | r02, r08 |
| Static IR drop | within 3% per rail | 0.05% on `VDD`, 0.07% on `VSS`, static, fed at the block's 34 TopMetal1 pin shapes of each rail | r08 |
| Idle power | at most 15% of sustained | 7.68% (standard cells, routed, sign-off parasitics) | r08 |
| Half-rate power | at most 65% of sustained | 54.25% | r08 |
| Gated flops | at least 90% | 99.38% | r08 |
| Latency | at most 8,000 cycles | 7,764 cycles (`bench_latency_cycles`) | r02 |
| Processing | at most 10,000 cycles | 7,761 cycles (`bench_process_cycles`) | r02 |
| Cells | at most 64,000 planned | 60,553 logic cells (flat, `LANES` = 1) | r02 |

## What is closed and what is open

Closed:
- The specification, interface note, arithmetic note and review table (`doc/`).
- The bit-exact reference model and its vectors (`model/`, `tests/cases/`).
- The RTL at full size with `LANES` = 1, and a testbench of ten runs that
  passes on it, with coverage and mutants in CI.
- RTL freeze, declared in the specification on the RTL of commit `fe94236`:
  a later RTL change needs a reason from a report, a review or a failing test.
  The outline is fixed with it at a die of 2,466.00 x 1,644.00 um, and the
  sign-off configuration bounds the die's area, width and height by it.
- Constraints for the `func` and `shift` modes, the floorplan, power grid,
  scan chains, the designed clock tree, routing, the ECO stage, GDS and the
  hand-off views (`make views`, one session for each corner).
- On r08: lock, design, size, structure, crossings, equivalence, bench,
  parasitics, corners, placement, coverage, antenna, grid, constrained,
  clocks, exceptions, sdc, macros, power, routing, IR, gatesim, mutants, RTL
  LVS, DRC (the kit's deck with its extra rules; density was not checked)
  and the outline goals pass. `runs/signoff.csv` holds its figures.
- The project's checks of the floorplan and core utilization (61.7% of the
  core with macros, routed), gated share, power ratio, TopMetal2 spacing, the
  four-state reset simulation and the scan shift simulation pass on r08; each
  is seen to fail on a bad input (`make check-selftest`, and
  `make floorplan-check-bad` for the floorplan check).

Flat timing across levels and a shared IR-drop budget do not apply, because
the block is one level with no hardened partition.

Open:
- Setup at sign-off: `scan_en`, bounded to one core period in `func`, reaches
  the clock gates' test enables through a fanout that both ECO rounds
  rebuffered with nets timed from wire load; they routed far heavier
  (`fanout24578`, a `buf_1` on 17 pins and 350 fF). Two endpoints from the
  register file's commit flag miss by up to 0.039 ns.
- The same buffer is over its capacitance limit.
- Clock skew 0.616 ns by the project's check: the ECO's buffer for the one
  clock pin over the typical slew limit made that sink the latest.
- The ECO times the nets it adds from wire load, because a placement
  estimate could not be combined with the read SPEF in one session
  (EST-0104 on every repair command, tried on the base layout). That is the
  weakness behind all three misses above. A global-route estimate with the
  wire capacitance scaled by 1.12, tried as a stand-in for the SPEF on the
  base layout, gave +0.05 ns where sign-off gives -0.621 ns, so it cannot
  replace sign-off's extraction either.
- Three mutants survive. Two change nothing that any input can reach (the
  clear address is already 0 when a clear begins; a pool select register is
  always loaded before it is read), and one is in the stride doubling of the
  dispersion lanes, which `LANES` = 1 never uses.
- `make signoff` from a clean checkout has not been run end to end in one
  command; r07 and r08 ran its steps one by one (see the records).
- Sign-off's DRC did not check density (its note on r07 and r08), and the
  layout has no metal fill for density.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off: only SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`PDK_ROOT`), and
Python 3 with numpy and pytest for the model.

## Use

The test command, which CI runs:

    make test

It runs `signoff` on the lock, the design and the bench, the model's tests,
the flow through placement, `signoff run --early` on the placed database and
the floorplan check. Other targets:

| Target | Result |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | Flow stages, in `build/flow/` |
| `make eco` | ECO rounds on the routed database, in `build/eco/` and the flow's `eco` variant |
| `make floorplan-check` | Placed design against the floorplan and scan targets |
| `make unit-cells` | Cells by unit from a hierarchical synthesis |
| `make picture` | Layout picture of a database |
| `make cases` | Table modules and bench vectors from the model |
| `make views` | Hand-off views (GDS, abstract LEF, Liberty, netlist, SPEF, SDC) |
| `make checks` | The project's own checks on the final layout |
| `make signoff` | The layout from the checkout through the ECO, `signoff`, and the project's checks |
| `make report-ports` | Worst slack of each interface on a database |
| `make model-test` | The model's own tests |
