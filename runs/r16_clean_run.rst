r16: make signoff from an empty build/ at 12aa917
=================================================

``make signoff CORES=13`` at ``12aa917`` in a fresh clone with an empty
``build/``, as one command: synthesis, scan, the trees with the tree-depth
step of r14 (SRAM clock buffers kept), routing, the ECO stage, GDS,
``signoff run signoff/redwing_nufft.toml -j 13 --record`` in both modes at
three corners, and ``make -k checks``. It ended after 4 h 6 min with
sign-off's verdict line ``SIGNOFF PASS redwing_nufft: 28 passed`` (quoted in
full below) and every project check passing. make exited 0, a status that at
this commit came from the project checks alone, because the sign-off line
ignored its own. The times: the flow 54 min, the ECO and its GDS 63 min, sign-off 1 h 55 min
(DRC 6,866 s) and the project's checks 14 min. The r17 experiment and, from
02:23, the next whole run shared the machine, so the times are longer than
r13's.

Flow and ECO
------------

Placement is r13's (``3_5_place_dp e944186b``). The tree stage printed::

    tree depth: 705 tree buffers removed
    tree balance pass 4: 11 delay cells, clk sinks from 2.092 to 2.381 ns

The flow's final report read +0.23 ns setup and +0.05 ns hold on the base
layout. The ECO's first round, on sign-off's extraction of that layout,
found::

    eco before: setup WNS (slow) 0.203 ns, TNS 0.000 ns / hold WNS (fast) 0.042 ns, TNS 0.000 ns / slew misses 10, capacitance misses 10, fanout misses 0
    eco: clock pin u_bank_s1_b0.read_pending$_DFF_PN0_/CLK at 0.145 ns typical
    eco: 3 clock slew buffers

No SRAM clock pin was over the ECO's 130 ps trigger, as the r14 record
expected; six ``read_pending`` flops next to SRAM clock pins were at 0.133 to
0.145 ns. Rounds 1, 2 and 3 touched 109, 5 and 0 nets, and every round began
with setup and hold met in ``func``. The only hold miss came in ``shift``
round 1 (-0.020 ns before repair, +0.042 ns after).

Sign-off
--------

::

    PASS  drc          3 of 3 items passed, 6866 s
    SIGNOFF PASS redwing_nufft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r13 (``0b4ea28``)
     - r16 (``12aa917``)
   * - ``func`` setup, slow
     - +0.081 ns
     - +0.218 ns
   * - ``func`` hold, fast
     - +0.052 ns
     - +0.048 ns
   * - ``shift`` setup, slow
     - +13.091 ns
     - +12.691 ns
   * - ``shift`` hold, fast
     - +0.052 ns
     - +0.048 ns
   * - ``clk`` insertion, project's check
     - 2.852 ns (missed)
     - 2.585 ns
   * - ``clk`` skew, project's check
     - 0.501 ns
     - 0.489 ns
   * - ``hclk`` insertion and skew
     - 0.855 and 0.103 ns
     - 0.739 and 0.190 ns
   * - Worst clock-pin slew, typical
     - not read
     - 111.6 ps
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.061% and 0.074%
     - 0.072% and 0.078%
   * - Sign-off's power
     - 54.23 mW
     - 50.31 mW
   * - Standard-cell area
     - 1,204,490 um2
     - 1,173,868 um2

``lock`` is not applicable in the clone, which has no locked limits beside
it. ``runs/signoff.csv`` is this run's record.

The project's checks
--------------------

::

    floorplan check: pass
    CHECK PASS gated_share (99.38%)
    FIGURE idle_ratio_pct 7.50
    FIGURE half_ratio_pct 54.18
    CHECK PASS power_ratio
    FIGURE clock_insertion_max_ns_clk 2.585
    FIGURE clock_skew_ns_clk 0.489
    CHECK PASS clock_tree
    CHECK PASS tm2_spacing
    CHECK PASS xprop_reset
    CHECK PASS scan_shift

Sustained power is 34.16 mW in the standard cells and 16.92 mW in the SRAMs
(an estimate from the typical model only), half rate 18.51 mW, idle
2.56 mW. ``antenna_strict`` was not part of the checks at ``12aa917``. Run afterwards
on this GDS (``make check-antenna-strict`` at ``0d22ffd``), it failed on four
SRAM input gates, the same kind as on r13's GDS (r17's record)::

    FIGURE antenna_strict_gate_polygons 8
    FIGURE antenna_strict_worst_ratio 251.1
    CHECK FAIL antenna_strict: 8 gate polygons over the kit's antenna limits

Verdict
-------

r16 is the first ``make signoff`` from an empty ``build/`` that ends in
SIGNOFF PASS with every project check of its commit passing. The picture is
``r16_routed.png``.
