r25: the filled block from an empty build
=========================================

``make signoff CORES=13`` at ``51131b4`` (branch ``r24``) in a fresh clone
with an empty ``build/``, as one command, from 06:02 to 09:35 (3 h 33 min).
Sign-off's verdict line on the filled layout was ``SIGNOFF PASS redwing_nufft:
28 passed`` (quoted in full below), and every project check passed,
``fill_timing`` and ``density`` among them. make exited 0, a status that at
this commit came from the project checks alone, because the sign-off line
ignored its own.
``runs/signoff.csv`` is from this run. ``main`` took the branch before the
run ended (merge ``607c167``, whose flow files are those of ``51131b4``).

The commit is r24's flow (``runs/r24_fill.rst``) with the fill's smallest
square at 1.0 um, the kit's minimum filler width, in place of 0.8 um. A first
start at ``60bd009`` was stopped after six minutes, when r24's DRC found the
0.8 um squares.

Flow
----

The base flow ran in 1 h 10 min on 8 threads. Floorplan, placement, the tree
and routing came out as r23's, as r22's record showed the flow does, and the
ECO ran as in r24::

    round0  fill: 75201 keep-out boxes, 772142 fill shapes
    round1  func:  eco before: setup WNS (slow) 0.137 ns / hold WNS (fast) 0.024 ns
            func:  eco: repair_design left 4 nets alone that reach the fanout limit only with antenna diodes
            func:  eco: metal fill 748786 shapes as before, 23356 removed, 36908 added
            shift: eco before: hold WNS (fast) -0.085 ns, TNS -17.182 ns
            shift: eco: repair_design left 11 nets alone that reach the fanout limit only with antenna diodes
            shift: eco: metal fill 783020 shapes as before, 2674 removed, 2560 added
    round2  func and shift: no miss
    FILL cell redwing_nufft_DEF_FILL flattened into redwing_nufft, 785580 shapes
    FILL Activ 12067 tiles in 4921 rectangles, 157393.0 um2 of 196044.0 um2 fillable, 3.882 % of the block
    FILL GatPoly 159 tiles in 453 rectangles, 460.4 um2 of 2422.8 um2 fillable, 0.011 % of the block

The ECO added 2 clock-pin slew buffers, 3 hold delay cells and 1 antenna
diode, and no fanout buffer (r23: 18).

Sign-off
--------

::

    PASS  lvs          10 of 10 items passed, 899 s
    PASS  drc          3 of 3 items passed, 5380 s
    SIGNOFF PASS redwing_nufft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC ran the kit's deck with its extra rules, the filler rules among them
(``Number of DRC errors for maximum rule set: 0``). ``signoff run --release``
on the same layout passed too, after this run had recorded its figures::

    SIGNOFF PASS redwing_nufft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

An earlier release run, started before this run's ``--record`` had written
``runs/signoff.csv``, failed only ``record`` against r23's figures
(``excepted_endpoints 5158, recorded as 5160``).

.. list-table:: r23 (no fill) against r25 (filled)
   :header-rows: 1

   * - Figure
     - r23
     - r25, sign-off
     - r25, fill extracted as ground
   * - Setup, ``func``, slow
     - +0.131 ns
     - +0.140 ns
     - +0.034 ns
   * - Setup, ``shift``, slow
     - +13.685 ns
     - +14.120 ns
     - +12.978 ns
   * - Hold, ``func``, fast
     - +0.034 ns
     - +0.035 ns
     - +0.052 ns
   * - Hold, ``shift``, fast
     - +0.034 ns
     - +0.016 ns
     - +0.052 ns
   * - ``clk`` insertion and skew, slow
     - 2.627 / 0.541 ns
     - 2.627 / 0.541 ns
     - 2.638 / 0.533 ns
   * - ``hclk`` insertion and skew, slow
     - 0.726 / 0.187 ns
     - 0.726 / 0.187 ns
     - 0.727 / 0.188 ns
   * - Clock-pin slew, typical
     - 126.6 ps
     - 126.6 ps
     - 131.9 ps
   * - Worst capacitance, slow
     - 286.4 of 300 fF
     - 286.4 of 300 fF
     - 2.3 fF of slack
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.071% / 0.078%
     - 0.071% / 0.078%
     -
   * - Power, sign-off
     - 50.51 mW
     - 50.50 mW
     -
   * - Idle and half-rate power ratios
     - 7.37% / 54.11%
     - 7.37% / 54.11%
     -
   * - DRC time
     - 6,582 s
     - 5,380 s
     -

The ``shift`` hold of +0.016 ns is the ECO's one ``shift`` hold repair, which
met its 0.03 ns margin in the ECO's own timing and read 0.016 ns in sign-off's
extraction of the routed buffer. r23's same repair read +0.034 ns. The fill
raises it to +0.052 ns.

Fill
----

``make check-density``::

    Layer      Kit global (%)  Kit window (%)  Global (%)  Lowest window (%)  Highest window (%)  Deck markers
    Activ      35-55           25-65           35.95       31.98              38.68               none
    GatPoly    >= 15           none            18.35       17.45              19.91               none
    Metal1     35-60           25-75           41.69       39.77              45.64               none
    Metal2     35-60           25-75           37.38       30.51              43.03               none
    Metal3     35-60           25-75           39.67       33.45              44.56               none
    Metal4     35-60           25-75           38.63       30.61              43.97               none
    Metal5     35-60           25-75           47.70       41.79              52.38               none
    TopMetal1  25-70           none            46.49       41.94              49.26               none
    TopMetal2  25-70           none            0.00        0.00               0.00                TM2.c x1
    CHECK PASS density

``r25_routed.png`` is the final layout without its fill, and
``r25_fill_corner.png`` the southwest corner (90 x 60 um) with it.

Views
-----

``make views`` and ``make views-readback`` passed on r25's layout, every view
and both models::

    slow: LARGEST model over netlist 0.0120 ns (0.15%) at bin_data[24]/hold, under -0.0131 ns (-0.16%) at bin_data[24]/setup
    fast: LARGEST model over netlist 0.0052 ns (0.07%) at bin_data[6]/hold, under -0.0056 ns (-0.07%) at bin_data[14]/setup
    OVER 0 port checks read more slack in the model than in the netlist by more than 1.0% of their period

``make views-readback-model-bad`` wrote r25's slow model without the derate,
and the read-back failed it::

    READBACK FAIL model slow: 32 port checks over 1.0% of their period, 0 misses
    LARGEST model over netlist 0.1679 ns (2.10%) at bin_ready/setup, under -0.0131 ns (-0.16%) at bin_data[24]/setup

Checks
------

Every project check passed: floorplan (with the fill's keep-outs), gated
share (99.38%), power ratio, clock tree, TopMetal2 spacing, the four-state
reset simulation, the scan shift simulation, ``antenna_strict``,
``fill_timing`` and ``density``.
``antenna_strict`` found no gate polygon over the kit's ratio on the filled
GDS. ``make floorplan-check``, in CI, fills the placed database and passed;
``make floorplan-check-bad`` failed a fill square 1 um from ``clk``'s pin.

What was not run or stays open
------------------------------

* The fill figures rest on fill extracted as ground, which bounds its effect
  from above. No extraction here treats it as floating.
* The bad inputs of ``fill_timing`` and ``density`` ran on r24's and r23's
  layouts, not on r25's.
