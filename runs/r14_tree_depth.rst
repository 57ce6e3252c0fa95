r14: a shallower clk tree
=========================

The tree stage alone, run again on the placed database that r10, r11 and r13
share (``3_place.odb``, the same checksum in all three), with changes to
``flow/post_cts.tcl``. Each variant ran ``do-4_1_cts`` at four threads in a
work folder of its own. Three of them were then routed to ``6_final.odb``,
extracted by sign-off (``signoff run signoff/redwing_nufft.toml --only
parasitics``), and measured by the project's clock-tree check with the
``func`` and ``shift`` SDC files. None went through the ECO or a whole
sign-off run.

Cause
-----

The tree builder halves the sink region at every level until a region holds
at most eight sinks. For the flops of one pool gate its log reads::

    [INFO CTS-0027] Generating H-Tree topology for net u_processor.u_pool.g_first\[1\].clk_first.
    [INFO CTS-0028]  Total number of sinks: 137.
     Level 1 ... Sinks per sub-region: 69
     ...
     Level 5 ... Sinks per sub-region: 5
    [INFO CTS-0032]  Stop criterion found. Max number of sinks is 8.

The latest sink of r12 sat below two such trees, one below the east gate's
tap for the pool gates (29 sinks, three levels and a wire repeater) and one
below the pool gate (137 flops, five levels). Most of those buffers drive one
to three loads. A larger cluster diameter
(``-sink_clustering_max_diameter 150``) left the tree as it was, latest sink
2.670 ns, because the depth comes from the halving and not from the clusters.

Fix
---

* After the tree builder, a tree buffer is removed when its driver (another
  tree buffer, a wire repeater or a tap) can take its loads within the fanout
  limit of 8. Four passes removed 713 buffers and brought the estimate's
  latest sink from 2.670 to 2.397 ns before any balancing.
* The balance of ``bcb90d8`` put delay at the lowest tap or gate above each
  sink. Once levels are gone, such a root holds early and late sinks together,
  and delaying it moved the latest sink (4.087 ns in r11's attempt). The
  balance now takes the latest sink once, before any delay goes in, and works
  from the top of the tree down. A node gets delay cells when all its sinks can
  take them and stay 60 ps short of that latest sink, and otherwise its
  children are balanced one by one, down to single flops. The first two of
  four passes stop 120 and 50 ps short, since a sink that ends up late cannot
  be made earlier again.
* Buffers in front of SRAM clock pins stay (added after r15, see below).
* The window is 0.25 ns. At 0.3 ns, sign-off's extraction of the routed tree
  read the spread 0.23 ns wider than the estimate (0.569 against 0.339 ns),
  which left 31 ps to the 0.6 ns skew target.

Results
-------

Estimates are the flow's, at the slow corner, after the last balance pass. Sign-off
figures are the project's clock-tree check on the routed layout with
sign-off's SPEF files.

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Estimate, ``clk`` sinks
     - Delay cells
     - Hold buffers
     - Routed, flow's final worst setup slack
     - ``clk`` insertion, sign-off SPEF
     - ``clk`` skew, sign-off SPEF
     - ``hclk`` insertion and skew
   * - As in r12 (``0b4ea28``)
     - 2.315 to 2.670 ns
     - 589
     - 1,631
     - +0.10 ns
     - 2.852 ns (r12)
     - 0.501 ns (r12)
     - 0.855 and 0.103 ns (r12)
   * - Levels removed, window 0.3 ns
     - 2.044 to 2.371 ns
     - 618
     - 2,152
     - +0.38 ns
     - 2.564 ns
     - 0.569 ns
     - 0.737 and 0.193 ns
   * - Levels removed, window 0.25 ns
     - 2.092 to 2.381 ns
     - 824
     - 2,111
     - +0.38 ns
     - 2.577 ns
     - 0.518 ns
     - 0.738 and 0.190 ns
   * - As above, SRAM buffers kept (adopted, after r15)
     - 2.092 to 2.381 ns
     - 824
     - 1,585
     - +0.20 ns
     - 2.579 ns
     - 0.523 ns
     - 0.739 and 0.190 ns

The three routed layouts had no detailed-routing violation. With the adopted
tree the check printed::

    FIGURE clock_insertion_max_ns_clk 2.579
    FIGURE clock_skew_ns_clk 0.523
    CHECK PASS clock_tree

The latest ``clk`` sink is now ``u_processor.u_output.x_part[21]`` and the
earliest ``u_bank_s0_b0.read_pending`` (2.056 ns).

SRAM clock pins
---------------

The second variant also removed the tree buffers in front of the SRAM clock
pins, so one buffer drove several SRAMs. Sign-off's clocks check counts only
the register clock pins, and the ECO's clock-pin check found the SRAM pins
slow, which stopped r15 (``r15_tree_depth_run.rst``). The tree-depth step now
keeps a buffer whose own net or whose driver's net reaches an SRAM clock pin
(705 buffers removed instead of 713). With sign-off's typical SPEF of each
routed layout, the clock-pin slews at typical over the ECO's 130 ps trigger
were:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Pins over 130 ps
     - Worst
   * - Levels removed, window 0.25 ns
     - 18, the 16 SRAM clock pins and two flops beside them
     - 0.272 ns (``u_bank_s1_b3.u_macro/B_CLK``)
   * - SRAM buffers kept
     - 1
     - 0.1304 ns (``u_bank_s1_b0.read_pending``)

The one flop over 130 ps is within the 150 ps limit, and the ECO will buffer
it.

.. image:: r14_routed.png

Not run
-------

The ECO rounds, GDS, and every other sign-off check on these layouts. r15
ran the whole ``make signoff`` with the second variant and was stopped in the
ECO. The adopted tree has had no whole run yet.
