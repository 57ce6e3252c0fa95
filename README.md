# Redwing-NUFFT

Redwing-NUFFT is the nonuniform-FFT A-scan engine of a swept-source OCT
processor, hardened as one flat macro on IHP SG13G2 at 125 MHz. It takes a
sweep of 1,024 12-bit ADC samples, grids them onto a 2,048-point wavenumber
grid with a fifth-order calibration polynomial and a four-tap Kaiser-Bessel
kernel, applies a dispersion phase, runs two interleaved 1,024-point radix-4
FFTs in place, and sends 1,024 log-magnitude bins (unsigned Q6.10) out two per
cycle. Two sets of four two-port 512x32 SRAMs ping-pong between gridding and
processing. Configuration is over AHB-Lite at 50 MHz.

![Routed layout of run r19](runs/r19_routed.png)

**`make signoff` from an empty `build/` at commit `1cc2e22` (run r19, record
in `runs/r19_clean_run.rst`) gave SIGNOFF PASS, and every project check of
that commit passed, `antenna_strict` among them.** The figures below and
`runs/signoff.csv` are r19's. Its layout has a diode beside each driven SRAM
input (from commit `0383420`), so the project's `antenna_strict` check, which
stands in for the part of the antenna rules that sign-off's check does not
see, finds no gate over the kit's ratio of 200. r16's layout, signed off
before, failed it on four SRAM input gates (worst ratio 251.1).

Release 1.1 (tag `v1.1`, `doc/release.rst`) is r19's layout with its
hand-off views, and `signoff run --release` passed on it. Release 1.0 is
commit `0b4ea28` (tag `v1.0`), signed off by r13 with the `clk` insertion
delay missed (2.852 ns). The signal pins of every layout on `main`, r19's
included, are centred on the outline and reach 0.3 um past it.

Branch `r22` (commit `f535117`, run r22 in `runs/r22_clean_run.rst`) places
the pins inside the outline, fixes the tree stage's order, mends the ECO loop
of r20 and repairs with margin in the flow. Its `make signoff` from an empty
`build/` gave SIGNOFF PASS, and every project check passed but
`antenna_strict`, which found 4 gate polygons at a ratio of 200.2 to 200.7
against the kit's 200. The branch is therefore not on `main`, and r19 stays
the signed-off layout.

The whole flow runs from the checkout with `make signoff`: synthesis, scan,
the designed clock tree, routing, ECO rounds on the routed database against
sign-off's own parasitics until a round finds nothing to repair, GDS, the
`signoff` run and the project's checks.

## Targets and results

Figures come from the runs named in the last column (records in `runs/`),
on the RTL of commit `fe94236`, which has not changed since. r19 is the run
of commit `1cc2e22`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 8.0 ns, setup at 1.08 V 125 C with 5% OCV | met at sign-off, +0.152 ns worst (`func`, slow) | r19 |
| Fabric clock `hclk` | 20.0 ns | met at sign-off | r19 |
| Scan shift and capture | 40 ns | met at sign-off (`shift`, slow: +12.52 ns) | r19 |
| Hold | fast corner, 50 ps uncertainty | met at sign-off, +0.029 ns worst in both modes | r19 |
| Ports | budgets of the Interface note | met at sign-off in both modes | r19 |
| Clock insertion | at most 2.7 ns | 2.572 ns (`clk`), 0.735 ns (`hclk`), sign-off parasitics, slow | r19 |
| Clock skew | within 0.6 ns | 0.468 ns (`clk`), 0.190 ns (`hclk`) | r19 |
| Clock-pin slew | 150 ps at typical | met at sign-off, worst 93.2 ps | r19 |
| Slew, capacitance, fanout | Liberty's and the SDC's | met at sign-off; worst 286.8 fF of 300 fF | r19 |
| Outline | 1.5:1 at 54% starting utilization | die 2,466.00 x 1,644.00 um, 54.0%; 61.6% after routing | r02, r19 |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | held by `make floorplan-check`; nothing on TopMetal2 (TM2.bR check) | r02, r19 |
| Static IR drop | within 3% per rail | 0.068% on `VDD` (0.812 mV), 0.077% on `VSS` (0.924 mV), static, fed at the block's 34 TopMetal1 pin shapes of each rail | r19 |
| Idle power | at most 15% of sustained | 7.52% (standard cells, routed, sign-off parasitics) | r19 |
| Half-rate power | at most 65% of sustained | 54.19% | r19 |
| Sustained power | (reported) | 34.19 mW standard cells and 16.92 mW SRAM (estimate, typical model); sign-off's figure 50.34 mW | r19 |
| Gated flops | at least 90% | 99.38% | r19 |
| Latency | at most 8,000 cycles | 7,764 cycles (`bench_latency_cycles`) | r02, r19 |
| Processing | at most 10,000 cycles | 7,761 cycles (`bench_process_cycles`) | r02, r19 |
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
- Release 1.1 (tag `v1.1`), r19's layout from `make signoff` at `1cc2e22`:
  `signoff run --release` passed on it (29 passed), every project check
  passed, and its views passed their read-back. Release 1.0 at `0b4ea28`
  (tag `v1.0`) had the `clk` insertion delay listed as a miss.
- Sign-off from an empty `build/` with every project check passing: r19
  (`make signoff` at `1cc2e22`) passed every group in both modes at three
  corners, DRC with the kit's extra rules among them: SIGNOFF PASS. Its ECO
  ended on a round with no miss and no open net, and `make checks` passed
  the floorplan and core utilization, gated share, power ratio, clock tree,
  TopMetal2 spacing, the four-state reset simulation, the scan shift
  simulation and `antenna_strict`. Each check is seen to fail on a bad input
  (`make check-selftest`, and `make floorplan-check-bad`). r16 (`12aa917`)
  passed the same way before the diodes, except `antenna_strict`.
- The `clk` tree: 2.572 ns insertion and 0.468 ns skew at the slow corner
  with sign-off's parasitics (r19), after the tree-depth step of r14 removed
  the levels whose parent can drive their loads and kept the buffers in
  front of the SRAM clock pins.
- SRAM input antennas: a diode beside each driven SRAM input (432), and
  `antenna_strict` found no gate over the kit's ratio on r19's GDS.

Flat timing across levels and a shared IR-drop budget do not apply, because
the block is one level with no hardened partition.

Open:
- `signoff/pending` keeps one row, `antenna_strict`, with a `tool:` reason.
  Sign-off's antenna check is OpenROAD's `check_antennas` on the final
  database, which takes the gate areas of the cell and SRAM views, and its
  DRC runs no antenna deck. The kit's own antenna deck counts a gate as
  protected on every layer once any diffusion is on its net. Neither can see
  what the diodes were added for. Tried again with signoff 1.6d on r22's
  layout: its antenna check passed (0 nets) where the project's check found
  four gate polygons over the ratio. The project's `antenna_strict` check
  (`make check-antenna-strict`) runs a copy of that deck, made at run time,
  that counts protection layer by layer, and stands in for that part. It
  passes on r19's layout, and found five SRAM input gates over the ratio on
  r13's GDS (release 1.0) and four on r16's.
- Branch `r22` fails the project's `antenna_strict` check on one net of the
  sequencer (`u_sequencer.g_set[1].address[6]`): the router's antenna repair
  left it at a ratio of 199.98 of 200 on Metal4 as the cell views count it,
  and the kit's deck counted layer by layer reads 200.7 on the drawn layout.
  Sign-off's antenna check and OpenROAD's pass it.
  `repair_antennas -ratio_margin 10` did not reach that ratio (tried on the
  branch and taken out again, `runs/r22_clean_run.rst`). Until a fix passes a
  whole run, the branch's other fixes are off `main`:
  - Signal pins reach 0.3 um past the outline in every layout on `main`. On
    the branch they lie inside it (r22; r20 first showed it).
  - On `main` the ECO can loop: on r20's layout the shift session's
    `repair_design` counted an antenna diode as a ninth load on a `scan_en`
    tree net, buffered it, and the new net got a diode again
    (`runs/r20_pins_inside.rst`). On the branch the tree and the ECO's own
    buffers take at most seven loads a net, and r22's ECO ended after two
    rounds (30 and 0 nets).
  - On `main` the tree stage's database differs from run to run on the same
    placement (checksums `43db65ab`, `c2d72a37`, `31cc53af` in r16, r18,
    r19), since the balance step sorted odb handles. On the branch it sorts
    by name; a second copy of r22's placement gave the same tree database,
    and a second `make gds` and `make eco` at `f535117` gave the same
    floorplan, placement, tree, routed, final and ECO databases as r22 (the
    global-route databases differ in bytes but not in their DEF or route
    guides, and `strmcmp` finds the two base GDS layouts identical).
- The ECO's clock-pin slew repair puts one `sg13g2_buf_4` on each slow net.
  In r15 that left SRAM clock pins at up to 0.232 ns at typical, and each
  round added a stage. The tree now keeps those pins fast (in r19 no SRAM
  pin was over the ECO's 130 ps trigger, and four buffers went on
  `read_pending` flop nets), but the repair itself was left as it is.
- The flow's wire estimates are fitted to sign-off's extraction and corners.
  The base layout reaches sign-off with setup and hold met but a few slew and
  capacitance misses before any ECO (r19: +0.136 ns, +0.032 ns, 17 slew and
  11 capacitance misses), against -0.621 ns before the fit. The first ECO round
  repairs them; the flow alone does not yet reach sign-off clean on `main`.
  On branch `r22` the flow repairs to 75% of each slew and capacitance limit,
  and r22's base layout read no setup, hold or electrical miss in `func` on
  sign-off's extraction (+0.144 ns, +0.034 ns); in `shift` its one miss was
  the hold of `scan_en` (-0.095 ns), which the flow leaves to the ECO.
- The Liberty models' port checks: at the slow corner 18 checks of `smp_*`
  and `bin_ready` read up to 0.27 ns (3.4% of the period) more slack than the
  netlist in r19's views (0.30 ns in r12's), since the model's check arcs
  carry no derate; the integration notes give the margin. Every view of r19
  passed its read-back, which failed as it should on a SPEF with one resistor
  changed (r10's views).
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
