r12: make signoff at e43c315 in r11's checkout
===============================================

``make signoff CORES=13`` at ``e43c315`` (then ``8f6f581`` for the pending
list, which the sign-off run read), in the fresh clone where r11 had run, with
r11's ``build/``. The flow's stages were up to date; the GDS of the base
layout was merged again (the merge target always runs). The ECO stage's input
key had changed with ``flow/eco.tcl``, so the stage ran again from the base
layout, then the ECO variant's final report and GDS, ``signoff run
signoff/redwing_nufft.toml -j 13 --record`` in both modes at three corners,
and ``make -k checks``. The design up to the routed base layout is r11's,
which was built from an empty ``build/``; r12 itself is not a run from an
empty ``build/``.

ECO rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Before (sign-off's extraction of the round before)
     - Open nets named by the parasitics run
     - Nets routed (func, shift)
   * - 1
     - setup +0.098 ns, hold +0.051 ns, 4 slew and 10 capacitance misses;
       10 drivers sized up, 2 more for the 9 fF margin
     - none
     - 56, 0
   * - 2
     - setup +0.089 ns, hold +0.052 ns, no miss; 1 driver for the margin
     - ``clock_trunk_221652``, routed again
     - 7, 0
   * - 3
     - setup +0.081 ns, hold +0.052 ns, no miss
     - none (``0 of 78806 loaded nets have no or partial parasitics``)
     - 0, 0

Round 1 repeated r11's exactly and cut the same trunk net; round 2 routed it
again from scratch, and round 3's parasitics run found every net whole.

Layout
------

.. image:: r12_routed.png

The project's clock-tree check
------------------------------

On r12's layout with the run's SPEF files (``signoff/scripts/clock_tree.sh``,
run beside the sign-off run's DRC)::

    FIGURE clock_insertion_max_ns_clk 2.852
    FIGURE clock_skew_ns_clk 0.501
    MISS clk insertion delay 2.852 ns over 2.7 ns
    FIGURE clock_insertion_max_ns_hclk 0.855
    FIGURE clock_skew_ns_hclk 0.103

At the fast corner ``clk`` reads 1.305 ns and 0.275 ns, ``hclk`` 0.379 ns and
0.044 ns. The latest ``clk`` sink is
``u_processor.u_pool.g_first[1].g_multiplier[2].upper[22]``, as in r10; the
earliest is now ``u_reg_file.g_phase_staged[0].high_word[6]`` at 2.351 ns.

Density of the bare block
-------------------------

The kit's density deck (``run_drc.py --density_only``) on r12's GDS alone, in
the working area outside the project (it is measurement, not a check of the
project): whole-block density Activ 32.21%, GatPoly 18.36%, Metal1 27.48%,
Metal2 17.15%, Metal3 20.97%, Metal4 18.14%, Metal5 16.76%, TopMetal1 13.64%,
TopMetal2 0%. Windows of 800 x 800 um under the 25% minimum: Metal1 4 (lowest
22.9%), Metal2 24 (10.3%), Metal3 12 (12.7%), Metal4 15 (9.6%), Metal5 24
(11.6%).

Sign-off
--------

Worst slack from the run's ``report.json``, in ns:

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
     - +0.081
     - +2.033
     - +2.659
     - +0.143
     - +0.090
     - +0.052
   * - ``shift``
     - +13.091
     - +19.530
     - +23.195
     - +0.143
     - +0.090
     - +0.052

Worst electrical pins at the slow corner: slew ``_195761_/B`` 2.475 ns (at most
2.507), capacitance ``place21236/X`` 290.5 fF (at most 300), fanout 8 (at most
8). Static IR drop 0.061% on ``VDD`` (0.726 mV) and 0.074% on ``VSS``
(0.893 mV). Sign-off's power 54.23 mW at typical. DRC with the extra rules::

    PASS  drc          3 of 3 items passed, 4449 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

    SIGNOFF PASS redwing_nufft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in this clone, which has no locked limits beside
it; ``signoff lock`` in the working checkout passes. ``runs/signoff.csv`` is
this run's record.

The project's checks
--------------------

From ``make -k checks`` on this layout with this run's SPEF files::

    ok   placed utilization 62.3%, at most 65%
    FIGURE gated_flop_pct 99.38
    FIGURE idle_ratio_pct 8.95
    FIGURE half_ratio_pct 54.86
    FIGURE clock_insertion_max_ns_clk 2.852
    FIGURE clock_skew_ns_clk 0.501
    MISS clk insertion delay 2.852 ns over 2.7 ns
    CHECK FAIL clock_tree: 1 targets missed
    CHECK PASS gated_share, power_ratio, tm2_spacing (no TopMetal2 shape), xprop_reset, scan_shift
    FIGURE scan_chain_0_length 952 ... scan_chain_7_length 102, unchained_flops 0

``make power-breakdown``, in mW at the typical corner:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock
     - Register
     - Combinational
     - Cells
     - SRAM (estimate)
     - Of sustained (cells)
   * - idle
     - 3.194
     - 0.207
     - 0.011
     - 3.412
     - 0.003
     - 8.95%
   * - half rate
     - 9.475
     - 5.054
     - 6.383
     - 20.911
     - 4.539
     - 54.86%
   * - sustained
     - 15.742
     - 9.573
     - 12.802
     - 38.117
     - 16.919
     - 100%
   * - sign-off
     - 15.448
     - 9.598
     - 12.245
     - 37.291
     - 16.940
     - -

Sign-off reads 0.83 mW less in the cells than the project's sustained run
(54.23 against 55.04 mW in all), most of it in the combinational logic
(-0.56 mW) and the clock tree (-0.29 mW). On r08 such a difference was traced
to the Liberty versions (the project reads the kit's, sign-off the
platform's) and to sign-off's ideal clocks; it was not traced again on r12.

Verdict
-------

r12 is the first whole sign-off run to end in SIGNOFF PASS. The block is not
closed: the project's clock-tree check misses the insertion delay by 152 ps,
and r12 ran in r11's checkout rather than from an empty ``build/``.

Views
-----

``make views-write`` and ``make views-readback`` on r12's layout and this
run's folder (the write step found the database and both SDC files among the
run's inputs). Every view passed its read-back: GDS and abstract (158 pins
with access points, 34 TopMetal1 shapes a rail), netlist (466,589 instances as
in the layout), the three SPEF files byte for byte sign-off's, and the netlist
timing equal to sign-off's at slow (setup +0.0808 ns, hold +0.1434 ns) and
within 4 ps at fast. The Liberty models' ``clk`` latency equals the netlist's
(2.215 to 2.677 ns at slow, 0.969 to 1.217 ns at fast, without derate). At the
slow corner 32 port checks of ``smp_*`` and ``bin_ready`` read 3.1% to 3.7% of
the period (up to 0.297 ns) more slack in the model than in the netlist, for
the cause given in ``runs/r10_views.rst``: the model's check arcs carry no
derate. None at the fast corner.

Release bars
------------

``signoff run signoff/redwing_nufft.toml --release -j 13 --out
build/signoff/release`` in the same checkout at ``00ab64b`` (this record's
figures and ``runs/signoff.csv`` committed), on r12's layout::

    PASS  drc          3 of 3 items passed, 639 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  record       19 of 19 items passed
    SIGNOFF PASS redwing_nufft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 1.0 was not cut on it: r12 is not a ``make signoff`` from an empty
``build/`` at the release commit, and the clock insertion is still missed.
