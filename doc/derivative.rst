The 7.0 ns derivative
=====================

The derivative runs ``clk`` at 7.0 ns (142.9 MHz), so that a chip can take
the engine to a faster ADC and swept source with the same cycle budgets per
A-scan. It keeps the 8.0 ns block's function, ports, pins and outline, so its
abstract is a drop-in, and it differs in its memories and what follows from
them. The 8.0 ns block stays the default build.

.. list-table::
   :header-rows: 1

   * - Item
     - 8.0 ns block
     - 7.0 ns derivative
   * - Memories
     - 8 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 16 x ``RM_IHPSG13_2P_256x32_c2_bm_bist``, two for each bank
   * - ``clk`` period, setup uncertainty
     - 8.0 ns, 0.24 ns
     - 7.0 ns, 0.21 ns
   * - ``hclk``, ``shift``, hold uncertainty, port budgets in ns
     - 20 ns, 40 ns, 50 ps, Interface note
     - the same
   * - Crossings
     - bounded to 8.0 ns
     - bounded to 7.0 ns
   * - Outline, signal and supply pins
     - die 2,466.00 x 1,644.00 um
     - the same
   * - Sign-off configuration, design JSON
     - ``signoff/redwing_nufft.toml``, ``design.json``
     - ``signoff/redwing_nufft_7ns.toml``, ``design_7ns.json``
   * - Build
     - ``make signoff``, into ``build/``
     - ``make signoff GRADE=7ns``, into ``build/7ns/``

Why the memories change
-----------------------

The 512x32 macro's clock to output is 6.47 to 6.67 ns at the slow corner,
7.00 ns with the 5% late derate, so its read path misses 7.0 ns by 0.73 ns on
r27's layout (``runs/r27_at_7ns.rst``). An earlier SRAM clock that paid for
it would take ``clk`` skew past 0.6 ns, since the SRAM clock pins count in
the skew, and would take the same time from every SRAM input path. The
256x32 macro reads in 5.18 to 5.38 ns. On r27's clock, wire and capture
register, with the half-select multiplexer in the path, its read path keeps
+0.39 ns at 7.0 ns.

Banks of two halves
-------------------

``bank_sram`` builds the bank from two halves when ``REDWING_BANK_HALVES``
is defined, which the derivative's flow configuration and design JSON do.

* Address bit 8 picks the half. Only the half it picks is enabled, on the
  read port and on the write port.
* The read data is picked ahead of the capture register by ``read_upper``,
  address bit 8 registered with the read, so the capture register and its
  gate stay as in the block.
* The block's synthesized netlist is unchanged by the define: without it the
  netlist is r27's apart from source-line attributes, and the block's
  floorplan databases are bit for bit r27's (``f39ab8b``).

Floorplan
---------

The floorplan script finds the macros in the database and places them by
their name, size and count, for both builds. In each macro column a bank has
a band of its own, with the lower half above it facing down and the upper
half below it facing up, so that both halves' read data meet at the capture
register. The backs of neighbouring banks abut. The columns, the 100 um gap
and the 80 um channel stay as in the block, which leaves four bands of
104.8 um in each column.

The TopMetal1 straps are the block's supply pins and are placed from the
first floorplan's gap centre, so that they stay where release 1.4 has them.
The derivative's gap centre lies 4.86 um east of it.

Clock tree
----------

The tree's regions are the halves of each column, as in the block. A region
for each band had doubled the taps of every branch gate, and the east gate
then drove two drive buffers at 0.23 ns of slew, which put its latest sinks
0.18 ns after the block's at the tree stage. The balance step takes out a
delay cell again where its last pass left a sink after the latest sink it
started from.

Fill
----

The derivative keeps the metal fill 1.5 um away, on the wire's own layer,
and 0.5 um on the layers next to it, from every net of a ``func`` setup path
with less than 0.4 ns of slack before fill, as it does from clock wires.
The nets are found on sign-off's extraction of the routed layout before the
ECO fills it (``flow/fill_critical.tcl``). The block keeps r27's fill.

Status
------

The derivative is not signed off. Its design, bench and coverage pass at
7.0 ns (latency 7,764 cycles, processing 7,778 cycles), and three runs of
``make signoff GRADE=7ns`` stopped at global routing before sign-off
(``runs/r29_derivative_first.rst``, ``runs/r30_derivative_second.rst``,
``runs/r32_derivative_status.rst``). r32 repeated r30 figure for figure on
the same build, and make exited 2.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8.0 ns block (r28)
     - Derivative (r29, r30)
   * - Worst func setup at the tree stage, flow estimate
     - -0.200 ns at 8.0 ns (+0.243 ns at sign-off)
     - +0.04 ns at 7.0 ns
   * - Latest ``clk`` sink at the tree stage, estimate
     - 2.460 ns
     - 2.636 ns
   * - Standard-cell area at the tree stage
     - 1,138,609 um2
     - 1,157,527 um2
   * - Wire at global routing
     - 5.14 m
     - 6.77 m
   * - Global-route overflow
     - 0
     - 71 (r29), 0 with 0.3 of Metal3 kept back (r30)

Two things stand between the derivative and sign-off:

* Each macro column holds four bands, each between two macro rows, and
  Metal4 is blocked over the macros while Metal5 runs east to west. A net
  whose ends lie on both sides of a macro pair has to leave the column
  through its edge or the gap. In r30 this left clock nets of over 0.4 pF
  and hold misses down to -1.869 ns at the global route's repair.
* The tree's latest sink comes 0.17 to 0.31 ns after the block's in every
  tree tried on the derivative's placement, so its insertion delay would
  miss 2.7 ns at sign-off, where the block keeps 22 ps.
