Design review
=============

The specification was reviewed against the requirements alone before design
work began. The review worked concrete cases through it, recomputed its
budgets and kept only faults that it could show with a failing case (R1 to
R11). A second reading of the
specification against the requirements gave four more cases (S1 to S4), and
the sign-off run r08 one more that changed the test plan (T1). All fixes below
are in the specification.

The review found these parts sound: the gridding bank map, forwarding depth
in both sweep directions, the in-place dispersion remap, four banks for each
butterfly and output pair, the fused radix-2 step, clear-on-read of the whole
set, the floorplan fit at 0.35, 0.5 and 0.7 mm2 of standard cells, pins per
edge, the SRAM read path with the early SRAM clock, the accumulate loop and
band-to-column transport in one registered cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With ``bin_ready`` only in a port flop, a pair shown with ready high
       cannot be replaced at the next edge, so a sink that holds ready takes it
       twice, or valid drops every other cycle (latency 8,334 cycles at
       ``LANES`` = 1). On AHB the first ``hreadyout`` is due before a
       registered ``hsel`` exists, so IDLE and wrong sizes cannot be answered.
     - High
     - ``bin_ready`` drives the output register and skid buffer enables
       directly (3.76 ns). ``hsel``, ``htrans``, ``hready`` and ``hsize`` are
       decoded into the ``hreadyout`` and ``hresp`` flops (10.4 ns).
     - Bench runs ``ready`` and ``ahb``, port budgets in routed timing
   * - R2
     - Behind a reset synchronizer the slave is still in reset when the master
       sends its first write after ``hresetn``, and that write gets OKAY but is
       lost.
     - High
     - The slave uses ``hresetn`` directly, with no synchronizer in front of
       it.
     - Bench run ``resets``
   * - R3
     - A 30 ns core reset during a read makes the core repeat the read and
       raise a stray acknowledge, which ends the next read with the previous
       register's data.
     - High
     - The core ignores a request that is high as it leaves reset until it is
       seen low, the slave waits for the acknowledge to fall, and each reset
       lasts at least 60 ns.
     - Bench run ``resets``
   * - R4
     - ``hresetn`` just after a write request clears the held address and data
       while the core takes them, so a torn value lands at another address.
     - Medium
     - The hold registers have no reset and are taken as one bundle.
     - Bench run ``resets``
   * - R5
     - A calibration update that straddles ``smp_start`` grids one sweep with
       a mixed polynomial, and a shift change in mid-pass scales the two halves
       of the grid differently.
     - Medium
     - Staging registers with commit bits, taken at ``smp_start``, with the
       dispersion set carried with the bank set.
     - Bench run ``commit``
   * - R6
     - With ``smp_start`` on consecutive cycles, the first sweep's only sample
       reaches the lanes after the set has changed and is added to the new
       set and forwarded into the next sweep.
     - Medium
     - Each sample carries its set bit, which selects the bank and is part of
       the forwarding match. A set becomes FULL after its last write.
     - Bench runs ``sweeps`` and ``forward``
   * - R7
     - Processing a short sweep delays the next two A-scans to latencies of
       12,561 and 9,347 cycles.
     - Medium
     - A short sweep is dropped, flagged and counted, and its set is cleared
       by 512 zero writes on port B.
     - Bench run ``sweeps``
   * - R8
     - With 10% of flops ungated and the units busy about 19% of the time,
       ungated flops alone take about 15% of sustained power at idle.
     - Medium
     - Only synchronizers and handshake flops run ungated, branch gates stop
       the columns, bands and SRAM clocks, and idle is budgeted at 10%.
     - Power scripts on the ``idle``, ``half`` and ``workload`` runs, placed
       and routed, with the gated-flop share
   * - R9
     - Separate multipliers for each unit come to about 22,000 cells, so the
       block exceeds 40,000 cells even at ``LANES`` = 1.
     - Medium
     - Dispersion, FFT and output stage share two complex multipliers and one
       twiddle table.
     - Cell count by unit of the first synthesis, recorded with the run
   * - R10
     - The latency terms add to 6,798 cycles at ``LANES`` = 2, not 6,700,
       and to 7,822 at ``LANES`` = 1.
     - Low
     - Budget corrected. ``LANES`` = 1 is taken only on a measured latency.
     - ``bench_latency_cycles`` from the ``workload`` run
   * - R11
     - A skid FIFO that stops the reads on a threshold, with about 20 pairs in
       flight, either slows the output stage or overflows when ``bin_ready``
       falls.
     - Low
     - The output pipeline stalls through its clock-gate enables on a
       registered ``bin_ready``, with a skid buffer of two or three pairs.
     - Bench run ``ready``
   * - S1
     - With one 32-bit register for each calibration difference (21 fraction
       bits), half an LSB of the fifth difference moves sample 1,023 by 2.2
       million grid points, and a bit-exact model makes the same error.
     - High
     - Differences of 61 bits (11 integer and 50 fraction bits), written as
       two words, which bound the error to 0.0041 points. Phase differences
       are 44 bits by the same reasoning.
     - Model check of positions against a double-precision polynomial
   * - S2
     - A calibration and dispersion commit at sample 500 of a sweep leaves the
       sweep gridded with the old calibration but gives its pass the new
       dispersion.
     - Medium
     - ``DISP`` is taken at the ``smp_start`` of the next accepted sweep and
       carried with the bank set to its pass.
     - Bench run ``commit``
   * - S3
     - Staging writes made while a commit is pending are partly copied at the
       next ``smp_start``, which leaves a set that nobody wrote.
     - Medium
     - Such writes get ERROR and leave the register unchanged. Each set has
       its own commit bit.
     - Bench runs ``ahb`` and ``commit``
   * - S4
     - The output of a bin of zero power is undefined, and two readings give
       0x0C00 or 0x0000 for a deapodization value of 3.0.
     - Low
     - A bin with \|X\|\ :sup:`2` = 0 gives 0 whatever the deapodization value.
     - Bench run ``zero_random``, model check
   * - T1
     - The specification left the capture clock open, so the ``func`` mode
       bounded ``scan_en`` to one core period for an at-speed capture. Its
       fanout of 6,800 flops and clock gates then missed setup by 1.46 ns on
       31 of r08's 33 failing endpoints, though ``scan_en`` never moves in
       operation.
     - Medium
     - No at-speed capture. A test captures at the 40 ns test clock after
       ``scan_en`` falls. ``func`` holds ``scan_en`` at 0, and ``shift``
       times it with its 10 ns input budget, which covers the capture.
     - ``shift`` mode at sign-off

Review of the 7.0 ns grade
--------------------------

The 7.0 ns grade was first planned on the 1.4 layout with its own memories.
One reading of that plan against the limits and the specification's budgets
found four faults (G1 to G4), and the grade is built as a derivative on
256x32 two-port macros (The 7.0 ns derivative).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The 512x32 macro's read path can't close at 7.0 ns within the skew
       limit: 7.00 - 0.21 - 7.04 = -0.25 ns before the early tap, and the
       tap that pays for it (about 0.5 ns) takes ``clk`` skew to about
       0.7 ns, since the SRAM clock pins count in the skew.
     - High
     - Each bank is two ``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros, with
       about 0.9 ns left before any tap.
     - The SRAM rows of ``runs/r27_at_7ns.rst`` (512x32: -0.728 ns on r27's
       paths, 256x32: +0.388 ns). The derivative's sign-off, which is still
       open (r29 and r30 stopped at global routing)
   * - G2
     - At 7.0 ns the ``bin_ready`` path from the pin has 2.79 ns and ends on
       clock-gate enables whose clocks lead the mean arrival by one gate
       delay. A registered ``bin_ready`` would lose or repeat a pair.
     - High
     - The path stays combinational. It may move off the gate enables onto
       enable multiplexers at the output flops.
     - The locked bench's ``ready`` run with the derivative's design JSON
       (``make function-derivative``, passed). The port's slack in the
       derivative's sign-off is still open
   * - G3
     - The goals contradicted each other: an area bound of 5% over r27
       against every 1.4 target held, no thinning of fill against keep-outs
       along critical wires, and margins with no figure.
     - Medium
     - The 8.0 ns block's r27 figures are held within the record's 2%.
       Thinning means a layer's global density or lowest window under the
       kit's bound.
     - The 8.0 ns block's sign-off record check at the release (r28's
       ``signoff run --release``: 19 of 19 record items passed). The
       derivative's density check is still open
   * - G4
     - ``signoff run --release`` judges ``runs/signoff.csv``, and a grade
       judged against the 8.0 ns rows would fail on period, window and
       slacks.
     - Medium
     - Each configuration has its own name, its own rows in the record and
       its own design JSON with its own ``clk`` period.
     - ``runs/signoff.csv`` with rows of both names, and ``signoff run
       --release`` in both configurations. Only the block's rows and release
       run exist so far
