r31: make signoff with sign-off's status kept
=============================================

``make signoff CORES=8`` from an empty ``build/`` in a fresh clone at
``da6060d`` ran from 03:41 to 07:26 (3 h 44 min), beside r32 and a DRC run
with the density deck. It is the first whole run in which ``make signoff``
keeps sign-off's exit status. Its last lines::

    PASS  drc          3 of 3 items passed, 6023 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS redwing_nufft: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    ...
    CHECK PASS antenna_strict
    JUDGED sign-off exit 0, project checks exit 0
    MAKE EXIT 0

Every project check passed: floorplan, gated share, power ratio, clock tree,
TopMetal2 spacing, four-state reset, scan shift, ``antenna_strict``,
``fill_timing`` and ``density``. The lock reads N/A because the clone has no
locked copy beside it, as in r28.

The layout is r27's, bit for bit:

.. list-table::
   :header-rows: 1

   * - Database
     - r27 (``ff824a6``) and r28 (``f39ab8b``)
     - r31 (``da6060d``)
   * - Synthesized netlist, source attributes aside (SHA-256)
     - ``53b99a8b0a07``
     - ``53b99a8b0a07``
   * - Floorplan with the grid (``2_4_floorplan_pdn``, SHA-1)
     - ``ae81a12f791d``
     - ``ae81a12f791d``
   * - Placement, tree, routing (``3_5``, ``4_1``, ``5_2``, SHA-1)
     - ``a2bd529d``, ``c17f0f02``, ``3987066c``
     - the same
   * - Base final database (SHA-256)
     - ``46638cffc3de``
     - ``46638cffc3de``
   * - ECO final database (SHA-256)
     - ``43b58efd64a4``
     - ``43b58efd64a4``

Sign-off's figures are r27's: func setup +0.243 ns, hold +0.034 ns in both
modes, shift setup +10.252 ns, ``clk`` skew 0.550 ns by sign-off's count,
clock-pin slew 104.8 ps, IR drop 0.084%, power 48.42 mW, and
``runs/signoff.csv`` came out unchanged. With fill as ground: setup
+0.053 ns, hold +0.056 ns, ``clk`` insertion 2.690 ns and skew 0.574 ns. The
layout picture drawn from r31's ECO database is ``runs/r27_routed.png`` byte
for byte, so no new picture is committed.

make's status
-------------

Up to ``b79e966`` the sign-off line of ``make signoff`` carried make's
ignore-errors prefix. ``make signoff-judge-bad`` at that commit, with a
configuration copy whose design JSON names an absent clock port, read::

    SIGNOFF FAIL redwing_nufft_bad (not signed off): 0 passed; failed: design; ...
    make[1]: [Makefile:73: signoff-judge] Error 1 (ignored)
    CHECK PASS xprop_reset
    make: *** [Makefile:90: signoff-judge-bad] Error 1

so the judging step exited 0 on a failed sign-off. From ``da6060d`` the
same target passes, for both grades::

    JUDGED sign-off exit 0, project checks exit 0      (unchanged configuration)
    JUDGED sign-off exit 1, project checks exit 0      (the bad copy; make fails)
    JUDGED sign-off exit 0, project checks exit 2      (bin_valid's reset taken out; make fails)

Items with a ``tool:`` reason, tried again
------------------------------------------

Sign-off is still 1.6d.

* ``fill_timing``: ``runs/r24_fill_probe.sh`` gave its old figures again
  (4.6064 fF with and without fill, 6.4642 fF with the bars on ``VSS``, every
  SPEF equal to the one without fill).
* ``density``: a copy of the configuration with ``[decks] density = true``,
  ``--only drc`` on r31's GDS, ran 5,856 s and failed on TM2.c alone
  (global TopMetal2 density under 25%, the block having no TopMetal2).
* ``antenna_strict``: sign-off's antenna check passed (1 of 1), and the
  project's check found no gate over the kit's ratio. The row's reason, that
  sign-off can't see the gates that the check counts, is unchanged.

Not run on r31: the views and ``signoff run --release``, which r27 and r28
ran on the identical layout.
