r27: release 1.4 from an empty build
====================================

``make signoff CORES=13`` at ``ff824a6`` (branch ``r26``, merged as
``438dded``) in a fresh clone with an empty ``build/``, as one command, from
13:35 to 16:28 (2 h 53 min). Sign-off's verdict line on the filled layout
was ``SIGNOFF PASS redwing_nufft: 28 passed`` (quoted in full below), and
every project check passed. make exited 0, a status that at this commit came
from the project checks alone, because the sign-off line ignored its own.
``runs/signoff.csv`` is from this run.

The commit is r26's flow (``runs/r26_area_power.rst``) with the ECO's SPEF
read before its SDC, so that the ECO's port budgets count from the register
that sign-off's extraction puts nearest the mean clock arrival. r26's
sign-off had failed the ``shift`` hold of ``scan_in[2]`` (-0.017 ns), which
r26's ECO had read at +0.024 ns.

Flow
----

The base flow gave r26's databases bit for bit (the tree stage's and the
routed database have r26's checksums). The ECO::

    round1  func:  eco before: setup WNS (slow) 0.242 ns / hold WNS (fast) 0.035 ns
            func:  eco: 3 clock slew buffers
            shift: eco before: hold WNS (fast) -0.016 ns, TNS -0.016 ns
            shift: [INFO RSZ-0032] Inserted 1 hold buffers.
            shift: eco: 2 nets to route again
    round2  func:  eco before: setup WNS (slow) 0.243 ns / hold WNS (fast) 0.034 ns, no miss
            shift: eco before: hold WNS (fast) 0.034 ns, no miss

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 173 s
    PASS  lvs          10 of 10 items passed, 690 s
    PASS  drc          3 of 3 items passed, 4039 s
    SIGNOFF PASS redwing_nufft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC ran the kit's deck with its extra rules (``Number of DRC errors for
maximum rule set: 0``). ``signoff run --release`` on the same layout, after
this run had recorded its figures, passed too (the kit's extra rules are left
out of a release of over 10,000 cells)::

    PASS  drc          3 of 3 items passed, 698 s
    PASS  lvs          10 of 10 items passed, 989 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS redwing_nufft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Against r25
-----------

``make cell-report`` on both final databases, with the power of each group
at typical in the bench's idle, half-rate and sustained runs
(``flow/cell_compare.py``). The recovered area is every standard cell but
fill, decap, tap and spare::

    kind                    count    count  change       area_um2     area_um2      change
                           before    after                 before        after            
    spare                       0      540    +540           0.00      7185.02    +7185.02
    fill                   392156   374669  -17487     1380836.42   1318508.15   -62328.27
    decap                       0    11349  +11349           0.00    132476.60  +132476.60
    tap                         0        0      +0           0.00         0.00       +0.00
    antenna diodes            675      660     -15        3674.16      3592.51      -81.65
    ties                     6429     1621   -4808       46659.11     11764.57   -34894.54
    flops                    6761     6761      +0      429423.12    429397.72      -25.40
    clock gates               298      295      -3        9191.75      9099.22      -92.53
    tree delay cells         1190     2398   +1208       13118.11     27865.56   +14747.45
    tree buffers             2077     2083      +6       75352.03     38519.71   -36832.32
    hold cells               1901     1260    -641       31042.57     15542.15   -15500.42
    scan-enable buffers      1364     1364      +0       14224.90      9915.70    -4309.20
    repair buffers           5443     5682    +239       47403.01     49362.57    +1959.56
    logic                   53625    53625      +0      517172.95    514868.66    -2304.29
    
    total                  471919   462307   -9612     2568098.13   2568098.13       +0.00
    
    recovered               79763    75749   -4014     1187261.71   1109928.36   -77333.35
    

    recovered area: 1187261.71 um2 before, 1109928.36 um2 after, change -6.51%

    run        group           before_mw   after_mw  change_mw    change
    idle       clock               2.315      2.128     -0.187    -8.08%
    idle       register            0.207      0.207     +0.000    +0.00%
    idle       combinational       0.011      0.010     -0.001    -9.09%
    idle       cells               2.532      2.344     -0.188    -7.42%
    half       clock               7.213      6.163     -1.050   -14.56%
    half       register            5.010      4.998     -0.012    -0.24%
    half       combinational       6.368      6.278     -0.090    -1.41%
    half       cells              18.591     17.440     -1.151    -6.19%
    workload   clock              12.097     10.185     -1.912   -15.81%
    workload   register            9.485      9.461     -0.024    -0.25%
    workload   combinational      12.774     12.594     -0.180    -1.41%
    workload   cells              34.356     32.241     -2.115    -6.16%

    sustained (workload) cells: 34.356 mW before, 32.241 mW after, change -6.16%

What each change gained is in r26's record, whose layout differs from this
one by the ECO's one hold cell. Hold cells by the mode they serve
(``runs/r26_hold_modes.tcl``)::

    r25: hold cells by mode: 723 shift, 802 func, 206 at SRAM inputs, 170 both
    r27: hold cells by mode: 106 shift, 966 func, 156 at SRAM inputs, 32 both

.. list-table:: r25 (release 1.3) against r27 (release 1.4)
   :header-rows: 1

   * - Figure
     - r25, sign-off
     - r25, fill as ground
     - r27, sign-off
     - r27, fill as ground
   * - Setup, ``func``, slow
     - +0.140 ns
     - +0.034 ns
     - +0.243 ns
     - +0.053 ns
   * - Setup, ``shift``, slow
     - +14.120 ns
     - +12.978 ns
     - +10.252 ns
     - +8.784 ns
   * - Hold, ``func``, fast
     - +0.035 ns
     - +0.052 ns
     - +0.034 ns
     - +0.056 ns
   * - Hold, ``shift``, fast
     - +0.016 ns
     - +0.052 ns
     - +0.034 ns
     - +0.056 ns
   * - ``clk`` insertion and skew, slow
     - 2.627 / 0.541 ns
     - 2.638 / 0.533 ns
     - 2.678 / 0.584 ns
     - 2.690 / 0.574 ns
   * - ``hclk`` insertion and skew, slow
     - 0.726 / 0.187 ns
     - 0.727 / 0.188 ns
     - 0.734 / 0.184 ns
     - 0.735 / 0.185 ns
   * - Clock-pin slew, typical
     - 126.6 ps
     - 131.9 ps
     - 104.8 ps
     - 106.0 ps
   * - Worst capacitance
     - 286.4 of 300 fF (a cell)
     - 2.3 fF of slack
     - 43.6 of 64 fF (an SRAM pin; every cell under 68% of its limit)
     - 9.1 fF of slack (``shift``; 12.3 fF in ``func``)
   * - Static IR drop, ``VDD`` / ``VSS``
     - 0.071% / 0.078%
     -
     - 0.062% / 0.084%
     -
   * - Power, sign-off (SRAMs included)
     - 50.50 mW
     -
     - 48.42 mW
     -
   * - Idle and half-rate ratios
     - 7.37% / 54.11%
     -
     - 7.27% / 54.09%
     -
   * - Decap cells
     - none
     -
     - 9,206 ``decap_8`` and 2,143 ``decap_4``, 370.0 pF
     -
   * - Spare cells
     - none
     -
     - 540 (36 groups)
     -
   * - Tie cells
     - 6,429
     -
     - 1,621
     -
   * - Gated flops
     - 99.38%
     -
     - 99.38%
     -
   * - DRC time
     - 5,380 s
     -
     - 4,039 s
     -

``make check-density`` on the filled GDS::

    Layer      Kit global (%)  Kit window (%)  Global (%)  Lowest window (%)  Highest window (%)  Deck markers
    Activ      35-55           25-65           35.98       33.52              38.16               none
    GatPoly    >= 15           none            18.87       17.37              21.47               none
    Metal1     35-60           25-75           41.72       39.95              45.20               none
    Metal2     35-60           25-75           37.79       30.91              43.45               none
    Metal3     35-60           25-75           39.90       33.65              44.79               none
    Metal4     35-60           25-75           38.95       31.10              44.74               none
    Metal5     35-60           25-75           48.16       42.79              53.12               none
    TopMetal1  25-70           none            46.06       41.33              49.28               none
    TopMetal2  25-70           none            0.00        0.00               0.00                TM2.c x1

``r27_routed.png`` is the final layout without its fill.

Views
-----

``make views`` and ``make views-readback`` passed on r27's layout, every view
and both models::

    fast: LARGEST model over netlist 0.0052 ns (0.07%) at bin_data[17]/hold, under -0.0057 ns (-0.07%) at bin_data[17]/setup
    slow: LARGEST model over netlist 0.0307 ns (0.15%) at hresetn/hold, under -0.0396 ns (-0.20%) at hresetn/setup
    OVER 0 port checks read more slack in the model than in the netlist by more than 1.0% of their period

``make views-readback-model-bad`` wrote the slow model without the derate,
and the read-back failed it::

    READBACK FAIL model slow: 32 port checks over 1.0% of their period, 0 misses
    LARGEST model over netlist 0.1764 ns (2.20%) at bin_ready/setup, under -0.0130 ns (-0.16%) at bin_data[9]/setup

Checks
------

Every project check passed: floorplan (spare flops counted apart), gated
share (99.38%), power ratio, clock tree, TopMetal2 spacing, the four-state
reset simulation, the scan shift simulation, ``antenna_strict``,
``fill_timing`` and ``density``.

What was not run or stays open
------------------------------

* The ``clk`` tree has little margin left: with fill as ground its insertion
  delay is 2.690 of 2.7 ns and its skew 0.574 of 0.6 ns.
* Hold cells added after the tree stage are still the stock
  ``sg13g2_dlygate4sd3_1``.
* The balance cells are mostly ``sg13g2_buf_2`` steps (1,384 at the tree
  stage).
* The ECO loads three corners and sign-off one, so they can still pick
  different reference registers for the port budgets.
* The ``fill_timing`` check judges capacitance and slew slack at the slow
  corner in ``func`` only. Its logs hold ``shift`` too: with fill, 9.1 fF of
  capacitance slack there (12.3 fF in ``func``). Both are positive, so the
  verdict stands, but the check would not have caught a ``shift`` miss.
* The fill figures rest on fill extracted as ground, which bounds its effect
  from above.
* The bad inputs of ``fill_timing`` and ``density`` ran on r24's and r23's
  layouts, as before.
