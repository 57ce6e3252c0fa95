r23: antenna repair with margin, and every project check passing
================================================================

``make signoff CORES=13`` at ``ca2ff85`` (branch ``r22``) in a fresh clone
with an empty ``build/``, as one command, from 18:11 to 22:07 (3 h 55 min).
Sign-off's verdict line was ``SIGNOFF PASS redwing_nufft: 28 passed``
(quoted in full under Sign-off), and every project check passed,
``antenna_strict`` among them. make exited 0, a status that at this commit
came from the project checks alone, because the sign-off line ignored its
own. The commit is r22's flow (``f535117``, record in
``r22_clean_run.rst``) with one change, the antenna margin of ``ca2ff85``.
``main`` takes the branch with this run (merge ``c610d07``).

Cause
-----

r22 failed ``antenna_strict`` on four gate polygons of one sequencer net,
``u_sequencer.g_set[1].address[6]``, at ratios of 200.2 to 200.7 against the
kit's 200. OpenROAD's ``check_antennas`` put the same net at 199.98 of 200 on
Metal4, so its stock repair, which works to the limit, had nothing to do. The
two counts differ by 0.36% on that net (cell-view gate area and routed metal
against the drawn layout). On r22's final database, 4 input pins stood over
95% of their cumulative limit and 2 over 99%.

Fix
---

``flow/antenna_margin.tcl`` scales the design database's copy of the antenna
rules to 95% of the kit's: cumulative area ratio 190 on Metal1 to TopMetal2,
area ratio 19 on the vias, 28.5 on ``Cont``. The kit's technology LEF is read
unchanged; a property on the block marks the database, so a second call
leaves the rules alone. Global routing applies it before the stock repair, and
the database carries it on, so the repair after global routing, the repair
loop after detailed routing and the ECO's repair loop all work to it. The
diffusion-side ratios are not scaled: they start at 3,200 for a diffusion of
0.16 um2 or more, and the smallest output diffusion in the cell and SRAM views
is 0.204 um2.

Sign-off's ``antenna`` check runs ``check_antennas`` on the final database,
and so judged r23 at 95% of the kit's ratios.

Before the run, ``r23_antenna_margin_trial.tcl`` tried the same scaling on
r22's final ECO database (4 threads, outside the flow). At 95% it found 3 nets
(4 pins); one round of ``repair_antennas`` and ``detailed_route`` took 804 s
and left none. Counted with ``antenna_near.py`` at the kit's rules:

.. list-table:: Input pins near their cumulative antenna limit, at the kit's rules
   :header-rows: 1

   * - Database
     - over 80%
     - over 90%
     - over 95%
     - over 99%
     - Nearest
   * - r22 final
     - 56
     - 19
     - 4
     - 2
     - ``_211789_/B_N``, 199.98 on Metal4
   * - r22 final after the trial
     - 52
     - 15
     - 0
     - 0
     - ``place18043/A``, 187.11
   * - r23 final
     - 45
     - 10
     - 0
     - 0
     - ``place18043/A``, 186.91

Flow
----

Floorplan, placement, the tree and global routing are r22's: global routing
had no overflow and the same 5,180,421 um of wire. The antenna repair
differs from global routing on::

    5_1  r22: Found 158 antenna violations. ... Inserted 206 diodes. ... Inserted 2 diodes.
         r23: Found 165 antenna violations. ... Inserted 224 diodes. ... Inserted 5 diodes. ... Inserted 1 diodes.
    5_2  r22: Found 11 antenna violations. Inserted 13 diodes.
         r23: Found 7 antenna violations. Inserted 11 diodes.
              [INFO ANT-0002] Found 1 net violations.   (after detailed routing, at 95%)
              Inserted 1 diodes.
              [INFO ANT-0002] Found 0 net violations.

The detailed-routing stage took 33 minutes at 8 threads (r22: 26), with one
more repair and routing pass.

ECO
---

The first round, on sign-off's extraction of the base layout, found no setup,
hold, slew, capacitance or fanout miss in ``func``; in ``shift`` only the
hold of ``scan_en``, which the flow leaves to the ECO::

    eco before: setup WNS (slow) 0.137 ns, TNS 0.000 ns / hold WNS (fast) 0.024 ns, TNS 0.000 ns / slew misses 0, capacitance misses 0, fanout misses 0
    eco before: setup WNS (slow) 14.980 ns, TNS 0.000 ns / hold WNS (fast) -0.085 ns, TNS -17.182 ns / slew misses 0, capacitance misses 0, fanout misses 0

Round 1 put clock-slew buffers on two ``read_pending`` flop nets beside SRAM
clock pins (0.141 to 0.156 ns typical, over the ECO's 130 ps trigger) and
touched 15 nets in ``func``. In ``shift`` it touched 25 nets: two hold
buffers, and 14 buffers in 11 nets from ``repair_design`` counting antenna
diodes as fanout, as in r22. Its antenna loop found 4 nets at 95%, then 1,
then none. Round 2 read::

    eco before: setup WNS (slow) 0.131 ns, TNS 0.000 ns / hold WNS (fast) 0.034 ns, TNS 0.000 ns / slew misses 0, capacitance misses 0, fanout misses 0
    eco before: setup WNS (slow) 13.743 ns, TNS 0.000 ns / hold WNS (fast) 0.034 ns, TNS 0.000 ns / slew misses 0, capacitance misses 0, fanout misses 0

and touched no net. In r22 setup fell from +0.144 to +0.082 ns in round 1; in
r23 it went from +0.137 to +0.131 ns.

Sign-off
--------

Sign-off started at about 20:00 and gave SIGNOFF PASS. DRC, with the kit's
extra rules, took 6,582 s::

    PASS  antenna      1 of 1 items passed, 149 s
    PASS  electrical   19 of 19 items passed, 257 s
    PASS  slack        42 of 42 items passed, 260 s
    PASS  clocks       16 of 16 items passed, 467 s
    PASS  lvs          10 of 10 items passed, 966 s
    PASS  drc          3 of 3 items passed, 6582 s
    SIGNOFF PASS redwing_nufft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (``1cc2e22``)
     - r22 (``f535117``)
     - r23 (``ca2ff85``)
   * - Setup, ``func`` slow
     - +0.152 ns
     - +0.082 ns
     - +0.131 ns
   * - Hold, ``func`` fast
     - +0.029 ns
     - +0.028 ns
     - +0.034 ns
   * - Setup, ``shift`` slow
     - +12.515 ns
     - +13.757 ns
     - +13.685 ns
   * - Hold, ``shift`` fast
     - +0.029 ns
     - +0.028 ns
     - +0.034 ns
   * - ``clk`` insertion and skew, slow (project's check)
     - 2.572 ns, 0.468 ns
     - 2.626 ns, 0.527 ns
     - 2.627 ns, 0.541 ns
   * - ``clk`` insertion and skew, fast
     - 1.141 ns, 0.248 ns
     - 1.159 ns, 0.265 ns
     - 1.161 ns, 0.267 ns
   * - ``hclk`` insertion and skew, slow
     - 0.735 ns, 0.190 ns
     - 0.725 ns, 0.187 ns
     - 0.726 ns, 0.187 ns
   * - Clock-pin slew, typical
     - 93.2 ps
     - 130.0 ps
     - 126.6 ps
   * - Worst capacitance against its limit
     - 286.8 fF of 300 (a flop)
     - 49.0 fF of 64 (an SRAM output)
     - 286.4 fF of 300 (``_211448_/X``)
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.068%, 0.077%
     - 0.070%, 0.078%
     - 0.071% (0.855 mV), 0.078% (0.935 mV)
   * - Power (sign-off)
     - 50.34 mW
     - 50.49 mW
     - 50.51 mW
   * - Standard-cell area
     - 1,176,791 um2 (61.6%)
     - 1,187,254 um2 (61.8%)
     - 1,187,436 um2 (61.8%)

The ``clk`` skew of 0.541 ns is between the ``read_pending`` flop of bank
``s0_b2`` (2.086 ns; r22's earliest sink was a pool register at 2.099 ns)
and a calibration register (2.627 ns). The three mutants that survived before survive again
(29 of 30 caught, 2 proved equivalent).

The project's checks
--------------------

Every project check passed::

    FIGURE clock_insertion_max_ns_clk 2.627
    FIGURE clock_skew_ns_clk 0.541
    CHECK PASS clock_tree
    FIGURE gated_flop_pct 99.38
    CHECK PASS gated_share
    CHECK PASS tm2_spacing
    CHECK PASS xprop_reset
    floorplan check: pass
    CHECK PASS scan_shift
    FIGURE idle_ratio_pct 7.37
    FIGURE half_ratio_pct 54.11
    CHECK PASS power_ratio
    FIGURE antenna_strict_gate_polygons 0
    FIGURE antenna_strict_worst_ratio 0.0
    CHECK PASS antenna_strict

Sustained power was 34.36 mW in the cells and 16.92 mW in the SRAMs (an
estimate from the typical model), idle 2.53 mW and half rate 18.59 mW in the
cells. The scan chains hold 952, 951, 951, 952, 951, 951, 951 and 102 flops,
with none left out.

Sign-off's antenna check, tried again
-------------------------------------

``signoff run --only antenna`` (signoff 1.6d) on r22's layout, which
``antenna_strict`` fails, passed it::

    PASS  antenna      1 of 1 items passed, 80 s
            pass nets: 0 nets break an antenna rule

Its check is ``check_antennas`` on the final database, and its DRC decks hold
no antenna rule, so the ``tool:`` row in ``signoff/pending`` stays, with
``antenna_strict`` standing in.

Release bars and views
----------------------

Once the run had written its ``runs/signoff.csv``, ``signoff run --release``
(8 cores) on the same layout passed, with DRC without the extra rules::

    PASS  drc          3 of 3 items passed, 1099 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS redwing_nufft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make views`` and ``make views-readback`` passed on r23's layout, every view
and all three SPEF files among them. Each Liberty model is written in a
session that holds only its own corner. The slow model reads up to 0.277 ns
(3.5% of the period) more slack than the netlist on ``bin_ready`` setup, and
22 port checks differ by over 3% of their period (r22: 0.278 ns, 22 checks)::

    READBACK PASS model slow
    READBACK PASS model fast
    READBACK PASS timing slow func
    READBACK PASS timing fast func
    READBACK PASS timing slow shift
    PINS 158 in the netlist, 158 found in the abstract, 158 on the layout's layer and place, 158 with an access point

CI (``.ci/run`` in a fresh clone with an empty ``HOME``) passed at the merge
``c610d07`` in 827 s.

Verdict
-------

r23 is signed off: SIGNOFF PASS, and every project check passed. It replaces
r19 as the signed-off layout, with the pins inside the outline, the tree stage
in a fixed order and an ECO that converged in two rounds. The picture is
``r23_routed.png``.
