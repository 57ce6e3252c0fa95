Integration notes
=================

Redwing-NUFFT is delivered as one hard macro, ``redwing_nufft``, for IHP
SG13G2. The chip places eight of them, each with its sample pins next to its ADC
capture block and its bin output routed across the die to the frame writer. Ports,
registers and ordering rules are in the Interface note, and the derivations
behind the figures below are in the specification.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Budget in ``func``
   * - West, at the southwest corner
     - ``clk``, ``rst_n``
     - 2
     - Clock pin where the chip's spine ends, ``rst_n`` asynchronous
   * - West
     - ``smp_data[11:0]``, ``smp_valid``, ``smp_start``, ``smp_dir``
     - 15
     - 3.2 ns input delay
   * - East
     - ``bin_data[31:0]``, ``bin_valid``, ``bin_last``, ``bin_ready``
     - 35
     - 4.0 ns input and output delay
   * - North, west part
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 88
     - 9.0 ns input and output delay
   * - South, west part
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 18
     - 10 ns input and output delay in ``shift``

The budgets assume ``sg13g2_buf_2`` drivers on data inputs, ``sg13g2_buf_8``
on the two clock pins and 20 fF on each output, and they are counted from the
mean clock arrival at the port registers. ``scan_en`` and ``test_mode`` must be
held low in function.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Insertion delay
     - Skew
   * - ``clk``
     - 8.0 ns
     - 40 ns
     - At most 2.7 ns at the slow corner, 2.3 ns planned
     - Within 0.6 ns
   * - ``hclk``
     - 20.0 ns
     - 40 ns
     - At most 2.7 ns
     - Within 0.6 ns

The two clocks are asynchronous, and the chip needs no timing between them at
the block's pins. The SRAM clock pins are tapped about 0.3 ns ahead of the
register leaves, and that offset is inside the skew figure.

On the routed layout after the ECO (run r08) the largest insertion delay over
both corners and modes is 2.557 ns on ``clk`` and 0.840 ns on ``hclk``, with
skews of 0.616 ns and 0.086 ns (sign-off's parasitics). The ``clk`` skew is
16 ps over its limit and is an open item.

Resets
------

``rst_n`` asserts asynchronously and may be driven from any domain. The core
leaves reset on the second ``clk`` edge after it rises, so ``clk`` must run
then. ``hresetn`` must be synchronous to ``hclk``. Each reset must be held low
for at least 60 ns, and either may be asserted alone:

* ``rst_n`` alone returns the configuration registers to their defaults and
  clears both bank sets (512 cycles). Software should wait for
  ``STATUS.INIT_DONE`` before it sets ``CTRL.ENABLE``, since sweeps that start
  during the clear are dropped.
* ``hresetn`` alone leaves the registers and the running A-scans untouched. An
  access in flight ends unseen by the master, and a transfer in the first cycle
  after ``hresetn`` rises is accepted.

Power
-----

The block has one supply (``VDD``) and one ground (``VSS``), and the SRAM
array supply is connected to ``VDD`` inside the block. The power pins are
vertical TopMetal1 straps, and the chip connects them from TopMetal2. The block
has nothing on TopMetal2, which belongs to the chip. Chip straps over the
block must keep the kit's TM2.bR spacing (5 um between TopMetal2 lines wider
than 5 um that run side by side for more than 50 um), rings included.

The block holds its static IR drop within 3% on each rail, measured from its
TopMetal1 pins. The chip's drop to those pins adds to it, so the chip's
budget must leave room for the block's share.

Views
-----

``make views`` builds the hand-off views from the routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - GDS
     - Chip assembly and DRC and LVS
   * - Abstract LEF
     - Placement and routing at chip level
   * - Liberty, slow (1.08 V, 125 C) and fast (1.32 V, -40 C)
     - Chip timing at both corners
   * - Netlist
     - Chip LVS and gate simulation
   * - SPEF
     - Parasitics of the block's nets
   * - SDC
     - The block's constraints in ``func`` and ``shift``

The fast Liberty is built with the SRAM macro's fast model, which IHP gives at
1.32 V and -55 C rather than -40 C.

Scan
----

The block has full scan in eight chains, seven on ``clk`` and one on ``hclk``,
with no lock-up latches. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1
and both clocks run at 40 ns (25 MHz). ``test_mode`` bypasses the reset
synchronizer, so ``rst_n`` acts directly in capture. The clock gates are
transparent while ``scan_en`` is 1.

Chains 0 to 6 (``clk``) hold 951 or 952 flops each and chain 7 (``hclk``)
holds 102.

The eight SRAM macros are not covered by scan or BIST. Their BIST ports are
tied off inside the block and their enables are held low during shift. The
paths from the macro outputs to their capture registers are not tested either.

Estimates
---------

These figures are estimates until the routed block is signed off:

* the cell count and standard-cell area, and so the outline, until the first
  synthesis,
* clock insertion delay and skew before the routed tree is extracted,
* SRAM power, which rests on the macro's Liberty tables and has no leakage
  figure, and is reported apart from standard-cell power,
* static IR drop, which reaches only the SRAM power pins because the macros
  enter the analysis through their abstract view,
* fast-corner timing of the SRAM paths, which rests on the -55 C model.
