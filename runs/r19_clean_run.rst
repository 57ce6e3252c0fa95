r19: make signoff from an empty build/, run to its end
======================================================

``make signoff CORES=13`` at ``1cc2e22`` in a fresh clone with an empty
``build/``, as one command. The layout inputs are those of ``0383420`` (r18),
since the commits in between change only records and documents. r18 was
stopped in sign-off's DRC, so r19 repeats it to its end. r20 ran beside it
from 06:32 to the end of its ECO at 10:05, so the flow (82 min) and the ECO
with its GDS (91 min) took longer than alone.

Flow and ECO
------------

Placement is r16's and r18's (``3_5_place_dp e944186b``), and the tree
stage's log matches r18's, with the same last balance pass::

    tree balance pass 4: 11 delay cells, clk sinks from 2.092 to 2.381 ns

The tree stage's database checksum differs again (``31cc53af``, r18
``c2d72a37``, r16 ``43db65ab``). Global routing had no overflow and
5,191,228 um of wire, as in r17 and r18, but the layout after detailed
routing is not r18's: the ECO's first round on sign-off's extraction read
+0.136 ns setup and +0.032 ns hold with 17 slew and 11 capacitance misses,
where r18's read +0.152 ns, +0.034 ns, 17 and 12::

    eco before: setup WNS (slow) 0.136 ns, TNS 0.000 ns / hold WNS (fast) 0.032 ns, TNS 0.000 ns / slew misses 17, capacitance misses 11, fanout misses 0
    eco: 3 clock slew buffers

Round 1 put clock slew buffers on five ``read_pending`` flops beside SRAM
clock pins (0.131 to 0.137 ns typical, over the ECO's 130 ps trigger). Its
rerouting then left ``u_bank_s1_b1.read_pending`` at 0.202 ns typical, and
round 2 buffered that pin too. Rounds 1, 2 and 3 touched 136, 4 and 0 nets,
and the last round read::

    eco before: setup WNS (slow) 0.152 ns, TNS 0.000 ns / hold WNS (fast) 0.029 ns, TNS 0.000 ns / slew misses 0, capacitance misses 0, fanout misses 0

Sign-off
--------

Sign-off started at 09:30 and ended at 11:52 with SIGNOFF PASS. DRC, with
the kit's extra rules, took 7,936 s of it, longer than r16's 6,866 s, since
r20's ECO, a release-bar run and a second run of the project's checks shared
the machine::

    PASS  electrical   19 of 19 items passed, 590 s
    PASS  slack        42 of 42 items passed, 599 s
    PASS  clocks       16 of 16 items passed, 684 s
    PASS  lvs          10 of 10 items passed, 1231 s
    PASS  drc          3 of 3 items passed, 7936 s
    SIGNOFF PASS redwing_nufft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (``12aa917``)
     - r19 (``1cc2e22``)
   * - Setup, ``func`` slow
     - +0.218 ns
     - +0.152 ns
   * - Hold, ``func`` and ``shift`` fast
     - +0.048 ns
     - +0.029 ns
   * - Setup, ``shift`` slow
     - +12.691 ns
     - +12.515 ns
   * - Clock-pin slew, typical
     - 111.6 ps
     - 93.2 ps
   * - Worst capacitance
     - 289.4 fF of 300
     - 286.8 fF of 300
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.072%, 0.078%
     - 0.068%, 0.077%
   * - Power (sign-off)
     - 50.31 mW
     - 50.34 mW
   * - Standard-cell area
     - 1,173,868 um2 (61.5%)
     - 1,176,791 um2 (61.6%)

The three mutants that survived before survive again (30, 94 and 101), and
the bars still pass. ``runs/signoff.csv`` is r19's, written by the run's
``--record``.

The project's checks
--------------------

``make checks`` of ``make signoff`` all passed, and ``make signoff`` ended
at 12:04, 5 h 35 min after it started. Its exit status 0 came from these
checks alone, because the sign-off line ignored its own, so the sign-off
verdict is the line quoted above::

    FIGURE gated_flop_pct 99.38
    CHECK PASS gated_share
    FIGURE clock_insertion_max_ns_clk 2.572
    FIGURE clock_skew_ns_clk 0.468
    CHECK PASS clock_tree
    CHECK PASS tm2_spacing
    CHECK PASS xprop_reset
    floorplan check: pass
    CHECK PASS scan_shift
    FIGURE idle_ratio_pct 7.52
    FIGURE half_ratio_pct 54.19
    CHECK PASS power_ratio
    FIGURE antenna_strict_gate_polygons 0
    CHECK PASS antenna_strict

``hclk`` had 0.735 ns of insertion delay and 0.190 ns of skew. Sustained
power was 34.19 mW in the cells and 16.92 mW in the SRAMs (an estimate from
the typical model), idle 2.57 mW and half rate 18.53 mW in the cells.

Release bars
------------

Once the run had written ``runs/signoff.csv``, ``signoff run --release``
on the same layout passed, with DRC without the extra rules, as sign-off runs
it at a release of over 10,000 cells::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS redwing_nufft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

An earlier release-bar run, started before the run had written its record,
failed only ``record`` against r16's figures (``excepted_endpoints`` 5160
against 5166). ``make views`` and ``make views-readback`` passed on r19's
layout, every view and all three SPEF files among them.

Verdict
-------

Signed off. r19 is the first whole run whose layout passes both sign-off
and ``antenna_strict``, and it becomes release 1.1. The picture is
``r19_routed.png``.
