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
0.79 ns of slew, and the tap net above it at 0.453 pF. The leaf net's six
sinks stand in the 100 um gap between the macro columns (x from 1,077 to
1,122 um), from y 1,092 to 1,391 um, beside the macro pair of banks s1_b1
and s0_b1, so its own span is about 350 um. Clock nets route on Metal4 and
Metal5 only. Metal4 is blocked over the macros and Metal5 runs east to
west, so in the derivative, whose columns hold four bands each between two
macro rows, every vertical route from band to band takes the gap or a
column's outer edge, on Metal2 or Metal4. We read the leaf net's 0.416 pF as
a detour round a full gap, and did not trace the global route's path of
each net. In the block, whose columns hold two bands, r28's global route had
no endpoint below zero hold at this stage.

The derivative is left open with r29's and r30's figures:

* At the tree stage, func setup met 7.0 ns at the flow's estimate
  (+0.04 ns), and the SRAM read paths were not among the worst.
* The tree's latest sink came at 2.636 ns at the estimate, 0.18 ns after the
  block's, so its insertion delay would miss 2.7 ns at sign-off.
* Global routing ends without overflow with 0.3 of Metal3 kept back, but
  clock nets in the gap between the macro columns, which carries the
  vertical routes between bands, came out several times their span.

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

A wider gap
-----------

A staged trial after this record, in a clone of ``89a7980`` with the
derivative's column gap at 160 um (the west and east columns 309.6 and
550.2 um) and the AHB pin pitch held at 3.36 um so that the pins stay put,
ran from synthesis to the global route's repair. Its tree put the latest
sink at 2.662 ns after balance. Global routing ended without overflow with
6.36 m of wire (r30: 6.77 m), and the repair then met:

.. list-table::
   :header-rows: 1

   * - At the global route's repair
     - Block (r28), 8.0 ns
     - r30, 7.0 ns
     - Gap of 160 um, 7.0 ns
   * - Setup endpoints under the margin, worst
     - 587, -0.755 ns
     - 1,165, -2.049 ns
     - 1,080, -1.592 ns
   * - Hold endpoints under the margin, worst
     - 299, +0.025 ns
     - 1,421, -1.869 ns
     - 1,349, -0.724 ns

The wider gap shortened the wire and cut the worst setup and hold misses, but
the derivative's global route still reads setup 1.6 ns worse than its
tree-stage estimate (r30: a gridder lane's write data, the trial: the front
end's calibration registers). We read that as the distance that four bands
a column put between the banks and the logic beside the columns, more than
as single nets, and have not traced it further. We stopped the trial there
and kept the 100 um gap.

Not run: detailed routing, the ECO, the GDS, sign-off and the project's
checks.
