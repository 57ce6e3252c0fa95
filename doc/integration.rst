Integration notes
=================

Redwing-NUFFT is delivered as one hard macro, ``redwing_nufft``, for IHP
SG13G2. The chip places eight of them, each with its sample pins facing the ADC
capture logic and its bin pins routed across the die to the frame writer. Ports,
registers and ordering rules are in the Interface note, and the derivations
behind the budgets are in the specification.

Measured figures below come from the runs that each table's title names: r08
(after two ECO rounds), r12 (after three ECO rounds), r19, r23, r25 and r27. r12's and
r19's layouts have the same outline, pins and supply pin shapes as r08's. r23's
has the same outline, supply pin shapes and pin positions along each edge, but
its signal pins lie inside the outline. Release 1.0 is r13's layout, which a
``make signoff`` from an empty ``build/`` rebuilt identical to r12's database,
so the r12 figures are release 1.0's. r19 is the layout of release 1.1, and r23
that of release 1.2. r25, the layout of release 1.3, is r23's routed layout
with its fill and the ECO's few cells, and its outline, pins, supplies, clock
tree, IR drop and scan chains read as r23's, so the r23 tables stand for it.
r27, the layout of release 1.4, has r23's outline, pins and supply pin
shapes, and a new clock tree, scan order, decap cells and spare cells.
Each topic has one table, so that a later run replaces a table as a whole.

Outline and abstract
--------------------

.. list-table:: Outline and abstract, r23
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2,466.00 x 1,644.00 um (4.05 mm2), origin at the lower-left corner
   * - Class
     - ``BLOCK``, with no ``SYMMETRY`` statement
   * - Orientation
     - R0 only. The pin sides follow the data flow and the clock pin must stay
       at the southwest corner.
   * - Signal pins
     - Metal2 on the north and south edges, Metal3 on the west and east edges,
       0.60 um deep and 0.30 um wide, inside the outline, each touching its
       edge
   * - Supply pins
     - TopMetal1 only
   * - Obstructions
     - Metal1 to Metal5 and TopMetal1 over the whole outline
   * - Free for the chip
     - TopMetal2 over the whole block

We write the abstract with ``write_abstract_lef -bloat_occupied_layers``, so
every layer that the block uses is blocked as one rectangle over the outline.
The area above the SRAM macros is treated like the rest of the block. The chip
can't route through the block below TopMetal2, and it reaches the supply pins
only by TopVia2 from its own TopMetal2.

Each signal pin lies inside the outline and touches its edge, in the layout
and in the abstract alike (``clk`` spans x 0 to 0.6 um). The chip connects at
the edge and needs no room past the outline for the pins. In releases 1.0 and
1.1 (r08 to r19) each pin was centred on the outline and reached 0.3 um past
it (``runs/r20_pins_inside.rst``, ``runs/r23_clean_run.rst``).

Pins
----

Positions are pin centres along the edge in um from the lower-left corner of
the die; in r23 each centre lies 0.3 um inside the edge. Buses
run with bit 0 first, from south to north on the west and east edges and from
west to east on the north and south edges.

.. list-table:: Pin map, r08, r12, r19 and r23 layouts
   :header-rows: 1

   * - Edge
     - Pins, in order along the edge
     - Position
     - Layer, pitch
     - Budget in ``func``
   * - West, at the southwest corner
     - ``clk``, ``rst_n``
     - y 26.88 and 31.08
     - Metal3, 4.2 um
     - ``rst_n`` asynchronous
   * - West
     - ``smp_valid``, ``smp_start``, ``smp_dir``, ``smp_data[11:0]``
     - y 411.18 to 469.98
     - Metal3, 4.2 um
     - 3.2 ns input delay
   * - East
     - ``bin_ready``, ``bin_valid``, ``bin_last``, ``bin_data[31:0]``
     - y 750.54 to 893.34
     - Metal3, 4.2 um
     - 4.0 ns input and output delay
   * - North
     - ``hresetn``, ``hsel``, ``htrans[1:0]``, ``hsize[2:0]``, ``hwrite``,
       ``hready``, ``haddr[11:0]``, ``hwdata[31:0]``, ``hclk``,
       ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - x 29.76 to 322.08, ``hclk`` at 207.84
     - Metal2, 3.36 um
     - 9.0 ns input and output delay
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 68.16 to 149.76
     - Metal2, 4.8 um
     - 10 ns input and output delay in ``shift``

The budgets assume ``sg13g2_buf_2`` drivers on data inputs, ``sg13g2_buf_8``
on the two clock pins and 20 fF on each output. They are counted from the mean
clock arrival at the port registers. ``scan_en`` and ``test_mode`` must be held
at 0 in operation.

Supplies
--------

The block has one supply (``VDD``) and one ground (``VSS``). The SRAM array
supply is connected to ``VDD`` inside the block. Both rails leave the block as
vertical TopMetal1 straps over the full height, and nothing of the block is on
TopMetal2.

.. list-table:: Supply pins and static IR drop, r27
   :header-rows: 1

   * - Rail
     - TopMetal1 pin shapes
     - Static drop at the block
   * - ``VDD``
     - 34 shapes, 5 um wide, y 6.18 to 1,634.34. 32 straps from x 40.93 at a
       pitch of 75.6 um, and the ring's sides at x 3.66 and 2,457.10
     - 0.748 mV, 0.06%
   * - ``VSS``
     - 34 shapes, 5 um wide. 32 straps from x 30.93 at a pitch of 75.6 um
       (y 6.18 to 1,634.34), and the ring's sides at x 10.66 and 2,450.10
       (y 13.18 to 1,627.34)
     - 1.011 mV, 0.08%

The drop is static, at 1.20 V, with the 48.4 mW of r27's sign-off power (at
typical, SRAMs included), and with ideal supplies at every one of the 34 pin
shapes of each rail. The chip must therefore connect every shape of both rails.
A horizontal TopMetal2 strap crosses all of them, so each strap of the chip's
grid over the block should drop a TopVia2 at every crossing of its rail.

The specification allows 3% of static drop on each rail, and the chip's drop to
the pins adds to the block's. With r27's figures the chip may use up to
2.93% on ``VDD`` and 2.91% on ``VSS`` between its supply and the block's
pins.

TopMetal2 belongs to the chip. Its straps and rings over the block must keep
the kit's TM2.bR spacing: 5 um between TopMetal2 lines where one of them is
wider than 5 um and they run side by side for more than 50 um (inductor regions
excepted). Our TopMetal2 check measures this rule on a GDS. It merges the
TopMetal2 shapes, takes as wide whatever survives shrinking and regrowing by
2.5 um, and reports every pair of edges closer than 5 um between a line and a
wide part over a run longer than 50 um. On r23's GDS it finds no TopMetal2
shape at all, so the rule binds only the chip's straps. The chip can run the
same check on its own GDS with ``make check-tm2-spacing FINAL_GDS=...``.

Decoupling
~~~~~~~~~~

The block carries its own decoupling as decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``), placed before detailed routing and kept through the ECO.
The base flow places them where the static drop of ``VDD`` is highest, until
the thin-oxide capacitance of the kit's netlist adds up to 370 pF (about
36 fF for a ``decap_8`` and 18 fF for a ``decap_4``).

.. list-table:: Decap cells, r27
   :header-rows: 1

   * - Cell
     - Count
     - Capacitance
   * - ``sg13g2_decap_8``
     - 9,206
     - 331.4 pF
   * - ``sg13g2_decap_4``
     - 2,143
     - 38.6 pF

The chip's own decoupling, on its grid and in the package, comes on top of
these. Releases 1.0 to 1.3 had no decap cells, because the ECO removed them
with the plain fill cells.

Clocks
------

``clk`` enters at the southwest corner, where the chip's clock spine ends, and
``hclk`` on the north edge. The two are asynchronous in operation, and the chip
needs no timing between them at the block's pins. In a test both pins take the
40 ns test clock.

.. list-table:: Clock insertion delay and skew, r27
   :header-rows: 1

   * - Clock
     - Period in ``func`` and ``shift``
     - Sinks
     - Insertion delay, slow
     - Skew, slow
     - Insertion delay, fast
     - Skew, fast
   * - ``clk``
     - 8.0 ns, 40 ns
     - 6,675
     - 2.678 ns
     - 0.584 ns
     - 1.179 ns
     - 0.244 ns
   * - ``hclk``
     - 20.0 ns, 40 ns
     - 102
     - 0.734 ns
     - 0.184 ns
     - 0.326 ns
     - 0.085 ns

The project's clock-tree check takes these on r27's layout with r27's sign-off
parasitics. Insertion delay is the latest arrival at any register or SRAM clock
pin, with the 5% late derate, and skew is the spread between the latest and
earliest of those arrivals. The figures are the same in both modes. The
specification allows 2.7 ns of insertion delay and 0.6 ns of skew, and both
clocks are within them. Release 1.0 (r12's and r13's layout) had 2.852 ns of
``clk`` insertion delay and 0.501 ns of skew, release 1.1 (r19) 2.572 ns and
0.468 ns, and releases 1.2 and 1.3 (r23, r25) 2.627 ns and 0.541 ns. Release
1.4 drives the early branches of the tree with smaller buffers, which saves
power and leaves 22 ps of the insertion limit and 16 ps of the skew limit.
For balancing the eight engines,
the chip can take the ``clk`` pin of each as a sink with the insertion delay
above, since all eight are the same layout.

Resets
------

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Length
     - Release
     - Effect alone
   * - ``rst_n``
     - Low for at least 60 ns
     - Asynchronous assertion, from any domain. The core leaves reset on the
       second ``clk`` edge after ``rst_n`` rises, and the AHB slave's copy four
       ``hclk`` edges after it.
     - The configuration registers return to their defaults and both bank sets
       are cleared (512 cycles). The sweep being gridded and the A-scan in
       processing are lost, and ``bin_valid`` falls at once. An AHB access in
       flight, and any access meanwhile, gets ERROR.
   * - ``hresetn``
     - Low for at least 60 ns
     - Asynchronous assertion, release synchronous to ``hclk``. The slave's
       flops with a reset take it at their asynchronous resets, so
       ``hreadyout`` goes high and ``hresp`` to OKAY as soon as it falls.
       The release is timed as recovery and removal with the AHB input
       budget (9.0 ns).
     - The slave returns to idle. An access in flight ends unseen by the
       master, and a write is applied whole or not at all. The registers and
       the running A-scans are kept, and a transfer in the first cycle after
       ``hresetn`` rises is accepted.
   * - ``test_mode`` at 1
     - High for the whole test
     - At once, with no synchronizer
     - Both reset synchronizers are bypassed, so ``rst_n`` reaches every core
       flop and the slave's copy of the core reset directly. Held at 0 in
       operation.

The 60 ns is three ``hclk`` periods and is counted in clock edges, so both
clocks must run while either reset is low.

After ``rst_n`` rises, the AHB slave answers with ERROR any access whose
address phase is sampled at one of the first three ``hclk`` edges. From the
fourth edge on, accesses complete normally. Software should then wait for
``STATUS.INIT_DONE`` before it sets ``CTRL.ENABLE``, because a sweep that
starts during the clear is dropped.

Test
----

The block has full scan in eight chains, with no lock-up latches. Every flop is
on a chain.

.. list-table:: Scan chains, r12, r19, r23 and r27
   :header-rows: 1

   * - Chain
     - Clock
     - Input, output
     - Flops
   * - 0
     - ``clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 952
   * - 1
     - ``clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 951
   * - 2
     - ``clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - 951
   * - 3
     - ``clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - 952
   * - 4
     - ``clk``
     - ``scan_in[4]``, ``scan_out[4]``
     - 951
   * - 5
     - ``clk``
     - ``scan_in[5]``, ``scan_out[5]``
     - 951
   * - 6
     - ``clk``
     - ``scan_in[6]``, ``scan_out[6]``
     - 951
   * - 7
     - ``hclk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 102

The chains hold 6,761 flops in all, and the project's scan shift simulation
passed through every chain on r12's, r19's, r23's and r27's netlists. From
release 1.4 on, the flops of each chain are ordered along the clock tree,
with the same ports and lengths. A load of the longest chain takes
952 edges, or 38.1 us at 40 ns.

A test holds ``test_mode`` at 1 and both clocks at the 40 ns test clock. It
shifts with ``scan_en`` at 1 and captures on one edge with ``scan_en`` at 0, so
the block has no at-speed capture. The specification gives the sequence and
the timing of ``scan_en`` in its section on the test protocol. While
``scan_en`` is 1 the clock gates are transparent and the SRAMs are disabled.

The functional crossings between ``clk`` and ``hclk`` have no hold check in
``shift``, so pattern generation should treat what they capture as unknown.

The eight SRAM macros are covered by neither scan nor BIST. Their BIST ports are
tied off inside the block, and the paths from the macro outputs to their
capture registers are not tested either. After a test the chip should apply
``rst_n`` with ``test_mode`` and ``scan_en`` at 0, which clears both bank sets
before the first sweep.

r19 and r23 were timed with the present constraints: ``scan_en`` held at 0 in ``func``
and timed as an input with its 10 ns budget in ``shift``, so the shift paths
and the capture after ``scan_en`` falls are both timed at 40 ns.

Spare cells
-----------

The block holds 540 spare cells for metal-only fixes, 1% of its 53,625 logic
cells, in the kinds that the logic uses most: 36 groups of 15, one
group in each tile of a 6 x 4 grid over the standard-cell area (tiles of
404 x 399 um) and two in tiles whose logic is denser than the median tile's.
Tiles that are mostly SRAM or channel get none. A group stands in two
neighbouring rows, at the free sites nearest the centroid of the logic of its
tile or half-tile.

.. list-table:: Cells of one spare group
   :header-rows: 1

   * - Cell
     - In a group
     - In the block
   * - ``sg13g2_nand2_1``
     - 3
     - 108
   * - ``sg13g2_nor2_1``
     - 2
     - 72
   * - ``sg13g2_inv_2``
     - 2
     - 72
   * - ``sg13g2_xnor2_1``, ``sg13g2_xor2_1``
     - 1 each
     - 36 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 36 each
   * - ``sg13g2_mux2_1``
     - 1
     - 36
   * - ``sg13g2_buf_2``
     - 1
     - 36
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 1
     - 36

Spares are named ``spare_<group>_<kind>_<copy>`` and listed with their places
in ``spare_cells.txt`` of the flow's results. Every input is tied low through
a shared tie cell, and every output is open, so a spare flop is held in reset
with its clock low. Spares are fixed in place and dont_touch (the flops are
fixed only), and belong to no scan chain.

A metal-only fix reaches a spare like this:

* Disconnect the spare's inputs from their tie net and connect the new nets
  to its inputs and output. The tie cell stays where it is.
* Route the changed nets on Metal1 to Metal5. Every signal pin of the spares
  and ties is on Metal1, so the change stays in Metal1 to Metal5 and Via1 to
  Via4.
* Every input of a used gate must be rewired, since all are tied low. A used
  flop needs ``CLK`` from a nearby leaf net of the tree, and its ``RESET_B``
  and ``SCE``.
* Take out the metal fill on Metal1 to Metal5 and make it again around the
  new wires, as the ECO stage does.

Fill
----

The block ships filled on every layer but TopMetal2, and each filled layer
meets the kit's density rules on the block alone. The chip adds no fill over
the block below TopMetal2.

* Metal1 to Metal5 and TopMetal1 are filled in the database by OpenROAD's
  ``density_fill`` (``flow/fill.tcl``, rules in ``flow/fill.json``), after
  routing and again after each ECO session that edits the layout. The squares
  are 1 to 5 um on Metal1 to Metal5 and 5 or 10 um on TopMetal1. They keep
  0.42 um from drawn metal and from each other on Metal1 to Metal3, 1.0 um
  from drawn metal on Metal4 and Metal5, and 3 um on TopMetal1.
* Fill keeps 1.5 um more from a clock wire on the wire's own layer, and
  0.5 um from it on the layers above and below, because the tree's insertion
  delay and skew have the thinnest margins.
* Activ and GatPoly fill is added to the GDS alone (``flow/fill_feol.py``),
  in the top cell and outside every cell, with the kit's spacing to every
  front-end shape. There is little room outside the cells, so it lies mostly
  in the bands between the core and the outline.
* Every fill shape keeps 1 um from the outline (3 um on TopMetal1), and none
  comes within 2 um of a signal pin on the pin's layer or the layers next to
  it. Each pin touches the outline, so a chip wire that reaches it across the
  outline meets no fill within the kit's spacing. ``make floorplan-check``
  fills the placed database and fails on a fill square beside a pin.

The GDS merge puts the metal fill in a cell of its own, which the flow
flattens into ``redwing_nufft``. Fill is on datatype 22 of each layer.

.. list-table:: Density of the filled block against the kit's rules, r27 GDS
   :header-rows: 1

   * - Layer
     - Kit, whole chip
     - Kit, any 800 x 800 um window
     - Block, whole
     - Block, lowest window
     - Block, highest window
   * - Activ
     - 35% to 55%
     - 25% to 65%
     - 35.98%
     - 33.52%
     - 38.16%
   * - GatPoly
     - at least 15%
     -
     - 18.87%
     - 17.37%
     - 21.47%
   * - Metal1
     - 35% to 60%
     - 25% to 75%
     - 41.72%
     - 39.95%
     - 45.20%
   * - Metal2
     - 35% to 60%
     - 25% to 75%
     - 37.79%
     - 30.91%
     - 43.45%
   * - Metal3
     - 35% to 60%
     - 25% to 75%
     - 39.90%
     - 33.65%
     - 44.79%
   * - Metal4
     - 35% to 60%
     - 25% to 75%
     - 38.95%
     - 31.10%
     - 44.74%
   * - Metal5
     - 35% to 60%
     - 25% to 75%
     - 48.16%
     - 42.79%
     - 53.12%
   * - TopMetal1
     - 25% to 70%
     -
     - 46.06%
     - 41.33%
     - 49.28%
   * - TopMetal2
     - 25% to 70%
     -
     - 0%
     - 0%
     - 0%

``make check-density`` runs the kit's density deck (``run_drc.py
--density_only``) on the GDS alone, so the deck takes the block's extent as
the chip, and measures the 24 windows of 800 x 800 um (400 um step) that lie
wholly on the block. The deck reported no marker but TopMetal2's global
minimum. Before fill (r23), Metal1 to Metal5, TopMetal1 and Activ were under
the whole-chip minimum, with Metal2 at 17.2% and a Metal4 window at 9.6%.
Activ has the least margin, since it can be filled only outside the cells.

Sign-off's own density rules stay off, because they hold the block's extent
to the whole chip's rules, the TopMetal2 minimum among them.

What is left to the chip:

* TopMetal2 over the block, with its straps and its fill. The block draws
  nothing on TopMetal2, so TopMetal2 fill made after the straps keeps its
  3 um from them.
* Fill around the block, at the kit's spacing from the block's shapes. The
  block's metal and front-end fill keep 1 um from the outline (3 um on
  TopMetal1), so the chip's own shapes may come to the outline on the metal
  layers, and its Cont, GatPoly and NWell to 0.1 um and its PWell:block to
  0.5 um from it.
* The chip may draw over the block only on TopMetal2. The abstract blocks
  Metal1 to TopMetal1 over the whole block.

Timing with fill
~~~~~~~~~~~~~~~~

Sign-off's extraction leaves the fill out, so sign-off times the block as
if it had none. A probe on a small database showed it: a 49 um Metal2 net
read 4.6064 fF at the slow corner with and without fill bars 0.5 and 1.0 um
beside it, and 6.4642 fF with the same bars on ``VSS``
(``runs/r24_fill_probe.sh``, ``runs/r24_fill.rst``).

``make check-fill-timing`` therefore extracts a copy of the final database
with its fill moved to ``VSS``, through the same sign-off command, and times
it as sign-off does. Grounded fill couples more than floating fill, so these
figures bound the fill's effect from above.

.. list-table:: Timing of r27 without fill (sign-off's extraction) and with its fill extracted as ground
   :header-rows: 1

   * - Figure
     - Without fill
     - With fill
   * - Setup, ``func``, slow
     - +0.243 ns
     - +0.053 ns
   * - Setup, ``shift``, slow
     - +10.25 ns
     - +8.78 ns
   * - Hold, ``func``, fast
     - +0.034 ns
     - +0.056 ns
   * - Hold, ``shift``, fast
     - +0.034 ns
     - +0.056 ns
   * - ``clk`` insertion and skew, slow
     - 2.678 ns, 0.584 ns
     - 2.690 ns, 0.574 ns
   * - ``hclk`` insertion and skew, slow
     - 0.734 ns, 0.184 ns
     - 0.735 ns, 0.185 ns
   * - Worst clock-pin slew, typical
     - 104.8 ps
     - 106.0 ps
   * - Worst capacitance slack, slow
     - 20.4 fF
     - 9.1 fF (``shift``)

Fill takes up to 0.190 ns from the worst ``func`` setup path and adds to
every hold margin. The SPEF and the Liberty models are sign-off's, without the
fill, so chip timing that uses them should allow for these differences.

Eight engines
-------------

The processor carries eight engines. The 100 kHz source gives a sweep every
1,250 ``clk`` cycles, and each engine takes every eighth sweep. An engine thus
has 10,000 cycles for each A-scan.

.. list-table:: Port load of one engine and of eight
   :header-rows: 1

   * - Port
     - One engine
     - Eight engines
   * - Samples
     - 1,024 samples in one sweep of every eight, at most one per cycle
     - One sweep every 1,250 cycles, one engine at a time
   * - Bins
     - 512 pairs per A-scan, one pair per cycle during about 532 cycles of
       the output stage
     - 4,096 pairs per 10,000 cycles, 41% of one pair per cycle
   * - AHB-Lite
     - 4 KiB of register space
     - One ``hsel`` for each engine

On the sample side, a sweep is the 1,024 valid samples from its ``smp_start``,
and valid samples after the 1,024th are ignored until the next ``smp_start``.
``smp_data``, ``smp_valid`` and ``smp_dir`` can therefore be shared by the
eight engines as long as ``smp_start`` reaches only the engine whose turn it
is. Samples for the other engines still clock an engine's sample registers and
sweep framing, though, and the bench measured power with samples arriving only
for the engine's own sweeps. To keep to those figures the chip should hold
``smp_valid`` low and ``smp_data`` steady at an engine outside its sweeps. The 3.2 ns input budget
needs the launching register beside each engine's west edge.

On the bin side, the output stages of the eight engines run in turn, because
their sweeps arrive in turn. Each output stage takes about 532 of the 1,250
cycles between sweeps, so one path into the frame writer at one pair per cycle
can serve all eight engines without overlap. The latency limit of 8,000 cycles
from a sweep's last sample to its last pair holds with ``bin_ready`` high and
with the 1,024th samples of consecutive sweeps at least 8,000 cycles apart. Each
cycle of ``bin_ready`` low, and each pipeline stage that the chip adds on the
sample or bin path, counts against the margin. The bench measured 7,764
cycles, which leaves 236.

Views
-----

``make views`` builds the hand-off views from the layout after the ECO.

.. list-table:: Hand-off views
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Chip assembly, DRC and LVS
   * - Abstract LEF
     - Placement and routing at chip level
   * - Liberty, slow (1.08 V, 125 C) and fast (1.32 V, -40 C), ``func`` only
     - Chip timing at both corners
   * - Netlist
     - Chip LVS and gate simulation
   * - SPEF
     - Parasitics of the block's nets
   * - SDC of ``func`` and ``shift``
     - The block's constraints, with the port budgets as resolved on the layout

The fast Liberty is built with the SRAM macro's fast model, which IHP gives at
1.32 V and -55 C rather than -40 C. The Liberty models are written with ideal
drive on the inputs.

``make views`` writes the views from the final layout and the folder of the
sign-off run that read it, and ``make views-readback`` reads each back. The
SPEF files are sign-off's own. Each Liberty model is written in a session that
holds only its own corner, so that neither takes the other corner's delays.

The Liberty models carry the block's 5% OCV in their setup and hold arcs.
OpenSTA's ``write_timing_model`` writes those arcs without the SDC's derate,
so the views flow times each one again, with and without the derate, and adds
the difference (``flow/views_derate.tcl``). Clock-to-output arcs are nominal
cell delays and take the chip's own derate (``set_timing_derate -early 0.95
-late 1.05``) like any other cell. The check arcs must not be derated again.

The read-back fails when a model reads more slack than sign-off's timing of
the final netlist with its SPEF by over 1% of the clock period, on any port
check at either corner. On r27's layout the largest such difference is
0.031 ns (0.15% of ``hclk``'s period) at the slow corner and 0.005 ns (0.07%)
at the fast one.
``make views-readback-model-bad`` writes the slow model without the derate
and fails, on r27's layout with 32 port checks over 1% (worst 2.20%,
``bin_ready`` setup). In releases 1.0 to 1.2
the models were written without the derate and read up to 0.30 ns (3.7% of
the period) too much slack on those ports. No margin is needed for them now.

The setup checks of ``rst_n``, ``scan_in`` and ``scan_out`` are not compared.
The SDC bounds them with ``set_max_delay -ignore_clock_latency``, which a
check arc, with the block's clock latency in it, can't express. Output hold
reads up to 0.012 ns more slack than the netlist at the slow corner, because
each output has one clock-to-output arc built from its latest path.

Estimates
---------

These figures are estimates:

* SRAM power, which rests on the macro's typical Liberty model only and has no
  leakage figure. It is included in the 48.4 mW above.
* Static IR drop inside the SRAMs, since the macros enter the analysis through
  their abstract view and the drop reaches only their power pins.
* Fast-corner timing of the SRAM paths, which rests on the -55 C model.
