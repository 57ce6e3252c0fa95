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

Whole sign-off run
------------------

``signoff run signoff/redwing_nufft.toml -j 6 -D results=...`` on this layout
(commit ``c780c2a`` of the project, 81 minutes)::

    SIGNOFF FAIL redwing_nufft (not signed off): 20 passed; failed: rtl, structure, crossings,
      power, ir, parasitics, slack, clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
    PASS  gatesim      20 of 20 items passed, 710 s
    PASS  lvs          10 of 10 items passed, 725 s
    PASS  drc          3 of 3 items passed, 4872 s
    FAIL  slack        34 of 42 items passed, 257 s
      fail setup/func/slow_1p08V_125C: -2.0319 ns (at least 0), u_sequencer.g_set[0].state[1]$_DFF_PN0_/Q
        to u_bank_s0_b0.read_pending$_DFF_PN0_/D; 250 of 21080 endpoints miss, by 102.3 ns in all
      fail hold/func/fast_1p32V_m40C: -0.28588 ns (at least 0), u_gridder.g_lane[0].u_lane.write_data[31]$_DFF_P_/Q
        to u_bank_s0_b0.u_macro/B_DIN[31]; 321 of 14010 endpoints miss, by 28.65 ns in all
    FAIL  clocks       14 of 16 items passed, 329 s
      fail slew/func/typ_1p20V_25C: 243.62 ps (at most 150), u_processor.u_dispersion.running$_DFFE_PN0P_/CLK
    FAIL  parasitics   0 of 3 items passed, 251 s
      fail slow_1p08V_125C: 32 of 77640 loaded nets have no or partial parasitics (unrouted or open?):
        scan_chain_in[0], scan_chain_in[4], scan_chain_in[2], scan_chain_in[1], scan_chain_in[3] and 27 more
    ERROR power        0 of 1 items passed, 587 s
      error run: the parasitics do not fit the layout (net scan_in_buffer\[2\] not found)

Every check of function, equivalence, routing, antennas, DRC (main and extra
rules), LVS, the grid and the macros passed. Of the misses:

* setup, hold, clock-pin slew and electrical follow from the stock tree and
  from the missing repair after routing, and stand in ``signoff/pending``;
* parasitics, power and IR fail on the scan chain's own nets, which the
  stitching script named with brackets (``scan_chain_in[2]``,
  ``scan_in_buffer[2]``), so that readers of the parasitics take them for bus
  bits that don't exist. The script now names them without brackets;
* structure (``haddr[1:0]`` and ``htrans[0]`` unread), crossings
  (``scan_out[7]`` timed on ``clk``) and rtl (``hresetn`` called synchronous in
  ``design.json``) were mended in the configuration and the constraints after
  the run, and have not been run again;
* record fails because this run was not made with ``--record``, so
  ``runs/signoff.csv`` does not exist yet.

.. image:: r04_routed.png

The picture is made by ``make picture`` from ``6_final.odb``.
