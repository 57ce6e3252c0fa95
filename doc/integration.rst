Integration notes
=================

Redwing-NUFFT is delivered as one hard macro, ``redwing_nufft``, for IHP
SG13G2. The chip places eight of them, each with its sample pins facing the ADC
capture logic and its bin pins routed across the die to the frame writer. Ports,
registers and ordering rules are in the Interface note, and the derivations
behind the budgets are in the specification.

Measured figures below come from the runs that each table's title names: r08
(after two ECO rounds), r12 (after three ECO rounds), r19 and r23. r12's and
r19's layouts have the same outline, pins and supply pin shapes as r08's. r23's
has the same outline, supply pin shapes and pin positions along each edge, but
its signal pins lie inside the outline. Release 1.0 is r13's layout, which a
``make signoff`` from an empty ``build/`` rebuilt identical to r12's database,
so the r12 figures are release 1.0's. r19 is the layout of release 1.1, and r23
that of release 1.2. Each topic has one table, so that a later run replaces a
table as a whole.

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

.. list-table:: Supply pins and static IR drop, r23
   :header-rows: 1

   * - Rail
     - TopMetal1 pin shapes
     - Static drop at the block
   * - ``VDD``
     - 34 shapes, 5 um wide, y 6.18 to 1,634.34. 32 straps from x 40.93 at a
       pitch of 75.6 um, and the ring's sides at x 3.66 and 2,457.10
     - 0.855 mV, 0.07%
   * - ``VSS``
     - 34 shapes, 5 um wide. 32 straps from x 30.93 at a pitch of 75.6 um
       (y 6.18 to 1,634.34), and the ring's sides at x 10.66 and 2,450.10
       (y 13.18 to 1,627.34)
     - 0.935 mV, 0.08%

The drop is static, at 1.20 V, with the 50.5 mW of r23's sign-off power (at
typical, SRAMs included), and with ideal supplies at every one of the 34 pin
shapes of each rail. The chip must therefore connect every shape of both rails.
A horizontal TopMetal2 strap crosses all of them, so each strap of the chip's
grid over the block should drop a TopVia2 at every crossing of its rail.

The specification allows 3% of static drop on each rail, and the chip's drop to
the pins adds to the block's. With r23's figures the chip may use up to 2.93%
on ``VDD`` and 2.92% on ``VSS`` between its supply and the block's pins.

TopMetal2 belongs to the chip. Its straps and rings over the block must keep
the kit's TM2.bR spacing: 5 um between TopMetal2 lines where one of them is
wider than 5 um and they run side by side for more than 50 um (inductor regions
excepted). Our TopMetal2 check measures this rule on a GDS. It merges the
TopMetal2 shapes, takes as wide whatever survives shrinking and regrowing by
2.5 um, and reports every pair of edges closer than 5 um between a line and a
wide part over a run longer than 50 um. On r23's GDS it finds no TopMetal2
shape at all, so the rule binds only the chip's straps. The chip can run the
same check on its own GDS with ``make check-tm2-spacing FINAL_GDS=...``.

Clocks
------

``clk`` enters at the southwest corner, where the chip's clock spine ends, and
``hclk`` on the north edge. The two are asynchronous in operation, and the chip
needs no timing between them at the block's pins. In a test both pins take the
40 ns test clock.

.. list-table:: Clock insertion delay and skew, r23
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
     - 2.627 ns
     - 0.541 ns
     - 1.161 ns
     - 0.267 ns
   * - ``hclk``
     - 20.0 ns, 40 ns
     - 102
     - 0.726 ns
     - 0.187 ns
     - 0.323 ns
     - 0.085 ns

The project's clock-tree check takes these on r23's layout with r23's sign-off
parasitics. Insertion delay is the latest arrival at any register or SRAM clock
pin, with the 5% late derate, and skew is the spread between the latest and
earliest of those arrivals. The figures are the same in both modes. The
specification allows 2.7 ns of insertion delay and 0.6 ns of skew, and both
clocks are within them. Release 1.0 (r12's and r13's layout) had 2.852 ns of
``clk`` insertion delay and 0.501 ns of skew, release 1.1 (r19) 2.572 ns and
0.468 ns. For balancing the eight engines,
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
     - Synchronous to ``hclk``, timed as an AHB input (9.0 ns)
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

.. list-table:: Scan chains, r12, r19 and r23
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
passed through every chain on r12's, r19's and r23's netlists. A load of the longest chain takes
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

Metal fill
----------

The block ships without metal fill. Its GDS holds no filler and no no-fill
shapes, and sign-off's DRC did not check density. Fill is therefore the
chip's job, over the block as well as around it.

To show how much fill the block needs, we ran the kit's density deck
(``run_drc.py --density_only``) on r12's GDS alone. The deck then takes the
block's extent as the chip area, so its whole-chip figures are the block's own
density.

.. list-table:: Density of the bare block against the kit's rules, r12 GDS
   :header-rows: 1

   * - Layers
     - Kit, whole chip
     - Kit, any 800 x 800 um window, drawn and fill
     - Block, whole
     - Block, windows under the minimum
   * - Activ
     - 35% to 55%
     - 25% to 65%
     - 32.2%
     - None
   * - GatPoly
     - At least 15%
     -
     - 18.4%
     -
   * - Metal1
     - 35% to 60%
     - 25% to 75%
     - 27.5%
     - 4, lowest 22.9%
   * - Metal2
     - 35% to 60%
     - 25% to 75%
     - 17.1%
     - 24, lowest 10.3%
   * - Metal3
     - 35% to 60%
     - 25% to 75%
     - 21.0%
     - 12, lowest 12.7%
   * - Metal4
     - 35% to 60%
     - 25% to 75%
     - 18.1%
     - 15, lowest 9.6%
   * - Metal5
     - 35% to 60%
     - 25% to 75%
     - 16.8%
     - 24, lowest 11.6%
   * - TopMetal1
     - 25% to 70%
     -
     - 13.6%
     -
   * - TopMetal2
     - 25% to 70%
     -
     - 0%
     -

On its own the block is under the whole-chip minimum on every layer but
GatPoly, and Metal1 to Metal5 also fail the window rule over the block itself.
The block is 2,466 x 1,644 um, so many 800 x 800 um windows lie wholly on it,
and fill around the block can't bring them up. No window was over a maximum.

The kit's KLayout fill script (``filler.py`` among the kit's KLayout scripts)
runs the kit's Activ and GatPoly, Metal, and TopMetal fill macros. They fill
inside the seal ring only, so they run on the assembled chip. They keep their
own spacing to every drawn shape (for example 0.42 um from Metal1 to Metal5 and
3 um on TopMetal1 and TopMetal2), so fill never touches the block's shapes. Two
points need care:

* TopMetal2 fill must be made after the chip's TopMetal2 straps over the block
  are drawn, so that it keeps its 3 um from them.
* Fill adds coupling capacitance that r23's extraction did not see. r23's hold
  margin was +0.034 ns at the fast corner, so the chip should time the block
  again with its fill.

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
from a sweep's last sample to its last pair holds with ``bin_ready`` high. Each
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
sign-off run that read it, and ``make views-readback`` reads each back. On r12,
on r13 (release 1.0), on r19 (release 1.1) and on r23 (release 1.2) every view
passed; the SPEF files are
sign-off's own. Each Liberty model is written in a session that holds only its
own corner, so that neither takes the other corner's delays. The slow Liberty
model is optimistic on the ``smp_*`` and ``bin_ready`` checks, because its
check arcs carry no derate: by up to 0.30 ns (3.7% of the period) in r12 and
0.27 ns (3.4%) in r19 and 0.28 ns (3.5%, ``bin_ready`` setup, 22 checks over
3%) in r23. Budget those ports with 0.30 ns of margin
(``runs/r12_signoff.rst``, ``runs/r10_views.rst``).

Estimates
---------

These figures are estimates:

* SRAM power, which rests on the macro's typical Liberty model only and has no
  leakage figure. It is included in the 50.5 mW above.
* Static IR drop inside the SRAMs, since the macros enter the analysis through
  their abstract view and the drop reaches only their power pins.
* Fast-corner timing of the SRAM paths, which rests on the -55 C model.
