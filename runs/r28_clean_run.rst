r28: the 8.0 ns block rebuilt beside the derivative
===================================================

``make signoff CORES=8`` from an empty ``build/`` in a fresh clone at
``f39ab8b`` ran from 17:43 to 20:10. Sign-off's verdict line, below, was
SIGNOFF PASS, and every project check passed. make exited 0, a status that
at this commit came from the project checks alone, because the sign-off line
ignored its own. That commit adds the
derivative's build (``GRADE=7ns``), the bank halves behind
``REDWING_BANK_HALVES``, the query-based floorplan and the func SDC's period
from the environment, each written so that the block's build is unchanged.

::

    PASS  drc          3 of 3 items passed, 3805 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS redwing_nufft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The block's layout is r27's, bit for bit:

.. list-table::
   :header-rows: 1

   * - Database
     - r27 (``ff824a6``)
     - r28 (``f39ab8b``)
   * - Synthesized netlist, source attributes aside (SHA-256)
     - ``53b99a8b0a07``
     - ``53b99a8b0a07``
   * - Floorplan with the grid (``2_4_floorplan_pdn``, the flow's SHA-1)
     - ``ae81a12f791d``
     - ``ae81a12f791d``
   * - Placement, tree, routing (``3_5``, ``4_1``, ``5_2``)
     - ``a2bd529d``, ``c17f0f02``, ``3987066c``
     - the same
   * - Base final database (SHA-256)
     - ``46638cffc3de``
     - ``46638cffc3de``
   * - ECO final database (SHA-256)
     - ``43b58efd64a4``
     - ``43b58efd64a4``

Only the netlist's ``src`` attributes differ, since ``bank_sram.sv`` grew
the derivative's halves ahead of the block's macro. Sign-off's figures are
r27's: func setup +0.243 ns, hold +0.034 ns in both modes, shift setup
+10.252 ns, ``clk`` skew 0.550 ns by sign-off's own count (0.584 ns by the
project's clock-tree check), clock-pin slew 104.8 ps, IR drop 0.084%, power
48.42 mW, and ``runs/signoff.csv`` came out unchanged.

Every project check passed, those of ``f39ab8b`` in the run and again those
of ``364ced3`` on the same layout after it: ``fill_timing`` now judges
capacitance and slew in ``shift`` as well, and the floorplan, gated-share
and scan-chain checks tell spare flops by their structure (36, as by name).
Their bad inputs fail as they should on r28's layout::

    MISS capacitance slack shift -0.0562 pF with fill
    FAIL every scan flop is in a chain (6761 of 6762, 35 spare flops aside)

With fill as ground, ``shift`` keeps 9.1 fF of capacitance slack and
0.086 ns of slew slack, as ``func`` keeps 12.3 fF and 0.086 ns.

``signoff run --release`` on r28's layout, with the checks of ``364ced3``
and ``runs/signoff.csv`` as it stands, passed as well::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS redwing_nufft: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Not run on r28: the views, which r27 wrote from the identical layout.
