r08: second ECO round, whole sign-off run
=========================================

r07's sign-off showed that the first ECO round's new nets, timed from wire
load, came out far heavier once routed. A second round (flow of ``339be6e``,
``ECO_ROUNDS`` = 2, ``flow/eco.tcl`` of ``bd8f637``) extracted r07's layout
with ``signoff run --only parasitics`` and repaired again. The whole
``signoff run`` (both modes, three corners, ``--record``) then ran on the
result, and the project's checks after it.

ECO round 2
-----------

From ``build/eco/round2/eco_func.log`` and ``eco_shift.log``::

    eco before: setup WNS (slow) -1.541 ns, TNS -35.335 ns / hold WNS (fast) 0.030 ns, TNS 0.000 ns / slew misses 0, capacitance misses 2
    eco: 0 clock slew buffers
    [INFO RSZ-0038] Inserted 6 buffers in 23 nets.
    eco: round 1 sized up 1 drivers and buffered 0
    [INFO RSZ-0051] Resized 10 instances: 10 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco repaired: setup WNS (slow) 0.040 ns, TNS 0.000 ns / hold WNS (fast) 0.032 ns, TNS 0.000 ns / slew misses 0, capacitance misses 0
    eco: 32 nets to route again
    (shift round) eco before: ... hold WNS (fast) 0.043 ns ... / eco: 0 nets to route again

The session's -1.541 ns before the round equals r07's sign-off figure, so the
round starts from sign-off's own view. Its +0.040 ns afterwards again rests
on wire load for the 6 new buffers' nets.

Sign-off
--------

From ``signoff run signoff/redwing_nufft.toml -j 8 --record -D
results=build/flow/results/ihp-sg13g2/redwing_nufft/eco2 --out build/signoff/r08``
(the folder ``eco2`` held this round's result while r07's run still read
``eco``). Its last line::

    SIGNOFF FAIL redwing_nufft (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

DRC, the kit's deck with the extra rules, passed in 6,417 s (its note: density
was not checked), and so did the outline goals. The pending list was empty
when the run started; its rows were written from this run. The two
failures::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout24578/X 350.8 fF (at most 300)
            fail capacitance/func/typ_1p20V_25C: 1 pins over; worst fanout24578/X 317.1 fF (at most 300)
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -1.4634 ns (at least 0), scan_en to u_processor.u_pool.g_first[0].u_gate_first.u_cell/SCE; 33 of 21277 endpoints miss, by 21.83 ns in all

Figures that ``--record`` wrote to ``runs/signoff.csv``: setup slack
-1.46336 ns, hold slack +0.034353 ns, power 51.62 mW (with the SRAMs, typical),
cell area 1,181,940 um2, wire length 3,864,740 um.

Hold: +0.034 ns in ``func`` and +0.043 ns in ``shift``, at the fast corner.
Static IR drop, fed at the 34 TopMetal1 pin shapes of each rail: 0.611 mV
(0.05%) on ``VDD`` and 0.828 mV (0.07%) on ``VSS``.

The project's checks (``make checks`` with ``CHECK_RESULTS`` on this layout and
``SIGNOFF_SPEF`` on this run's parasitics)::

    FIGURE gated_flop_pct 99.38
    FIGURE idle_ratio_pct 7.68
    FIGURE half_ratio_pct 54.25
    FIGURE clock_insertion_max_ns_clk 2.557
    FIGURE clock_skew_ns_clk 0.616
    CHECK FAIL clock_tree: 1 targets missed
    FIGURE clock_insertion_max_ns_hclk 0.840
    FIGURE clock_skew_ns_hclk 0.086
    CHECK PASS gated_share, power_ratio, tm2_spacing, xprop_reset, scan_shift

What is left, and why
---------------------

* Setup, -1.463 ns on 33 endpoints, -21.83 ns in all. Almost all start at
  ``scan_en``, which the ``func`` mode bounds to one core period (8 ns) into
  the clock gates' test enables. Both ECO rounds rebuffered that fanout
  (``repair_design`` found fanout misses on it) and sized the new buffers
  against wire load: ``fanout24578``, a ``buf_1``, now drives 17 pins and
  350 fF. Two endpoints start at ``u_reg_file.commit[1]`` and end at the
  enables of a staging clock gate and its region copy (-0.039 ns).
* Capacitance, ``fanout24578/X`` at 350.8 fF (slow) and 317.1 fF (typical)
  against 300 fF, the same buffer.
* Clock skew by the project's check, 0.616 ns against 0.6 ns. The first round
  buffered the one clock pin over the typical slew limit
  (``u_processor.bank_word[104]``, 202 ps), and that sink became the latest
  one. Sign-off's clock-pin slew now passes.

The next step is in the ECO itself: time the nets it adds from a placement
estimate rather than wire load (the estimate could not be combined with the
read SPEF in one session, EST-0104), keep fanout at 8 or less, and place the
clock-pin buffer so that it adds no latency beyond the latest sink, or build
that leaf without the long branch in the clock tree step.

.. image:: r08_routed.png

The picture is made by ``make picture`` from the layout's ``6_final.odb``.
