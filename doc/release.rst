Release 1.4
===========

Release 1.4 is the ``redwing_nufft`` hard macro for IHP SG13G2 with one
dispersion lane (``LANES`` = 1), as the chip team receives it. It is tag
``v1.4``, whose layout r27 built with one ``make signoff`` from an empty
``build/`` at commit ``ff824a6``; ``main`` carries that flow from merge
``438dded``, and later commits up to the tag change only records and
documents. Its RTL is the one that the specification declares frozen, and
everything after the RTL is rebuilt by ``make`` from the checkout and the
installed tools.

Release 1.4 is signed off. Sign-off gave SIGNOFF PASS with the filled
layout, ``signoff run --release`` on the same layout gave SIGNOFF PASS, and
every project check passed.

Release 1.5, not yet made
-------------------------

Release 1.5 is to carry the 8.0 ns block and a 7.0 ns derivative on 256x32
two-port macros in the same outline and pins (The 7.0 ns derivative). It has
no tag yet.

* The 8.0 ns block is rebuilt from the release 1.5 flow (r28, ``f39ab8b``)
  with SIGNOFF PASS and every project check passing, those of ``364ced3``
  among them, and its layout is release 1.4's bit for bit.
* The derivative is not signed off. Its two runs so far (r29, r30) stopped
  at global routing. At the tree stage it met 7.0 ns at the flow's estimate
  (+0.04 ns), but its latest ``clk`` sink came at 2.636 ns against the
  block's 2.460 ns, so its insertion delay would miss 2.7 ns, and its clock
  nets detour round the macro rows that separate its bands.

Changes from release 1.3
------------------------

* The same function in less area and power. The standard cells other than
  fill, decap and spares take 6.5% less area than in release 1.3, and
  draw 6.2% less power in the bench's sustained run at typical
  (34.36 to 32.24 mW). Nearby tied pins share one tie
  cell, the early branches of the ``clk`` tree are driven by smaller
  buffers, cells on paths with slack to spare are sized down, and the scan
  chains are ordered along the tree so that fewer hold cells are needed.
* The block keeps its decap cells, 370 pF in all. Releases 1.0 to 1.3 had
  none.
* 540 spare cells stand on a grid over the standard-cell area for
  metal-only fixes. The integration notes list them and say how a fix
  reaches them.
* The ``clk`` tree has less margin: 2.678 ns of insertion delay and
  0.584 ns of skew at the slow corner (2.690 ns and
  0.574 ns with the fill extracted as ground), against 2.627 ns and
  0.541 ns in release 1.3.

Changes from release 1.2 to 1.3
-------------------------------

* The block is filled. Metal1 to Metal5 and TopMetal1 carry fill in the
  database and the GDS, and Activ and GatPoly in the GDS, so that each layer
  meets the kit's density rules on the block alone. TopMetal2 stays empty for
  the chip. The integration notes give the density of each layer and what is
  left to the chip.
* Sign-off's extraction leaves fill out. The project's ``fill_timing`` check
  times the layout with its fill extracted as ground, against every timing
  limit, and passed: with the fill as ground, ``func`` setup is
  +0.034 ns, hold +0.052 ns, and ``clk`` insertion 2.638 ns.
* The Liberty models carry the SDC's 5% derate in their setup and hold arcs.
  No port check of either model reads more slack than sign-off's timing of
  the netlist by over 1% of the period (largest 0.15% at the slow corner and
  0.07% at the fast one), where release 1.2's slow model read up to 0.28 ns
  (3.5%) too much. The integration notes no longer ask for 0.30 ns of
  margin.
* The ECO adds no buffer for fanout that only antenna diodes make (release
  1.2: 18 such buffers).

Changes from release 1.1 to 1.2
-------------------------------

* The signal pins lie inside the outline, each touching its edge, in the GDS
  and the abstract. In release 1.1 each was centred on the outline and
  reached 0.3 um past it. Pin positions along the edges are unchanged.
* The antenna repair works to 95% of the kit's ratios, from global routing
  through the ECO.
* The flow repairs slew and capacitance to 75% of each limit, and works in a
  fixed order, so it gives the same layout from run to run.

Changes from release 1.0 to 1.1
-------------------------------

* The ``clk`` tree is shallower, with the buffers in front of the SRAM clock
  pins kept, and meets the 2.7 ns insertion limit (2.572 ns, against
  2.852 ns in release 1.0).
* A diode (``sg13g2_antennanp``) stands beside each driven SRAM input, 432 in
  all. Sign-off's antenna check passed release 1.0 as well, but a stricter
  copy of the kit's deck, the project's ``antenna_strict`` check, found five
  SRAM input gates over the kit's ratio of 200 in release 1.0's layout (worst
  250.2). Release 1.1 has none.
* The project's checks include ``antenna_strict`` (``make
  check-antenna-strict``).

Contents
--------

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - RTL
     - The block in SystemVerilog, one module per file, with the SRAMs, clock
       gates and synchronizers behind their wrappers, and the generated table
       modules with their generator
   * - Model and bench
     - The bit-exact reference model, its vectors and tests, and the
       self-checking testbench with its ten runs
   * - Constraints
     - One SDC for each mode, ``func`` and ``shift``
   * - Flow
     - Synthesis, scan insertion and stitching, floorplan, power grid,
       placement, the designed clock tree and routing, as hooks of
       OpenROAD-flow-scripts (``make synth`` to ``make gds``)
   * - Fill and ECO
     - Metal fill of the routed database, repair rounds on the filled
       database against sign-off's own parasitics, routing only the nets that
       they touch, and the front-end fill of the GDS (``make eco``)
   * - Sign-off
     - The configuration of the ``signoff`` command with the locked limits,
       the list of open misses and the project's own checks
       (``make signoff``, ``make checks``)
   * - Views
     - GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF
       and the SDC of both modes, built by ``make views`` from the layout after
       the ECO
   * - Documents
     - The specification, the Interface note, the Arithmetic note, the design
       review, the integration notes, this note, and the record of every run
       that decided something

Sign-off verdict
----------------

r27 gave SIGNOFF PASS (28 passed, DRC with the kit's extra rules
among them), and ``signoff run --release`` on the same layout gave SIGNOFF
PASS (29 passed). Every project check passed: floorplan with the
fill's keep-outs, gated share, power ratio, clock tree, TopMetal2 spacing,
the four-state reset simulation, the scan shift simulation, ``antenna_strict``,
``fill_timing`` and ``density``. The hand-off views passed their read-back.
The README's table holds the figures, and ``runs/r27_clean_run.rst`` is the
record.

``signoff/pending`` keeps three rows with a ``tool:`` reason. Sign-off's
extraction leaves the fill out, and the project's ``fill_timing`` check times
the filled layout in its place. Sign-off's antenna check can't see the gates
that the project's ``antenna_strict`` check covers. Sign-off's density option
holds TopMetal2 to the chip's minimum, and the project's ``density`` check
judges every other layer in its place. The three project checks passed on
this layout.

Known limitations
-----------------

* The eight SRAM macros are covered by neither scan nor BIST. Their BIST ports
  are tied off, and the paths from the macro outputs to their capture
  registers are not tested.
* The block has no at-speed capture. Every test captures at the 40 ns test
  clock, so the test does not screen for delay faults at 125 MHz.
* SRAM power is an estimate. It rests on the macro's typical Liberty model
  only, which has no leakage figure, and it is part of the block's sign-off
  power (48.4 mW at typical in r27).
* Fast-corner timing of the SRAM paths rests on the macro's fast model at
  -55 C, since IHP gives none at -40 C.
* Hold margin is +0.034 ns in ``shift`` and +0.034 ns in ``func`` at
  the fast corner in sign-off's timing, which has no fill. With the fill
  extracted as ground they are +0.056 ns and +0.056 ns,
  and ``func`` setup falls from +0.243 to +0.053 ns.
* The ``clk`` tree is within 10 ps of its insertion limit and
  26 ps of its skew limit with the fill extracted as ground.
* The hand-off SPEF and Liberty models are sign-off's, without the fill.
* Three mutants survive the bench. None of them changes anything that an input
  can reach with ``LANES`` = 1. The table lists them as r19, r23, r25 and r27
  reported them (mutants 30, 94 and 101 of the draw).

.. list-table:: Surviving mutants, r19, r23, r25 and r27
   :header-rows: 1

   * - Mutant
     - Why no test can kill it
   * - The sequencer's clear address of set 1 is not reset when a clear begins
       (``clear_begin[1]`` stuck at 0)
     - The address has already wrapped to 0 when every clear begins, so the
       reset changes nothing.
   * - A select register of the multiplier pool (``output_selected`` of
       operand 7) has no reset
     - The register is always loaded before it is read.
   * - The stride doubling of a dispersion lane (``OPERATION_DOUBLE``) is never
       selected
     - ``LANES`` = 1 never selects the doubling.

What was not run
----------------

* Sign-off's own density rules. They hold the block's extent to the whole
  chip's rules, TopMetal2's minimum among them, and TopMetal2 is left to the
  chip. Run on release 1.3's GDS, their only marker was TM2.c. The kit's
  density deck ran on the block alone in ``make checks``.
* Timing with floating fill. The fill's effect was measured with the fill
  extracted as ground, which bounds it from above.
* Silicon. No part of the block has been made or measured.
