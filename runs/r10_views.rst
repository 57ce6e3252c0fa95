r10 views: the hand-off views from r10's layout and their read-back
====================================================================

``make views-write``, ``make views-readback`` and ``make views-readback-bad``
(four threads each) in the working checkout, on r10's layout after the ECO
and the folder of r10's whole sign-off run. The write step checked that r10's
sign-off run read this database and both SDC files (their hashes stand in its
``report.json``) before it wrote anything. The views are generated files and
are not committed; ``flow/views.mk`` is their generator.

Read-back
---------

Every view passed its read-back (``build/views/readback/report.txt``):

* GDS: outline 2,466.0 by 1,644.0 um as in the abstract, nothing on
  TopMetal2, 160 of 160 pin labels.
* Abstract: 158 signal pins in the netlist, all found on the layout's layer
  and place with an access point; 34 TopMetal1 shapes for each of ``VDD`` and
  ``VSS``, as in the layout; obstructions on Metal1 to Metal5 and TopMetal1.
* Netlist: 468,233 instances, as in the layout; 78,362 nets, none joined
  otherwise.
* SPEF: the three files are byte for byte sign-off's.
* Netlist with SPEF and SDC in OpenSTA, against sign-off at the same corner:

  .. list-table::
     :header-rows: 1

     * - Corner and mode
       - Worst setup (read-back, sign-off)
       - Worst hold (read-back, sign-off)
       - Port slacks
     * - slow ``func``
       - +0.1087, +0.1087 ns
       - +0.1168, +0.1168 ns
       - 131 of 132 inputs within 1 ps
     * - slow ``shift``
       - +11.3408, +11.3408 ns
       - +0.1168, +0.1168 ns
       - 141 of 142 inputs within 1 ps
     * - fast ``func``
       - +2.6683, +2.6543 ns
       - +0.0371, +0.0371 ns
       - all 132 inputs within 15 ps

  At the fast corner the read-back's reference clock pin differs from
  sign-off's, which moves the budgets by up to 14 ps.

* Liberty models in OpenSTA with the SDC's port budgets, against the netlist
  timing of the same corner. Clock latency: the model's ``clk`` arcs run from
  1.974 to 2.672 ns at slow and 0.843 to 1.218 ns at fast, equal to the
  netlist's within 0.1 ps (without derate); with the 5% late derate the
  netlist reads 2.073 to 2.805 ns, and the project's clock-tree check 2.084 to
  2.847 ns. ``hclk``: 0.706 to 0.782 ns at slow.

Differences over 3% of the period
---------------------------------

At the fast corner none. At the slow corner ten port checks, in two groups:

.. list-table::
   :header-rows: 1

   * - Port check
     - Model slack
     - Netlist slack
     - Difference
   * - ``bin_ready`` setup
     - 1.0420 ns
     - 0.7704 ns
     - +0.2716 ns (3.39%)
   * - ``bin_ready`` hold
     - 1.0595 ns
     - 0.7673 ns
     - +0.2922 ns (3.65%)
   * - ``smp_data`` setup (worst bit)
     - 3.2391 ns
     - 2.9794 ns
     - +0.2597 ns (3.25%)
   * - ``smp_data`` hold (worst bit)
     - 1.1159 ns
     - 0.8496 ns
     - +0.2663 ns (3.33%)

Cause: the model's check arcs carry no timing derate, while the netlist
timing applies the SDC's 5% late derate to the paths behind these ports. The
differences are of the size that 5% of those paths gives at the slow corner;
they were not traced path by path. The model is optimistic by up to 0.29 ns
there, so a chip that budgets from the slow model should keep that margin on
``smp_*`` and ``bin_ready``. Six checks of ``haddr[1:0]`` and ``htrans[0]``
have no path in the netlist and no arc in the model: the AHB slave reads only
``haddr[11:2]`` and ``htrans[1]``.

Bad input
---------

``make views-readback-bad`` doubles one resistor of the slow SPEF in a copy
of the views and runs the read-back on it. It failed as it should::

    READBACK FAIL spef slow_1p08V_125C

What was not done
-----------------

The views were not built from a layout that passed sign-off, since none has
yet. The Liberty models were not read by a chip-level flow, only by OpenSTA in
a wrapper.
