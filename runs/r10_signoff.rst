r10: placement onward again, ECO to a clean round, whole sign-off
=================================================================

r09's flow with the test-enable tree's nets renamed (``f5879aa``), rebuilt
from global placement in the working checkout: synthesis and floorplan were
r09's, from the same inputs. The ECO stage ran on the rebuilt base layout and
then ``signoff run signoff/redwing_nufft.toml -j 13 --record`` in both modes
at three corners, and ``make -k checks`` beside it once sign-off's SPEF files
were written.

How it ran
----------

``make signoff CORES=13`` ran the flow to GDS (detailed routing 32 minutes)
and ECO round 1 under ``333ed59``. Its round 2 stopped in the second repair
pass of the func session::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_214299_/Y' and net '_011443_' ...
    Error: eco.tcl, 380 RSZ-0074

That pass follows ``load_changed_nets``, which had set no load in this round
(``eco: wire load set on 0 changed nets``), so it had nothing new to see.
``5855510`` skips it in that case. Rounds 2 and 3 were then run under
``5855510`` with ``make eco-round``, and the end of ``eco-run`` (copy, the
flow's final report and GDS, the stage's input key) and the sign-off run
followed by hand, in the order of the recipe. Round 1 took the same path
under both commits, since it set loads on 20 nets and the skipped pass only
applies with none, so the result equals that of ``make eco`` at ``5855510``.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Mode
     - Before (sign-off's extraction of the round before)
     - Nets routed
   * - 1
     - ``func``
     - setup -0.007 ns, hold +0.005 ns, 8 slew and 8 capacitance misses
     - 56
   * - 1
     - ``shift``
     - hold +0.026 ns, 6 slew and 1 capacitance miss (``place21566``)
     - 28
   * - 2
     - ``func``
     - setup +0.108 ns, hold +0.037 ns, 1 capacitance miss
     - 4
   * - 2
     - ``shift``
     - hold -0.031 ns (TNS -0.527 ns), 1 capacitance miss
     - 9
   * - 3
     - both
     - no miss: ``eco: no miss in the func mode, layout written unchanged``, the same in ``shift``
     - 0

Sign-off
--------

Worst slack from the run's reports, in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``func``
     - +0.109
     - +1.987
     - +2.654
     - +0.117
     - +0.068
     - +0.037
   * - ``shift``
     - +11.341
     - +18.597
     - +22.720
     - +0.117
     - +0.068
     - +0.037

Setup, hold, parasitics, power, IR drop, gate simulation, equivalence, LVS and
the other groups passed. Two groups failed::

    FAIL  crossings    fail unlisted/shift: 2393 crossings with no [[crossing]] entry: rst_n (asynchronous)
                       to u_ahb_slave.u_core_up_sync.first_stage (hclk), rst_n (asynchronous) to u_sequencer.processing_set (clk)
    FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst _211521_/X 300.9 fF (at most 300)
                       fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst _211521_/X 300.9 fF (at most 300)

* Crossings. The shift mode now times the capture, so ``rst_n`` reaches
  every flop's reset through the ``test_mode`` bypass in that mode. The
  tester holds ``rst_n`` high through a test, so ``3e4ce04`` lists it as
  static in ``shift``. ``signoff run --only crossings --out
  build/signoff/r10_crossings`` on this layout with that entry:
  ``PASS crossings 9 of 9 items passed``.
* Capacitance. ``_211521_``, a ``mux2_1`` on the SRAM read data, reads
  300.9 fF at sign-off. The ECO's last round timed the same SPEF at the slow
  corner and found no capacitance miss, so it stopped one pin short. Bounding
  every driver to 294 fF with ``set_max_capacitance`` on the design was tried
  on this layout and dropped: it replaces the larger Liberty limits of strong
  cells too (``wire22417`` at 490 fF read as a miss). The ECO needs a margin
  on each pin's own limit; that is not written yet.

The project's checks
--------------------

From ``make -k checks`` on this layout with this run's SPEF files::

    FIGURE gated_flop_pct 99.38
    FIGURE idle_ratio_pct 8.50
    FIGURE half_ratio_pct 54.64
    FIGURE clock_insertion_max_ns_clk 2.846
    FIGURE clock_skew_ns_clk 0.763
    MISS clk insertion delay 2.846 ns over 2.7 ns
    MISS clk skew 0.763 ns over 0.6 ns
    FIGURE clock_insertion_max_ns_hclk 0.839
    FIGURE clock_skew_ns_hclk 0.083
    CHECK PASS gated_share, power_ratio, tm2_spacing, xprop_reset

The ``clk`` tree is later and wider than r08's (2.557 and 0.616 ns): the
latest sink is ``u_processor.u_pool.g_first[1].g_multiplier[2].upper[22]``
at 2.846 ns and the earliest ``u_gridder.u_front_end.port_data[2]`` at
2.084 ns, at the slow corner. Splitting spread leaves removed the clock-pin slew buffer (no pin over
130 ps at typical), but the tree as a whole did not meet the two targets. The
flow's balance step (``flow/post_cts.tcl``, placement estimate) read::

    r08 base: tree balance: latest clk sink 2.468 ns, 330 delay cells
    r10 base: tree balance: latest clk sink 2.670 ns, 458 delay cells

So the tree was already 0.2 ns later in the flow's own estimate, which now
takes 12% more wire capacitance at the slow corner (``flow/layer_rc.tcl``),
and sign-off's extraction added 0.18 ns to that, against 0.09 ns on r08. The
balance step aligns the early roots to the estimate within 0.4 ns, and
sign-off's spread came out at 0.763 ns. The cause of the later tree has not
been traced further.

DRC and verdict
---------------

The run's DRC and its last line::

    PASS  drc          3 of 3 items passed, 5940 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

    SIGNOFF FAIL redwing_nufft (not signed off): 27 passed; failed: crossings, electrical; not applicable: frozen, rebuilt, levels, faults, record
