r05: designed clock tree
========================

r04 showed that the stock tree balances the gated branches against the free
ones with a chain of 13 ``sg13g2_buf_16`` at the root, which puts 4.45 ns of
insertion on ``clk`` against the limit of 2.7 ns. ``flow/clock_tree.tcl`` now
builds the plan's structure before the tree builder runs: a trunk from the
southwest pin and one tap for each region of the floorplan (the halves of the
west column, of each macro column's bands and of the east column), with the
tree builder spanning only the tap and gate nets. ``post_cts.tcl`` then
balances the early sinks before the SDC is read again and timing is repaired.
The run used the soft blockages of r04 and the same RTL (``LANES`` = 1).
Its flow was committed in ``3d3a56f`` from the working copy in which the run
was made, so edits made there afterwards for a further pass may be in that
commit as well.

The project's clock check on the routed database with its SPEF::

    FIGURE clock_insertion_max_ns_hclk 0.838
    FIGURE clock_skew_ns_hclk 0.088
    FIGURE clock_insertion_max_ns_clk 2.452
    FIGURE clock_skew_ns_clk 0.529
    CHECK PASS clock_tree

Global routing had no overflow, and detailed routing ended clean::

    Total          1949071        524951           26.93%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.

From ``6_finish.rpt`` (the flow's SDC, with ``scan_en`` free)::

    tns max -8.55
    wns max -0.64
    max slew violation count 15
    max cap violation count 8
    setup violation count 38
    hold violation count 7
    Design area 2372838 um^2 61% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04, stock tree
     - r05, designed tree
   * - ``clk`` insertion, slow
     - 4.45 ns
     - 2.45 ns (limit 2.7)
   * - ``clk`` skew
     - 1.27 ns
     - 0.53 ns (limit 0.6)
   * - Setup WNS / TNS, slow
     - -1.34 / -28.19 ns
     - -0.64 / -8.55 ns
   * - Hold misses
     - 326
     - 7
   * - Router violations
     - 0
     - 0

The worst setup path left is ``scan_en`` into the test enable of the
register file's clock gates (-0.64 ns). It is held at 0 in the ``func``
mode of sign-off, and it is bounded to one core period only to keep the
enable settled after a shift, so it is the flow's view and not a sign-off
miss. The next is the register file's address decode into the enables of
the staging clock gates (-0.23 ns), and then an SRAM ``B_DIN`` setup
(-0.04 ns). A whole sign-off run on this database has not been made yet, and
nor has the repair of the remaining slew and capacitance misses.

.. image:: r05_routed.png

The picture is made by ``make picture`` from ``6_final.odb``.
