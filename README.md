# Redwing-NUFFT

Redwing-NUFFT is the nonuniform-FFT A-scan engine of a swept-source OCT
processor, hardened as one flat macro on IHP SG13G2 at 125 MHz. It takes a
sweep of 1,024 12-bit ADC samples, grids them onto a 2,048-point wavenumber
grid with a fifth-order calibration polynomial and a four-tap Kaiser-Bessel
kernel, applies a dispersion phase, runs two interleaved 1,024-point radix-4
FFTs in place, and sends 1,024 log-magnitude bins (unsigned Q6.10) out two per
cycle. Two sets of four two-port 512x32 SRAMs ping-pong between gridding and
processing. Configuration is over AHB-Lite at 50 MHz.

A 7.0 ns derivative (142.9 MHz) keeps the function, ports, pins and outline
and builds each bank from two 256x32 two-port macros (`doc/derivative.rst`).
`make signoff` builds the 8.0 ns block, the default; `make signoff GRADE=7ns`
builds the derivative into `build/7ns/` with its own sign-off configuration,
`signoff/redwing_nufft_7ns.toml`, and design JSON, `design_7ns.json`.

![Routed layout of runs r27, r28 and r31](runs/r27_routed.png)

**8.0 ns block: `make signoff` from an empty `build/` at commit `da6060d`
(run r31, record in `runs/r31_clean_run.rst`) gave sign-off's verdict line
"SIGNOFF PASS redwing_nufft: 28 passed" with the filled layout, every
project check passed, and make exited 0 ("JUDGED sign-off exit 0, project
checks exit 0").** From `da6060d` on, `make signoff` exits with the worse
of sign-off's status and the checks' status, so a failed sign-off fails it.
r31's layout is bit for bit r27's (commit `ff824a6`, release 1.4) and r28's
(`f39ab8b`), on which `signoff run --release` passed (29 passed). The
figures below and the `redwing_nufft` rows of `runs/signoff.csv` are r27's,
r28's and r31's alike. Release 1.4 (tag `v1.4`, `doc/release.rst`) is r27's
layout with its hand-off views, which passed their read-back, and `signoff run
--release` passed on it (29 passed). Release 1.3 (tag `v1.3`) is r25's layout
at `51131b4`, the first filled one.

**7.0 ns derivative: not signed off.** Two runs of `make signoff GRADE=7ns`
stopped at global routing: r29 (`f75b09d`) with 71 overflowing edges at the
west macro column's edge, and r30 (`739f23d`) without overflow but with
clock nets that detour round the macro rows, hold misses down to -1.869 ns
in the stage's repair and an OpenROAD error in its incremental routing
(records `runs/r29_derivative_first.rst`, `runs/r30_derivative_second.rst`).
At the tree stage the derivative met 7.0 ns at the flow's estimate
(+0.04 ns), and its SRAM read paths were not among the worst, but its latest
`clk` sink came at 2.636 ns, 0.18 ns after the block's, so its insertion
delay would miss 2.7 ns. r32 (`da6060d`, `runs/r32_derivative_status.rst`)
ran the same build again and repeated r30 figure for figure, and `make
signoff GRADE=7ns` exited 2 at the global route, before sign-off. Its
design, bench and coverage pass at 7.0 ns
(`make function-derivative`, latency 7,764 and processing 7,778 cycles).
`runs/signoff.csv` holds only the block's rows (name `redwing_nufft`), since
no derivative run has reached sign-off to record its own.

r27 holds the function of release 1.3 in 6.5% less standard-cell area (fill,
decap, tap and spares aside) and 6.2% less sustained cell power (34.36 to
32.24 mW, typical, the bench's sustained run), with 370 pF of decap kept and
540 spare cells for metal-only fixes. Nearby tied pins share one tie cell,
the early branches of the `clk` tree are driven by smaller buffers, cells on
paths with slack to spare are sized down, and the scan chains are ordered
along the tree so that fewer and smaller hold cells are needed. `make
cell-report` gives cells and area by kind and power by group. r26
(`runs/r26_area_power.rst`), the same flow before the ECO read its SPEF
ahead of its SDC, failed sign-off on one `shift` hold path.

The block is filled. Metal1 to Metal5 and TopMetal1 are filled in the
database after routing and after each ECO session, and Activ and GatPoly in
the GDS, so that every layer but TopMetal2 meets the kit's density rules on
the block alone. r24 (`runs/r24_fill.rst`), the same flow run in stages on
r23's base layout, failed sign-off's DRC on fill squares of 0.8 um, under
the kit's 1.0 um minimum filler width; r25 runs without them.

Sign-off's extraction leaves fill out (a probe in `runs/r24_fill.rst`), so
the project's `fill_timing` check times the filled layout with its fill
extracted as ground, and stands in for sign-off there.

Release 1.2 (tag `v1.2`) is r23's layout at `ca2ff85`, signed off without
fill. Release 1.1 (tag `v1.1`) is r19's layout at `1cc2e22`, with the pins
centred on the outline. Release 1.0 is commit `0b4ea28` (tag `v1.0`), signed
off by r13 with the `clk` insertion delay missed (2.852 ns).

The whole flow runs from the checkout with `make signoff`: synthesis, scan,
the designed clock tree, routing, metal fill, ECO rounds on the filled
database against sign-off's own parasitics until a round finds nothing to
repair, GDS with the front-end fill, the `signoff` run and the project's
checks.

## Targets and results

Figures of the 8.0 ns block come from the runs named in the last column
(records in `runs/`), on the RTL of commit `fe94236`, whose gates have not
changed since (later RTL commits add the derivative's bank halves behind a
define and correct a comment). r27 is the run of commit `ff824a6`, and r28,
of commit `f39ab8b`, and r31, of commit `da6060d`, made the same layout bit
for bit and the same sign-off figures. Sign-off times the layout without its fill; the figures
marked "with fill" are the project's `fill_timing` check, which extracts the
fill as ground.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock `clk` | 8.0 ns, setup at 1.08 V 125 C with 5% OCV | met at sign-off, +0.243 ns worst (`func`, slow); +0.053 ns with fill | r27, r28, r31 |
| Fabric clock `hclk` | 20.0 ns | met at sign-off and with fill | r27, r28, r31 |
| Scan shift and capture | 40 ns | met at sign-off (`shift`, slow: +10.25 ns; +8.78 ns with fill) | r27, r28, r31 |
| Hold | fast corner, 50 ps uncertainty | met at sign-off, +0.034 ns (`func` and `shift`); +0.056 ns with fill | r27, r28, r31 |
| Ports | budgets of the Interface note | met at sign-off in both modes | r27, r28, r31 |
| Clock insertion | at most 2.7 ns | 2.678 ns (`clk`), 0.734 ns (`hclk`), sign-off parasitics, slow; 2.690 ns with fill | r27, r28, r31 |
| Clock skew | within 0.6 ns | 0.584 ns (`clk`), 0.184 ns (`hclk`); 0.574 ns with fill | r27, r28, r31 |
| Clock-pin slew | 150 ps at typical | met at sign-off, worst 104.8 ps; 106.0 ps with fill | r27, r28, r31 |
| Slew, capacitance, fanout | Liberty's and the SDC's | met at sign-off; worst capacitance 43.6 of 64 fF at an SRAM pin, every cell under 68% of its limit; 9.1 fF of slack with fill (`shift`) | r27, r28, r31 |
| Density | the kit's rules on the block alone, TopMetal2 left to the chip | met on every filled layer; lowest Activ 35.98% (minimum 35%), Metal2 37.79%, lowest window 30.91% (Metal2) | r27, r28, r31 |
| Outline | 1.5:1 at 54% starting utilization | die 2,466.00 x 1,644.00 um, 54.0%; 60.0% after routing | r02, r27, r28, r31 |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | held by `make floorplan-check`; nothing on TopMetal2 (TM2.bR check) | r02, r27, r28, r31 |
| Static IR drop | within 3% per rail | 0.062% on `VDD` (0.748 mV), 0.084% on `VSS` (1.011 mV), static, fed at the block's 34 TopMetal1 pin shapes of each rail | r27, r28, r31 |
| Idle power | at most 15% of sustained | 7.27% (standard cells, routed, sign-off parasitics) | r27, r28, r31 |
| Half-rate power | at most 65% of sustained | 54.09% | r27, r28, r31 |
| Sustained power | (reported) | 32.24 mW standard cells (r25: 34.36 mW) and 16.92 mW SRAM (estimate, typical model); sign-off's figure 48.42 mW | r27, r28, r31 |
| Cell area | (reported; release 1.4 goal: 5% under r25) | 1,109,928 um2 of standard cells but fill, decap and spares, 6.5% under r25 | r27, r28, r31 |
| Decoupling | (reported) | 9,206 `sg13g2_decap_8` and 2,143 `sg13g2_decap_4`, 370 pF | r27, r28, r31 |
| Spare cells | (reported) | 540 in 36 groups, 1% of the logic | r27, r28, r31 |
| Gated flops | at least 90% | 99.38% | r27, r28, r31 |
| Latency | at most 8,000 cycles | 7,764 cycles (`bench_latency_cycles`) | r02, r27, r28, r31 |
| Processing | at most 10,000 cycles | 7,761 cycles (`bench_process_cycles`) | r02, r27, r28, r31 |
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
- Release 1.4 (tag `v1.4`), r27's layout from `make signoff` at `ff824a6`:
  `signoff run --release` passed on it (29 passed), every project check
  passed, and its views passed their read-back. It recovers 6.5% of the
  standard-cell area and 6.2% of the sustained cell power of release 1.3,
  keeps 370 pF of decap and holds 540 spare cells. Release 1.3 (tag `v1.3`)
  is r25's filled layout at `51131b4`. Release 1.2 (tag `v1.2`) is r23's
  layout, signed off without fill; release 1.1 at `v1.1` is r19's layout; release
  1.0 at `0b4ea28` (tag `v1.0`) had the `clk` insertion delay listed as a
  miss.
- Sign-off from an empty `build/` with every project check passing and
  make's status kept: r31 (`make signoff` at `da6060d`) gave SIGNOFF PASS,
  every check passed and make exited 0, on r27's layout bit for bit. `make
  signoff-judge-bad`, in `make test`, fails the judging step on a
  configuration copy that fails sign-off beside a passing check. Before
  `da6060d` the sign-off line ignored its own status, so the earlier
  records rest on the verdict lines they quote. r27
  (`make signoff` at `ff824a6`) passed every group in both modes at three
  corners with the filled layout, DRC with the kit's extra rules among them:
  SIGNOFF PASS. Its ECO ended after two rounds, and `make checks` passed the
  floorplan with the fill's keep-outs and core utilization, gated share,
  power ratio, clock tree, TopMetal2 spacing, the four-state reset
  simulation, the scan shift simulation, `antenna_strict`, `fill_timing` and
  `density`. Each check is seen to fail on a bad input (`make
  check-selftest`, and `make floorplan-check-bad`). r25 (`51131b4`) passed
  the same way, and r23 (`ca2ff85`) and r19 (`1cc2e22`) without fill.
- Hand-off views of r27 with their read-back: the Liberty models carry the
  SDC's derate in their check arcs, and no port check reads more slack than
  sign-off's netlist timing by over 1% of the period (largest 0.15% at slow,
  0.07% at fast). `make views-readback-model-bad` fails a slow model written
  without the derate (32 checks over, worst 2.20%).
- Area and power: `make cell-report` counts the cells and their area by kind
  and the cells' power by group in the bench's three runs, and
  `flow/cell_compare.py` sets two reports side by side (r27 against r25 in
  `runs/r27_clean_run.rst`).
- Signal pins lie inside the outline, each touching its edge, in the layout
  and the abstract (r23; `make floorplan-check` fails a pin past the outline).
- The flow repeats: the tree stage's balance step works in name order, and a
  second `make gds` and `make eco` of r22's flow in another clone wrote the
  same floorplan, placement, tree, routed, final and ECO databases
  (`runs/r22_clean_run.rst`).
- The base layout reaches sign-off's extraction with no setup, hold, slew or
  capacitance miss in `func` (r23: +0.137 ns, +0.024 ns), since the flow
  repairs to 75% of each slew and capacitance limit. In `shift` its one miss
  is the hold of `scan_en` (-0.085 ns), which the flow leaves to the ECO.
- Antenna repair works to 95% of the kit's ratios (`flow/antenna_margin.tcl`),
  from global routing through the ECO. On r23's final database no input pin
  is over 95% of its cumulative limit at the kit's rules (10 over 90%).
- The `clk` tree: 2.627 ns insertion and 0.541 ns skew at the slow corner
  with sign-off's parasitics (r23), after the tree-depth step of r14 removed
  the levels whose parent can drive their loads and kept the buffers in
  front of the SRAM clock pins.
- SRAM input antennas: a diode beside each driven SRAM input (432), and
  `antenna_strict` found no gate over the kit's ratio on r19's, r23's,
  r25's and r27's GDS.
- Fill: metal fill in the database with keep-outs around clock wires and
  signal pins, made again after each ECO session that edits, and Activ and
  GatPoly fill in the GDS outside every cell (r25). `make floorplan-check`
  fills the placed database and fails on a fill square beside a pin. `make
  check-density` (the kit's density deck and an own window count that must
  agree with it) passed every layer but TopMetal2 on r25 and r27, and fails on the
  GDS before its Activ fill (r24). `make check-fill-timing` passed on r25 and r27, and
  fails on fill bars beside every clock wire (`clk` insertion 3.142 ns, r23's
  layout).
- The ECO's `repair_design` leaves alone the nets that reach the fanout
  limit only with antenna diodes. r25's ECO added no fanout buffer, where
  r23's added 18 (14 in `shift`).

- Release 1.5 work on the 8.0 ns block, run on r28's layout: the
  `fill_timing` check judges capacitance, slew and clock-pin slew in every
  mode it times, and fails a layout whose one `scan_en` net has fill beside
  it in `shift` only (`make check-fill-timing-shift-bad`, -0.056 pF). The
  floorplan, gated-share and scan-chain checks tell a spare flop by its
  structure (every input tied, no load), and count a spare flop that a bad
  copy wires into use (`make check-spare-in-use-bad`). Both passed on r28
  (36 spares).
- Three places where the RTL and the documents differed are written as the
  RTL behaves (Specification, Bank sets; Interface note, Where requests
  meet), each with a directed test in `tb/redwing_nufft_corner_tb.sv`,
  which coverage and mutants run and which fails on RTL changed to the old
  text.
- The 7.0 ns grade's review cases G1 to G4 are in the review table with
  what answers each, and r27's layout timed at 7.0 ns, grouped by path
  class, is in `runs/r27_at_7ns.rst` (-0.728 ns worst; the 512x32 read path
  misses by 0.73 ns, the 256x32 halves leave +0.39 ns).
- The derivative's build: `GRADE=7ns`, the bank halves behind
  `REDWING_BANK_HALVES`, the floorplan, halos, grid and tree found from the
  macros in the database, its own design JSON and sign-off configuration,
  and `make function-derivative` in CI. The block's netlist is unchanged
  apart from source-line attributes, and r28's databases are r27's.

Flat timing across levels and a shared IR-drop budget do not apply, because
the block is one level with no hardened partition.

Open:
- Release 1.4 keeps little clock margin. r27 is signed off with the
  release's own goals reached (recovered cell area -6.5%, sustained cell
  power -6.2%, idle and half-rate ratios 7.27% and 54.09%). Its tree leaves
  little margin: with fill extracted as ground, `clk` insertion is 2.690 ns
  of the 2.7 ns allowed and skew 0.574 ns of 0.6 ns, where r25 left 62 and
  67 ps. r26, the same flow before the ECO's fix, failed one `shift` hold
  path by 0.017 ns.
- The 7.0 ns derivative is not signed off (above). Its floorplan gives each
  bank a band between its two halves, so each macro column holds four
  bands, and a clock or signal net with ends on both sides of a macro pair
  has to leave the column: the derivative routes 6.77 m of wire at global
  routing against the block's 5.14 m (r30, r28). A tree with a tap and leaf
  region for each band, tried on r30's placement after its record, put the
  latest sink at 2.702 ns and stopped on two overlapping clock cells at the
  gap; it was not kept. A column gap of 160 um, also tried, routed 6.36 m
  without overflow, but the global route's repair still met setup at
  -1.592 ns and hold at -0.724 ns; it was not kept either
  (`runs/r30_derivative_second.rst`). The
  derivative's fill keep-out along critical nets (`flow/fill_critical.tcl`)
  and its insertion delay are unjudged on a routed layout.
- `signoff/pending` keeps three rows, each with a `tool:` reason.
  - `fill_timing`: sign-off's extraction leaves the metal fill out, so
    sign-off times the block as if it had none. A probe on a small database
    read a net at 4.6064 fF with and without fill beside it, and at
    6.4642 fF with the same bars on `VSS` (`runs/r24_fill.rst`). The
    project's `fill_timing` check (`make check-fill-timing`) extracts a copy
    of the final database with its fill on `VSS` through the same command,
    times it as sign-off does and holds it to every timing limit. Grounded
    fill bounds the effect from above. On r27 the fill took setup from
    +0.243 to +0.053 ns and moved `clk` insertion from 2.678 to 2.690 ns.
    The probe, run again for r26 and for r31 with signoff 1.6d, gave the
    same figures.
  - `antenna_strict`: sign-off's antenna check is OpenROAD's
    `check_antennas` on the final database, which takes the gate areas of
    the cell and SRAM views, and its DRC runs no antenna deck. The kit's own
    antenna deck counts a gate as protected on every layer once any
    diffusion is on its net. Neither can see what the diodes were added for.
    Tried again with signoff 1.6d on r22's layout: its antenna check passed
    (0 nets) where the project's check found four gate polygons over the
    ratio. The project's `antenna_strict` check (`make check-antenna-strict`)
    runs a copy of that deck, made at run time, that counts protection layer
    by layer, and stands in for that part. It passes on r19's, r23's and
    r25's layouts, and found five SRAM input gates over the ratio on r13's GDS
    (release 1.0), four on r16's and four gate polygons of a logic net on
    r22's, and none on r27's and r31's. The sign-off command is still 1.6d, and its closing guide still
    says that sign-off does not see these antennas.
  - `density`: sign-off's density option (`[decks] density = true`) runs the
    kit's density deck on the block's GDS and holds TopMetal2 to the chip's
    global minimum of 25%, while the specification leaves TopMetal2 to the
    chip, and it has no setting that leaves a layer out. On r25's GDS its
    only marker was TM2.c. The option stays off, and the project's density
    check (`make check-density`), which runs the same deck and judges every
    layer but TopMetal2, stands in. Run again on r31's GDS (signoff 1.6d),
    the option's only marker was again TM2.c.
- Sign-off's `antenna` check reads the final database, whose antenna rules
  the flow has scaled to 95% of the kit's, so it judges every layout from
  r23 on (r27 among them) at 95% of the kit's ratios. The project's
  `antenna_strict` check counts the kit's limits on the GDS (r27: no gate
  over them).
- The worst clock-pin slew is 104.8 ps at typical (limit 150 ps) and
  106.0 ps with the fill extracted as ground (r27), 25 ps under the ECO's
  130 ps trigger. r25 had read 126.6 ps and 131.9 ps.
- The ECO's clock-pin slew repair puts one `sg13g2_buf_4` on each slow net.
  In r15 that left SRAM clock pins at up to 0.232 ns at typical, and each
  round added a stage. The tree now keeps those pins fast (in r23 no SRAM
  pin was over the ECO's 130 ps trigger, and two buffers went on
  `read_pending` flop nets), but the repair itself was left as it is.
- The models' setup checks of `rst_n`, `scan_in` and `scan_out`, which the
  SDC bounds with `set_max_delay -ignore_clock_latency`, are not compared in
  the read-back, since a check arc with the block's clock latency in it can't
  express that bound. Clock-to-output arcs are nominal cell delays for the
  chip's own derate, and output hold reads up to 0.012 ns (0.15%) more slack
  in the slow model than in the netlist (r27's views). Release 1.2's models, written
  without the derate, read up to 0.28 ns (3.5% of the period) too much slack
  on `smp_*` and `bin_ready`.
- Three mutants survive (r31, as in r27 and r28: 29 of 30 and 18 of 20
  caught).
  Two change nothing that any input can reach (the
  clear address is already 0 when a clear begins; a pool select register is
  always loaded before it is read), and one is in the stride doubling of the
  dispersion lanes, which `LANES` = 1 never uses.
- Release 1.2 has no fill. From r25 on the block is filled, and the kit's
  density deck passes every layer but TopMetal2 on the block alone
  (`make check-density`). Activ has the least margin (35.98% against 35%
  in r27, 35.95% in r25), since it can be filled only outside the cells.
- The fill's effect on timing is bounded with grounded fill; no extraction
  here treats it as floating. The hand-off SPEF and models are sign-off's,
  without the fill.
- Refilling after an ECO session makes the fill of each layer afresh, so it
  moves fill beyond the changed nets (r25: 3% of the shapes after 8 nets).
- Releases 1.0 to 1.3 have no decap cells: the ECO stage removed the base
  flow's decaps with the other fill cells (r23 and r25: 9,194
  `sg13g2_decap_8` and 2,167 `sg13g2_decap_4`). From `ae1e654` the ECO
  removes only the plain fill cells, and r26 kept all 370 pF.

## Tools

The project needs the `signoff` command of this machine, which is the
project's sign-off: only SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts (`FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`PDK_ROOT`), and
Python 3 with numpy and pytest for the model.

## Use

The test command, which CI runs:

    make test

It runs `signoff` on the lock, the design and the bench, the derivative's
design, bench and coverage at 7.0 ns, the model's tests, the flow through
placement, `signoff run --early` on the placed database, the floorplan
check, and `make signoff-judge-bad`, which holds `make signoff`'s exit status
to sign-off's verdict. Every target takes `GRADE=7ns` for the derivative, which builds into
`build/7ns/`. Other targets:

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
| `make signoff` | The layout from the checkout through the ECO, then `make signoff-judge` |
| `make signoff-judge` | `signoff` and then every project check on what is built; exits with the worse status, non-zero on SIGNOFF FAIL or ERROR or on any failed check |
| `make signoff-judge-bad` | `make signoff-judge` on a configuration copy that fails sign-off's design check beside a passing project check, which must exit non-zero |
| `make signoff GRADE=7ns` | The same for the 7.0 ns derivative, with `signoff/redwing_nufft_7ns.toml` |
| `make function-derivative` | `signoff` on the derivative's design, bench and coverage |
| `make check-selftest` | Each project check on its bad input |
| `make report-ports` | Worst slack of each interface on a database |
| `make model-test` | The model's own tests |

## Run scripts

The scripts in `runs/` are probes and trials outside the build and CI. Each
reads the layout named here, built by `make` at that commit.

| Script | Layout and commit | Record |
|---|---|---|
| `runs/r22_antenna_diodes.tcl` | r22's routed base database, `f535117` | `runs/r22_clean_run.rst` |
| `runs/r23_antenna_margin_trial.tcl`, `runs/antenna_near.py` | r22's final ECO database, `f535117` | `runs/r23_clean_run.rst` |
| `runs/r24_fill_probe.sh`, `runs/r24_fill_probe.tcl` | a small database of its own, at any commit; run again for r31 | `runs/r24_fill.rst`, `runs/r31_clean_run.rst` |
| `runs/r26_hold_modes.tcl` | r26's and r27's final databases, `1a68252` and `ff824a6` | `runs/r26_area_power.rst`, `runs/r27_clean_run.rst` |
| `runs/r27_at_7ns.sh`, `runs/r27_at_7ns.tcl`, `runs/r27_at_7ns.py` | r27's build, `ff824a6` | `runs/r27_at_7ns.rst` |
