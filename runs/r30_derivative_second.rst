r30: the derivative's second run, stopped in the global-routing repair
======================================================================

``make signoff GRADE=7ns CORES=8`` from an empty ``build/`` in a fresh clone
at ``739f23d`` ran from 19:46 to 20:26. It keeps 0.3 of Metal3 back at
global routing (0.4 in r29) and lets detailed routing take any overflow that
remains. Its floorplan, placement and tree are r29's.

Global routing now ends without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          206879        127280           61.52%             0 /  0 /  0
    Metal3          531276        295543           55.63%             0 /  0 /  0
    Metal4          503874        145487           28.87%             0 /  0 /  0
    Metal5          634923        139750           22.01%             0 /  0 /  0
    Total          1876952        708060           37.72%             0 /  0 /  0

The stage's hold repair, on the global route's parasitics, then met
1,421 endpoints with hold misses, the worst -1.869 ns at a staged
calibration register of the register file. At the tree stage the same path
had +0.70 ns, and the block's run (r28) had 299 endpoints under the margin
and none below zero at this stage. The repair stalled at -1.224 ns, and
after 26 minutes OpenROAD stopped inside its incremental routing::

    [ERROR DRT-9419] Inst rebuffer36846 not found in insts_set_
    Error: global_route.tcl, 121 DRT-9419

We ran the global route again on r30's tree in a session of our own and read
that path at the fast corner. The capture register's leaf net (from the
copy of the staged register's clock gate for its region) came out at
0.416 pF, with 0.415 ns of wire delay to the register's clock pin and
0.79 ns of slew, and the tap net above it at 0.453 pF. Clock nets route on
Metal4 and Metal5 only. Metal4 is blocked over the macros and Metal5 runs
east to west, so a clock net whose sinks lie in two bands of one column has
to leave the column through its edge or the gap. r29's tree has regions of
half a column, each of which holds two of the derivative's bands, so a leaf
net can reach registers on both sides of a macro pair. We read this as the
cause of the long clock nets but did not trace each net's sinks. In the
block a region of half a column holds one band.

The derivative is left open with r29's and r30's figures:

* At the tree stage, func setup met 7.0 ns at the flow's estimate
  (+0.04 ns), and the SRAM read paths were not among the worst.
* The tree's latest sink came at 2.636 ns at the estimate, 0.18 ns after the
  block's, so its insertion delay would miss 2.7 ns at sign-off.
* Global routing ends without overflow with 0.3 of Metal3 kept back, but
  clock nets that span bands detour round the macro rows.

A third attempt should keep every clock net inside one band. We tried that
after this run, on r30's placement in a build of our own: a tap and leaf
region for each band, with the capture registers at their pins. The latest
sink came at 2.718 ns before balance and 2.702 ns after it, and the tree
stage stopped on a placement check (``DPL-0033``): one of the east gate's
drive buffers overlapped a tap of the band gate beside it at the gap, since a
region for each band gives the gates at the gap more taps than their stacks
were laid out for. The change was not kept. A region for each band is still
the way to keep clock nets off the macro rows, but the tree's insertion delay
needs a change of its own: every tree tried on the derivative's placement
put its latest sink 0.17 to 0.31 ns after the block's once balanced.

Not run: detailed routing, the ECO, the GDS, sign-off and the project's
checks.
