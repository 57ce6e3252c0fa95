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

Every group but DRC had passed when this section was first written (DRC with
the extra rules takes about 100 minutes); the verdict is added below when the
run ends.
