# Redwing-NUFFT

Redwing-NUFFT is the nonuniform-FFT A-scan engine of a swept-source OCT
processor, hardened as one flat macro on IHP SG13G2 at 125 MHz. It takes a
sweep of 1,024 12-bit ADC samples, grids them onto a 2,048-point wavenumber
grid with a fifth-order calibration polynomial and a four-tap Kaiser-Bessel
kernel, applies a dispersion phase, runs two interleaved 1,024-point radix-4
FFTs in place, and sends 1,024 log-magnitude bins (unsigned Q6.10) out two per
cycle. Two sets of four two-port 512x32 SRAMs ping-pong between gridding and
processing. Configuration is over AHB-Lite at 50 MHz.

![Placed layout, run r02](runs/r02_placed.png)

The block is **not signed off**. The RTL, the testbench and placement are in
place; the clock tree, routing, GDS and the whole sign-off run are open.

## Targets and results

Figures come from commit `10b3de1` and the runs named in the last column
(records in `runs/`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 8.0 ns, setup at 1.08 V 125 C with 5% OCV | WNS -0.23 ns placed, ideal clocks | r02 |
| Fabric clock `hclk` | 20.0 ns | met placed (+9.10 ns) | r02 |
| Scan shift | 40 ns | not yet timed | |
| Hold | fast corner, 50 ps | -0.43 ns at SRAM `B_DIN` placed, before repair | r02 |
| Sample input | 3.2 ns input delay, west | +3.36 ns setup, +0.09 ns hold, placed | r02 |
| Bin output | 4.0 ns output delay, east | +3.00 ns placed; `bin_ready` +1.86 ns | r02 |
| AHB-Lite | 9 ns input and output, north | +9.10 / +9.49 ns placed | r02 |
| Clock insertion, skew | at most 2.7 ns, within 0.6 ns | open: a trial stock tree gave 4.45 ns | |
| Outline | 1.5:1 at 54% starting utilization | 2,466 x 1,644 um, 54.0% | r02 |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | held by `make floorplan-check` | r02 |
| Static IR drop | within 3% per rail | not measured | |
| Idle power | at most 15% of sustained | 1.46%, placed, no clock tree (estimate) | r03 |
| Half-rate power | at most 65% of sustained | 51.4%, placed, no clock tree (estimate) | r03 |
| Gated flops | at least 90% | 99.38% | r03 |
| Latency | at most 8,000 cycles | 7,764 cycles (`bench_latency_cycles`) | r02 |
| Processing | at most 10,000 cycles | 7,761 cycles (`bench_process_cycles`) | r02 |
| Cells | at most 64,000 planned | 60,553 logic cells (flat, LANES 1) | r02 |

## What is closed and what is open

Closed:
- The specification, interface note, arithmetic note and review table (`doc/`).
- The bit-exact reference model and its vectors (`model/`, `tests/cases/`).
- The RTL at full size with `LANES` = 1, and a testbench of ten runs that
  passes on it.
- Constraints for the `func` and `shift` modes, and the flow through
  placement with scan chains, on the designed floorplan.

Open:
- The designed clock tree (trunk, branch gates, early SRAM clock tap).
- Routing, GDS, hand-off views and a whole `signoff` run.
- Power, IR drop, and the project's own scripts on the final layout.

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
| `make floorplan-check` | Placed design against the floorplan and scan targets |
| `make unit-cells` | Cells by unit from a hierarchical synthesis |
| `make picture` | Layout picture of a database |
| `make cases` | Table modules and bench vectors from the model |
| `make model-test` | The model's own tests |
