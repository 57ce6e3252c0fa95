r09: first make signoff from a clean checkout
=============================================

``make signoff`` ran in a fresh clone of commit ``6a62e1c`` with an empty
``build/``, on the RTL of ``fe94236``. The commit carries the fixes for r08's
misses:

* ``func`` holds ``scan_en`` at 0 by case analysis, and ``shift`` times it
  as an input with its 10 ns budget on both clocks. The flow reads
  ``flow/flow.sdc``, the ``func`` constraints with ``scan_en`` left free at
  the shift budget, so that shift hold is still repaired.
* The flow's estimates take wire RC fitted to the OpenRCX extraction of r08's
  base layout (``flow/calibrate_rc.py``, ``flow/layer_rc.tcl``), scaled by
  sign-off's 1.12 (slow) and 0.88 (fast), with 20 ohm vias.
* ``scan_en`` and ``test_mode`` get geometric buffer trees of fanout 8 at
  global placement (``flow/scan_tree.tcl``).
* Leaf clock gates of up to eight flops are split until each part spans at
  most 100 um (18 groups split).
* The ECO repeats rounds on sign-off's extraction of the round before until a
  round changes nothing (at most four), buffers at fanout 8, and gives the
  nets it changes a wire load before a second repair pass.

Synthesis to GDS took 59 minutes (detailed routing 37), the ECO 40 minutes
(three rounds), and sign-off started at 08:24.

Flow against sign-off
---------------------

Worst setup slack by path group at the slow corner on the base layout (before
the ECO), from ``flow/slack_by_group.tcl`` with the ``func`` constraints. The
placement estimate uses the fitted wire RC in both rows. "Flow extraction" is
the flow's own OpenRCX SPEF (the kit's rules, nominal), and "Sign-off" is the
slow-corner SPEF of ``signoff run --only parasitics`` (the same rules, with
the capacitance times 1.12).

.. list-table::
   :header-rows: 1

   * - Base layout
     - Group
     - Global route (flow log)
     - Placement estimate
     - Flow extraction
     - Sign-off
   * - r08 (platform RC)
     - ``clk``
     - +0.399
     - +0.268
     - -0.136
     - -0.621
   * - r08
     - ``hclk``
     -
     - +8.773
     - +8.857
     - +8.804
   * - r08
     - crossings (``path delay``)
     -
     - +5.956
     - +6.393
     - +6.279
   * - r08
     - recovery (``asynchronous``)
     -
     - +2.958
     - +3.061
     - +2.883
   * - r09 (fitted RC)
     - ``clk``
     - +0.151
     - +0.139
     - +0.118
     - -0.007
   * - r09
     - ``hclk``
     -
     - +8.880
     - +9.010
     - +8.978
   * - r09
     - crossings (``path delay``)
     -
     - +5.818
     - +6.506
     - +6.405
   * - r09
     - recovery (``asynchronous``)
     -
     - +2.845
     - +3.220
     - +3.066

On r08's base the flow repaired against the platform's RC at one scale for
every corner. Sign-off's slow corner takes 1.12 times the extracted
capacitance, which alone moved the worst ``clk`` path from -0.136 to
-0.621 ns: it runs through weak gates into long nets (a ``buf_2`` on 236 fF
into ``u_processor.write_data[51]``). With the fitted RC scaled per corner,
the global route estimate came within 0.16 ns of sign-off, and the base
layout reached sign-off's extraction at -0.007 ns with 8 slew and 8
capacitance misses, against -0.621 ns, 10 and 22 on r08's base. The
``hclk``, crossing and recovery groups were never close to their limits.
The register file's commit flag, which missed by 0.039 ns in r08, is no longer
among the worst paths.

ECO
---

From ``build/eco/round*/eco_func.log`` and ``eco_shift.log``::

    round 1 func:  eco before: setup WNS (slow) -0.007 ns ... slew misses 8, capacitance misses 8
                   eco reloaded: setup WNS (slow) 0.085 ns ... hold WNS (fast) 0.039 ns
                   eco: 56 nets to route again
    round 1 shift: eco before: ... hold WNS (fast) -0.520 ns, TNS -819.386 ns / ... capacitance misses 1, fanout misses 8
    round 2 func:  eco: no miss in the func mode, layout written unchanged
    round 3:       eco: round 3 touched 0 nets

The shift mode's hold miss came from the tree's nets, which had no
extracted parasitics (below).

Sign-off
--------

The run was stopped after 17 minutes of sign-off, by a kill of another
``make signoff`` on the same machine that matched this one as well. DRC,
gate simulation, power, IR drop and the project's checks had not finished,
and no ``runs/signoff.csv`` was written. What had finished::

    ERROR rtl, structure, crossings, equiv, power, ir, gatesim:
      yosys exited with 1: final.v:268873: ERROR: Cannot add cell `\scan_en_tree_0_0' because a signal with
      the same name was already created
    FAIL  parasitics   1170 of 78342 loaded nets have no or partial parasitics: scan_en_tree_0_735, ...
    OPEN  electrical   capacitance/shift/slow_1p08V_125C: place21566/X 308.4 fF (at most 300)
    FAIL  slack        nothing fails under the pending row ...setup/func/slow_1p08V_125C: remove the row
    PASS  design, size, bench, placement, antenna, grid, corners, macros, coverage, constrained, clocks,
          exceptions, sdc, routing, mutants, lvs

Setup and hold were met in both modes at every corner (worst setup +0.100 ns
at slow in ``func``, ``u_reg_file.access_address[3]`` to
``u_reg_file.bus_read_data[10]``; hold +0.037 ns at fast in both modes).

Causes and fixes
----------------

* The test-enable tree named each buffer and its net alike
  (``scan_en_tree_0_0``). The netlist then declares a wire and a cell of one
  name, which Yosys refuses, and the 1,170 tree nets lost their parasitics.
  Fixed in ``f5879aa`` (nets named ``scan_en_tree_net_L_I``).
* ``place21566``, a ``buf_1`` on the ``scan_en`` tree, drives two buffers
  through 310 fF. ``scan_en`` is constant in ``func``, so only the shift
  mode judges that tree, and its ECO session repaired hold alone. Fixed in
  ``3ac2954`` (``repair_design`` in the shift session) and ``333ed59`` (the
  sizing pass too, since ``repair_design`` left it).
* OpenSTA counts antenna diodes into fanout and sign-off doesn't, so the ECO
  read eight fanout misses that sign-off does not see (``3ac2954``).
* The pending row for setup was removed (``9bf17f7``).

Placement onward was run again in the working checkout as r10.
