r06: repair after the tree, with margins
========================================

r05 left 38 setup and 7 hold misses, and slew and capacitance misses, because
the flow repaired design rules only before the tree and aimed at zero slack.
This pass adds ``repair_design`` after the tree and repairs timing with a
setup margin of 0.2 ns and a hold margin of 0.1 ns, with the designed tree of
r05 and the same RTL. Its flow is the one committed in ``3d3a56f``.

From ``6_finish.rpt``::

    tns max -0.92
    wns max -0.22
    max slew violation count 11
    max cap violation count 12
    setup violation count 9
    hold violation count 0
    Design area 2385791 um^2 62% utilization.

Global routing had no overflow and detailed routing ended clean::

    Total          1949071        528317           27.11%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

The project's clock check, routed, with the flow's SPEF::

    FIGURE clock_insertion_max_ns_clk 2.484
    FIGURE clock_skew_ns_clk 0.552
    FIGURE clock_insertion_max_ns_hclk 0.833
    FIGURE clock_skew_ns_hclk 0.083
    CHECK PASS clock_tree

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - Setup WNS / TNS, slow
     - -0.64 / -8.55 ns
     - -0.22 / -0.92 ns
   * - Setup misses
     - 38
     - 9
   * - Hold misses
     - 7
     - 0
   * - Slew / capacitance misses
     - 15 / 8
     - 11 / 12
   * - ``clk`` insertion, skew
     - 2.45 / 0.53 ns
     - 2.48 / 0.55 ns
   * - Utilization
     - 61%
     - 62%

The worst setup paths left are ``scan_en`` into the test enables of leaf
clock gates, which the ``func`` mode of sign-off holds at 0, and the register
file's address decode into the enables of its staging clock gates (-0.22 ns).
The second is a real path and is the next RTL or placement fix. No whole
sign-off run has been made on this layout yet.

.. image:: r06_routed.png

The picture is made by ``make picture`` from ``6_final.odb``.
