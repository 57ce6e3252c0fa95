r03: first power estimate on the placed netlist
===============================================

The idle, half-rate and sustained runs of the bench were simulated at gate
level on the placed database of r02 (commit ``fe94236``, ``LANES`` = 1), and
their activity was read into ``report_power`` at the typical corner with
placement parasitics (``make check-gated-share check-power-ratio`` with
``GATED_DESIGN`` and ``POWER_DESIGN`` set to ``3_place.odb``)::

    FIGURE gated_flop_pct 99.38
    CHECK PASS gated_share
    FIGURE idle_power_mw 0.324
    FIGURE half_power_mw 11.402
    FIGURE sustained_power_mw 22.189
    FIGURE sram_idle_power_mw 0.003
    FIGURE sram_half_power_mw 4.539
    FIGURE sram_sustained_power_mw 16.919
    FIGURE idle_ratio_pct 1.46
    FIGURE half_ratio_pct 51.38
    CHECK PASS power_ratio

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Placed estimate
   * - Standard-cell power, sustained
     -
     - 22.19 mW
   * - Idle against sustained
     - at most 15%
     - 1.46%
   * - Half rate against sustained
     - at most 65%
     - 51.38%
   * - Flops behind clock gates
     - at least 90%
     - 99.38% (42 of 6,761 ungated)

The idle figure is optimistic. The placed netlist has no clock tree, so the
free-running trunk up to the branch gates, which the plan expects to dominate
idle power, is only a bare net here. The SRAM figures rest on the typical
Liberty model alone and are estimates. The measurement must be repeated on the
routed database with its extracted parasitics.
