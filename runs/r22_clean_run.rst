r22: pins inside the outline, a fixed tree order and repair with margin
=======================================================================

``make signoff CORES=13`` at ``f535117`` in a fresh clone with an empty
``build/``, as one command, from 12:55 to 16:34 (3 h 39 min). ``make signoff`` exited 2, because one
project check, ``antenna_strict``, failed; sign-off itself passed. The commit joins three
changes that no whole run had passed before:

* the signal pins one track inside the outline (r20, ``e567448``);
* the tree stage's balance step in name order (r21, ``021ba0f``);
* ``scan_en`` tree nets and the ECO's load-splitting buffers at seven loads
  a net, and the flow's ``repair_design`` at 25% slew and capacitance
  margin (``14f6e69``, ``f535117``).

A first start at ``14f6e69`` was stopped in placement after six minutes to
add the margin, so that one run would carry every fix. CI (``.ci/run`` in a
fresh clone with an empty ``HOME``) passed at ``f535117`` in 16 minutes,
beside the run's first stages.

Causes
------

**ECO loop (r20).** OpenSTA counts an antenna diode as a load. A ``scan_en``
tree net of eight buffers that routing gave a diode read as nine, and each
ECO round's ``repair_design`` buffered it, the new net got a diode, and the
next round sized the new buffer for slew. The tree now groups at most seven
sinks a net, and so do the ECO's own load-splitting buffers, so a diode keeps
a net within the kit's limit of eight as OpenSTA counts it::

    scan tree: scan_en drives 4 pins through 1364 buffers on 5 levels

(r19: 2 pins, 1,170 buffers, 4 levels.)

**Electrical misses before the ECO (r19).** The flow repaired slew and
capacitance to the limits on its global-route estimate. On r19's base layout,
the 28 pins over a limit at sign-off read 3 to 35% more slew routed than
estimated, and the estimate had put them at 2.24 to 2.42 ns of the 2.51 ns
limit. We timed each of those drivers on r19's global-route database with the
flow's estimate and on its routed database with sign-off's extraction:

.. list-table:: r19's base layout, slow corner, slew in ns
   :header-rows: 1

   * - Driver
     - Global route
     - Sign-off
     - Ratio
   * - ``_195684_`` (``sg13g2_o21ai_1``, 2 loads)
     - 2.343
     - 2.911
     - 1.24
   * - ``_195625_`` (``sg13g2_o21ai_1``, 2 loads)
     - 2.246
     - 2.672
     - 1.19
   * - ``_211535_`` (``sg13g2_mux2_1``, 1 load)
     - 1.575
     - 2.133
     - 1.35
   * - ``place21212`` (``sg13g2_buf_1``, 1 load)
     - 1.737
     - 2.187
     - 1.26
   * - ``wire22727`` to an SRAM address pin (limit 0.60 ns)
     - 0.586
     - 0.642
     - 1.10

``SLEW_MARGIN`` and ``CAP_MARGIN`` of 25 make ``repair_design`` at placement
and at global route repair to three quarters of each limit, which covers the
largest ratio seen.

Flow
----

The margin repaired more at placement and global route than r19's flow did::

    3_4  r19: Inserted 67 buffers in 67 nets
         r22: Found 67 slew violations. Found 13 capacitance violations.
              Resized 3 instances. Inserted 105 buffers in 119 nets.
    5_1  r19: Resized 2 instances. Inserted 31 buffers in 30 nets.
         r22: Resized 14 instances. Inserted 77 buffers in 74 nets.

The tree stage's last balance pass::

    tree balance pass 4: 11 delay cells, clk sinks from 2.119 to 2.435 ns

Global routing had no overflow and 5,180,421 um of wire (r19: 5,191,228).
Its worst slack on the flow's estimate was +0.04 ns (r19: +0.23 ns). Detailed
routing took 26 minutes at 8 threads (r19: 60 minutes, beside r20).

ECO
---

The first round, on sign-off's extraction of the base layout, found no setup,
hold, slew, capacitance or fanout miss in ``func``, where r19's found 17 slew
and 11 capacitance misses::

    eco before: setup WNS (slow) 0.144 ns, TNS 0.000 ns / hold WNS (fast) 0.034 ns, TNS 0.000 ns / slew misses 0, capacitance misses 0, fanout misses 0

The routed base layout thus reaches sign-off's parasitics with no setup, hold
or electrical miss in ``func``, and with no electrical miss in ``shift``. Its
one miss was the hold of ``scan_en`` in ``shift`` (-0.095 ns at 1,612 scan
enable pins, ``shift`` fast), which the flow does not repair, since its SDC
leaves ``scan_en`` free::

    eco before: setup WNS (slow) 14.877 ns, TNS 0.000 ns / hold WNS (fast) -0.095 ns, TNS -22.528 ns / slew misses 0, capacitance misses 0, fanout misses 0

Round 1 put clock-slew buffers on two nets of ``read_pending`` flops beside
SRAM clock pins (0.138 to 0.142 ns typical, over the ECO's 130 ps trigger),
and the ``shift`` session two hold buffers. The ``shift`` session's
``repair_design`` also inserted 13 buffers in 8 nets for fanout that counts
antenna diodes, which sign-off does not count: ``fanout22985/X`` drives
eight cells (seven ``sg13g2_slgcp_1`` clock gates and a buffer) and ten
diodes that the flow's antenna repair put on the net, and reads 18. Round 1 touched 30 nets, and
round 2 found nothing::

    eco: round 1 touched 30 nets
    eco: round 2 touched 0 nets

The last round read +0.082 ns setup and +0.028 ns hold in ``func``, and
+13.815 ns and +0.028 ns in ``shift``. Setup fell by 62 ps in round 1, which
added clock-slew, hold and fanout buffers and rerouted 30 nets; we did not
trace which change took it.

Repeatability
-------------

A second copy of r22's placed database ran the tree stage alone at 8 threads
and wrote the same database byte for byte (SHA-1 ``a89d35cc``). A second
``make gds`` at ``f535117`` in another clone, beside the sign-off run, wrote
the same floorplan, placement and tree databases as r22 (``ae81a12f``,
``bb7b4324``, ``a89d35cc``). Its global-route database differs in bytes
(``858a390f`` against ``17cd4a95``), but the DEF and route guides written from
the two are identical. The routed and final databases are the same byte for
byte (``1c0e9d07``, ``59921aeb``), and ``strmcmp`` finds the two GDS layouts
identical; the GDS files differ only in bytes outside the layout. ``make
eco`` in the same clone then ran two rounds that touched 30 and 0 nets, as
r22's did, and wrote the same final database byte for byte (``bbccc8ad``).

Sign-off
--------

Sign-off started at 14:40 and wrote its report at 16:14, with SIGNOFF PASS.
DRC, with the kit's extra rules, took 5,652 s (r19: 7,936 s, with other runs
beside it)::

    PASS  electrical   19 of 19 items passed, 319 s
    PASS  slack        42 of 42 items passed, 321 s
    PASS  clocks       16 of 16 items passed, 445 s
    PASS  lvs          10 of 10 items passed, 972 s
    PASS  drc          3 of 3 items passed, 5652 s
    SIGNOFF PASS redwing_nufft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r19 (``1cc2e22``)
     - r22 (``f535117``)
   * - Setup, ``func`` slow
     - +0.152 ns
     - +0.082 ns
   * - Hold, ``func`` and ``shift`` fast
     - +0.029 ns
     - +0.028 ns
   * - Setup, ``shift`` slow
     - +12.515 ns
     - +13.757 ns
   * - ``clk`` insertion and skew, slow (project's check)
     - 2.572 ns, 0.468 ns
     - 2.626 ns, 0.527 ns
   * - ``clk`` insertion and skew, fast
     - 1.141 ns, 0.248 ns
     - 1.159 ns, 0.265 ns
   * - ``hclk`` insertion and skew, slow
     - 0.735 ns, 0.190 ns
     - 0.725 ns, 0.187 ns
   * - Clock-pin slew, typical
     - 93.2 ps
     - 130.0 ps
   * - Worst capacitance against its limit
     - 286.8 fF of 300 (a flop)
     - 49.0 fF of 64 (an SRAM output); no cell over 75% of its limit
   * - Static IR drop, ``VDD`` and ``VSS``
     - 0.068%, 0.077%
     - 0.070% (0.834 mV), 0.078% (0.934 mV)
   * - Power (sign-off)
     - 50.34 mW
     - 50.49 mW
   * - Standard-cell area
     - 1,176,791 um2 (61.6%)
     - 1,187,254 um2 (61.8%)

Setup margin fell from +0.152 to +0.082 ns, and the clock-pin slew rose to
130 ps, just under the ECO's trigger, at ``u_reg_file.u_request_sync.first_stage``.
The three mutants that survived before survive again.

The project's checks
--------------------

Every project check but one passed::

    FIGURE gated_flop_pct 99.38
    CHECK PASS gated_share
    FIGURE clock_insertion_max_ns_clk 2.626
    FIGURE clock_skew_ns_clk 0.527
    CHECK PASS clock_tree
    CHECK PASS tm2_spacing
    CHECK PASS xprop_reset
    floorplan check: pass
    CHECK PASS scan_shift
    FIGURE idle_ratio_pct 7.36
    FIGURE half_ratio_pct 54.11
    CHECK PASS power_ratio
    FIGURE antenna_strict_gate_polygons 4
    FIGURE antenna_strict_worst_ratio 200.7
    MISS gate polygon at 555.9 511.2 um: ratio 200.7, rules Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    MISS gate polygon at 555.9 512.8 um: ratio 200.7, rules Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    MISS gate polygon at 559.4 510.9 um: ratio 200.2, rules Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    MISS gate polygon at 559.4 512.8 um: ratio 200.2, rules Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    CHECK FAIL antenna_strict: 4 gate polygons over the kit's antenna limits

Sustained power was 34.35 mW in the cells and 16.92 mW in the SRAMs (an
estimate from the typical model), idle 2.53 mW and half rate 18.58 mW in the
cells.

``antenna_strict``
------------------

The four polygons are the two gates of two inputs, the n and p parts of each.
Both inputs are on one net, ``u_sequencer.g_set[1].address[6]``: ``B_N`` of
``_211789_`` (``sg13g2_nor2b_1``) and ``A`` of ``_213677_``
(``sg13g2_nor2_1``), side by side at x 555 to 560 um, y 510 um. The net is
driven by the scan flop of that address bit and has six inputs; it is logic
of the sequencer, not an SRAM pin. The ratios are 0.1 to 0.35% over the kit's
200 on the layers from Metal4 up.

OpenROAD's antenna check of the same net, on the routed database, counts the
same thing from the cell views and passes it by a hair::

    Pin:   _211789_/B_N (sg13g2_nor2b_1)
    Layer: Metal4
      Cumulative area ratio:  199.98
      Required ratio:  200.00 (Cumulative area)
    Layer: Metal5
      Cumulative area ratio:  225.45
      Required ratio: 12648.00 (Cumulative area)

The flop's drain joins the gates' part of the net only on Metal5, where the
limit rises with the diffusion. Up to Metal4 the router's antenna repair left
the net at 199.98, with no margin. Its ratio takes the gate area of the cell
view (``ANTENNAGATEAREA 0.1807`` for ``B_N``) and the metal of the routed
database, where the deck measures the drawn gate and the GDS; the two counts
differ by 0.36% here. We did not measure which of the two areas differs.
Sign-off's
antenna check is the same ``check_antennas`` on the final database, and passes
the net. (This record first said that sign-off's check runs the kit's deck;
its scripts, read after r22, show ``check_antennas``, and its DRC decks hold no
antenna rule. The kit's own antenna deck passes the gate too, since it counts
the drain on every layer once it is on the net.)

The check is not changed. The miss stands for r22, and r22 does not replace
r19 as the signed-off layout.

A first fix did not work. Commits ``3138d86`` and ``1d9a396`` on the branch
ran ``repair_antennas -ratio_margin 10`` after the stock repair at global
route, after detailed routing (routing again whenever it added a diode) and
in the ECO. From r22's tree database, at 8 threads, the margin found no net
at global route and none after detailed routing::

    [INFO GRT-0012] Found 0 antenna violations.
    antenna margin: 0 diodes after detailed routing

although the routed net stood at 199.98 of 200 as before; the routed
database's DEF was r22's. The option did not reach this cumulative ratio, and
commit ``c127205`` takes the hooks out again. The fix still to try is to make
the router count with less gate area than the cell views give, so that it
repairs before the drawn gates reach the limit, or to put a diode beside
each gate whose cumulative ratio in ``check_antennas -verbose`` is within a
margin of its limit. Either needs a whole run. On r22's final database,
``check_antennas -verbose`` (one minute, 200 MB of report) gives these
counts of input pins by their worst cumulative area ratio against its limit:

.. list-table:: Input pins near their cumulative antenna limit, r22 final database
   :header-rows: 1

   * - Over
     - Pins
     - Nets
   * - 99%
     - 2
     - 1 (the net that the check missed)
   * - 95%
     - 4
     - 3
   * - 90%
     - 19
     - 17
   * - 80%
     - 56
     - 49

So a diode beside each gate over 95% of its limit would take four diodes.
We tried that on r22's routed base database with ``runs/r22_antenna_diodes.tcl``
(an experiment, not part of the flow): the four diodes went in with at most 9.1 um of displacement,
and the router ran again over the touched nets. The two gates that the check
missed then had the diodes' protection (limit 93,264), but the rerouted net
left another of its gates, ``_213628_/B``, at 229.05 of 200 on Metal4, which
OpenROAD's own check reports::

    [INFO ANT-0002] Found 1 net violations.

A step of this kind must therefore repeat, with the stock repair, until both
counts are clean, and it has to be part of a whole run.

Release bars and views
----------------------

Once the run had written its ``runs/signoff.csv``, ``signoff run --release``
on the same layout passed, with DRC without the extra rules::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS redwing_nufft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make views`` and ``make views-readback`` passed on r22's layout,
every view and all three SPEF files among them. The slow Liberty model reads
up to 0.278 ns (3.5% of the period) more slack than the netlist on
``bin_ready`` setup, and 22 checks of ``smp_*`` and ``bin_ready`` differ by
over 3% (r19: 0.27 ns).

Verdict
-------

Sign-off passed, and the base layout reached sign-off's extraction without an
electrical or ``func`` timing miss for the first time. The ECO converged in
two rounds, and the pins lie inside the outline. The project's
``antenna_strict`` check failed on four gate polygons, so r22 is not signed
off by the project's rule, and its commits stay on branch ``r22`` until a run
with the fix passes every check. ``main`` keeps r19's layout inputs. The
picture is ``r22_routed.png``.
