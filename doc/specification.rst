Specification
=============

Redwing-NUFFT is the nonuniform-FFT A-scan engine of our swept-source OCT
processor. The processor carries eight engines, and each one takes every eighth
sweep of a 100 kHz source. An engine therefore has 10,000 cycles of its 125 MHz
clock for each A-scan. The block is hardened as one flat macro,
``redwing_nufft``, on IHP SG13G2. It contains about 32,000 cells (estimated)
and eight two-port SRAMs.

Design
------

A sweep of 1,024 ADC samples enters on the west edge, one per cycle at most.
The front end places each sample on a 2,048-point wavenumber grid (twice
oversampled) with a fifth-order calibration polynomial. The gridder weights
each sample with four Kaiser-Bessel taps and accumulates the four products
into four adjacent grid points, one per bank of a bank set. When the sweep is
gridded, its set is processed in three steps on the same banks:

* a dispersion pass multiplies each grid point by a polynomial phase and moves
  it into the FFT's bank order,
* two interleaved 1,024-point radix-4 FFTs run in place,
* the output stage fuses the last radix-2 step of the 2,048-point transform,
  takes the log2 of the power of the 1,024 positive-depth bins, adds
  deapodization and sends the bins out of the east edge, two per cycle.

The output stage writes zero back to each word that it reads, which leaves the
set cleared. There are two bank sets, and the other set grids the next
sweep meanwhile. Software sets the block up over AHB-Lite on the north edge.
All number formats and rounding steps are fixed in the Arithmetic note, and the
RTL is bit-exact to the reference model.

The block is not partitioned. At its size it closes in one flat run, and the
bank crossbars are bound too tightly to the datapath to cut cleanly. The rules
that only apply to a hierarchy (flat timing across levels, a shared IR-drop
budget) are met by construction.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Pin
   * - ``clk``
     - 8.0 ns
     - 40 ns
     - Southwest corner, west edge
   * - ``hclk``
     - 20.0 ns
     - 40 ns
     - North edge

The two clocks are asynchronous. In ``func`` mode ``scan_en`` and
``test_mode`` are 0. In ``shift`` mode ``test_mode`` is 1, ``scan_en`` moves
as the test protocol sets out (Test), both clocks run at 40 ns (25 MHz), and
each scan chain shifts on the clock of its domain.

``rst_n`` resets the core domain. It asserts asynchronously and is released
through a two-flop reset synchronizer, and the core leaves reset on the second
``clk`` edge after ``rst_n`` rises. ``test_mode`` bypasses the synchronizer.
``hresetn`` resets the fabric domain. It asserts asynchronously and is
released synchronously to ``hclk``. The AHB slave takes it directly at the
asynchronous resets of its flops with a reset, so ``hreadyout`` goes high and
``hresp`` to OKAY as soon as it falls, and its release is timed as recovery
and removal with the AHB input budget (9.0 ns). The configuration registers
are in the core domain.

A core reset alone has these effects:

* the core registers return to their reset values, including the staged and
  active coefficient sets, ``CTRL.ENABLE`` and the counters,
* both bank sets go to INIT and are cleared (512 cycles), and the sweep being
  gridded and the A-scan being processed are lost without being counted,
* ``bin_valid`` falls with the reset, which is the one case in which it falls
  without a transfer,
* the AHB slave sees the core reset through a reset synchronizer on ``hclk``
  and a second two-flop synchronizer behind it (asserted within two edges,
  released four ``hclk`` edges after ``rst_n`` rises), and answers the access
  in flight and any access meanwhile with ERROR. An access that the core had
  acknowledged before the reset can still end with OKAY, as the Interface
  note sets out in Where requests meet.

Seen from the AHB side, the core leaves reset when that synchronizer
releases. Because four ``hclk`` edges take longer than two ``clk`` edges, the
core is out of reset before the slave lets the first access through, and that
access completes normally. An access sampled at one of the first three
``hclk`` edges after ``rst_n`` rises gets ERROR.

A fabric reset alone returns the slave to idle. The access in flight ends
unseen by the master, and a write in flight is applied whole or not at all.
The core keeps gridding and processing, and the registers keep their values.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must be held low for at least 60 ns (three ``hclk`` periods). The
length comes from the register handshake, which a reset of either side must
leave in a state that the other side can see:

* ``rst_n`` clears the core's acknowledge, and it must last until the slave's
  two-flop synchronizer has seen the acknowledge low. That takes two edges of
  ``hclk`` (40 ns).
* ``rst_n`` is asynchronous to ``hclk``. One more ``hclk`` period (20 ns)
  covers the phase between its assertion and the first capturing edge.
* ``hresetn`` clears the slave's request. The core sees it low after two
  ``clk`` edges and drops its acknowledge one cycle later (24 ns), well within
  the same 60 ns.

The core pipelines need no more than this because all control flops have an
asynchronous reset, and the bank contents are cleared after the reset.

Interfaces
----------

The Interface note gives the ports, registers and ordering rules. This section
gives what the design needs from it.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Ports
     - Budget in ``func``
   * - Clock, core reset
     - Southwest corner, west edge
     - ``clk``, ``rst_n``
     - ``rst_n`` asynchronous
   * - Samples
     - West
     - ``smp_data[11:0]``, ``smp_valid``, ``smp_start``, ``smp_dir``
     - 3.2 ns input delay
   * - Bins
     - East
     - ``bin_data[31:0]``, ``bin_valid``, ``bin_last``, ``bin_ready``
     - 4.0 ns input and output delay
   * - AHB-Lite slave
     - North, west part
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``,
       ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``,
       ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - 9.0 ns input and output delay
   * - Test
     - South, west part
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 10 ns input and output delay, ``shift`` only

All data inputs and outputs of the sample, bin and AHB interfaces are
registered at the port with no logic between pin and flop. Two handshake paths
are the exceptions, and both are timed within their budgets:

* ``bin_ready`` drives the enable of the bin output register and the skid
  buffer directly. It has 8.0 - 4.0 - 0.24 = 3.76 ns from the pin.
* ``hsel``, ``htrans``, ``hready`` and ``hsize`` are decoded straight into the
  ``hreadyout`` and ``hresp`` flops, so that IDLE gets a zero-wait OKAY and a
  wrong size gets ERROR. They have 20.0 - 9.0 - 0.6 = 10.4 ns from the pin.

Port budgets are counted from the mean clock arrival at the port registers.
Drivers are ``sg13g2_buf_2`` on data inputs and ``sg13g2_buf_8`` on the clock
pins, and output loads are 20 fF.

Units and pipeline
------------------

Each register group sits behind a leaf clock gate (``clock_gate``, wrapping
``sg13g2_slgcp_1``) whose test enable is ``scan_en``. Only synchronizers and
the flops that sample port handshakes run ungated. Branch gates at the trunk's
branches into the west column, the bands and the east column stop whole
regions, including the SRAM clocks, while their units are idle. Each unit
exports a registered ``active`` signal that is high at least one cycle before
it needs clock edges. SRAMs, clock gates and synchronizers are used only
through their wrappers (``bank_sram``, ``clock_gate``, ``sync_2ff``,
``reset_sync``).

Front end
~~~~~~~~~

The front end registers the sample port, frames sweeps and evaluates the
calibration polynomial by forward differences, one sample per cycle. There is
one set of six differences for each sweep direction, loaded into the working
differences at ``smp_start``. Each sample leaves with an 11-bit grid index, a
6-bit fraction, its direction and the number of its bank set.

The differences are 61 bits wide (11 integer and 50 fraction bits) and are
written as two register words each. The width follows from the last sample. A
quantization error in the fifth-order difference ``D[5]`` reaches the position
of sample 1,023 multiplied by C(1023, 5) = 9.25e12. With 50 fraction bits, half
an LSB gives 9.25e12 x 2^-51 = 0.0041 grid points, under half of one fraction
step (1/128). A single 32-bit word (21 fraction bits) would give 2.2 million
points and 48 bits would still give 34 points.

Gridder
~~~~~~~

A fixed table gives four 14-bit Kaiser-Bessel weights from the fraction. Four
12 x 14 multipliers form the products in two pipeline stages. Their operand
registers are clock-gated by sample valid, which keeps them still between
samples without an isolation gate in the accumulate path. The products are
rotated so that grid point p goes to bank p mod 4 at address p div 4, and any
four adjacent points (including the wrap at 2,047) land in four banks.

Each bank has one accumulate lane:

#. read on port A,
#. capture the read data in a register at the macro pins,
#. select between that register and the lane's in-flight sums,
#. add the 26-bit product to the 32-bit accumulator,
#. write on port B.

The loop from the sum register through the forwarding mux and the adder back
to the sum register closes in one cycle. With the wrapper's timing (read data
two cycles after the request, a write visible to reads from the next cycle)
three sums are in flight when a read is issued, and forwarding compares the
read's set and address with all three. This includes the same-cycle read and
write of one address, whose read data the macro leaves undefined. The set bit
that each sample carries, not the current gridding state, selects the bank and
is part of the match. A set becomes FULL only when its last write has landed.

Bank sets
~~~~~~~~~

The grid uses eight ``RM_IHPSG13_2P_512x32_c2_bm_bist`` macros, set 0 and set 1
of banks 0 to 3 (instances ``u_bank_s<set>_b<bank>``). Port A reads and port B
writes in each step. The bit masks are tied to ones, the BIST ports are tied
off, ``A_DLY`` and ``B_DLY`` are tied to 1, and ``MEN`` is held low while
``scan_en`` is 1. A word holds a 32-bit accumulator during gridding and a
16 + 16-bit complex value afterwards.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Entered
     - Left
   * - INIT
     - 0
     - At core reset, or when a short sweep is dropped
     - After 512 cycles of zero writes on port B
   * - FREE
     - 1
     - After the clear, or two cycles after the zero write of an A-scan's
       last pair
     - At an accepted ``smp_start`` that takes the set
   * - GRIDDING
     - 2
     - At an accepted ``smp_start``
     - FULL when the last write of the 1,024th sample has landed, INIT when
       the sweep ends early
   * - FULL
     - 3
     - From GRIDDING
     - When the processing datapath is idle, oldest set first
   * - PROCESSING
     - 4
     - From FULL
     - FREE two cycles after the zero write of the last pair, which can be
       before that pair has left

A sweep takes a FREE set. If both are FREE it takes the one after the set
taken last, and after ``rst_n`` the first sweep takes set 0. The short-sweep
clear uses port B only and can run while the other set is processed.

The clear after ``rst_n`` lets a start be accepted first at the 513th ``clk``
edge after the core leaves reset. After a short sweep, the sweep's writes in
flight land before its set is cleared, so the set first takes a start 522
cycles after the ``smp_start`` that ended the sweep, and starts 512 to 521
cycles after it find the set still in INIT.

A processed set is released when its words are cleared, not when its
A-scan has left. The output stage writes zero over each pair as it takes it
from the banks, and the set becomes FREE two cycles after the zero write of
the last pair. That pair is then still in the output pipeline or the skid
buffer. With ``bin_ready`` held high through the A-scan, a ``smp_start`` is
accepted into the set from nine cycles before the cycle in which the last
pair transfers. The output stage reads at most 14 pairs ahead of the bin
port, so with ``bin_ready`` low the set becomes FREE once 14 pairs or fewer
are still to leave, never with 15. The last pairs can then wait at the port
for any length of time, and the set stays FREE meanwhile. A sweep start
in that window is therefore accepted, and not dropped with ``DROP_BUSY``. No
data is at risk, because the words are already zero and the pairs in flight
no longer read the banks. The other set, if it is FULL, still starts
processing only after the last pair has left.

Processing multipliers
~~~~~~~~~~~~~~~~~~~~~~

Dispersion, FFT and output stage run one after another on one set, so they
share one pool of two complex 16 x 14 multipliers (eight real ones) and one
twiddle table for N = 2,048, stored as an octant. The 1,024-point twiddles are
its even entries. The output stage has four squarers in addition. Separate
multipliers for each unit would come to about 22,000 cells in multipliers
alone.

Dispersion
~~~~~~~~~~

The pass has ``LANES`` lanes (1, 2 or 4, so that a group of eight words takes
a whole number of cycles). Each lane reads one accumulator, scales it to 16
bits by the configured right shift with rounding and saturation, computes the
phase by forward differences, looks up cosine and sine in a 1,024-point
octant table, multiplies on two of the pool's real multipliers and writes the
complex value. The pass also moves the points into the FFT's bank order. Grid
words at addresses 2m and 2m + 1 map onto the same two addresses, and the pass
works in place on groups of eight words.

The four phase differences are 44 bits wide, in turns. An error in the
third-order difference ``P[3]`` reaches the phase of point 2,047 multiplied by
C(2047, 3) = 1.43e9. Half an LSB of 44 fraction bits gives 1.43e9 x 2^-45 =
4.1e-5 turns, against a step of the sine table of 1/1024 = 9.8e-4 turns. With
32 bits the error would be 0.17 turns.

``LANES`` is chosen after the first synthesis to come nearest 32,000 cells,
with the measured latency in view. It is 2 until then.

The first synthesis gave 74,245 cells by unit with two lanes and 68,849 with
one (buffers and ties left out), because the kit has no full-adder cell and
the pool of eight multipliers alone is about 19,000 cells. Both are far above
the estimate, and one lane is the nearest. The bench measured a latency of
7,764 cycles with one lane and 6,740 with two. ``LANES`` is therefore 1, with
236 cycles (3%) left under the latency limit, and any later pipeline stage in
the processor must be counted against that margin.

FFT
~~~

Two interleaved 1,024-point radix-4 decimation-in-frequency FFTs, one over the
even and one over the odd grid points, run in five stages of 512 butterflies,
one butterfly every two cycles. The four operands of a butterfly differ in one
base-4 digit and lie in four banks. The three twiddle products of a butterfly
use the pool's two complex multipliers over its two cycles. Stage t + 1 starts
reading only when stage t has written everything that it reads.

Output stage
~~~~~~~~~~~~

For bins k and k + 1 (k even) the stage reads E and O of both bins from four
banks, forms X[k] = (E[k] + W^k O[k]) / 2 on the pool's two complex
multipliers, squares, takes log2 in Q6.10 and adds the interpolated
deapodization value. A bin with X[k] = 0 gives 0 whatever the deapodization
value, so that a dark bin does not read as a bin of power 1. The four words
read in a cycle are written back as zero on port B.

The output pipeline stalls through its clock-gate enables on a registered copy
of ``bin_ready``. A skid buffer of two or three pairs covers the cycles until
the stall takes hold, and ``bin_ready`` loads the output register and the skid
buffer directly.

Sequencer
~~~~~~~~~

The sequencer owns the set states, the initial and short-sweep clears, the
bank port muxes, the step order (dispersion, five FFT stages, output) and the
counter events. At each accepted sweep it stores the dispersion set and shift
that the sweep takes with the bank set, and hands them to the processor at the
start of the pass.

AHB slave and registers
~~~~~~~~~~~~~~~~~~~~~~~

The slave runs on ``hclk`` and the register file on ``clk``. Each word access
crosses by a four-phase request and acknowledge handshake, with ``hreadyout``
low meanwhile:

#. The slave loads address, write data and direction into hold registers
   without reset, then raises the request.
#. The core sees the request rise through ``sync_2ff``, takes the bundle, makes
   the access and raises the acknowledge with the read data and an error flag,
   which it holds while the acknowledge is high.
#. The slave sees the acknowledge through ``sync_2ff``, ends the data phase
   with the held data and response, and drops the request.
#. The core drops the acknowledge when it sees the request low.

The slave raises no new request until it has seen the acknowledge low. A core
side leaving reset ignores a request that is already high until it has seen it
low, so no access is answered twice. Each crossing goes through one wrapped
synchronizer and is bounded by ``set_max_delay`` of one ``clk`` period.

Staging and commit
~~~~~~~~~~~~~~~~~~

Coefficients are written to staging registers. Each of the three sets
(calibration of direction 0, calibration of direction 1, dispersion with its
shift) has a commit bit (``CAL0``, ``CAL1``, ``DISP``):

* A commit bit is taken at the ``smp_start`` of the next accepted sweep that can
  use it. ``CAL0`` and ``CAL1`` wait for a sweep of their direction, and
  ``DISP`` is taken by the next accepted sweep of either direction.
* The register file copies the staged set into the active set and clears the
  bit in the cycle of ``sweep_accept``. The gridder loads its working
  differences in the same cycle from the set that the sweep takes (staged if
  the bit was set, active otherwise).
* The dispersion set and shift that a sweep takes travel with its bank set to
  its dispersion pass. A commit during gridding or processing therefore leaves
  the A-scan in progress unchanged.
* A ``COMMIT`` write and an accepted ``smp_start`` in the same cycle are
  applied with the sweep start first, and the commit waits for the next sweep.
* While a bit is set, a write to a staging register of its set gets ERROR and
  leaves the register unchanged.

Cycle budget
------------

The latency of an A-scan runs from its sweep's last sample to its last pair
with ``bin_ready`` high. Its terms are:

* gridder drain, about 12 cycles,
* dispersion, 2,048 / ``LANES`` + 10,
* FFT, 5 x (1,024 + at most 20) = 5,220,
* output, 512 + 20 = 532.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - 1
     - 2
     - 4
   * - Dispersion, cycles
     - 2,058
     - 1,034
     - 522
   * - Latency, cycles
     - 7,822
     - 6,798
     - 6,286
   * - Margin to 8,000 cycles
     - 178
     - 1,202
     - 1,714
   * - Processing, cycles
     - 7,810
     - 6,786
     - 6,274

Processing must also end within the 10,000-cycle sweep interval. The latency
limit is the sweep interval less margin, and extra pipeline stages cannot buy
timing there. With ``LANES`` = 1 the margin is 178 cycles of estimates, and
that value is taken only on a measured latency. A short sweep is not processed,
because processing it would push the next two sweeps past the latency limit.

Memories and floorplan
----------------------

Each macro is 685.49 x 219.77 um (150,650 um2) with all pins on one long edge,
data bits along the whole edge and the clock pins near its middle. In R0 the
pins face south.

Outline
~~~~~~~

The outline is a 1.5:1 rectangle at 54% starting utilization over the core
area. With A\ :sub:`sc` the standard-cell area:

* macros, 8 x 150,650 um2 = 1.205 mm2,
* core area, (1.205 mm2 + A\ :sub:`sc`) / 0.54,
* core height, the square root of (core area / 1.5), and width 1.5 times that.

Our planning figure is A\ :sub:`sc` of about 0.5 mm2. It gives a core area of
3.16 mm2 and a core of about 2,180 x 1,450 um. At 0.35 and 0.7 mm2 the core is
2,080 x 1,390 um and 2,300 x 1,530 um, and the floorplan below fits all three.
The outline is fixed at RTL freeze.

The first synthesis with ``LANES`` = 1 gave 60,553 logic cells in the flat
netlist and a standard-cell area of about 0.88 mm2, well above the planning
figure. The core is therefore 2,425.68 x 1,598.64 um (3.88 mm2) and the die
2,466.00 x 1,644.00 um (4.05 mm2), 1.5:1, at 54.0% starting utilization.
This outline is fixed from RTL freeze on, and the project's sign-off
configuration bounds the die's area, width and height by it.

RTL freeze
~~~~~~~~~~

RTL freeze is declared on the RTL as it stands since commit ``fe94236``, with
``LANES`` = 1, after the first whole pass through scan, clock tree, routing,
ECO and sign-off. From here on, an RTL change needs a reason from a report, a
review or a failing test, named in its commit message, and the bench,
coverage and mutants run again on it.

Placement
~~~~~~~~~

::

                              north: AHB pins, hclk
   +------------+-------------------------+-------------------------+-------------+
   | AHB slave  | s0b0  R0, pins down     | s0b1  R0, pins down     |             |
   | registers  |   band A: lanes 0 and 1, capture registers, muxes |             |
   |            | s1b0  MX, pins up       | s1b1  MX, pins up       | dispersion  |
   | front end  |======= channel: clock trunk and power ============| FFT         |
   | kernel     | s0b2  R0, pins down     | s0b3  R0, pins down     | output      |
   | weights    |   band B: lanes 2 and 3, capture registers, muxes |   stage     |
   | smp_* ->   | s1b2  MX, pins up       | s1b3  MX, pins up       |  -> bin_*   |
   +-clk--------+-------------------------+-------------------------+-------------+
                              south: test pins

* The macros form four rows of two, flush with the north and south core edges.
  Set 0's bank j faces set 1's bank j across a band, mirrored about x (MX), so
  that the same bit of both macros lies at the same x. The accumulate lane of
  bank j sits between them.
* Rows 2 and 3 stand back to back across a channel that carries the clock trunk
  and power.
* The west column holds the front end and the gridder weights, with the AHB
  slave and registers in its north part. The east column holds the dispersion
  lanes, the FFT datapath and the output stage.
* Read data is registered at the macro pins, and a full cycle carries words
  between a band and a column, with registers at both ends.

The four macro rows take 4 x 219.77 = 879.08 um of the core height. A band is
two macros plus the lane band between them, 439.54 um + h\ :sub:`lane`. At a
core height of 1,450 um about 571 um is left for the two lane bands and the
channel. With a channel of width c each lane band is (571 - c) / 2. Across
the core the two macro columns take 1,370.98 um, which leaves about 805 um for
the west column, the east column and the gap between macro columns, where the
clock branches into the bands. Halos, band heights and column widths are set
from the first placement's density and congestion maps.

The first placement set the column gap to 100 um and the channel to 80 um.
With 40 um each, global routing overflowed by 2,477 over the middle rows and
in the channel. The lane bands are 318 um high, the west column 343.7 um wide
and the east column 610.8 um.

Timing, clock and power plan
----------------------------

Both modes are closed at the slow corner (1.08 V, 125 C) and the fast corner,
with setup uncertainty of 3% of each period, hold uncertainty of 50 ps and
derates of 5% early and late.

SRAM read path
~~~~~~~~~~~~~~

The read path from the macro to its capture register sets the floorplan:

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - Period
     - 8.00
   * - Setup uncertainty, 3%
     - -0.24
   * - Clock to output at the slow corner (6.56 to 6.70), with 5% late derate
     - -7.04
   * - Left for wire, flop setup and skew
     - 0.72
   * - SRAM clock tapped early from the trunk
     - +0.30
   * - Left with the early tap
     - 1.02

The capture register must therefore sit beside the macro pins. Tapping the
SRAM clock pins about 0.3 ns ahead of the register leaves also eases the
macros' large input hold times (about 1 ns at the slow corner and 0.4 ns at
the fast corner).

Placed at ``LANES`` = 1, with ideal clocks, the worst setup slack was -0.23 ns
and the worst hold slack -0.43 ns at an SRAM ``B_DIN`` pin before repair.
After the designed tree, routing and repair with margins of 0.5 ns (setup) and
0.1 ns (hold), sign-off gave -0.621 ns of setup on the routed layout, since its
slow corner takes 12% more wire capacitance than the flow's extraction. Two ECO
rounds against sign-off's own parasitics then brought the datapath to within
0.039 ns, but left ``scan_en``, bounded to 8 ns in ``func``, at -1.463 ns into
the clock gates' test enables, through buffers that the rounds added and
timed from wire load (run r08). Hold is met at both corners in both modes.

Clock tree
~~~~~~~~~~

The clock enters at the southwest corner, and the farthest sinks at the
northeast corner are about 2,180 + 1,450 = 3,630 um away by Manhattan
distance. A pre-placed trunk runs north through the west column to the
channel and east along it, with branches into both bands through the gap
between macro columns and on into the east column. It uses wide,
double-spaced Metal4 and Metal5 and strong buffers.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Budget, ns
   * - Trunk from the pin to the farthest branch point
     - 1.1
   * - Branch gate and its buffers
     - 0.6
   * - Leaf gate and leaf net
     - 0.6
   * - Target insertion delay
     - 2.3
   * - Limit
     - 2.7

An ``sg13g2_slgcp_1`` takes about 0.35 to 0.47 ns at the slow corner with its
planned load, which sets the two gate budgets. The 0.4 ns between target and
limit covers the 5% late derate (0.12 ns) and the detour around the macros.
Skew is within 0.6 ns. We spend 0.3 ns of it on the early SRAM clock pins and
keep the register leaves within 0.3 ns of each other. Leaf gates are placed
beside their flops and branch gates at the branch points.

Power grid
~~~~~~~~~~

The grid has Metal1 rails, Metal5 horizontal straps across the core and over
each macro to reach its Metal4 ``VDD``, ``VDDARRAY`` and ``VSS`` pins, and
TopMetal1 vertical straps with a ring. The block's power pins are on TopMetal1.
TopMetal2 carries nothing, since it belongs to the chip. Signals use Metal1 to
Metal5 only. Static IR drop must stay within 3% on each rail.

Standard-cell power
~~~~~~~~~~~~~~~~~~~

At the sustained rate the units are busy for these shares of the 10,000-cycle
interval (``LANES`` = 2):

.. list-table::
   :header-rows: 1

   * - Unit
     - Busy cycles
     - Share
   * - Gridder
     - 1,024 + 12
     - 10%
   * - Dispersion
     - 1,034
     - 10%
   * - FFT
     - 5,220
     - 52%
   * - Output stage
     - 532
     - 5%

With no sweeps arriving the branch gates stop all of them. Idle power is then
the ungated trunk up to the branch gates, the leaf gates that hang on it
(register file, sequencer, AHB slave), the ungated synchronizers and port
flops, and leakage. We budget idle at 10% of sustained power against the
limit of 15%. Gated logic at half rate uses half its sustained power. With an
idle share i the half-rate share is therefore i + (1 - i) / 2. This gives 55%
at i = 10% and 57.5% at i = 15%, both within the limit of 65%. At least 90% of
flops must be behind clock gates. SRAM power is reported apart.

On the placed netlist, before the clock tree, the bench's runs gave 22.19 mW of
standard-cell power sustained, 1.46% of it at idle and 51.4% at half rate,
with 99.38% of flops behind clock gates. The idle figure leaves out the clock
trunk, which the placed netlist does not have yet, so it is an estimate.

Test
----

The block has full scan in eight chains, seven on ``clk`` and one on
``hclk``. Each chain stays on one clock and needs no lock-up latch. Chains
are stitched by placement and balanced within a domain, and none ends on the
first stage of a synchronizer. The clock gates take ``scan_en`` as test enable,
``test_mode`` bypasses the reset synchronizer, and the macros' ``MEN`` is
low while ``scan_en`` is 1.

The SRAMs are not covered by scan or BIST. Their BIST ports are tied off, and
their outputs are unknown to pattern generation, so the paths from the macro
outputs to the capture registers are not tested either.

Test protocol
~~~~~~~~~~~~~

The block has no at-speed capture. A test shifts and captures on the 40 ns
test clock at both clock pins, and ``test_mode`` stays at 1 from its start to
its end. ``test_mode`` bypasses the reset synchronizers, which hands every core
flop's reset to ``rst_n`` directly. ``rst_n`` and ``hresetn`` are held high
while the chains shift.

.. list-table::
   :header-rows: 1

   * - Step
     - ``scan_en``
     - Clock edges
   * - Load
     - 1
     - One edge every 40 ns until every chain is loaded
   * - Capture
     - Falls after the last shift edge
     - One edge, 40 ns after the last shift edge
   * - Unload, with the next load
     - Rises after the capture edge
     - As in the load

``scan_en`` changes between 0 and 10 ns after the edge that it follows. This
is the input budget of the ``shift`` mode, counted from the mean clock arrival
at the port registers. In operation ``scan_en`` and ``test_mode`` are held
at 0.

The ``func`` mode holds ``scan_en`` at 0 by case analysis. The ``shift`` mode
times ``scan_en`` as an input with its 10 ns budget on both clocks, so the
shift paths and the capture after ``scan_en`` falls are both timed at 40 ns.

Reference model
---------------

The reference model is ``model/redwing_model.py``. It follows the Arithmetic
note step by step in Python integers and gives the bits of every sample
position, grid word, dispersed word, butterfly output and bin. Besides the
logical arrays it keeps the image of the four banks of 512 words after the
dispersion remap and after each FFT stage, so that a unit bench can compare
any single step. ``model/gen_tables.py`` computes the kernel, sine,
deapodization and log tables in double precision and writes them as the
generated table modules in ``rtl/``. Nothing after the tables uses floating
point.

``run_ascan(samples, direction, calibration, dispersion, shift)`` returns the
512 ``bin_data`` words of one A-scan, and ``process`` returns every
intermediate result. ``calibration_from_polynomial`` and
``dispersion_from_polynomial`` convert a position polynomial over the sample
index and a phase polynomial over the grid point into the 61-bit and 44-bit
forward differences exactly.

* ``make cases`` writes the table modules and the vectors in ``tests/cases/``.
  ``python3 model/gen_cases.py --check`` lists files that differ from what the
  generator would write, and ``--report`` prints the figures of each sweep.
* ``make model-test`` runs ``tests/test_model.py``. It checks the model against
  direct cosines, numpy FFTs and a double-precision NUFFT, checks the bank maps
  and the in-place remap, the 61-bit position error bound, and replays every
  committed vector.

The largest position error of the 61-bit differences against a double-precision
polynomial is 0.0039 grid point over 13 test polynomials (bound 0.0078). On the
realistic sweeps the bins lie within 0.42 dB of a double-precision NUFFT for
bins of magnitude 64 and more.

Verification
------------

The top-level testbench is written from this specification by someone other
than the RTL's authors. It drives the sample port, the bin port and the
AHB-Lite slave through their ports only. The core clock runs at 8 ns and the
fabric clock at about 20 ns, with an edge phase that drifts against the core
clock. Every bin pair, its order and ``bin_last`` are compared with the
reference model's vectors in ``tests/cases/``, for the sweep that produced it
and the configuration that the sweep's plan names. Every AHB response is
checked against the AHB-Lite rules. Each run has a watchdog, and passes only
when every check passes and a minimum number of pairs was compared. The runs
are selected by ``+test=NAME`` and take about 6 s together on the RTL.

``process_cycles`` is taken from STATUS polls, because the start of a pass is
not visible at the ports. It is an upper bound, up to about 20 cycles high.
The latency limit is checked where the 1,024th samples of consecutive
sweeps are at least 8,000 cycles apart.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and checks
   * - ``workload``
     - Sustained sweeps at the 10,000-cycle interval in both directions. Prints
       ``FIGURE latency_cycles`` and ``FIGURE process_cycles`` and gives the
       activity for sustained power.
   * - ``half``
     - Sweeps at half rate, for half-rate power
   * - ``idle``
     - No sweeps after setup, for idle power. ``bin_valid`` stays low.
   * - ``forward``
     - Calibrations that put neighboring samples on shared points in both
       directions, including the wrap at 2,047 and same-cycle read and write
   * - ``ready``
     - ``bin_ready`` held high (one pair every cycle), toggled at random, low
       for long stretches and for single cycles, and falling with the last
       pair
   * - ``resets``
     - Each reset at 60 ns, alone and together, from a random start state, in
       mid-traffic and in each cycle of a register crossing, followed by an
       access in the first cycle after the reset and reads of two registers
   * - ``ahb``
     - Back-to-back reads of different registers, IDLE and BUSY, byte and
       halfword transfers, unmapped and read-only addresses, staging writes
       while a commit is pending
   * - ``sweeps``
     - ``smp_start`` on consecutive cycles, sweeps ended early at random
       points, drops while busy and during the clear, full sweeps after a
       short one at the sustained rate
   * - ``commit``
     - One ``COMMIT`` write in mid-sweep during the previous sweep's
       dispersion pass: that sweep keeps the old sets, the next takes
       ``CAL0`` and ``DISP``, and ``CAL1`` waits for the next falling sweep.
       Staging writes while a commit is pending get ERROR.
   * - ``zero_random``
     - An all-zero sweep, then random sweeps of low amplitude with dark bins

Coverage and mutants are judged by the sign-off command on these runs.
Short scripts in the repository cover the rest:

* a scan shift simulation through each chain,
* a four-state simulation (Icarus) in which no control output is unknown
  after reset,
* idle and half-rate power against sustained, and the gated-flop share,
* TopMetal2 spacing and clock-tree slew on the final layout where the
  constraints limit them,
* the placed design and the flow's settings against the floorplan and scan
  targets (utilization, keep-outs, pin sides, macro orientation, chains,
  routing layers).

Sign-off names
--------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
   * - Level and top module
     - ``redwing_nufft``
   * - Configuration
     - ``signoff/redwing_nufft.toml``, which includes the locked
       ``signoff/redwing_nufft.limits.toml``
   * - Clocks
     - ``clk``, ``hclk``
   * - Modes
     - ``func`` (main), ``shift``
   * - Macro
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - Bench figures
     - ``bench_latency_cycles`` (worst cycles from a sweep's last sample to
       its last pair, at most 8,000) and ``bench_process_cycles`` (worst
       cycles from the start of a dispersion pass to the last pair, at most
       10,000), from the ``workload`` run

The limits file also holds the clock periods, the port budgets, the 3% IR-drop
bar, the top routing layers (Metal5 for signals, TopMetal1 for supplies) and
the planned size of at most 64,000 cells. Since RTL freeze the project's
sign-off configuration also bounds the die's area, width and height by the
outline.
