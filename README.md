# Redwing-NUFFT

Redwing-NUFFT is the nonuniform-FFT A-scan engine of a swept-source OCT
processor, hardened as one flat macro on IHP SG13G2 at 125 MHz. It takes a
sweep of 1,024 12-bit ADC samples, grids them onto a 2,048-point wavenumber
grid with a fifth-order calibration polynomial and a four-tap Kaiser-Bessel
kernel, applies a dispersion phase, runs two interleaved 1,024-point radix-4
FFTs in place, and sends 1,024 log-magnitude bins (unsigned Q6.10) out two per
cycle. Two sets of four two-port 512x32 SRAMs ping-pong between gridding and
processing. Configuration is over AHB-Lite at 50 MHz.

![Routed layout of run r16](runs/r16_routed.png)

**`make signoff` from an empty `build/` at commit `12aa917` (run r16, record
in `runs/r16_clean_run.rst`) gave SIGNOFF PASS, and every project check of
that commit passed.** The `clk` tree met its 2.7 ns insertion limit there
(2.585 ns, skew 0.489 ns). The figures below and `runs/signoff.csv` are
r16's.

Release 1.0 is commit `0b4ea28` (tag `v1.0`), signed off by r13 with the
`clk` insertion delay missed (2.852 ns). r16 came after it and has not been
made a release (`doc/release.rst`).

After r16, a copy of the kit's antenna deck that counts protection layer by
layer (the project's `antenna_strict` check) found SRAM input gates over the
kit's ratio of 200 on r13's GDS, which sign-off's antenna check passes. From
commit `0383420` the flow puts a diode beside each driven SRAM input, and a
routed experiment with it passed that check (`runs/r17_sram_diodes.rst`).
`signoff/pending` lists the item with a `tool:` reason. The first whole run
with the diodes, r18 at `0383420` (`runs/r18_clean_run.rst`), had passed
every sign-off group but DRC, which was still running at this commit, and
the project checks run beside it passed, `antenna_strict` among them. The layout of r16 is therefore signed
off by the `signoff` command and the project checks of `12aa917`, but it
fails `antenna_strict` on four SRAM input gates (worst ratio 251.1).

The whole flow runs from the checkout with `make signoff`: synthesis, scan,
the designed clock tree, routing, ECO rounds on the routed database against
sign-off's own parasitics until a round finds nothing to repair, GDS, the
`signoff` run and the project's checks.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the RTL of commit `fe94236`, which has not changed since. r16 is the run
of commit `12aa917`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 8.0 ns, setup at 1.08 V 125 C with 5% OCV | met at sign-off, +0.218 ns worst (`func`, slow) | r16 |
| Fabric clock `hclk` | 20.0 ns | met at sign-off | r16 |
| Scan shift and capture | 40 ns | met at sign-off (`shift`, slow: +12.69 ns) | r16 |
| Hold | fast corner, 50 ps uncertainty | met at sign-off, +0.048 ns worst in both modes | r16 |
| Ports | budgets of the Interface note | met at sign-off in both modes | r16 |
| Clock insertion | at most 2.7 ns | 2.585 ns (`clk`), 0.739 ns (`hclk`), sign-off parasitics, slow | r16 |
| Clock skew | within 0.6 ns | 0.489 ns (`clk`), 0.190 ns (`hclk`) | r16 |
| Clock-pin slew | 150 ps at typical | met at sign-off, worst 111.6 ps | r16 |
| Slew, capacitance, fanout | Liberty's and the SDC's | met at sign-off; worst 289.4 fF of 300 fF | r16 |
| Outline | 1.5:1 at 54% starting utilization | die 2,466.00 x 1,644.00 um, 54.0%; 61.5% after routing | r02, r16 |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | held by `make floorplan-check`; nothing on TopMetal2 (TM2.bR check) | r02, r16 |
| Static IR drop | within 3% per rail | 0.072% on `VDD` (0.867 mV), 0.078% on `VSS` (0.932 mV), static, fed at the block's 34 TopMetal1 pin shapes of each rail | r16 |
| Idle power | at most 15% of sustained | 7.50% (standard cells, routed, sign-off parasitics) | r16 |
| Half-rate power | at most 65% of sustained | 54.18% | r16 |
| Sustained power | (reported) | 34.16 mW standard cells and 16.92 mW SRAM (estimate, typical model); sign-off's figure 50.31 mW | r16 |
| Gated flops | at least 90% | 99.38% | r16 |
| Latency | at most 8,000 cycles | 7,764 cycles (`bench_latency_cycles`) | r02, r16 |
| Processing | at most 10,000 cycles | 7,761 cycles (`bench_process_cycles`) | r02, r16 |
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
- Sign-off from an empty `build/` with every project check passing: r16
  (`make signoff` at `12aa917`) passed every group in both modes at three
  corners, DRC with the kit's extra rules among them: SIGNOFF PASS. Its ECO
  ended on a round with no miss and no open net, and `make checks` passed
  the floorplan and core utilization, gated share, power ratio, clock tree,
  TopMetal2 spacing, the four-state reset simulation and the scan shift
  simulation. Each check is seen to fail on a bad input (`make
  check-selftest`, and `make floorplan-check-bad`).
- The `clk` tree: 2.585 ns insertion and 0.489 ns skew at the slow corner
  with sign-off's parasitics (r16), after the tree-depth step of r14 removed
  the levels whose parent can drive their loads and kept the buffers in
  front of the SRAM clock pins.

Flat timing across levels and a shared IR-drop budget do not apply, because
the block is one level with no hardened partition.

Open:
- SRAM input antennas, listed in `signoff/pending` with a `tool:` reason.
  Sign-off's antenna check runs the kit's deck, which counts a gate as
  protected on every layer once any diffusion is on its net. The project's
  `antenna_strict` check (`make check-antenna-strict`) runs a copy of that
  deck, made at run time, that counts protection layer by layer, and stands
  in for that part. It found five SRAM address and clock gates over the
  kit's ratio of 200 on r13's GDS (worst 250.2) and four on r16's (worst
  251.1). The diodes of `0383420` cleared it on a routed experiment (r17),
  and r18's layout with them passed it, but r18's sign-off had not ended at
  this commit, so r16's layout, which has no such diodes, is the signed-off
  one.
- Release of r16's or a later layout: release 1.0 is still r13's.
- The ECO's clock-pin slew repair puts one `sg13g2_buf_4` on each slow net.
  In r15 that left SRAM clock pins at up to 0.232 ns at typical, and each
  round added a stage. The tree now keeps those pins fast (in r16 no SRAM
  pin was over the ECO's 130 ps trigger, and three buffers went on flop
  nets), but the repair itself was left as it is.
- The flow's wire estimates are fitted to sign-off's extraction and corners.
  The base layout reaches sign-off with setup and hold met but a few slew and
  capacitance misses before any ECO (r16: +0.203 ns, +0.042 ns, 10 slew and
  10 capacitance misses), against -0.621 ns before the fit. The first ECO round
  repairs them; the flow alone does not yet reach sign-off clean.
- The hand-off views and their read-back, built from r12's layout and again
  from r13's: every view passed. They have not been built from r16's. At the slow corner 32 port checks of `smp_*` and `bin_ready` in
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
