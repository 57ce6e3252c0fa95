r04: first routed layout, stock clock tree
==========================================

The placement of r02 did not route once the clock tree was in. Global routing
ended at 1,400 to 6,300 overflows, depending on the layer adjustments, nearly
all over the two middle macro rows, where the SRAM obstructions close Metal2 to
Metal4. The placer had put 3,260 cells in the channel and 4,207 in the column
gap, and about a thousand nets had to leave the channel across the macros. We
added soft placement blockages over the channel and over the gap beside the
middle rows. The new placement kept 64 cells in the channel, utilization stayed
at 58%, and global routing gave no overflow with adjustments of 0.65, 0.5 and
0.15 (Metal2, Metal3, above)::

    Metal2          232548        109659           47.16%             0 /  0 /  0
    Metal3          440905        200459           45.47%             0 /  0 /  0
    Metal4          568182        109434           19.26%             0 /  0 /  0
    Metal5          707436        127343           18.00%             0 /  0 /  0
    Total          1949071        546895           28.06%             0 /  0 /  0

The stock clock tree was kept for this pass, so that a whole sign-off run could
start on a routed GDS. Detailed routing converged in five iterations::

    [INFO DRT-0199]   Number of violations = 5191.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

From ``6_finish.rpt``::

    tns max -28.19
    wns max -1.34
    setup violation count 129
    hold violation count 326

The worst path ends at a bank's ``read_pending`` flop, and its launch clock
passes 13 ``sg13g2_buf_16`` delay buffers at the root (``delaybuf_291_clk`` to
``delaybuf_303_clk``) before the first branch. The tree builder inserts them
to balance the gated branches against the free ones. The project's clock check
on the routed database with its SPEF::

    FIGURE clock_insertion_max_ns_clk 4.450
    FIGURE clock_skew_ns_clk 1.272
    FIGURE clock_insertion_max_ns_hclk 0.820
    FIGURE clock_skew_ns_hclk 0.075
    CHECK FAIL clock_tree: 2 targets missed

The other project checks on this layout::

    FIGURE tm2_spacing_edge_pairs 0
    CHECK PASS tm2_spacing
    FIGURE gated_flop_pct 99.38
    CHECK PASS gated_share

.. list-table::
   :header-rows: 1

   * - Figure
     - r02 (placed)
     - r04 (routed)
   * - Setup WNS, slow
     - -0.23 ns, ideal clocks
     - -1.34 ns
   * - Setup TNS, slow
     - -0.60 ns
     - -28.19 ns
   * - Global-route overflow
     - not run
     - 0
   * - Router violations
     - not run
     - 0
   * - ``clk`` insertion, skew
     - none yet
     - 4.45 ns, 1.27 ns

The fix is the designed tree of the plan: a trunk from the corner pin along
the channel with the branch gates at the branch points, leaf gates beside
their flops and the SRAM clocks tapped early, so that no delay chain is needed
at the root. This run was made from the flow with the soft blockages and the
stock tree, before those changes were committed.

.. image:: r04_routed.png

The picture is made by ``make picture`` from ``6_final.odb``.
