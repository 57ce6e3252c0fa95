r11: one make signoff from a clean checkout
============================================

``make signoff CORES=13`` at ``bcb90d8`` in a fresh clone with an empty
``build/``: synthesis, scan, the trees, routing, the ECO stage, GDS,
``signoff run signoff/redwing_nufft.toml -j 13 --record`` in both modes at
three corners, and ``make -k checks``, as one command.

Changes since r10
-----------------

* ECO capacitance margin (``dc82e4f``). OpenSTA's capacitance violation count
  and its violator report leave out a pin that is over its limit by less than
  a rounding tolerance. On r10's layout with r10's sign-off SPEF the func
  session printed ``capacitance misses 0`` while
  ``report_check_types -max_capacitance -verbose`` on the net of
  ``_211521_/X`` read ``Slack -0.00 (VIOLATED)`` and
  ``sta::max_capacitance_check_slack`` returned -0.00085 pF: the 0.9 fF that
  sign-off failed. The ECO now reads the worst capacitance slack itself and
  mends the worst pin's driver until every pin has 9 fF of slack; its clean
  test uses the same margin. That layout was the bad input: the margin test
  found it, and one func session (``flow/eco.tcl`` on r10's routed database
  and SPEF) printed::

      eco: capacitance margin: 5 drivers mended, worst slack 0.0100 pF
      eco: 15 nets to route again

  A per-pin limit from ``set_max_capacitance`` on each output pin was tried
  first and had no effect in this OpenSTA: the report still showed the
  Liberty's 0.30 pF on that pin.

* Clock-tree balance (``bcb90d8``). r10's balance inserted delay cells on
  nominal steps of 0.65, 0.3 and 0.1 ns. In the flow's estimate of r10's tree
  the cells gave 0.586, 0.222 and 0.116 ns at the slow corner, so the roots
  that needed several cells stayed short: the estimate's spread was 0.604 ns
  against the 0.4 ns window, and sign-off read 0.763 ns. The balance now uses
  those measured steps, runs up to three passes on the arrivals that the pass
  before left, and aligns to a 0.3 ns window, since sign-off's extraction read
  r10's tree 0.16 ns wider than the estimate. On r10's placement (the tree
  stage alone) it placed 596 and then 9 cells, and the estimate's spread came
  to about 0.37 ns (arrivals 2.3 to 2.711 ns).

A first clean run at ``dc82e4f`` was stopped in detailed routing to take the
balance change; its tree stage had reproduced r10's exactly
(``tree balance: latest clk sink 2.670 ns, 458 delay cells``).

Clock insertion: three attempts on the tree
-------------------------------------------

r10's latest sink at sign-off (slow corner, sign-off's SPEF) was
``u_processor.u_pool.g_first[1].g_multiplier[2].upper[22]``; its clock path,
arrival at each stage input in ns:

.. list-table::
   :header-rows: 1

   * - Stage
     - Arrival
     - Stage delay
   * - trunk (three ``buf_16``) to the east branch gate
     - 0.544
     - 0.544
   * - east branch gate (``slgcp_1``), drive buffer, region 6 gate tap
     - 0.959
     - 0.415
   * - tap's 0.8 mm to the east column, through a repair buffer (``wire21687``)
     - 1.472
     - 0.513
   * - region tree, four ``buf_16`` levels of fanout 2 to 3, to the pool's gate
     - 2.009
     - 0.537
   * - pool gate (``slgcp_1``) and its leaf tree, four ``buf_16`` levels
     - 2.846
     - 0.837

423 sinks were over 2.7 ns, all below the east branch gate's taps. Each of
the following was built on r10's placement (the tree stage alone, same
inputs) and judged on the flow's estimate with the fitted wire RC, where r10's
tree read 2.711 ns:

1. Taps at their loads. A tap whose loads lie over 200 um from its driver
   stood at its loads, fed over the trunk's wide rule. Latest 2.948 ns: the
   trees below the taps were built as before (four levels), the long feed nets
   took a repair buffer of their own, and the trunk buffers, now driving the
   long branches of their own taps, slowed (0.242 ns for 0.191). Not adopted.
2. Gate taps of at most eight gates. Region trees below such a tap fell to two
   levels, but the east branch gate then drove ten loads (0.405 ns for 0.219)
   through drive buffers of four taps each (0.269 ns for 0.172). Latest
   2.865 ns. Not adopted.
3. The tree builder given the platform's Metal4 and Metal5 clock wire
   (0.658 ohm and 0.126 fF a micron, as r08's tree was built) in place of the
   fitted values. It built the same tree, buffer for buffer. Not adopted: the
   fitted RC is not why r10's tree is later than r08's.

The difference from r08 lies below the taps: r08's latest branch (tap of
region 7) drove the east column without a repair buffer and had three levels
in its region tree, and reached its pool gate at 1.613 ns in the flow's
extraction, against r10's 1.890 ns in the estimate. What remains is the tree
builder's depth: its trees branch by two or three at the upper levels, and
each ``buf_16`` level costs 0.12 to 0.16 ns at the slow corner. The latest
path holds eight such levels, two clock gates, a drive buffer and a tap. A
shallower tree needs a builder of wider fanout, which is not written.

A lead, tried after r11 was started and not in it: removing each tree-builder
buffer whose driver (another such buffer or a tap) can take its loads within
the fanout of 8 removed 712 buffers on r10's placement and brought the latest
sink of the estimate from 2.670 to 2.474 ns before balancing. The balance then
has no tap-tree buffer left to delay and put delay cells ahead of whole taps,
which made the latest sink 4.087 ns; a balance on subtrees (delay at the
highest cell whose sinks are all early) kept the latest at 2.541 ns but left a
spread of about 0.48 ns after repair, with 2,458 hold buffers. Neither is
ready; the collapse needs a balance that keeps the estimate's spread within
the window.

Results
-------

The flow ran from the empty ``build/`` to GDS in 63 minutes (detailed routing
35 minutes, 0 violations). The tree stage read::

    tree balance pass 1: latest clk sink 2.670 ns, 569 delay cells
    tree balance pass 2: latest clk sink 2.670 ns, 20 delay cells
    tree balance pass 3: latest clk sink 2.670 ns, 0 delay cells

The base layout reached sign-off's extraction (the ECO's first parasitics run)
at setup +0.098 ns, hold +0.051 ns, with 4 slew and 10 capacitance misses.
The project's clock-tree check on that layout and extraction::

    FIGURE clock_insertion_max_ns_clk 2.854
    FIGURE clock_skew_ns_clk 0.501
    MISS clk insertion delay 2.854 ns over 2.7 ns

so the balance brought the skew within 0.6 ns (r10: 0.763 ns), and the
insertion stays over, as the attempts above predicted.

ECO rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Before (sign-off's extraction of the round before)
     - Nets routed (func, shift)
   * - 1
     - setup +0.098 ns, hold +0.051 ns, 4 slew and 10 capacitance misses;
       10 drivers sized up, 2 more for the 9 fF margin
     - 56, 0
   * - 2
     - setup +0.089 ns, hold +0.052 ns, no miss; 1 driver for the margin
     - 6, 0
   * - 3
     - setup +0.074 ns, hold +0.052 ns, no miss
     - 0, 0

Sign-off (``-j 13``) then passed design, size, structure, bench, placement,
antenna, crossings (``rst_n`` static in ``shift``), coverage, grid, equiv,
slack (42 of 42), corners, macros, gatesim, clocks, constrained, sdc,
exceptions, power, mutants, IR drop and rtl, and failed four groups::

    FAIL  parasitics   0 of 3 items passed
            fail slow_1p08V_125C: 1 of 78806 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_221652
    FAIL  electrical   19 of 20 items passed
            fail pending/capacitance/*: nothing fails under the pending row redwing_nufft:electrical:capacitance/*: remove the row
    FAIL  routing      5 of 6 items passed
            fail opens: 1 of 78809 signal nets open: clock_trunk_221652 (u_band_gate.u_cell/CLK on Metal1 at 1159.178 822.260 um does not reach clock_2_tap_3_gate21654/A)
    FAIL  lvs          9 of 10 items passed
            fail opens: 1 opens: clock_trunk_221652 is in 2 pieces, the smallest with u_band_gate.u_cell/CLK (1157.52, 822.15)

The run was stopped in DRC, since its layout had to change.

* The open. ``clock_trunk_221652`` (the trunk net at the gap, with the wide
  rule) was whole in the base layout: the first round's parasitics run found
  no partly routed net. After round 1 its wire had 129 route elements and 55
  vias against 132 and 59, and the band gate's clock pin no longer reached
  it. Round 1 had not touched the net (same pins, same places); its detailed
  routing of 56 nets started from 436 violations around the new and resized
  cells, and its repair changed the trunk's wire. The parasitics runs of
  rounds 2 and 3 named the net, but the ECO's tests are on timing and
  electrical figures, so it read both rounds as clean. ``e43c315`` makes each
  round read the nets that its parasitics run names and route them again
  from scratch in the func session; a round with such a net is not clean.
* Electrical: the pin of r10 and every other pin met its limit; only the
  pending row for the r10 miss was left, and ``8f6f581`` removes it.

``make signoff`` then ran again in the same checkout at ``e43c315``: see r12.
