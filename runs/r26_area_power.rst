r26: area and power recovered, decaps kept, spare cells
=======================================================

``make signoff CORES=13`` at ``1a68252`` (branch ``r26``) in a fresh clone
with an empty ``build/``, as one command, from 11:45 to 15:03 (3 h 18 min).
Sign-off gave SIGNOFF FAIL on one path: the ``shift`` hold of ``scan_in[2]``
into the first flop of chain 2 missed by 0.017 ns at the fast corner. Every
other group of sign-off passed, DRC with the decaps kept among them, and
every project check passed. ``runs/signoff.csv`` stays
r25's, since the run did not pass.

A first start at ``62cb333`` was stopped in the tree stage after twelve
minutes, to take in the chain order and the hold repair of ``1a68252``.

What changed
------------

Measured on r25's final database with ``make cell-report``, the standard
cells spent 6.3% of their area on tree buffers (1,562 ``sg13g2_buf_16``),
3.9% on one tie cell per tied pin, 2.6% on hold cells and 1.1% on the tree's
balance cells. The power of each group at typical in the sustained run was
read from r25's sign-off parasitics and the bench's activity::

    clkbuf_* sg13g2_buf_16      1562   7.392 mW   (tree buffers)
    clock_delay sg13g2_buf_2     800   1.449 mW   (balance cells)
    clock_delay dlygate4sd1/3    390   0.916 mW
    trunk, taps and drives        46   1.424 mW
    clock gates                  298   0.812 mW
    hold cells                  1901   0.386 mW
    flops                       6761   9.486 mW

The changes, each judged at the tree stage or at global route on r25's
placement before this run:

* Shared ties (``flow/share_ties.tcl``, after global placement). One tie
  drives up to eight loads within 25 um, the kit's fanout limit, and tied
  SRAM pins share a tie only with pins of the same SRAM within 10 um, so the
  tie still joins beside them. 6,429 ties became 1,621 on this run's
  placement (1,260 of the ties before sharing were the spares' own).
* Weak drive for early branches (``flow/post_cts.tcl``). A tree buffer whose
  sinks all arrive 0.25 ns or more ahead of the latest sink takes the smallest
  of ``sg13g2_buf_4``, ``buf_8`` and ``buf_16`` that keeps 0.10 ns of slew at
  slow. 998 took ``buf_4`` and 300 ``buf_8``; 29 stayed ``buf_16``. The tree's
  and hold cells' estimated power fell from 12.5 to 10.6 mW at the tree stage
  (typical corner, the placement's wire estimate and the tool's default
  activity). The weak
  branches spread their sinks wider, so the balance placed 2,398 delay cells
  where r25 had 1,190.
* Power recovery (``flow/post_cts.tcl``). ``repair_timing -recover_power
  100`` sized down 2,757 cells, and a setup repair took every path back to
  the flow's 0.5 ns margin. Alone, the recovery had taken the worst slack at
  the estimate from 0.417 to 0.209 ns.
* Hold at its cause (``flow/scan_reorder.tcl``). On r25's tree, before
  repair, 735 shift paths missed the 0.1 ns margin at fast, every one between
  flops of different leaves; no path within one leaf missed. Each chain is ordered again
  after the tree with its flops, ports and synchronizer pairs, for the least
  wire plus a penalty for each shift path predicted to miss. Predicted misses
  fell from 1,155 to 77 and the chains' Q-to-SCD wire from 199.9 to 170.3 mm
  on this run's placement.
  Hold is then repaired last, with ``sg13g2_dlygate4sd3_1`` only where one
  ``sg13g2_buf_1`` (70 ps at fast) can't mend the miss, and with ``buf_1``
  for the rest.
* Decaps kept (``flow/eco.tcl``). The ECO removes only the plain fill cells.
* Spare cells (``flow/spare_cells.tcl``). 36 groups of 15 cells, 1% of the
  logic, on a 6 x 4 grid, with two groups in tiles denser than the median.

Functional hold is left to the smallest cell. Its misses come from the
nominal skew between leaves (about 0.05 ns at fast) and the on-chip
variation below the branch point (about 0.07 ns), which no balance window
removes. The SRAM inputs' misses come from the macro's own hold time (0.21 to
0.38 ns at fast), and removing the balance delay above the SRAM taps would
cure them only by spreading ``clk`` over 0.97 ns.

Flow
----

The base flow ran in 57 min on 8 threads, detailed routing in 27 min 51 s
(r25: 37 min 33 s). Global routing ended with no overflow and a worst setup
slack of 0.28 ns at its estimate (r25: 0.04 ns). The ECO ended after two
rounds::

    round0  fill: 86010 keep-out boxes, 780279 fill shapes
    round1  func:  eco before: setup WNS (slow) 0.242 ns / hold WNS (fast) 0.035 ns
            func:  eco: 374687 fill cells removed
            func:  eco: 3 clock slew buffers
            func:  eco: metal fill 771979 shapes as before, 8300 removed, 8923 added
            shift: eco before: hold WNS (fast) 0.024 ns
            shift: eco: no miss in the shift mode, layout written unchanged
    round2  func and shift: no miss
    FILL Activ 11884 tiles in 4839 rectangles, 154094.6 um2 of 196298.6 um2 fillable, 3.801 % of the block

Sign-off
--------

::

    FAIL  slack        41 of 42 items passed, 296 s
            fail hold/shift/fast_1p32V_m40C: -0.016915 ns (at least 0), scan_in[2] to u_bank_s1_b2.read_data[7]$_DFF_P_/SCD; 1 of 21201 endpoints miss, by 0.01691 ns in all
    PASS  structure    7 of 7 items passed, 40 s
    PASS  ir           2 of 2 items passed, 662 s
    PASS  lvs          10 of 10 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 5869 s
    SIGNOFF FAIL redwing_nufft (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels, faults, record

DRC ran the kit's deck with its extra rules on the layout with its decaps
(``Number of DRC errors for maximum rule set: 0``). The ``structure`` check
passed with the spares and no new ``[[allow]]`` entry. A trial entry for
constant outputs of ``spare_*``, on r25's final database with the spares
added, failed that check as a name that matches no finding, so none is kept.

The one miss::

    scan_in[2] (in)                                      0.9908
    scan_in_buffer_2/X (sg13g2_buf_2)                    1.0505
    u_bank_s1_b2.read_data[7]$_DFF_P_/SCD                1.0508   data arrival
    u_bank_s1_b2.read_data[7]$_DFF_P_/CLK                1.1090
    clock uncertainty 0.0500, library hold time -0.0913  1.0677   data required
                                                        -0.0169   slack (VIOLATED)

The input delay counts from the clock pin of the register whose arrival lies
nearest the mean (``u_processor.u_output.operand[51]``, 0.939 ns at fast), and
the chain's first flop is clocked 0.17 ns after it. The ECO read +0.024 ns on
the same path, because it read the SDC before the SPEF, and so picked its
reference register from unloaded wires (``u_processor.write_data[106]``).
Read after the SPEF, the ECO's timing of the final database reads -0.016 ns,
with ``u_gridder.g_lane[2].u_lane.read_address[2]`` as reference. ``ff824a6``
reads the SPEF first; r27 runs that commit from an empty ``build/``.

Against r25
-----------

``make cell-report`` on both final databases, with the power of each
group at typical in the bench's idle, half-rate and sustained runs
(``flow/cell_compare.py``). The recovered area is every standard cell but
fill, decap, tap and spare::

    kind                    count    count  change       area_um2     area_um2      change
                           before    after                 before        after            
    spare                       0      540    +540           0.00      7185.02    +7185.02
    fill                   392156   374675  -17481     1380836.42   1318529.92   -62306.50
    decap                       0    11349  +11349           0.00    132476.60  +132476.60
    tap                         0        0      +0           0.00         0.00       +0.00
    antenna diodes            675      659     -16        3674.16      3587.07      -87.09
    ties                     6429     1621   -4808       46659.11     11764.57   -34894.54
    flops                    6761     6761      +0      429423.12    429397.72      -25.40
    clock gates               298      295      -3        9191.75      9099.22      -92.53
    tree delay cells         1190     2398   +1208       13118.11     27865.56   +14747.45
    tree buffers             2077     2083      +6       75352.03     38519.71   -36832.32
    hold cells               1901     1259    -642       31042.57     15525.82   -15516.75
    scan-enable buffers      1364     1364      +0       14224.90      9915.70    -4309.20
    repair buffers           5443     5682    +239       47403.01     49362.57    +1959.56
    logic                   53625    53625      +0      517172.95    514868.66    -2304.29
    
    total                  471919   462311   -9608     2568098.13   2568098.13       +0.00
    
    recovered               79763    75747   -4016     1187261.71   1109906.58   -77355.13
    

    recovered area: 1187261.71 um2 before, 1109906.58 um2 after, change -6.52%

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
    workload   cells              34.356     32.240     -2.116    -6.16%

    sustained (workload) cells: 34.356 mW before, 32.240 mW after, change -6.16%

The tree buffers and the balance cells together went from 88,470 to
66,386 um2, and the clock group's sustained power from 12.10 to 10.19 mW.
Hold cells by the mode they serve (``runs/r26_hold_modes.tcl``)::

    r25: hold cells by mode: 723 shift, 802 func, 206 at SRAM inputs, 170 both
    r26: hold cells by mode: 105 shift, 966 func, 156 at SRAM inputs, 32 both

At the tree stage r26 had 976 hold cells (22 shift), 421
``sg13g2_dlygate4sd3_1`` and 555 ``sg13g2_buf_1``; global routing's repair
added the rest with the stock cell.

.. list-table:: Timing, clocks, supplies and fill, r25 and r26
   :header-rows: 1

   * - Figure
     - r25, sign-off
     - r25, fill as ground
     - r26, sign-off
     - r26, fill as ground
   * - Setup, ``func``, slow
     - +0.140 ns
     - +0.034 ns
     - +0.243 ns
     - +0.053 ns
   * - Setup, ``shift``, slow
     - +14.120 ns
     - +12.978 ns
     - +10.251 ns
     - +8.783 ns
   * - Hold, ``func``, fast
     - +0.035 ns
     - +0.052 ns
     - +0.034 ns
     - +0.056 ns
   * - Hold, ``shift``, fast
     - +0.016 ns
     - +0.052 ns
     - -0.017 ns (one path)
     - +0.022 ns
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
   * - Static IR drop, worst rail
     - 0.078% (0.932 mV)
     -
     - 0.084% (1.011 mV)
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
     - 5,869 s
     -

The ``clk`` tree is 0.051 ns later and 0.043 ns wider than r25's. With fill
its insertion delay is 2.690 ns against the limit of 2.7 ns, and its skew
0.574 ns against 0.6 ns, so the weak drive has taken most of the margin that
r25 left.

``make check-density`` on the filled GDS::

    Layer      Kit global (%)  Kit window (%)  Global (%)  Lowest window (%)  Highest window (%)  Deck markers
    Activ      35-55           25-65           35.98       33.52              38.16               none
    GatPoly    >= 15           none            18.87       17.37              21.47               none
    Metal1     35-60           25-75           41.72       39.95              45.20               none
    Metal2     35-60           25-75           37.80       30.91              43.45               none
    Metal3     35-60           25-75           39.89       33.65              44.79               none
    Metal4     35-60           25-75           38.94       31.10              44.74               none
    Metal5     35-60           25-75           48.16       42.79              53.12               none
    TopMetal1  25-70           none            46.06       41.33              49.28               none
    TopMetal2  25-70           none            0.00        0.00               0.00                TM2.c x1

``r26_routed.png`` is the final layout without its fill.

Checks
------

Every project check passed: floorplan (spare flops counted apart), gated
share (99.38%, 36 spare flops aside), power ratio, clock tree, TopMetal2
spacing, the four-state reset simulation, the scan shift simulation through
the reordered chains, ``antenna_strict`` with the shared ties, ``fill_timing``
and ``density``.

What was not run or stays open
------------------------------

* Release 1.4 is not made from r26. r27, ``make signoff`` at ``ff824a6``
  from an empty ``build/``, runs the ECO's fix: its ECO put one hold cell on
  the ``scan_in[2]`` path, and its sign-off passed ``slack`` (42 of 42).
  The rest of r27 had not finished when this record was written.
* The views and their read-back were not run on r26.
* ``shift`` setup fell from +14.12 to +10.25 ns on the ``scan_en`` paths:
  the power recovery sized the scan-enable tree down (4,309 um2 less). The
  test period is 40 ns.
* The ECO and sign-off can still pick different reference registers for the
  port budgets, since the ECO loads three corners and sign-off one. After
  the fix, the ECO read this run's miss at -0.016 ns and sign-off at
  -0.017 ns.
* Hold cells added after the tree stage (global route and the ECO) are
  still ``sg13g2_dlygate4sd3_1`` of the stock repair.
* The balance cells are mostly ``sg13g2_buf_2`` steps, the dearest delay per
  nanosecond of the three kinds (1.8 mW for 1,384 of them at the tree
  stage's estimate). A ``sg13g2_buf_1`` step of the same nominal 0.11 ns was
  tried at the tree stage on r25's placement: the tree's estimate fell by
  0.4 mW and the latest sink came 0.04 ns later, and it was left out.
* The tree builder's dummy loads (``clkload*``, 454 cells, 0.05 mW) stay;
  without them the latest sink came 0.045 ns later.
