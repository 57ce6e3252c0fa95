r02: LANES from the cell count
==============================

The plan estimated about 32,000 cells and asked for the number of dispersion
lanes that comes nearest to it, with the measured latency in view. Both
choices are far above the estimate, because the kit has no full-adder cell
and the pool of eight 16x14 multipliers alone maps to about 19,000 cells.
Counts are from ``make unit-cells`` (a hierarchical synthesis, about 12%
above the flat netlist, buffers and ties left out):

.. list-table::
   :header-rows: 1

   * - Unit
     - LANES 2
     - LANES 1
   * - Front end
     - 6,235
     - 6,235
   * - Kernel weights
     - 8,502
     - 8,527
   * - Accumulate lanes
     - 4,204
     - 4,204
   * - Dispersion
     - 9,475
     - 5,001
   * - Multiplier pool
     - 20,341
     - 19,332
   * - FFT
     - 4,104
     - 4,088
   * - Output stage
     - 9,104
     - 9,104
   * - Twiddle ROM
     - 2,570
     - 2,570
   * - Register file
     - 5,281
     - 5,359
   * - Sequencer
     - 2,801
     - 2,801
   * - Bank wrappers, AHB slave, reset
     - 473
     - 473
   * - All
     - 74,245
     - 68,849

The flat netlist at LANES 1 has 60,553 logic cells (66,990 with 6,437 buffers
and ties), under the planned limit of 64,000. The bench measured the latency
at both values (``FIGURE latency_cycles`` of the workload run)::

    LANES 2: bench_latency_cycles=6740 bench_process_cycles=6737
    LANES 1: bench_latency_cycles=7764 bench_process_cycles=7761

We set ``LANES`` to 1. It is the nearest to the estimate, and its latency
leaves 236 cycles (3%) under the limit of 8,000. The margin is small, so any
later pipeline stage in the processor must be counted against it.

Placement at LANES 1 (commit ``fe94236``, ``make place``), from
``3_detailed_place.rpt``::

    tns max -0.60
    wns max -0.23
    Design area 2251484 um^2 58% utilization.

The worst setup path runs through the first stage of a pool multiplier
(-0.23 ns), within the bound of -0.40 ns that we set for placement. The worst
hold is -0.43 ns at an SRAM ``B_DIN`` pin, whose hold time is 0.93 ns at the
slow corner with ideal clocks; the early SRAM clock tap and hold repair after
the tree are meant for it. ``signoff run --early`` on this database passed
lock, sdc, constrained and exceptions, and ``make floorplan-check`` passed.

Port budgets on the placed database (``make report-ports``, estimated
parasitics, ideal clocks), worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, slow
     - Hold, fast
   * - ``smp_*`` in (3.2 ns)
     - +3.361
     - +0.092
   * - ``bin_ready`` in (4.0 ns)
     - +1.857
     - +0.180
   * - ``bin_*`` out (4.0 ns)
     - +2.997
     - +0.152
   * - AHB in (9.0 ns)
     - +9.099
     - +0.147
   * - AHB out (9.0 ns)
     - +9.487
     - +0.160

.. image:: r02_placed.png

The picture is made by ``make picture`` from ``3_place.odb``.
