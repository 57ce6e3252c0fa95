# Redwing-NUFFT

Redwing-NUFFT is the nonuniform-FFT A-scan engine of a swept-source OCT
processor, hardened as one flat macro on IHP SG13G2 at 125 MHz. It takes a
sweep of 1,024 12-bit ADC samples, grids them onto a 2,048-point wavenumber
grid with a fifth-order calibration polynomial and a four-tap Kaiser-Bessel
kernel, applies a dispersion phase, runs two interleaved 1,024-point radix-4
FFTs in place, and sends 1,024 log-magnitude bins (unsigned Q6.10) out two per
cycle. Two sets of four two-port 512x32 SRAMs ping-pong between gridding and
processing. Configuration is over AHB-Lite at 50 MHz.

![Routed layout, run r10](runs/r10_routed.png)

The block is **not signed off**. The RTL is frozen (see below), and the whole
flow runs from the checkout with `make signoff`: synthesis, scan, the designed
clock tree, routing, ECO rounds on the routed database against sign-off's own
parasitics until a round finds nothing to repair, GDS, the `signoff` run and
the project's checks.

The last whole sign-off run, r10 (flow of commit `f5879aa`, ECO of
`5855510`, record in `runs/r10_signoff.rst`), met setup and hold in both modes
at every corner and passed parasitics, power, IR drop, gate simulation,
equivalence, LVS and DRC with the kit's extra rules (density not checked). It
failed `crossings` on `rst_n` in the shift mode, now listed as static there,
and `electrical` on one pin at 300.9 fF against 300 fF, which the ECO now
mends with a 9 fF margin. The table below holds r10's figures.

r11 (`runs/r11_clean_signoff.rst`) was the first `make signoff` from a clean
checkout to reach sign-off, at `bcb90d8`. Crossings, electrical and slack
passed, and the clock tree's skew came within its target (0.501 ns), but its
first ECO round had cut a clock trunk net, so parasitics, routing and LVS
failed on that net; it was stopped in DRC. `e43c315` routes such nets again
in the next ECO round, and r12, `make signoff` at that commit in r11's
checkout, follows.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the RTL of commit `fe94236`, which has not changed since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 8.0 ns, setup at 1.08 V 125 C with 5% OCV | met at sign-off, +0.109 ns worst (`func`, slow) | r10 |
| Fabric clock `hclk` | 20.0 ns | met at sign-off | r10 |
| Scan shift and capture | 40 ns | met at sign-off (`shift`, slow: +11.34 ns) | r10 |
| Hold | fast corner, 50 ps uncertainty | met at sign-off, +0.037 ns worst in both modes | r10 |
| Ports | budgets of the Interface note | met at sign-off in both modes | r10 |
| Clock insertion | at most 2.7 ns | 2.846 ns (`clk`, missed), 0.839 ns (`hclk`), sign-off parasitics, slow | r10 |
| Clock skew | within 0.6 ns | 0.763 ns (`clk`, missed), 0.083 ns (`hclk`) | r10 |
| Clock-pin slew | 150 ps at typical | met at sign-off | r10 |
| Slew, capacitance, fanout | Liberty's and the SDC's | one pin at 300.9 fF against 300 fF (`_211521_`, both modes, slow) | r10 |
| Outline | 1.5:1 at 54% starting utilization | die 2,466.00 x 1,644.00 um, 54.0%; 62.1% after routing | r02, r10 |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | held by `make floorplan-check`; nothing on TopMetal2 (TM2.bR check) | r02, r10 |
| Static IR drop | within 3% per rail | 0.06% on `VDD` (0.694 mV), 0.07% on `VSS` (0.894 mV), static, fed at the block's 34 TopMetal1 pin shapes of each rail | r10 |
| Idle power | at most 15% of sustained | 8.50% (standard cells, routed, sign-off parasitics) | r10 |
| Half-rate power | at most 65% of sustained | 54.64% | r10 |
| Sustained power | (reported) | 37.49 mW standard cells and 16.92 mW SRAM (estimate, typical model); sign-off's figure 53.6 mW | r10 |
| Gated flops | at least 90% | 99.38% | r10 |
| Latency | at most 8,000 cycles | 7,764 cycles (`bench_latency_cycles`) | r02 |
| Processing | at most 10,000 cycles | 7,761 cycles (`bench_process_cycles`) | r02 |
| Cells | at most 64,000 planned | 60,553 logic cells (flat, `LANES` = 1) | r02 |

## What is closed and what is open

Closed:
- The specification, interface note, arithmetic note, review table,
  integration notes and release note (`doc/`).
- The bit-exact reference model and its vectors (`model/`, `tests/cases/`).
- The RTL at full size with `LANES` = 1, and a testbench of ten runs that
  passes on it, with coverage and mutants in CI.
- RTL freeze, declared in the specification on the RTL of commit `fe94236`.
  The outline is fixed with it at a die of 2,466.00 x 1,644.00 um, and the
  locked limits bound the die area by it (the width and height bounds are the
  project's own).
- Constraints for the `func` and `shift` modes, with the test protocol of
  the specification: no at-speed capture, `scan_en` held at 0 in `func` and
  timed with its 10 ns budget in `shift`.
- The floorplan, power grid, scan chains, test-enable trees, the designed
  clock tree, routing, the ECO stage, GDS and the hand-off views with their
  read-back (`make views`, `make views-readback`).
- On r10: lock, design, size, structure, bench, equivalence, coverage,
  placement, parasitics, slack, corners, antenna, grid, constrained, clocks,
  exceptions, sdc, macros, power, gate simulation, routing, mutants, IR drop,
  RTL and LVS passed, and the ECO ended on a round with no miss in either mode.
- The project's checks of the floorplan and core utilization, gated share,
  power ratio, TopMetal2 spacing, the four-state reset simulation and the scan
  shift simulation passed on r10; each is seen to fail on a bad input
  (`make check-selftest`, and `make floorplan-check-bad`).

Flat timing across levels and a shared IR-drop budget do not apply, because
the block is one level with no hardened partition.

Open:
- One `make signoff` from a clean checkout that ends in SIGNOFF PASS. r09
  was stopped after LVS, r10 ran from placement onward with two ECO rounds by
  hand, and r11 found an open net that its ECO had made (fixed in
  `e43c315`, not yet through a whole run).
- The `clk` tree's insertion delay: 2.854 ns at the slow corner with
  sign-off's parasitics on r11's base layout, against 2.7 ns. The latest
  branch holds eight buffer levels of fanout 2 to 3 below two clock gates;
  three changes to the tree were tried on r10's placement and none helped
  (see r11's record). The skew is within target since r11 (0.501 ns).
- The flow's wire estimates are fitted to sign-off's extraction and corners.
  The base layout reaches sign-off with setup and hold met but a few slew and
  capacitance misses before any ECO (r11: +0.098 ns, +0.051 ns, 4 slew and 10
  capacitance misses), against -0.621 ns before the fit. The first ECO round
  repairs them; the flow alone does not yet reach sign-off clean.
- The hand-off views and their read-back were built from r10's layout
  (`runs/r10_views.rst`): every view passed, and the read-back failed as it
  should on a SPEF with one resistor changed. Ten slow-corner port checks of
  `smp_*` and `bin_ready` in the Liberty model read up to 0.29 ns (3.7% of the
  period) more slack than the netlist, since the model's check arcs carry no
  derate. They have not been built from a signed-off layout.
- Three mutants survive. Two change nothing that any input can reach (the
  clear address is already 0 when a clear begins; a pool select register is
  always loaded before it is read), and one is in the stride doubling of the
  dispersion lanes, which `LANES` = 1 never uses.
- Sign-off's DRC did not check density, and the layout has no metal fill.
  The kit's density deck on r10's GDS alone: every layer but GatPoly under
  the whole-chip minimum (Metal2 17.1%), as on r08; the chip fills over the
  block (`doc/integration.rst`).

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
| `make views` | Hand-off views (GDS, abstract LEF, Liberty, netlist, SPEF, SDC) from the last sign-off run |
| `make views-readback` | Each view read back in the tool that takes it and compared with sign-off |
| `make checks` | The project's own checks on the final layout |
| `make signoff` | The layout from the checkout through the ECO, `signoff`, and the project's checks |
| `make report-ports` | Worst slack of each interface on a database |
| `make model-test` | The model's own tests |
