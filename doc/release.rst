Release 1.2
===========

Release 1.2 is the ``redwing_nufft`` hard macro for IHP SG13G2 with one
dispersion lane (``LANES`` = 1), as the chip team receives it. It is tag
``v1.2``, whose layout r23 built with one ``make signoff`` from an empty
``build/`` at commit ``ca2ff85``; ``main`` carries that flow from merge
``c610d07``, and later commits up to the tag change only records and
documents. Its RTL is the one that the specification declares frozen, and
everything after the RTL is rebuilt by ``make`` from the checkout and the
installed tools.

Release 1.2 is signed off. Sign-off gave SIGNOFF PASS, ``signoff run
--release`` on the same layout gave SIGNOFF PASS, and every project check
passed, ``antenna_strict`` among them.

Changes from release 1.1
------------------------

* The signal pins lie inside the outline, each touching its edge, in the GDS
  and the abstract. In release 1.1 each was centred on the outline and
  reached 0.3 um past it. Pin positions along the edges are unchanged.
* The antenna repair works to 95% of the kit's ratios, from global routing
  through the ECO. No input pin is over 95% of its cumulative limit on the
  final database (r22, the run before, had a net at 199.98 of 200 that the
  project's stricter count put at 200.7).
* The flow repairs slew and capacitance to 75% of each limit, and the base
  layout reaches sign-off's extraction with no miss in ``func``.
* The tree stage works in a fixed order, so the flow gives the same layout
  from run to run; the scan-enable trees and the ECO's buffers take at most
  seven loads a net.
* Timing and tree figures moved a little: ``func`` setup +0.131 ns (1.1:
  +0.152 ns), hold +0.034 ns (+0.029 ns), ``clk`` insertion 2.627 ns
  (2.572 ns) and skew 0.541 ns (0.468 ns) at the slow corner.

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
   * - ECO
     - Repair rounds on the routed database against sign-off's own
       parasitics, routing only the nets that they touch (``make eco``)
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

r23 gave SIGNOFF PASS (28 passed, DRC with the kit's extra rules among them),
and ``signoff run --release`` on the same layout gave SIGNOFF PASS (29
passed). Every project check passed: floorplan, gated share, power ratio,
clock tree, TopMetal2 spacing, the four-state reset simulation, the scan shift
simulation and ``antenna_strict``. The hand-off views passed their read-back.
The README's table holds the figures, and ``runs/r23_clean_run.rst`` is the
record.

``signoff/pending`` keeps the ``antenna_strict`` row with a ``tool:`` reason,
because sign-off's antenna check can't see the gates that the project's check
covers. The project's check passed on this layout.

Known limitations
-----------------

* The eight SRAM macros are covered by neither scan nor BIST. Their BIST ports
  are tied off, and the paths from the macro outputs to their capture
  registers are not tested.
* The block has no at-speed capture. Every test captures at the 40 ns test
  clock, so the test does not screen for delay faults at 125 MHz.
* SRAM power is an estimate. It rests on the macro's typical Liberty model
  only, which has no leakage figure, and it is part of the block's sign-off
  power (50.5 mW at typical in r23).
* Fast-corner timing of the SRAM paths rests on the macro's fast model at
  -55 C, since IHP gives none at -40 C.
* Hold margin is +0.034 ns at the fast corner, without fill.
* Three mutants survive the bench. None of them changes anything that an input
  can reach with ``LANES`` = 1. The table lists them as r19 and r23 reported
  them (mutants 30, 94 and 101 of the draw).

.. list-table:: Surviving mutants, r19 and r23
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

* Density DRC of the block in a chip. Sign-off's DRC ran the kit's deck with
  its extra rules in r23 (the release-bar run left the extra rules out, as
  sign-off does for a release of over 10,000 cells), but did not check
  density. The kit's density deck was run on the bare block of r12 for the
  integration notes, and without fill the block is under the minimum density
  on most layers. It was not run on r23's GDS.
* Metal fill. The block ships without it, and the integration notes say how
  the chip fills over it.
* Timing with fill. The extracted parasitics have no fill in them.
* Silicon. No part of the block has been made or measured.
