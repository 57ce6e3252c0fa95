r24: the block filled, timed with its fill, and models with the derate
=====================================================================

r24 takes r23's routed base layout through the new fill, the ECO, GDS,
``signoff`` and the project's checks, with the flow of commit ``30a17ce``. It
ran in stages in a clone that held a copy of r23's base flow results: the
base flow's inputs are those of r23 (``ca2ff85``), and r22's record shows that
the flow rebuilds them identically. ``make eco`` ran at ``d0aa19c``, whose
fill and ECO scripts are ``30a17ce``'s. The two GDS steps that ``30a17ce``
adds to the ECO stage ran by hand with the same commands, and ``signoff run
--record`` and the checks ran at ``fbc19cf`` and ``30a17ce``. It is not a
whole ``make signoff`` from an empty ``build/``, so ``runs/signoff.csv`` stays
r23's.

Sign-off gave SIGNOFF FAIL on one group, ``drc``: 27 groups passed, LVS,
routing and timing among them. The kit's extra rules found every fill square
under 1.0 um, which the kit forbids on Metal1 to Metal5::

    FAIL  drc          3 of 6 items passed, 7538 s
    fail rule/M1Fil.a1 25601 of 'Min. Metal1:filler width = 1.00'
    fail rule/M2Fil.a1 111417 of 'Min. Metal2:filler width = 1.00'
    fail rule/M3Fil.a1 86231 of 'Min. Metal3:filler width = 1.00'
    SIGNOFF FAIL redwing_nufft (not signed off): 27 passed; failed: drc

The 0.8 um squares came from the rules' last size, which was added before
the run to lift Metal2 (below). The main deck found no marker, and the
extra rules no other. Commit ``51131b4`` takes the 0.8 um size out: on r24's
routing the fill then has no square under 1.0 um, and Metal2 fill falls from
20.9% to 20.2% of the block (Metal2 about 37.4% in all). r25 is the whole run
of that commit.

Cause
-----

Release 1.2 ships without fill. On its GDS the kit's density deck put Activ,
Metal1 to Metal5 and TopMetal1 under the whole-chip minimum (Metal2 17.18%,
Activ 32.06%), and Metal1 to Metal5 under the window minimum in 79 windows
that lie wholly on the block (Metal4 down to 9.55%). The chip can't fill
those windows from outside, and nothing that r23 signed off saw the fill.

Its slow Liberty model also read up to 0.277 ns more slack than sign-off's
timing of the netlist (``bin_ready`` setup), because ``write_timing_model``
sets the SDC's derate aside while it times the block.

Probe: sign-off's extraction and fill
-------------------------------------

``r24_fill_probe.sh`` builds a small database (``r24_fill_probe.tcl``, a
60 x 60 um block with the design's ports, a buffer driving a buffer over one
49.16 um Metal2 segment) and runs ``signoff run --only parasitics`` on five
copies of it. Each run took 1 to 2 s.

.. list-table:: Capacitance of the probe net, slow corner, sign-off's SPEF
   :header-rows: 1

   * - Copy
     - Fill
     - Net capacitance
   * - clean
     - none
     - 4.6064 fF
   * - fill
     - 17 dbFill shapes: Metal2 bars 0.5 and 1.0 um beside the net, Metal3 bars across it
     - 4.6064 fF
   * - density
     - ``density_fill`` with the platform's rules around the net, 49 shapes on six layers
     - 4.6064 fF
   * - fill_net
     - the bars as special wires of a separate signal net
     - 4.6064 fF
   * - ground
     - the bars as special wires of ``VSS``
     - 6.4642 fF

All 32 nets read the same in the clean, fill, density and fill_net SPEF
files at all three corners; only the ``VSS`` copy differs. Sign-off's layout
copy held the fill (``FILLS 17`` and ``FILLS 49`` in its DEF). On a copy of
r23's database with 140 fill shapes in a 30 x 30 um box, all three SPEF files
came out the same as without them. So sign-off's extraction leaves fill out,
and ``signoff/pending`` keeps a ``fill_timing`` row with a ``tool:`` reason.

Fix
---

* ``flow/fill.tcl`` fills Metal1 to Metal5 and TopMetal1 with OpenROAD's
  ``density_fill`` (rules in ``flow/fill.json``). Keep-outs are drawn as
  special wires of a temporary net, since ``density_fill`` keeps its spacing
  from special wires and ignores obstructions (a test put 666 fill shapes
  inside an obstruction). Clock wires get 1.5 um more on their layer and
  0.5 um on the layers next to it, and signal pins 2 um on their layer and the
  layers next to it.
* The ECO stage fills the base layout first (round 0). A session that edits
  takes the fill out, repairs, routes, and fills again.
* The GDS merge writes the fill in a cell of its own, which
  ``flow/gds_fill_cell.py`` flattens into the top cell. ``flow/fill_feol.py``
  then adds Activ and GatPoly fill outside every cell in the GDS alone.
* ``make check-fill-timing`` moves the fill of a copy of the final database to
  ``VSS``, extracts it with ``signoff run --only parasitics``, and times it as
  sign-off does, against sign-off's own extraction. Grounded fill bounds the
  fill's effect from above.
* ``make check-density`` runs the kit's density deck and measures every
  window that lies wholly on the block.
* The ECO's ``repair_design`` leaves alone the nets that reach the fanout
  limit only with their antenna diodes (``set_dont_touch`` around it).
  ``fix_electrical`` still mends their slew and capacitance.
* The views add the derate to the models' check arcs
  (``flow/views_derate.tcl``), and the read-back fails a model that reads
  more slack than the netlist by over 1% of the period.

Before the run, the fill rules were tried on r23's final database. At
0.5 um spacing Metal2 came to 35.0% of the block, too close to the 35%
minimum, so Metal1 to Metal3 went to the kit's 0.42 um with squares down to
0.8 um (Metal2 38.1%). ``density_fill`` took 17 to 26 s, and every shape was
on the 5 nm grid.

Flow
----

The ECO ended after two rounds, as in r23::

    round0  fill: 75201 keep-out boxes, 881331 fill shapes
    round1  func:  eco before: setup WNS (slow) 0.137 ns / hold WNS (fast) 0.024 ns
            func:  eco: repair_design left 4 nets alone that reach the fanout limit only with antenna diodes
            func:  eco: metal fill 857120 shapes as before, 24211 removed, 39897 added
            shift: eco before: hold WNS (fast) -0.085 ns, TNS -17.182 ns
            shift: eco: repair_design left 11 nets alone that reach the fanout limit only with antenna diodes
            shift: eco: metal fill 894121 shapes as before, 2896 removed, 2806 added
    round2  func:  eco before: setup WNS (slow) 0.140 ns / hold WNS (fast) 0.035 ns, no miss
            shift: eco before: hold WNS (fast) 0.012 ns, no miss

.. list-table:: Cells that the ECO added to the base layout
   :header-rows: 1

   * - Cells
     - r23
     - r24
   * - Buffers from ``repair_design`` (fanout)
     - 18 (``buf_1``: 4 in ``func``, 14 in ``shift``)
     - 0
   * - Hold delay cells
     - 4
     - 3
   * - Clock-pin slew buffers
     - 2
     - 2
   * - Antenna diodes
     - 6
     - 1

Refilling after a session kept 97% of the fill shapes after the ``func``
session (8 nets routed again) and 99.7% after the ``shift`` session
(2 nets). ``density_fill`` fills each free region of a layer as a whole, so a
change moves fill beyond the changed nets' own surroundings. The fill stays
clean wherever it moves, since it is made afresh.

The front-end fill added 12,067 Activ squares (3.88% of the block) and 159
GatPoly squares (0.011%) in 9 s. Before the fill cell was flattened, the
front-end fill took that cell's extent as a cell and found only 139,401 um2
free (Activ 34.95%); flattened, 196,044 um2.

Fill
----

``r24_routed.png`` is the final layout without its fill, and
``r24_fill_corner.png`` the southwest corner (90 x 60 um, ``clk`` and
``rst_n`` on the left edge) with it.


``make check-density`` on r24's GDS (the kit's deck took 708 s)::

    Layer      Kit global (%)  Kit window (%)  Global (%)  Lowest window (%)  Highest window (%)  Deck markers
    Activ      35-55           25-65           35.95       31.98              38.68               none
    GatPoly    >= 15           none            18.35       17.45              19.91               none
    Metal1     35-60           25-75           41.81       39.86              45.77               none
    Metal2     35-60           25-75           38.11       31.34              43.91               none
    Metal3     35-60           25-75           39.59       33.48              44.40               none
    Metal4     35-60           25-75           38.63       30.61              43.97               none
    Metal5     35-60           25-75           47.70       41.79              52.38               none
    TopMetal1  25-70           none            46.49       41.94              49.26               none
    TopMetal2  25-70           none            0.00        0.00               0.00                TM2.c x1
    CHECK PASS density

These include the 0.8 um squares that r25 no longer has.
``density_fill`` fills the core area only, so the bands between the core and
the outline hold the front-end fill and the supply rings but no metal fill.

On the filled GDS, a separate KLayout count found no fill shape overlapping
or within 0.42 um of drawn metal on Metal1 to Metal5, nor within 3 um on
TopMetal1.

Timing with fill
----------------

``make check-fill-timing`` on r24's final database and sign-off's SPEF::

    figure                          no fill       fill     change
    setup func                       0.1400     0.0313    -0.1087
    setup shift                     14.1200    12.9727    -1.1473
    hold func                        0.0354     0.0517    +0.0163
    hold shift                       0.0156     0.0517    +0.0361
    clock_insertion_max_ns_clk       2.6270     2.6380    +0.0110
    clock_skew_ns_clk                0.5410     0.5320    -0.0090
    clock_insertion_max_ns_hclk      0.7260     0.7270    +0.0010
    clock_skew_ns_hclk               0.1870     0.1880    +0.0010
    clock-pin slew ns                0.1266     0.1319    +0.0053
    capacitance slack pF             0.0136     0.0023    -0.0114
    slew slack ns                    0.1219     0.1131    -0.0088
    CHECK PASS fill_timing

Its figures without fill equal sign-off's. The first version read the SDC
before the SPEF and the PDK's copy of the cell Liberty, and was 0.19 ns off
sign-off on setup; it now reads them in sign-off's order and from the
platform. On a copy with fill bars 0.21 um beside every clock wire and plates
above and below it (``make check-fill-timing-bad``) the check failed with
``MISS clk insertion delay 3.142 ns over 2.7 ns``.

.. list-table:: r23 against r24 (sign-off's extraction unless marked)
   :header-rows: 1

   * - Figure
     - r23
     - r24
   * - Setup, ``func`` / ``shift``, slow
     - +0.131 / +13.685 ns
     - +0.140 / +14.120 ns (with fill as ground: +0.031 / +12.973 ns)
   * - Hold, ``func`` / ``shift``, fast
     - +0.034 / +0.034 ns
     - +0.035 / +0.016 ns (with fill as ground: +0.052 / +0.052 ns)
   * - ``clk`` insertion and skew, slow
     - 2.627 / 0.541 ns
     - 2.627 / 0.541 ns (with fill: 2.638 / 0.532 ns)
   * - Clock-pin slew, typical
     - 126.6 ps
     - 126.6 ps (with fill: 131.9 ps)
   * - Worst capacitance slack
     - 13.6 fF
     - 13.6 fF (with fill: 2.3 fF)
   * - Static IR drop, ``VSS``
     - 0.078%
     - 0.078%
   * - Power (sign-off)
     - 50.51 mW
     - 50.50 mW
   * - DRC time
     - 6,582 s
     - 7,538 s
   * - DRC markers
     - 0
     - 223,249 (fill under 1.0 um)

The ``shift`` hold of +0.016 ns is thinner than r23's: the ECO's one hold
repair in ``shift`` met its 0.03 ns margin in its own timing, and sign-off's
extraction of the routed buffer read 0.016 ns.

Views
-----

Not written for r24, whose layout fails DRC. On r23's layout the views with
the derate read at most 0.0119 ns (0.15% of the period) more slack than the
netlist at the slow corner and 0.0052 ns (0.06%) at the fast one, where
r23's own models read 0.277 ns (3.46%). ``make views-readback-model-bad``
wrote the slow model without the derate and failed::

    READBACK FAIL model slow: 32 port checks over 1.0% of their period, 0 misses
    LARGEST model over netlist 0.1679 ns (2.10%) at bin_ready/setup, under -0.0131 ns (-0.16%) at bin_data[24]/setup

Part of r23's 0.277 ns was the read-back's own: it moved the port budgets by
sign-off's mean clock arrival (2.1801 ns at slow), where sign-off's netlist
timing takes the reference register's derated arrival (2.2891 ns late,
2.0711 ns early). That accounts for 0.109 ns, and the read-back now uses the
derated arrivals.

What was not run or stays open
------------------------------

* r24 is not a whole ``make signoff`` from an empty ``build/``, and its
  layout fails DRC on the fill's width.
* ``make checks`` other than ``fill_timing`` and ``density`` was not run on
  r24.
* The fill figures rest on fill extracted as ground. Floating fill couples
  less, and no extraction here treats it as floating.
* ``fill_timing`` reads a ``signoff`` extraction of a database that the
  project changed (fill on ``VSS``), and the probe's small database is the
  project's own. Neither is a sign-off check.
* Activ is 0.95 points over its minimum, and can grow only outside the cells.
