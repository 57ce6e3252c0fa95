r27 at 7.0 ns: where the time goes
==================================

The 7.0 ns derivative keeps the function, ports and outline of the 8.0 ns
block and builds each bank from two ``RM_IHPSG13_2P_256x32_c2_bm_bist``
macros. We timed r27's signed-off layout and its placed database against
the derivative's constraints, to find the paths that miss 7.0 ns, by how
much and why. The func SDC was read with
``REDWING_CLK_PERIOD=7.0`` and ``REDWING_CLK_SETUP_UNCERTAINTY=0.21``, which
moves ``clk``, its uncertainty and the port budgets and leaves ``hclk`` and
the hold uncertainty as they are. Setup is judged at the slow corner in
``func``, as sign-off judges it.

The final database was read as sign-off reads it: the Liberty of the corner,
sign-off's SPEF ahead of the SDC (so that the port budgets count from the
register nearest the mean clock arrival), and propagated clocks. The same
database was also timed with the SPEF that the ``fill_timing`` check
extracted with the fill tied to ground. The placed database
(``3_place.odb``) was timed with ideal clocks and the flow's wire estimate
(``flow/layer_rc.tcl``, ``estimate_parasitics -placement``). With the
8.0 ns constraints the script gives +0.2425 ns, which is sign-off's r27
figure, so the loading matches sign-off's.

::

    R27_WORK=build/r27_at_7ns runs/r27_at_7ns.sh

runs five single-thread views (``runs/r27_at_7ns.tcl``) on r27's build,
named by ``R27_BUILD``, and prints the tables below (``runs/r27_at_7ns.py``,
which also writes them as ``tables.rst`` in the work folder). It takes about
40 s.

.. list-table:: r27 at both periods, func
   :header-rows: 1

   * - View
     - Setup WNS, ns
     - Setup TNS, ns
     - Failing endpoints
   * - 8.0 ns, sign-off SPEF (r27 as signed off)
     - +0.243
     - 0
     - 0
   * - 7.0 ns, sign-off SPEF
     - -0.728
     - -161.7
     - 529
   * - 7.0 ns, fill as ground
     - -0.917
     - -220.1
     - 699
   * - 7.0 ns, placed, ideal clocks
     - -0.933
     - -149.7
     - 430

::

    signoff: PERIOD 7.000000 0.21 | SLACK slow setup -0.7275 hold 0.1929 | TNS slow setup -161.7074 failing 529
    fill: PERIOD 7.000000 0.21 | SLACK slow setup -0.9173 hold 0.2033 | TNS slow setup -220.0630 failing 699
    placed: PERIOD 7.000000 0.21 | SLACK slow setup -0.9333 hold -0.3943 | TNS slow setup -149.6627 failing 430
    hold: PERIOD 7.000000 0.21 | SLACK fast setup 1.7284 hold 0.0343 | TNS fast setup 0.0000 failing 0
    at8: PERIOD 8.000000 0.24 | SLACK slow setup 0.2425 hold 0.1929 | TNS slow setup 0.0000 failing 0

SRAM read path
--------------

The table follows the Specification's SRAM read path budget. Clock to output
is read from each macro's slow Liberty over the clock slews (0.053 to
0.061 ns) and ``A_DOUT`` loads (5.0 to 43.6 fF) that r27's 256 read paths
have. Our lookups reproduce the timer's clock to output on all 256 paths
within 3.2 ps. The other rows are those of the worst path of each column.
The 256x32 column keeps r27's clock, wire and capture register and adds the
mux that picks the half ahead of the capture register (``bank_sram`` with
``REDWING_BANK_HALVES``), here an ``sg13g2_mux2_1`` beside the register that
drives the shortest ``A_DOUT`` net of r27. That row is an estimate.

.. list-table:: SRAM read path at 7.0 ns, slow corner
   :header-rows: 1

   * - Item
     - 512x32, ns
     - 256x32, ns
   * - Period
     - 7.000
     - 7.000
   * - Setup uncertainty, 3%
     - -0.210
     - -0.210
   * - Clock to output at the slow corner (512x32 6.469 to 6.670, 256x32
       5.178 to 5.379), with 5% late derate
     - -7.004
     - -5.648
   * - Left for wire, flop setup and skew
     - -0.214
     - +1.142
   * - SRAM clock tapped early, mid arrivals on the worst path
     - +0.065
     - +0.065
   * - Derates on the clock paths below their common point, net of CRPR
     - -0.137
     - -0.137
   * - Capture flop setup (``sg13g2_sdfrbpq_1``)
     - -0.318
     - -0.318
   * - ``A_DOUT`` to ``D``
     - -0.149
     - -0.149
   * - Half select, ``sg13g2_mux2_1`` with 5% late derate
     -
     - -0.237
   * - Slack with the largest clock to output
     - -0.754
     - +0.365
   * - Slack of the worst path (timer for 512x32, re-timed for 256x32)
     - -0.728
     - +0.388

Every one of the 256 read paths fails with the 512x32 macro, whose clock to
output alone exceeds the 6.79 ns left after the uncertainty. With the 256x32
halves none fails. The worst bank is ``u_bank_s1_b0`` in both cases:

.. list-table:: Worst read slack of each bank at 7.0 ns, ns
   :header-rows: 1

   * - Macro
     - s0_b0
     - s0_b1
     - s0_b2
     - s0_b3
     - s1_b0
     - s1_b1
     - s1_b2
     - s1_b3
   * - 512x32
     - -0.560
     - -0.492
     - -0.595
     - -0.601
     - -0.728
     - -0.463
     - -0.682
     - -0.578
   * - 256x32
     - +0.579
     - +0.642
     - +0.549
     - +0.512
     - +0.388
     - +0.641
     - +0.462
     - +0.553

The early SRAM clock is smaller than planned. At the slow corner the 6,659
register leaves of ``clk`` arrive between 1.970 and 2.520 ns (mid of early
and late arrival), a spread of 0.550 ns against the 0.3 ns that the
Specification keeps for them. The SRAM clock pins arrive at 2.080 to
2.168 ns, so they lead the register mean by 0.075 to 0.163 ns and their own
bank's capture registers by 0.103 to 0.237 ns, not 0.30 ns. In the setup
check the SRAM pin takes the late derate and the capture register the early
one over the part of the tree that they do not share, which costs 0.137 ns
on the worst path and leaves the SRAM clock 0.072 ns behind the capture
clock there::

    register leaves of clk: 6659, mid arrival 1.970 to 2.520 ns, mean 2.243 ns, spread 0.550 ns
    A_CLK tap to the bank's capture registers: 0.103 to 0.237 ns

SRAM inputs
-----------

Only the address, ``MEN`` and ``B_DIN`` pins are timed, since ``A_WEN``,
``A_REN``, ``B_WEN`` and ``B_REN`` are tied. Here the early SRAM clock
counts against the path: the launching register is late and the SRAM pin
early. The constraint tables of the two macros differ by at most 13 ps at
slow (0.3 ps at fast), and the 256x32 slack equals the 512x32 slack to the
digits shown. The slack uses each path's own pin setup. The
row "left" uses the largest setup of the range.

.. list-table:: SRAM input paths at 7.0 ns, slow corner
   :header-rows: 1

   * - Item
     - Address
     - Enable (``MEN``)
     - Data (``B_DIN``)
   * - Timed paths
     - 144
     - 16
     - 256
   * - Pin setup at slow over r27's slews, ns
     - -0.727 to -0.348
     - 0.356 to 0.820
     - -0.862 to -0.458
   * - SRAM clock early against the launching register, worst path, ns
     - -0.250
     - -0.281
     - -0.263
   * - Left for clock to output, logic and wire, ns
     - 6.888
     - 5.689
     - 6.985
   * - Launch clock to pin, worst path, ns
     - 6.620
     - 6.070
     - 7.031
   * - Slack, 512x32 and 256x32, ns
     - +0.543
     - +0.052
     - +0.252
   * - Worst endpoint
     - ``u_bank_s1_b0.u_macro/B_ADDR[2]``
     - ``u_bank_s0_b3.u_macro/A_MEN``
     - ``u_bank_s1_b3.u_macro/B_DIN[31]``

The enable is the tight one. Its worst path runs 1,618 um from the
sequencer's set state to ``A_MEN`` and fails with fill as ground (-0.360 ns).
The halves put address bit 8 into the same decode, which this estimate does
not include.

Failing setup endpoints by class
--------------------------------

Each failing endpoint is classed by the units of its launch and capture
registers, the clock gates on both clock paths and what its worst path is
made of. The flat netlist names only registers, gates and macros, so what a
path is made of comes from the registers at both ends and the cells between
them. The last column gives the cell count and the Manhattan distance
between the ends of the class's worst path. Clock-gate clones made by the
tree (``u_cell_region_*``) count as their gate, which gives 516 endpoints
for the timer's 529. The fill cost is the class's worst slack with
sign-off's SPEF less that with fill as ground, over the same endpoints, and
the placed and 8.0 ns columns are the worst slack of the same endpoints in
those views (``> +1.0`` or ``> +2.0`` where no endpoint of the class was
reported up to that slack). An endpoint that fails with fill only is
counted in brackets in its class, or in the second table when its path
belongs to no failing class. Every failing path is ``clk`` to ``clk``, and
the branch gates are written west, band and east.

.. list-table:: Failing setup endpoints at 7.0 ns by class, func, slow corner
   :header-rows: 1

   * - Unit, capture <- launch
     - Clock and gates, launch to capture
     - Made of
     - Endpoints (with fill)
     - Worst, sign-off SPEF
     - Fill cost
     - Placed
     - At 8.0 ns
     - Worst path
   * - ``u_bank_s*_b*``
     - ``clk > band to clk > band > u_bank_s*_b*.u_capture_gate``
     - SRAM read
     - 256 (256)
     - -0.728
     - -0.004
     - -0.550
     - +0.242
     - 1 cell (1 buffer or inverters, 0 XOR), 101 um
   * - ``u_processor <- u_processor.u_pool``
     - ``clk > east > u_processor.u_pool.g_third[].u_gate_wide to clk > east > u_processor.g_bank[].u_gate_write``
     - bank write crossbar
     - 10 (16)
     - -0.708
     - +0.210
     - -0.119
     - +0.262
     - 15 cells (7 buffers or inverters, 0 XOR), 1,205 um
   * - ``u_processor <- u_processor.u_fft``
     - ``clk > east > u_processor.u_fft.u_gate_control to clk > east > u_processor.g_bank[].u_gate_write``
     - bank write crossbar
     - 65 (77)
     - -0.702
     - +0.120
     - -0.061
     - +0.268
     - 14 cells (4 buffers or inverters, 3 XOR), 375 um
   * - ``u_processor.u_dispersion <- u_processor``
     - ``clk > east > u_processor.g_bank[].u_gate_word to clk > east > u_processor.u_dispersion.g_lane[].u_lane.u_gate_operand``
     - bank read crossbar
     - 16 (16)
     - -0.665
     - +0.083
     - -0.151
     - +0.305
     - 21 cells (2 buffers or inverters, 0 XOR), 1,306 um
   * - ``u_reg_file``
     - ``clk > u_reg_file.u_bundle_gate to clk``
     - register write decode into clock-gate enables
     - 8 (11)
     - -0.529
     - +0.098
     - > +1.0
     - +0.441
     - 8 cells (5 buffers or inverters, 0 XOR), 904 um
   * - ``u_reg_file``
     - ``clk > u_reg_file.u_bundle_gate to clk > u_reg_file.u_response_gate``
     - register read mux (address decode)
     - 18 (21)
     - -0.428
     - +0.146
     - -0.933
     - +0.542
     - 17 cells (9 buffers or inverters, 0 XOR), 134 um
   * - ``u_gridder.u_kernel_weights <- u_gridder.u_front_end``
     - ``clk > west > u_gridder.u_front_end.u_gate_flags to clk > west > u_gridder.u_front_end.u_gate_place``
     - kernel table (logic ROM) from the fraction
     - 17 (18)
     - -0.419
     - +0.189
     - -0.215
     - +0.551
     - 16 cells (8 buffers or inverters, 0 XOR), 381 um
   * - ``u_processor <- u_processor.u_fft``
     - ``clk > east > u_processor.u_fft.u_gate_control to clk > east``
     - bank write-enable decode into clock-gate enables
     - 2 (2)
     - -0.393
     - +0.177
     - > +1.0
     - +0.577
     - 13 cells (3 buffers or inverters, 3 XOR), 1,398 um
   * - ``u_processor.u_twiddle <- u_processor.u_output``
     - ``clk > east > u_processor.u_output.u_gate_control to clk > east > u_processor.u_twiddle.g_port[].u_gate_index``
     - twiddle table (logic ROM) from the index
     - 18 (25)
     - -0.341
     - +0.134
     - -0.310
     - +0.629
     - 30 cells (10 buffers or inverters, 0 XOR), 1,424 um
   * - ``u_gridder.u_kernel_weights <- u_gridder.u_front_end``
     - ``clk > west > u_gridder.u_front_end.u_calibration.u_gate_low to clk > west > u_gridder.u_front_end.u_gate_place``
     - kernel table (logic ROM) from the fraction
     - 22 (33)
     - -0.265
     - +0.179
     - -0.185
     - +0.705
     - 26 cells (10 buffers or inverters, 1 XOR), 1,584 um
   * - ``u_processor.u_pool``
     - ``clk > east > u_processor.u_pool.g_operand[].u_gate_select to clk > east > u_processor.u_pool.g_first[].u_gate_first``
     - multiplier, partial products (first stage)
     - 15 (46)
     - -0.237
     - +0.158
     - -0.631
     - +0.733
     - 24 cells (5 buffers or inverters, 6 XOR), 324 um
   * - ``u_processor.u_fft``
     - ``clk > east > u_processor.u_fft.u_gate_control to clk > east > u_processor.u_fft.u_gate_first``
     - butterfly add after the rotation
     - 3 (5)
     - -0.195
     - +0.085
     - +0.217
     - +0.775
     - 28 cells (13 buffers or inverters, 1 XOR), 653 um
   * - ``u_gridder.u_front_end``
     - ``clk > west > u_gridder.u_front_end.u_calibration.u_gate_high to clk > west > u_gridder.u_front_end.u_calibration.u_gate_high``
     - forward-difference add (61 bits)
     - 3 (4)
     - -0.179
     - +0.074
     - +0.927
     - +0.790
     - 19 cells (2 buffers or inverters, 1 XOR), 489 um
   * - ``u_processor.u_output <- port``
     - ``clk to clk > east``
     - port input (bin_ready)
     - 2 (3)
     - -0.178
     - +0.134
     - > +1.0
     - +0.792
     - 6 cells (3 buffers or inverters, 0 XOR), 111 um
   * - ``u_processor.u_twiddle <- u_processor.u_fft``
     - ``clk > east > u_processor.u_fft.u_gate_control to clk > east > u_processor.u_twiddle.g_port[].u_gate_index``
     - twiddle table (logic ROM) from the index
     - 17 (17)
     - -0.174
     - +0.186
     - -0.414
     - +0.796
     - 26 cells (9 buffers or inverters, 3 XOR), 378 um
   * - ``u_gridder.u_front_end``
     - ``clk > west > u_gridder.u_front_end.u_calibration.u_gate_low to clk > west > u_gridder.u_front_end.u_gate_place``
     - forward-difference add into the grid index
     - 2 (4)
     - -0.170
     - +0.230
     - +0.653
     - +0.800
     - 22 cells (4 buffers or inverters, 1 XOR), 1,063 um
   * - ``u_processor.u_pool <- u_processor.u_fft``
     - ``clk > east > u_processor.u_fft.u_gate_second to clk > east > u_processor.u_pool.g_first[].u_gate_first``
     - multiplier, partial products (first stage)
     - 15 (36)
     - -0.169
     - +0.164
     - -0.336
     - +0.801
     - 29 cells (5 buffers or inverters, 0 XOR), 1,345 um
   * - ``u_processor <- u_processor.u_dispersion``
     - ``clk > east > u_processor.u_dispersion.u_gate_control to clk > east``
     - bank write-enable decode into clock-gate enables
     - 1 (1)
     - -0.155
     - +0.551
     - > +1.0
     - +0.815
     - 16 cells (6 buffers or inverters, 6 XOR), 1,298 um
   * - ``u_gridder.g_lane[].u_lane``
     - ``clk > band > u_gridder.g_lane[].u_lane.u_gate_write to clk > band > u_gridder.g_lane[].u_lane.u_gate_write``
     - accumulate: forwarding mux and 32-bit add
     - 1 (3)
     - -0.151
     - +0.165
     - +0.534
     - +0.819
     - 18 cells (4 buffers or inverters, 1 XOR), 694 um
   * - ``u_processor.u_pool <- u_processor``
     - ``clk > east > u_processor.u_gate_sequence to clk > east``
     - step decode into clock-gate enables
     - 1 (1)
     - -0.146
     - +0.123
     - > +1.0
     - +0.824
     - 6 cells (1 buffer or inverters, 0 XOR), 521 um
   * - ``u_gridder.g_lane[].u_lane``
     - ``clk > band > u_gridder.g_lane[].u_lane.u_gate_add to clk > band > u_gridder.g_lane[].u_lane.u_gate_write``
     - accumulate: forwarding mux and 32-bit add
     - 4 (9)
     - -0.145
     - +0.134
     - +0.501
     - +0.825
     - 20 cells (4 buffers or inverters, 2 XOR), 206 um
   * - ``u_processor.u_dispersion``
     - ``clk > east > u_processor.u_dispersion.g_lane[].u_lane.u_gate_high to clk > east > u_processor.u_dispersion.g_lane[].u_lane.u_gate_operand``
     - sine table (logic ROM) from the phase
     - 7 (17)
     - -0.086
     - +0.182
     - -0.139
     - +0.884
     - 26 cells (8 buffers or inverters, 1 XOR), 268 um
   * - ``u_processor <- u_processor.u_pool``
     - ``clk > east > u_processor.u_pool.g_second[].u_gate_second to clk > east > u_processor.g_bank[].u_gate_write``
     - bank write crossbar
     - 2 (2)
     - -0.080
     - +0.248
     - +0.124
     - +0.890
     - 14 cells (4 buffers or inverters, 0 XOR), 926 um
   * - ``u_processor.u_dispersion <- u_sequencer``
     - ``clk > u_sequencer.u_order_gate to clk > east > u_processor.u_dispersion.g_lane[].u_lane.u_gate_high``
     - bank-set select fan-out into the dispersion lane
     - 2 (8)
     - -0.074
     - +0.162
     - -0.735
     - +0.896
     - 20 cells (7 buffers or inverters, 2 XOR), 1,654 um
   * - ``u_processor.u_pool <- u_processor.u_twiddle``
     - ``clk > east > u_processor.u_twiddle.g_port[].u_gate_port to clk > east > u_processor.u_pool.g_first[].u_gate_first``
     - multiplier, partial products (first stage)
     - 3 (13)
     - -0.052
     - +0.270
     - -0.419
     - +0.917
     - 24 cells (6 buffers or inverters, 3 XOR), 1,190 um
   * - ``u_processor <- u_processor.u_pool``
     - ``clk > east > u_processor.u_pool.g_third[].u_gate_third to clk > east > u_processor.g_bank[].u_gate_write``
     - bank write crossbar
     - 1 (4)
     - -0.051
     - +0.127
     - -0.069
     - +0.919
     - 27 cells (5 buffers or inverters, 0 XOR), 1,557 um
   * - ``u_processor.u_output <- port``
     - ``clk to clk > east > u_processor.u_output.u_skid.u_gate_control``
     - port input (bin_ready)
     - 1 (1)
     - -0.032
     - +0.161
     - +0.679
     - +0.938
     - 7 cells (3 buffers or inverters, 0 XOR), 199 um
   * - ``u_processor.u_pool <- u_processor.u_output``
     - ``clk > east > u_processor.u_output.u_gate_operand to clk > east > u_processor.u_pool.g_first[].u_gate_first``
     - multiplier, partial products (first stage)
     - 1 (1)
     - -0.031
     - +0.225
     - -0.060
     - +0.939
     - 19 cells (3 buffers or inverters, 9 XOR), 1,191 um
   * - ``u_gridder.g_lane[].u_lane <- u_gridder.u_kernel_weights``
     - ``clk > west > u_gridder.u_kernel_weights.u_gate_flags to clk > band``
     - lane valid into clock-gate enables
     - 2 (2)
     - -0.031
     - +0.392
     - > +1.0
     - +0.939
     - 7 cells (4 buffers or inverters, 0 XOR), 1,309 um
   * - ``u_processor.u_fft <- u_processor``
     - ``clk > east > u_processor.g_bank[].u_gate_word to clk > east > u_processor.u_fft.u_gate_first``
     - bank read crossbar
     - 1 (2)
     - -0.005
     - +0.110
     - +0.623
     - +0.965
     - 21 cells (3 buffers or inverters, 2 XOR), 1,518 um

.. list-table:: Classes that fail with fill as ground only
   :header-rows: 1

   * - Unit, capture <- launch
     - Clock and gates, launch to capture
     - Made of
     - Endpoints (with fill)
     - Worst, sign-off SPEF
     - Fill cost
     - Placed
     - At 8.0 ns
     - Worst path
   * - ``u_bank_s*_b* <- u_sequencer``
     - ``clk > u_sequencer.g_set[].u_state_gate to clk > band``
     - SRAM input, enable
     - 0 (3)
     - +0.052
     - +0.412
     - > +1.0
     - +1.022
     - 11 cells (6 buffers or inverters, 0 XOR), 1,618 um
   * - ``u_bank_s*_b* <- u_sequencer``
     - ``clk > u_sequencer.g_set[].u_state_gate to clk > band``
     - SRAM input, data
     - 0 (9)
     - +0.252
     - +0.579
     - > +1.0
     - +1.222
     - 14 cells (9 buffers or inverters, 0 XOR), 2,231 um
   * - ``u_gridder.u_front_end``
     - ``clk > west > u_gridder.u_front_end.u_gate_flags to clk > west``
     - clock-gate enable
     - 0 (1)
     - +0.008
     - +0.289
     - > +1.0
     - +0.978
     - 6 cells (2 buffers or inverters, 0 XOR), 624 um
   * - ``u_processor.u_pool <- u_processor.u_output``
     - ``clk to clk > east``
     - multiplier, sum (second stage)
     - 0 (1)
     - +0.065
     - +0.262
     - > +1.0
     - +1.035
     - 5 cells (2 buffers or inverters, 0 XOR), 1,739 um
   * - ``u_gridder.u_front_end``
     - ``clk > west > u_gridder.u_front_end.u_gate_frame to clk > west > u_gridder.u_front_end.u_calibration.u_gate_high``
     - sweep direction select into the forward differences
     - 0 (2)
     - +0.088
     - +0.198
     - +0.339
     - +1.058
     - 11 cells (5 buffers or inverters, 0 XOR), 935 um
   * - ``u_bank_s*_b* <- u_sequencer``
     - ``clk > u_sequencer.g_set[].u_state_gate to clk > band``
     - set state decode into the read enable
     - 0 (1)
     - +0.287
     - +0.394
     - > +1.0
     - +1.257
     - 10 cells (5 buffers or inverters, 0 XOR), 1,361 um
   * - ``u_gridder.u_kernel_weights``
     - ``clk > west > u_gridder.u_kernel_weights.u_gate_operand to clk > west > u_gridder.u_kernel_weights.u_gate_partial``
     - weight multiplier, partial products
     - 0 (4)
     - +0.119
     - +0.224
     - +0.110
     - +1.089
     - 19 cells (3 buffers or inverters, 7 XOR), 294 um
   * - ``u_reg_file <- u_gridder.u_front_end``
     - ``clk > west > u_gridder.u_front_end.u_gate_flags to clk > u_reg_file.u_dropped_gate``
     - event counter
     - 0 (1)
     - +0.049
     - +0.135
     - > +1.0
     - +1.019
     - 24 cells (4 buffers or inverters, 1 XOR), 595 um
   * - ``u_bank_s*_b* <- u_processor``
     - ``clk > east > u_processor.u_gate_request to clk > band``
     - SRAM input, data
     - 0 (1)
     - +0.274
     - +0.352
     - > +1.0
     - +1.244
     - 11 cells (5 buffers or inverters, 0 XOR), 759 um
   * - ``u_gridder.u_front_end``
     - ``clk > west > u_gridder.u_front_end.u_gate_frame to clk > west > u_gridder.u_front_end.u_calibration.u_gate_low``
     - sweep direction select into the forward differences
     - 0 (1)
     - +0.147
     - +0.206
     - +0.673
     - +1.117
     - 9 cells (5 buffers or inverters, 0 XOR), 1,069 um
   * - ``u_processor.u_output``
     - ``clk > east > u_processor.u_output.u_gate_power to clk > east > u_processor.u_output.g_log[].u_log.u_gate_first``
     - log2 table (logic ROM)
     - 0 (3)
     - +0.118
     - +0.142
     - +0.316
     - +1.088
     - 32 cells (9 buffers or inverters, 0 XOR), 248 um
   * - ``u_sequencer``
     - ``clk > u_sequencer.g_set[].u_clear_gate to clk``
     - clock-gate enable
     - 0 (1)
     - +0.168
     - +0.188
     - +0.974
     - +1.138
     - 13 cells (1 buffer or inverters, 1 XOR), 890 um
   * - ``u_reg_file <- u_gridder.u_front_end``
     - ``clk > west > u_gridder.u_front_end.u_gate_flags to clk``
     - clock-gate enable
     - 0 (1)
     - +0.067
     - +0.085
     - > +1.0
     - +1.037
     - 9 cells (7 buffers or inverters, 0 XOR), 365 um
   * - ``u_processor.u_dispersion <- u_sequencer``
     - ``clk > u_sequencer.u_order_gate to clk > east > u_processor.u_dispersion.g_lane[].u_lane.u_gate_low``
     - bank-set select fan-out into the dispersion lane
     - 0 (1)
     - +0.118
     - +0.133
     - -0.365
     - +1.088
     - 28 cells (9 buffers or inverters, 0 XOR), 1,464 um


Hold and ``bin_ready``
----------------------

Hold does not move with the period. The worst ``func`` hold at the fast
corner is the one that r27 signed off::

    worst hold, fast, 7.0 ns: +0.0343 ns at u_bank_s1_b3.u_macro/A_ADDR[7] from u_processor.read_address[7]$_DFF_P_/Q (SRAM input, address)

``bin_ready`` has 7.0 - 4.0 - 0.21 = 2.79 ns from the pin, counted from the
register nearest the mean clock arrival (2.355 ns late). Its worst path ends
at the enable of a skid entry's clock gate, whose clock pin is early
(1.646 ns) and whose setup is 0.282 ns, so 1.799 ns are left. The path takes
1.977 ns. The ``sg13g2_buf_1`` input buffer takes 0.456 ns driving 96 fF, a
long net to two loads, and the last gate takes 0.447 ns driving 43 fF into
the entry gate and the clone that the tree made of it::

    signoff bin_ready: slack -0.178 ns, pin to u_processor.u_output.u_skid.g_entry[2].u_gate_entry.u_cell_region_6/GATE 1.977 ns, available 1.799 ns against a budget of 2.79 ns (reference clock 2.355, capture clock 1.646, setup 0.282, crpr 0.000, cells sg13g2_buf_1 sg13g2_nor2b_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_inv_1 sg13g2_nor3_2)
    fill bin_ready: slack -0.312 ns, pin to u_processor.u_output.u_skid.g_entry[2].u_gate_entry.u_cell_region_6/GATE 2.100 ns, available 1.789 ns against a budget of 2.79 ns
    placed bin_ready_gate: slack +1.010 ns, pin to u_processor.u_output.u_skid.g_entry[0].u_gate_entry.u_cell/GATE 1.609 ns, available 2.619 ns against a budget of 2.79 ns

What each class would need
--------------------------

These are suggestions from the paths above, not measured fixes.

* SRAM read: the 512x32 macro can't meet 7.0 ns. The 256x32 halves leave
  about +0.39 ns with the half-select mux, provided the mux sits beside the
  capture register. The early SRAM clock should be restored to the planned
  0.3 ns, and the clock paths of the macro and its capture registers should
  part as late as possible, since the derates take 0.14 ns of the tap.
* Bank write crossbar (``write_data``, ``write_address``) and bank read
  crossbar (``bank_word`` into the dispersion lane and the FFT): these cross
  1.2 to 1.6 mm between the east column and the bands with chains of repair
  buffers, and ``bank_word`` loads its flops to 1.29 ns clock to output.
  Register the word at the column edge and give the wire its own cycle
  (split the stage), or duplicate and upsize the launching registers. A
  stage costs processing latency and must fit in the 236 cycles that the
  bench left under the latency limit.
* Register write decode, bank write-enable decode, step decode and lane
  valid into clock-gate enables: the gate's clock pin is 0.4 to 0.7 ns ahead
  of the leaves. Decode one cycle earlier and register the enables (retime),
  where the register handshake and the bank write pipeline can take the
  cycle.
* Register read mux: the worst path has 2.3 mm of route between ends 134 um
  apart, so the mux gathers from registers far apart. Take one more ``clk``
  cycle for the read data, which the handshake allows, or group the register
  file (floorplan).
* Kernel, twiddle, sine and log2 tables (logic ROMs): the index arrives late
  from a loaded register (``step_start`` at 1.11 ns clock to output) or from
  far away (1.4 mm from the output stage to the twiddle table). Register the
  table index one stage earlier or duplicate its register beside the table.
* Pool multipliers, first stage: the operand select (pool
  ``output_selected``, FFT ``upper``, twiddle ``cosine``) sits in front of the
  partial products. Move the select into the previous stage, and place the
  pool nearer the FFT datapath (up to 1.35 mm now). The gridder's weight
  multipliers fail with fill only (-0.105 ns) and need a faster first stage.
* Accumulate loop (forwarding mux and 32-bit add), 61-bit forward
  differences and the butterfly add: these close on themselves or are
  single adders, so they need a faster adder (carry-select or split carry)
  rather than a stage. They miss by 0.15 to 0.2 ns.
* Bank-set select (``processing_set``) and the sequencer's set state into
  ``MEN``, ``B_DIN`` and ``read_pending``: 1.4 to 2.2 mm from the sequencer.
  Duplicate these registers beside the east column and the bands, and decode
  ``MEN`` with address bit 8 a cycle ahead for the halves.
* ``bin_ready``: upsize the input buffer and place it nearer its loads, keep
  the tree from cloning the skid entry gates, or load the skid entries through a data enable instead of
  clock gates so that the capture is at the leaf clock.

What was not checked
--------------------

* The 256x32 figures rest on the Liberty tables applied to r27's paths, clock
  slews and loads. They are not from a layout with the halves, whose macros
  are 702.83 x 136.97 um and move every bank pin and wire. The half-select
  mux is an estimate, and the enable decode with address bit 8 is left out.
* Hold was timed at the fast corner with sign-off's SPEF only, not with fill
  as ground. The ``shift`` mode and the typical corner were not timed, and
  slew and capacitance were not read again (they do not depend on the
  period).
* The placed figures have ideal clocks and no repair, so they show neither
  the gate and SRAM clock offsets nor the repair buffers.
* The fill figures rest on fill extracted as ground, which bounds its effect
  from above.
* A class's "made of" comes from the worst path of the class only. Rules on
  register names give it, and a path that matches no rule is called control
  logic or arithmetic by its share of XOR cells.
