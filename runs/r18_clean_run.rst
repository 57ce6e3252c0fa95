r18: make signoff from an empty build/ with the SRAM input diodes
=================================================================

``make signoff CORES=13`` at ``0383420`` in a fresh clone with an empty
``build/``, as one command. The flow is r16's with the diode step of r17
before global routing, and ``make checks`` now includes ``antenna_strict``.
The run started while r16's sign-off was still running, so the flow (60 min)
and the ECO with its GDS (67 min) took longer than r16's.

Flow and ECO
------------

Placement is r13's and r16's (``3_5_place_dp e944186b``), and the tree
stage's log is r16's line for line, with the same last balance pass::

    tree balance pass 4: 11 delay cells, clk sinks from 2.092 to 2.381 ns

Its database checksum differs from r16's all the same (``c2d72a37`` against
``43db65ab``), which was not traced. The diode step printed::

    sram diodes: 432 sg13g2_antennanp beside the SRAM inputs

Global routing had no overflow and 5,191,228 um of wire, as in r17. The
flow's final report read +0.16 ns setup and +0.05 ns hold. The ECO's first
round, on sign-off's extraction, found::

    eco before: setup WNS (slow) 0.152 ns, TNS 0.000 ns / hold WNS (fast) 0.034 ns, TNS 0.000 ns / slew misses 17, capacitance misses 12, fanout misses 0
    eco: 2 clock slew buffers

Four ``read_pending`` flops beside SRAM clock pins were at 0.132 to
0.139 ns typical, over the ECO's 130 ps trigger, and no SRAM pin was. In
``shift`` the first round found a hold miss of -0.020 ns (TNS -0.345 ns) and
repaired it. Rounds 1, 2 and 3 touched 145, 4 and 0 nets.

Sign-off
--------

Sign-off started at 04:30. At 06:13, when this record was written, every
group but DRC had passed, among them slack, electrical, clocks, ir, lvs and
antenna, and DRC was still running, so there is no verdict yet and
``runs/signoff.csv`` is still r16's::

    PASS  slack        42 of 42 items passed, 236 s
    PASS  lvs          10 of 10 items passed, 934 s

The project's checks
--------------------

``make checks`` of ``make signoff`` had not begun. The same checks, run with
``make -k -j 4 checks`` in the same clone beside sign-off on the same layout
and sign-off's SPEF files, all passed::

    floorplan check: pass
    CHECK PASS gated_share (99.38%)
    FIGURE idle_ratio_pct 7.52
    FIGURE half_ratio_pct 54.19
    CHECK PASS power_ratio
    FIGURE clock_insertion_max_ns_clk 2.569
    FIGURE clock_skew_ns_clk 0.502
    CHECK PASS clock_tree
    CHECK PASS tm2_spacing
    CHECK PASS xprop_reset
    CHECK PASS scan_shift
    FIGURE antenna_strict_gate_polygons 0
    CHECK PASS antenna_strict

Verdict
-------

Open until sign-off's DRC ends. The layout passes ``antenna_strict``, which
r16's fails on four SRAM input gates, and every other project check. The
picture is ``r18_routed.png``.
