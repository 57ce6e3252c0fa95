# Redwing-NUFFT

Redwing-NUFFT is the nonuniform-FFT A-scan engine of a swept-source OCT
processor, hardened as one flat macro on IHP SG13G2 at 125 MHz. It takes a
sweep of 1,024 12-bit ADC samples, grids them onto a 2,048-point wavenumber
grid with a fifth-order calibration polynomial and a four-tap Kaiser-Bessel
kernel, applies a dispersion phase, runs two interleaved 1,024-point radix-4
FFTs in place, and sends 1,024 log-magnitude bins (unsigned Q6.10) out two per
cycle. Two sets of four two-port 512x32 SRAMs ping-pong between gridding and
processing. Configuration is over AHB-Lite at 50 MHz.

![Routed layout of release 1.0, runs r12 and r13](runs/r12_routed.png)

**Release 1.0 is commit `0b4ea28` (tag `v1.0`).** `make signoff` from an
empty `build/` at that commit (run r13, record in `runs/r13_clean_run.rst`)
gave **SIGNOFF PASS**, and `signoff run --release` on its layout gave SIGNOFF
PASS with 29 checks passed. The block is **not signed off in full**: the
project's clock-tree check misses the `clk` insertion delay (2.852 ns against
the specification's 2.7 ns), which `signoff/pending` lists. The other project
checks passed. r13 rebuilt r12's layout byte for byte, so the figures below
are r12's and r13's, and `runs/signoff.csv` is their record. The release note
(`doc/release.rst`) says what 1.0 contains and what was not run.

The whole flow runs from the checkout with `make signoff`: synthesis, scan,
the designed clock tree, routing, ECO rounds on the routed database against
sign-off's own parasitics until a round finds nothing to repair, GDS, the
`signoff` run and the project's checks.

After the release, the flow changes the `clk` tree after the tree builder. It
removes the tree levels whose parent can drive their loads, keeps the buffers
in front of the SRAM clock pins, and balances the early sinks top-down on a
0.25 ns window (`runs/r14_tree_depth.rst`). On routed layouts the clock-tree
check then passed with sign-off's extraction (r14, and r15's base layout at
2.558 ns and 0.510 ns). r15, the first whole run at `8416c9b`, was stopped in
the ECO, because the tree change had also removed the buffers in front of the
SRAMs (`runs/r15_tree_depth_run.rst`). Commit `e468b8a` keeps them. No
whole run of the flow at the head of `main` has been made yet.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the RTL of commit `fe94236`, which has not changed since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 8.0 ns, setup at 1.08 V 125 C with 5% OCV | met at sign-off, +0.081 ns worst (`func`, slow) | r12, r13 |
| Fabric clock `hclk` | 20.0 ns | met at sign-off | r12, r13 |
| Scan shift and capture | 40 ns | met at sign-off (`shift`, slow: +13.09 ns) | r12, r13 |
| Hold | fast corner, 50 ps uncertainty | met at sign-off, +0.052 ns worst in both modes | r12, r13 |
| Ports | budgets of the Interface note | met at sign-off in both modes | r12, r13 |
| Clock insertion | at most 2.7 ns | 2.852 ns (`clk`, missed), 0.855 ns (`hclk`), sign-off parasitics, slow | r12, r13 |
| Clock skew | within 0.6 ns | 0.501 ns (`clk`), 0.103 ns (`hclk`) | r12, r13 |
| Clock-pin slew | 150 ps at typical | met at sign-off | r12, r13 |
| Slew, capacitance, fanout | Liberty's and the SDC's | met at sign-off; worst 290.5 fF of 300 fF | r12, r13 |
| Outline | 1.5:1 at 54% starting utilization | die 2,466.00 x 1,644.00 um, 54.0%; 62.3% after routing | r02, r13 |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | held by `make floorplan-check`; nothing on TopMetal2 (TM2.bR check) | r02, r13 |
| Static IR drop | within 3% per rail | 0.061% on `VDD` (0.726 mV), 0.074% on `VSS` (0.893 mV), static, fed at the block's 34 TopMetal1 pin shapes of each rail | r12, r13 |
| Idle power | at most 15% of sustained | 8.95% (standard cells, routed, sign-off parasitics) | r12, r13 |
| Half-rate power | at most 65% of sustained | 54.86% | r12, r13 |
| Sustained power | (reported) | 38.12 mW standard cells and 16.92 mW SRAM (estimate, typical model); sign-off's figure 54.23 mW | r12, r13 |
| Gated flops | at least 90% | 99.38% | r12, r13 |
| Latency | at most 8,000 cycles | 7,764 cycles (`bench_latency_cycles`) | r02, r13 |
| Processing | at most 10,000 cycles | 7,761 cycles (`bench_process_cycles`) | r02, r13 |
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
- Release 1.0 at `0b4ea28` (tag `v1.0`), with the `clk` insertion delay
  listed as a miss: `signoff run --release` passed on its layout (29 passed),
  and its views passed their read-back.
- Sign-off from an empty `build/`: r13 (`make signoff` at `0b4ea28`) passed
  every group in both modes at three corners, DRC with the kit's extra rules
  among them: SIGNOFF PASS. Its ECO ended on a round with no miss and no open
  net.
- The project's checks of the floorplan and core utilization, gated share,
  power ratio, TopMetal2 spacing, the four-state reset simulation and the scan
  shift simulation passed on r12 and r13; each is seen to fail on a bad input
  (`make check-selftest`, and `make floorplan-check-bad`).
- The `clk` skew: 0.501 ns at the slow corner (r12, r13), within 0.6 ns,
  since the tree's balance works on measured delays.

Flat timing across levels and a shared IR-drop budget do not apply, because
the block is one level with no hardened partition.

Open:
- The `clk` tree's insertion delay: 2.852 ns at the slow corner with
  sign-off's parasitics (r12, r13, release 1.0), against 2.7 ns, listed in
  `signoff/pending`. The latest branch holds eight buffer levels of fanout 2
  to 3 below two clock gates. Three changes to the tree were tried on r10's
  placement and none helped (r11's record). The tree-depth step after the
  release met the limit on routed layouts (r14, r15's base layout), but its
  first whole run, r15, was stopped in the ECO on the SRAM clock pins, and
  the commit that keeps the SRAM buffers has been through a tree stage and a
  routing only (r14's record).
- One `make signoff` from an empty `build/` that ends in SIGNOFF PASS with
  every project check passing. r13 passed sign-off and failed only the
  clock-tree check.
- The ECO's clock-pin slew repair puts one `sg13g2_buf_4` on each slow net.
  In r15 that left SRAM clock pins at up to 0.232 ns at typical, and each
  round added a stage. The tree now keeps those pins fast, but the repair
  itself was left as it is.
- The flow's wire estimates are fitted to sign-off's extraction and corners.
  The base layout reaches sign-off with setup and hold met but a few slew and
  capacitance misses before any ECO (r11, r12: +0.098 ns, +0.051 ns, 4 slew and 10
  capacitance misses), against -0.621 ns before the fit. The first ECO round
  repairs them; the flow alone does not yet reach sign-off clean.
- The hand-off views and their read-back, built from r12's layout and again
  from r13's: every view passed. At the slow corner 32 port checks of `smp_*` and `bin_ready` in
  the Liberty model read up to 0.30 ns (3.7% of the period) more slack than
  the netlist, since the model's check arcs carry no derate; the integration
  notes give the margin. The read-back failed as it should on a SPEF with one
  resistor changed (r10's views).
- Three mutants survive. Two change nothing that any input can reach (the
  clear address is already 0 when a clear begins; a pool select register is
  always loaded before it is read), and one is in the stride doubling of the
  dispersion lanes, which `LANES` = 1 never uses.
- Sign-off's DRC did not check density, and the layout has no metal fill.
  The kit's density deck on r12's GDS alone: every layer but GatPoly under
  the whole-chip minimum (Metal2 17.1%), and Metal1 to Metal5 under the
  window minimum in places; the chip fills over the block
  (`doc/integration.rst`).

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
