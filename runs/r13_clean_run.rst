r13: make signoff from an empty build/ at 0b4ea28
=================================================

``make signoff CORES=13`` at ``0b4ea28`` in a fresh clone with an empty
``build/``, as one command: synthesis, scan, the trees, routing, the ECO
stage, GDS, ``signoff run signoff/redwing_nufft.toml -j 13 --record`` in both
modes at three corners, and ``make -k checks``. It took 2 h 48 min: the flow
45 min, the ECO and its GDS 28 min, sign-off 86 min (DRC, 5143 s, ran
alongside the other checks), and the project's checks 10 min. The flow files
are those of r12 but for one comment, so r13 repeats r12 from an empty
``build/``.

Repetition
----------

Every stage of the flow gave the database that r11 gave, by the checksums in
the flow's log (``3_5_place_dp e944186b``, ``4_1_cts 1af0e4dd``,
``5_2_route 2447cf7d``), and the tree stage printed the same line::

    tree balance: latest clk sink 2.670 ns, 589 delay cells

The ECO rounds touched 56, 7 and 0 nets as in r12, with round 2 routing the
trunk net that round 1 had cut, and the ECO's ``6_final.odb`` is r12's byte
for byte. Sign-off's figures equal r12's, apart from the RTL simulation's run
time, and ``runs/signoff.csv`` came out unchanged.

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 5143 s
    SIGNOFF PASS redwing_nufft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked limits beside it.
Worst slack is that of r12: ``func`` setup +0.081 ns (slow), hold +0.052 ns
(fast); ``shift`` setup +13.091 ns, hold +0.052 ns. Static IR drop 0.061% on
``VDD`` and 0.074% on ``VSS``, sign-off's power 54.23 mW.

The project's checks
--------------------

::

    FIGURE clock_insertion_max_ns_clk 2.852
    FIGURE clock_skew_ns_clk 0.501
    MISS clk insertion delay 2.852 ns over 2.7 ns
    CHECK FAIL clock_tree: 1 targets missed
    CHECK PASS gated_share (99.38%), power_ratio (8.95%, 54.86%), tm2_spacing, xprop_reset, scan_shift

``make signoff`` therefore ended with exit status 2, on the clock-tree check
alone. The scan chains hold 952, 951, 951, 952, 951, 951, 951 and 102 flops.

Verdict
-------

r13 is the first ``make signoff`` from an empty ``build/`` that ends in SIGNOFF
PASS. The block is not closed at ``0b4ea28``, since the ``clk`` insertion delay
misses the specification's 2.7 ns by 152 ps. The layout is the same as r12's,
so the picture is ``r12_routed.png``.

Release bars and views
----------------------

``signoff run signoff/redwing_nufft.toml --release -j 4 --out
build/signoff/release`` in the same clone, on r13's layout::

    PASS  drc          3 of 3 items passed, 1138 s
    SIGNOFF PASS redwing_nufft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run leaves the kit's extra DRC rules out, as sign-off does for a
block of more than 10,000 cells. ``signoff lock`` in the working checkout
passed. ``make views-write`` and ``make views-readback`` on r13's folder:
every view passed its read-back, as on r12.
