Release 1.0
===========

Release 1.0 is the ``redwing_nufft`` hard macro for IHP SG13G2 with one
dispersion lane (``LANES`` = 1), as the chip team receives it. It is commit
``0b4ea28`` (tag ``v1.0``), whose layout r13 built with one ``make signoff``
from an empty ``build/``. Its RTL is the one that the specification declares
frozen, and everything after the RTL is rebuilt by ``make`` from the checkout
and the installed tools.

Release 1.0 is not signed off in full. Sign-off passed, but the ``clk``
insertion delay misses the specification's 2.7 ns, and the miss is listed in
``signoff/pending``. We release the best routed database that passed sign-off,
as the specification's rule for a target that three attempts have missed
allows. The tree change that meets the limit on routed layouts (r14) came
after the release commit and has not yet been through a whole run.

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

r13 gave SIGNOFF PASS (28 passed, DRC with the kit's extra rules among them),
and ``signoff run --release`` on the same layout gave SIGNOFF PASS (29
passed). Of the project's own checks, the clock-tree check failed on the
insertion delay (2.852 ns), and the others passed: gated share, power ratio,
TopMetal2 spacing, the four-state reset simulation and the scan shift
simulation. The README's table holds the figures, which are r12's as well,
since r13 rebuilt r12's layout byte for byte. ``runs/r13_clean_run.rst`` is
the record.

Known limitations
-----------------

* The eight SRAM macros are covered by neither scan nor BIST. Their BIST ports
  are tied off, and the paths from the macro outputs to their capture
  registers are not tested.
* The block has no at-speed capture. Every test captures at the 40 ns test
  clock, so the test does not screen for delay faults at 125 MHz.
* SRAM power is an estimate. It rests on the macro's typical Liberty model
  only, which has no leakage figure, and it is part of the block's sign-off
  power (54.2 mW at typical in r13).
* Fast-corner timing of the SRAM paths rests on the macro's fast model at
  -55 C, since IHP gives none at -40 C.
* Three mutants survive the bench. None of them changes anything that an input
  can reach with ``LANES`` = 1. The table lists them as r08 reported them.
* The ``clk`` insertion delay is 2.852 ns at the slow corner against 2.7 ns,
  which the project's clock-tree check measures and ``signoff/pending``
  lists. Skew is 0.501 ns, within its 0.6 ns. The chip's clock balancing must
  take the measured delay, which the integration notes give.

.. list-table:: Surviving mutants, r08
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
  its extra rules in r13 (the release-bar run left the extra rules out, as
  sign-off does for a release of over 10,000 cells), but did not check
  density. The kit's density deck was run on the bare block of r12, whose
  layout r13 repeated, for the integration notes, and without fill the block
  is under the minimum density on most layers.
* Metal fill. The block ships without it, and the integration notes say how
  the chip fills over it.
* Timing with fill. The extracted parasitics have no fill in them.
* Silicon. No part of the block has been made or measured.
* A whole run of the later tree change. r15 ran it from an empty ``build/``
  and was stopped in the ECO (``runs/r15_tree_depth_run.rst``).
