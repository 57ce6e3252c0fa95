r17: antenna ratios at the SRAM inputs
======================================

Sign-off's antenna check runs the kit's deck, which counts a gate as
protected on every layer once any diffusion is on its net. We ran a copy of
that deck in which protection counts only from the layer where the diffusion
joins the net (the project's ``antenna_strict`` check, ``make
check-antenna-strict``), first on r13's GDS, and then on a routed experiment
with a diode beside each driven SRAM input. The experiment is not a whole
run: it went from r16's tree stage through routing, GDS and sign-off's
extraction, and had no ECO and no sign-off run.

Probe on r13
------------

On r13's ``eco/6_final.gds`` the check took 16 min 40 s (one core, 4.0 GB)
and found five gates, each as two polygons, all inside SRAM macros about
54 um from the pin edge::

    FIGURE antenna_strict_gate_polygons 10
    FIGURE antenna_strict_worst_ratio 250.2
    MISS gate polygon at 678.5 188.3 um: ratio 241.1, rules Ant.b_Metal2, ...
    MISS gate polygon at 720.8 1437.0 um: ratio 250.2, rules Ant.b_Metal3, ...
    CHECK FAIL antenna_strict: 10 gate polygons over the kit's antenna limits

.. list-table::
   :header-rows: 1

   * - SRAM
     - Nearest pin
     - Driver
     - Cumulative ratio
     - Largest layer part
   * - ``u_bank_s1_b2``
     - ``B_ADDR[6]``
     - ``sg13g2_buf_2``, joins on Metal4
     - 241.1
     - Metal2, 237.0
   * - ``u_bank_s1_b0``
     - ``B_ADDR[2]``
     - ``sg13g2_buf_4``, joins on Metal5
     - 246.3
     - Metal3, 146.6
   * - ``u_bank_s1_b0``
     - ``B_ADDR[5]``
     - ``sg13g2_buf_8``, joins on Metal5
     - 203.9
     - Metal3, 125.7
   * - ``u_bank_s0_b0``
     - ``A_CLK``
     - tree buffer ``sg13g2_buf_16``, joins on Metal4
     - 250.2
     - Metal3, 189.1
   * - ``u_bank_s1_b3``
     - ``A_ADDR[5]``
     - ``sg13g2_buf_8``, joins on Metal5
     - 209.5
     - Metal4, 132.0

The kit's limit for a gate without a diode is 200. The pins were matched to
the gates by position only, and the joining layer is where the router's
check (``check_antennas -net -verbose``) starts to count the driver's
diffusion. That check passed these nets with ratios 12 to 24 times lower on
the same layers (``B_ADDR[6]``: 9.75 on Metal2, where the deck reads 237.0;
``A_CLK``: 15.08 on Metal3 against 189.1), since it takes gate and metal
areas from the SRAM view (0.20 um2 of gate for each input) and not from the
macro's layout.

Fix
---

Before global routing, ``flow/global_route.tcl`` now places an
``sg13g2_antennanp`` 10.5 um off each driven SRAM input pin, just outside the
pin edge's keep-out, and connects it to the pin's net. Nets from tie cells are
left out. All other cells are locked while the new ones are legalized, then
the supplies are connected again. That gives 432 diodes (54 an SRAM), moved
at most 21.6 um by legalization, with 1.1 fF each on the net.

Experiment
----------

From r16's ``4_1_cts.odb`` at six threads, with the diode step, through
``do-route do-finish do-gds``, then ``signoff run --only parasitics``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Global route overflow
     - Wire length
     - Flow's final setup slack
     - ``clk`` insertion and skew, sign-off SPEF
     - ``antenna_strict``
   * - r16 base layout, no diodes (eight threads)
     - 0
     - 5,189,306 um
     - +0.23 ns
     - see r16's record
     - not run
   * - r16 tree stage with diodes (six threads)
     - 0
     - 5,191,228 um
     - +0.15 ns
     - 2.557 and 0.503 ns, clock-tree check passed
     - passed, 0 items

The two rows differ in thread count too, so the slack difference is not the
diodes' alone. The first whole run with the diodes is r18.
