r29: the derivative's first run, stopped at global routing
===========================================================

``make signoff GRADE=7ns CORES=8`` from an empty ``build/`` in a fresh clone
at ``f75b09d`` ran from 19:12 to 19:31 and stopped at global routing
(``GRT-0116``), so no layout reached the ECO or sign-off. Its floorplan,
placement and tree are the first of the derivative on the full flow.

Placement and tree
------------------

Timed at the tree stage with the flow's estimate and propagated clocks, the
func mode met 7.0 ns: the worst setup slack was +0.04 ns, on the bank write
crossbar from the multiplier pool's registers, and 74 endpoints had
less than 0.3 ns. The capture registers stood in their bands (y from 578 to
590 um for bank s0_b2, against 230 to 571 um before they were placed at the
pins), and the SRAM read paths were no longer among the worst.

The tree is where the derivative falls short. Its latest sink came at
2.636 ns at the tree stage's estimate, against 2.460 ns for the block (r27 and
r28), and sign-off has read 0.22 ns more than that estimate on the block. We
tried the tree on the derivative's placement before and in this run:

.. list-table:: Latest clk sink at the tree stage (estimate, slow corner)
   :header-rows: 1

   * - Tree
     - Before balance, ns
     - After balance, ns
     - Latest sink
   * - Block (r27, r28)
     - 2.501
     - 2.460
     - output stage
   * - A tap and leaf region for each band
     - 2.592
     - 2.632
     - output stage, behind the east gate's two drive buffers
   * - Tap and leaf regions of half a column
     - 2.782
     - 2.772
     - a capture gate legalized off its flops
   * - Tap regions of half a column, leaf regions for each band, registers at the pins
     - 2.739
     - 2.710
     - pool multipliers
   * - Both of half a column, registers at the pins (r29)
     - 2.662
     - 2.636
     - pool multipliers
   * - As r29, with the trunk on into the east column
     - 2.691
     - 2.660
     - not kept

On the latest sink, the derivative's path from the east gate's tap has one
buffer level more in the tap tree and one more under the leaf gate than the
block's path to the same register. In the derivative's first placement the
output stage's registers spread over 608 um of height (10 to 90%) against
515 um in the block: its east column holds the same logic beside 0.34 mm2
more macro area.

Global routing
--------------

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal3          469896        295720           62.93%             3 /  0 / 21
    Metal4          503874        148599           29.49%             1 /  1 /  4
    Metal5          634923        161025           25.36%             9 /  0 / 46
    Total          1815572        735699           40.52%            13 /  1 / 71

The overflow lies at the west edge of the west macro column (x from 300 to
450 um) beside the bands at y 550 to 650, 1,100 and 1,400 um, where the banks'
read data turns toward the gridder lanes in the west column. Bank read data
and lane nets make most of the congested edges. The routed wire is 7.08 m
against the block's 5.14 m. The placement before the capture registers were
put at the pins left 37 overflowing edges, and the first placement of all
161.

The next run, r30, keeps 0.3 of Metal3 back at global routing (0.4 here) and
goes on to detailed routing with what overflow remains. The tree is left as
r29 built it, and its insertion delay is expected to miss.

Not run: the ECO, the GDS, sign-off and the project's checks.

.. image:: r29_tree_stage.png
