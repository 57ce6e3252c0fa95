# Redwing-NUFFT

Redwing-NUFFT is the nonuniform-FFT A-scan engine of a swept-source OCT
processor, hardened as one flat macro on IHP SG13G2 at 125 MHz. It takes a
sweep of 1,024 12-bit ADC samples, grids them onto a 2,048-point wavenumber
grid with a fifth-order calibration polynomial and a four-tap Kaiser-Bessel
kernel, applies a dispersion phase, runs two interleaved 1,024-point radix-4
FFTs in place, and sends 1,024 log-magnitude bins (unsigned Q6.10) out two per
cycle. Two sets of four two-port 512x32 SRAMs ping-pong between gridding and
processing. Configuration is over AHB-Lite at 50 MHz.

![Routed layout, run r06](runs/r06_routed.png)

The block is **not signed off**. The RTL, the testbench, placement, the
designed clock tree, routing and GDS are in place. One whole `signoff` run has
been made, on the routed layout with the stock clock tree (r04); its misses
stand in `signoff/pending`. Setup, hold and electrical repair are open.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
made on the RTL of commit `fe94236`, which has not changed since.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 8.0 ns, setup at 1.08 V 125 C with 5% OCV | WNS -0.22 ns routed (flow report); sign-off -2.03 ns on r04 | r06, r04 |
| Fabric clock `hclk` | 20.0 ns | met placed (+9.10 ns) | r02 |
| Scan shift | 40 ns | setup met; one output hold miss of -0.028 ns at sign-off | r04 |
| Hold | fast corner, 50 ps | no miss routed (flow report); sign-off -0.29 ns fast on r04 | r06, r04 |
| Sample input | 3.2 ns input delay, west | +3.36 ns setup, +0.09 ns hold, placed | r02 |
| Bin output | 4.0 ns output delay, east | +3.00 ns placed; `bin_ready` +1.86 ns | r02 |
| AHB-Lite | 9 ns input and output, north | +9.10 / +9.49 ns placed | r02 |
| Clock insertion | at most 2.7 ns | 2.48 ns (`clk`), 0.83 ns (`hclk`), routed | r06 |
| Clock skew | within 0.6 ns | 0.55 ns (`clk`), 0.08 ns (`hclk`), routed | r06 |
| Outline | 1.5:1 at 54% starting utilization | 2,466 x 1,644 um, 54.0% | r02 |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | held by `make floorplan-check`; nothing on TopMetal2 | r02, r04 |
| Static IR drop | within 3% per rail | not yet read | |
| Idle power | at most 15% of sustained | 1.46%, placed, no clock tree (estimate) | r03 |
| Half-rate power | at most 65% of sustained | 51.4%, placed, no clock tree (estimate) | r03 |
| Gated flops | at least 90% | 99.38% | r03, r04 |
| Latency | at most 8,000 cycles | 7,764 cycles (`bench_latency_cycles`) | r02 |
| Processing | at most 10,000 cycles | 7,761 cycles (`bench_process_cycles`) | r02 |
| Cells | at most 64,000 planned | 60,553 logic cells (flat, `LANES` = 1) | r02 |

## What is closed and what is open

Closed:
- The specification, interface note, arithmetic note and review table (`doc/`).
- The bit-exact reference model and its vectors (`model/`, `tests/cases/`).
- The RTL at full size with `LANES` = 1, and a testbench of ten runs that
  passes on it, with coverage (99.6% of lines) and mutants in CI.
- Constraints for the `func` and `shift` modes, the floorplan, power grid,
  scan chains, the designed clock tree, routing and GDS.
- On the first whole sign-off run (r04): bench, gatesim, coverage, mutants,
  size, equivalence, routing, antenna, LVS, grid, macros, placement, corners,
  constraints and exceptions pass.

Flat timing across levels and a shared IR-drop budget do not apply, because
the block is one level with no hardened partition.

Open:
- The last setup misses (-0.22 ns in the register file's gate enables),
  slew and capacitance repair on the routed layout (`signoff/pending`), and a
  whole sign-off run on the designed tree (r06).
- The DRC, power and IR results of the whole run, the hand-off views
  (`make views`), and the power checks on the routed layout.
- RTL freeze has not been declared.
- Three mutants survive. Two change nothing that any input can reach (the
  clear address is already 0 when a clear begins; a pool select register is
  always loaded before it is read), and one is in the stride doubling of the
  dispersion lanes, which `LANES` = 1 never uses.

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
| `make views` | Hand-off views (GDS, abstract LEF, Liberty, netlist, SPEF, SDC) |
| `make checks` | The project's own checks on the final layout |
| `make signoff` | The layout from the checkout, `signoff`, and the project's checks |
| `make report-ports` | Worst slack of each interface on a database |
| `make model-test` | The model's own tests |
