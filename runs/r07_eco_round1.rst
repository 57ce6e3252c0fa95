r07: rebuild from the checkout, one ECO round, whole sign-off run
=================================================================

The layout was built again from committed files (flow of ``3177138``, RTL of
``fe94236``) with ``make gds``, then taken through one round of the ECO stage
(``flow/eco.tcl``): ``signoff run --only parasitics`` extracted the routed base
layout at the three corners, and the ECO repaired against those parasitics and
routed only the nets that it touched. The func round ran the script of
``6edb7e5`` and the shift round the script of ``bd8f637``; the func round of
``6edb7e5`` also read the shift SDC over the func SDC, found no hold miss that
way and changed nothing, which is why the shift round became a session of its
own. The whole ``signoff run`` (both modes, three corners, ``--record``) then
ran on the result.

Base layout
-----------

From the flow's ``6_finish.rpt`` of the base variant (the flow's own extraction,
nominal RC)::

    tns max -0.23
    wns max -0.14
    Design area 2386488 um^2 62% utilization.

Global routing had no overflow and detailed routing ended with 0 violations::

    Total          1949071        529459           27.16%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

ECO round 1
-----------

From ``build/eco/round1/eco_func.log`` and ``eco_shift.log`` (timing with
sign-off's parasitics, before the touched nets are routed again; nets that the
round adds are timed from wire load)::

    eco before: setup WNS (slow) -0.621 ns, TNS -6.450 ns / hold WNS (fast) -0.001 ns, TNS -0.001 ns / slew misses 10, capacitance misses 22
    eco: clock pin u_processor.bank_word[104]$_DFF_P_/CLK at 0.202 ns typical
    eco: 1 clock slew buffers
    [INFO RSZ-0038] Inserted 16 buffers in 59 nets.
    eco: round 1 sized up 20 drivers and buffered 1
    eco: round 2 sized up 0 drivers and buffered 1
    [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    eco repaired: setup WNS (slow) 0.070 ns, TNS 0.000 ns / hold WNS (fast) 0.030 ns, TNS 0.000 ns / slew misses 0, capacitance misses 0
    eco: 186 nets to route again
    (shift round) eco before: ... hold WNS (fast) 0.029 ns ...
    (shift round) [INFO RSZ-0032] Inserted 1 hold buffers.

Detailed routing of the touched nets ended with 0 violations and 0 antenna
violations after two repair rounds.

Sign-off
--------

From ``signoff run signoff/redwing_nufft.toml -j 8 --record``, whose last
line was::

    SIGNOFF FAIL redwing_nufft (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC, the kit's deck with the extra rules, passed in 7,396 s (its note: density
was not checked), and the outline goals passed. The two failures::

    FAIL  electrical   18 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst fanout24563/X 328.4 fF (at most 300), fanout24567/X 321.4 fF (at most 300)
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -1.5414 ns (at least 0), scan_en to u_processor.u_pool.g_first[0].u_gate_first.u_cell/SCE; 56 of 21265 endpoints miss, by 35.33 ns in all

Passed: lock, design, size, structure, crossings (the synchroniser and
qualified entries are now matched by name), equiv, bench, parasitics (every
loaded net annotated, since the scan nets lost their brackets), corners,
placement, coverage, antenna, grid, constrained, clocks (clock-pin slew at
typical, after the round's buffer), exceptions, sdc, macros, power, routing,
IR, gatesim, mutants, RTL, LVS, DRC and goals. Hold is met at both corners and in both
modes: +0.030 ns in ``func`` and +0.043 ns in ``shift``, at the fast corner.

The worst setup path after the round runs from ``scan_en`` through the
buffers that ``repair_design`` added to its fanout in this round, into the
test enable of a pool clock gate: the round had timed those new nets from
wire load (no wire), and their routed loads are up to 350 fF. That is the
ECO's weakness that the second round (r08) was added for.

The project's checks on this layout (``make checks``, sign-off's parasitics)::

    FIGURE gated_flop_pct 99.38
    FIGURE idle_ratio_pct 7.68
    FIGURE half_ratio_pct 54.25
    FIGURE clock_insertion_max_ns_clk 2.557
    FIGURE clock_skew_ns_clk 0.616
    MISS clk skew 0.616 ns over 0.6 ns
    FIGURE clock_insertion_max_ns_hclk 0.840
    FIGURE clock_skew_ns_hclk 0.086
    CHECK PASS tm2_spacing, xprop_reset, scan_shift (chains 952, 951, 951, 952, 951, 951, 951, 102)

The clock skew miss comes from the round's own clock-pin slew buffer: the
sink behind it, ``u_processor.bank_word[104]``, became the latest at
2.557 ns. On the base layout with the same extraction the check gave
2.521 ns and 0.580 ns, and passed.

.. image:: r07_routed.png

The picture is made by ``make picture`` from the eco variant's
``6_final.odb``.
