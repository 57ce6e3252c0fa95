Runs
====

One row for each run that decided something. Slack is in ns, setup at the
slow corner and hold at the fast corner, with 5% derates and the
specification's uncertainty. Clocks are ideal before the clock tree.
Overflow is from global routing, and area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - r01, first placement, 40 um gaps
     - before ``fe94236`` (LANES 2)
     - global route
     - not read
     - not read
     - not read
     - 2,477
     - not run
     - not read
   * - r01, gaps widened to 100 and 80 um
     - before ``fe94236`` (LANES 2)
     - global route
     - +0.094
     - 0
     - -0.16 (SRAM ``B_DIN``)
     - 0
     - not run
     - 898,464 after synthesis
   * - r02, LANES 1
     - ``fe94236``
     - detailed placement, early sign-off
     - -0.23
     - -0.60
     - -0.43 (SRAM ``B_DIN``)
     - not run
     - not run
     - 2,251,484 with macros, 58.2% of the core
   * - r03, placed power estimate
     - ``fe94236``
     - detailed placement
     - -0.23
     - -0.60
     - -0.43
     - not run
     - not run
     - as r02
   * - r04, soft blockages, stock tree
     - ``fe94236`` RTL, flow not yet committed
     - GDS
     - -1.34
     - -28.19
     - 326 hold misses
     - 0
     - 0 router violations
     - 58% of the core after placement
   * - r05, designed clock tree
     - ``fe94236`` RTL, flow as committed in ``3d3a56f`` (see the record)
     - GDS
     - -0.64
     - -8.55
     - 7 hold misses
     - 0
     - 0 router violations
     - 61% of the core
   * - r06, repair after the tree, margins
     - ``fe94236`` RTL, flow of ``3d3a56f``
     - GDS
     - -0.22
     - -0.92
     - 0 hold misses
     - 0
     - 0 router violations
     - 62% of the core
   * - r07, rebuild from the checkout, one ECO round, whole sign-off
     - ``fe94236`` RTL, flow of ``339be6e`` (first round only)
     - GDS, whole sign-off run
     - -1.541 (sign-off)
     - -35.33
     - +0.030 (sign-off)
     - 0
     - pass (sign-off, with the extra rules)
     - 62% of the core
   * - r08, second ECO round, whole sign-off
     - ``fe94236`` RTL, flow of ``339be6e``
     - GDS, whole sign-off run
     - -1.463 (sign-off)
     - -21.83
     - +0.034 (sign-off)
     - 0
     - pass (sign-off, with the extra rules)
     - 62% of the core
   * - r09, clean ``make signoff``, fitted RC, ``scan_en`` held in ``func``
     - ``6a62e1c``
     - GDS after three ECO rounds; sign-off stopped after LVS (see the record)
     - +0.100 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - not finished
     - 62% of the core
   * - r10, placement onward again, ECO to a clean round, whole sign-off
     - ``f5879aa`` flow, ECO rounds 2 and 3 of ``5855510`` (see the record)
     - GDS, whole sign-off run
     - +0.109 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - pass (sign-off, with the extra rules)
     - 62% of the core
   * - r10 views, hand-off views of r10's layout and their read-back
     - ``bcb90d8`` (``flow/views.mk``)
     - views written and read back; bad-input target failed as it should
     - as r10
     - as r10
     - as r10
     - as r10
     - as r10
     - as r10
   * - r11, ``make signoff`` from a clean checkout, measured tree balance, ECO capacitance margin
     - ``bcb90d8``
     - GDS after three ECO rounds; sign-off stopped in DRC on an open clock trunk net (see the record)
     - +0.074 (ECO's last round, sign-off's extraction)
     - 0
     - +0.052 (same)
     - 0
     - not finished
     - 62% of the core
   * - r12, ``make signoff`` in r11's checkout at ``e43c315``, open nets routed again by the ECO
     - ``e43c315`` (pending list of ``8f6f581``)
     - GDS after three ECO rounds, whole sign-off run
     - +0.081 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - pass (sign-off, with the extra rules); SIGNOFF PASS
     - 62% of the core
   * - r13, ``make signoff`` from an empty ``build/``, flow of r12
     - ``0b4ea28``
     - GDS after three ECO rounds, whole sign-off run; clock-tree check missed (2.852 ns)
     - +0.081 (sign-off)
     - 0
     - +0.052 (sign-off)
     - 0
     - pass (sign-off, with the extra rules); SIGNOFF PASS
     - 62% of the core
   * - r14, tree levels removed, top-down balance (tree stage on r13's placement, two variants routed)
     - ``flow/post_cts.tcl`` as committed with its record
     - routed, sign-off's parasitics only; clock-tree check passed (2.579 ns, 0.523 ns with the SRAM buffers kept)
     - +0.20 (flow's final report, SRAM buffers kept)
     - 0
     - not read
     - 0
     - 0 router violations
     - not read
   * - r15, ``make signoff`` from an empty ``build/`` with the shallower tree
     - ``8416c9b``
     - stopped in ECO round 2 (SRAM clock-pin slew buffers made the SRAM clocks later each round)
     - -0.205 (ECO round 2 after repair, wire load on new nets); +0.231 on the routed base layout (sign-off's extraction)
     - -8.40 (same)
     - +0.031 (same)
     - 0
     - not run
     - not read
   * - r16, ``make signoff`` from an empty ``build/`` with the shallower tree and the SRAM clock buffers kept
     - ``12aa917``
     - GDS after three ECO rounds, whole sign-off run; every project check passed (clk 2.585 ns, skew 0.489 ns)
     - +0.218 (sign-off)
     - 0
     - +0.048 (sign-off)
     - 0
     - pass (sign-off, with the extra rules); SIGNOFF PASS
     - 61.5% of the core
   * - r17, diodes beside the SRAM inputs (r16's tree stage, routed, with the antenna_strict check)
     - ``0383420`` (``flow/global_route.tcl``)
     - GDS and sign-off's parasitics only, no ECO; antenna_strict passed (r13's GDS: 5 gates, worst ratio 250.2)
     - +0.15 (flow's final report)
     - 0
     - +0.05 (flow's final report)
     - 0
     - 0 router violations
     - 62% of the core
   * - r18, ``make signoff`` from an empty ``build/`` with the SRAM input diodes
     - ``0383420``
     - GDS after three ECO rounds; sign-off's DRC still running at the landing, every other group passed; project checks passed beside it, antenna_strict too
     - +0.157 (ECO's last round, sign-off's extraction)
     - 0
     - +0.041 (same)
     - 0
     - not finished
     - 62% of the core
   * - r19, ``make signoff`` from an empty ``build/``, r18's inputs run to the end
     - ``1cc2e22`` (layout inputs of ``0383420``)
     - GDS after three ECO rounds, whole sign-off run; every project check passed, antenna_strict too (clk 2.572 ns, skew 0.468 ns)
     - +0.152 (sign-off)
     - 0
     - +0.029 (sign-off)
     - 0
     - pass (sign-off, with the extra rules); SIGNOFF PASS
     - 61.6% of the core
   * - r20, pins one track inside the outline
     - ``e567448`` (branch ``pins-inside``)
     - GDS after four ECO rounds, stopped by the round limit; sign-off's timing group only
     - +0.035 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 0
     - not run; electrical failed (10 slew, 1 capacitance pin on the ``scan_en`` tree)
     - not read
   * - r21, tree stage in a fixed order, twice on r19's placement
     - ``021ba0f`` (branch ``tree-order``)
     - tree stage only; both databases byte for byte the same, r19's cells at r19's places
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - r22, ``make signoff`` from an empty ``build/`` with pins inside, the tree order, seven-load ``scan_en`` nets and 25% repair margin
     - ``f535117`` (branch ``r22``)
     - GDS after two ECO rounds (30 and 0 nets), whole sign-off run; every project check passed but antenna_strict (4 gate polygons, worst ratio 200.7); clk 2.626 ns, skew 0.527 ns
     - +0.082 (sign-off)
     - 0
     - +0.028 (sign-off)
     - 0
     - pass (sign-off, with the extra rules); SIGNOFF PASS
     - 61.8% of the core
   * - r23, ``make signoff`` from an empty ``build/``: r22's flow with antenna repair to 95% of the kit's ratios
     - ``ca2ff85`` (branch ``r22``, merged as ``c610d07``)
     - GDS after two ECO rounds (40 and 0 nets), whole sign-off run; every project check passed, antenna_strict among them; clk 2.627 ns, skew 0.541 ns
     - +0.131 (sign-off)
     - 0
     - +0.034 (sign-off)
     - 0
     - pass (sign-off, with the extra rules); SIGNOFF PASS
     - 61.8% of the core
   * - r24, r23's base layout through the new metal fill, the filled ECO, GDS with front-end fill, ``signoff`` and two checks, in stages
     - ``30a17ce`` flow (ECO at ``d0aa19c``, sign-off at ``fbc19cf``)
     - GDS after two ECO rounds (8 and 0 nets in ``func``); fill_timing and density passed; with fill as ground setup +0.031 ns, clk 2.638 ns
     - +0.140 (sign-off)
     - 0
     - +0.016 (sign-off, ``shift``)
     - 0
     - fail (sign-off, extra rules): 223,249 fill squares under 1.0 um (M1Fil.a1 to M3Fil.a1); SIGNOFF FAIL
     - 61.8% of the core
   * - r25, ``make signoff`` from an empty ``build/``: the filled flow, fill squares of 1.0 um and more
     - ``51131b4`` (branch ``r24``, merged as ``607c167``)
     - GDS after two ECO rounds, whole sign-off run; every project check passed, fill_timing and density among them; clk 2.627 ns (2.638 ns with fill), skew 0.541 ns
     - +0.140 (sign-off), +0.034 with fill as ground
     - 0
     - +0.016 (sign-off, ``shift``), +0.052 with fill
     - 0
     - pass (sign-off, with the extra rules); SIGNOFF PASS
     - 61.8% of the core
   * - r26, ``make signoff`` from an empty ``build/``: shared ties, weak drive on early tree branches, power recovery, chains ordered along the tree, decaps kept, spare cells
     - ``1a68252`` (branch ``r26``)
     - GDS after two ECO rounds, whole sign-off run; every project check passed; clk 2.678 ns (2.690 ns with fill), skew 0.584 ns; recovered cell area -6.5%, sustained cell power -6.2% against r25
     - +0.243 (sign-off), +0.053 with fill as ground
     - 0
     - -0.017 (sign-off, ``shift``, one ``scan_in`` path), +0.022 with fill
     - 0
     - pass (sign-off, with the extra rules); SIGNOFF FAIL on that hold path
     - 1,109,907 recovered (60.0% of the core with spares)
   * - r27, ``make signoff`` from an empty ``build/``: r26's flow with the ECO's SPEF read before its SDC
     - ``ff824a6`` (branch ``r26``, merged as ``438dded``)
     - GDS after two ECO rounds (one hold cell on ``scan_in[2]``'s path), whole sign-off run; every project check passed; views passed their read-back; clk 2.678 ns (2.690 ns with fill), skew 0.584 ns
     - +0.243 (sign-off), +0.053 with fill as ground
     - 0
     - +0.034 (sign-off), +0.056 with fill
     - 0
     - pass (sign-off, with the extra rules); SIGNOFF PASS
     - 1,109,928 recovered (60.0% of the core with spares)
   * - r28, ``make signoff`` from an empty ``build/``: the block rebuilt beside the derivative's build
     - ``f39ab8b``
     - GDS after two ECO rounds, whole sign-off run, every database r27's bit for bit; every project check passed
     - +0.243 (sign-off), +0.053 with fill as ground
     - 0
     - +0.034 (sign-off), +0.056 with fill
     - 0
     - pass (sign-off, with the extra rules); SIGNOFF PASS
     - 1,109,928 recovered (60.0% of the core with spares)
   * - r29, ``make signoff GRADE=7ns`` from an empty ``build/``: the derivative's first run
     - ``f75b09d``
     - global route, stopped on overflow at the west macro column's edge; tree stage's estimate +0.04 ns at 7.0 ns, latest clk sink 2.636 ns
     - +0.04 (tree stage, estimate)
     - 0 (tree stage)
     - not read
     - 71
     - not run
     - 1,157,527 at the tree stage
   * - r30, ``make signoff GRADE=7ns`` from an empty ``build/``: Metal3 kept back 0.3, routing allowed to go on with overflow
     - ``739f23d``
     - global route without overflow (6.77 m); its repair met setup at -2.049 ns and hold at -1.869 ns, and OpenROAD stopped in its incremental routing (DRT-9419)
     - -2.049 (global route, before repair)
     - not read
     - -1.869 (global route), -1.224 when it stopped
     - 0
     - not run
     - not read
   * - r31, ``make signoff`` from an empty ``build/``: the block with make's status kept
     - ``da6060d``
     - GDS after two ECO rounds, whole sign-off run, every database r27's bit for bit; every project check passed; make exited 0 ("JUDGED sign-off exit 0, project checks exit 0")
     - +0.243 (sign-off), +0.053 with fill as ground
     - 0
     - +0.034 (sign-off), +0.056 with fill
     - 0
     - pass (sign-off, with the extra rules); SIGNOFF PASS
     - 1,109,928 recovered (60.0% of the core with spares)
   * - r32, ``make signoff GRADE=7ns`` from an empty ``build/``: the derivative's build unchanged since r30, with make's status now kept
     - ``da6060d``
     - as r30, figure for figure: 6,772,759 um of global route without overflow, the same repair and the same DRT-9419 stop; make exited 2 and sign-off did not run
     - -2.049 (global route, before repair), -0.639 after it
     - -88.0 before repair, -31.3 after
     - -1.869 (global route), -1.224 when it stopped
     - 0
     - not run
     - not read
