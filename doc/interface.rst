Interface
=========

Redwing-NUFFT takes one sweep of 1,024 ADC samples on the west edge and sends
1,024 log-magnitude bins out of the east edge, two per cycle. Software sets it
up over AHB-Lite on the north edge. This note gives what is seen at the ports
and registers, fully enough to verify the block from. Number formats and the
arithmetic are in the Arithmetic note.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core and sample clock, 125 MHz (8.0 ns)
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion
   * - ``hclk``
     - in
     - AHB fabric clock, 50 MHz (20.0 ns), asynchronous to ``clk``
   * - ``hresetn``
     - in
     - Fabric reset, active low, asynchronous assertion, release synchronous
       to ``hclk``

``rst_n`` resets the whole core domain at once. It is released into the core
domain through a two-flop reset synchronizer, so the core leaves reset on the
second rising edge of ``clk`` after ``rst_n`` rises. ``test_mode`` bypasses the
synchronizer. ``hresetn`` asserts asynchronously and is released synchronously
to ``hclk``. The AHB slave takes it directly at the asynchronous resets of its
flops with a reset, so ``hreadyout`` goes high and ``hresp`` to OKAY as soon
as it falls, and its release is timed as recovery and removal with the AHB
input budget (9.0 ns). A transfer in the first cycle after ``hresetn`` rises
is accepted.

Each reset must be held low for at least 60 ns (three ``hclk`` periods), so
that the other domain sees it through its synchronizer. The specification
derives this figure in its section on the minimum reset length.

A core reset alone clears the sequencer, both bank sets (which are cleared
again before any sweep is accepted), the register file and every pipeline in
the core domain. Bins in flight are lost, and ``bin_valid`` falls at once.
The AHB slave sees the core reset through a reset synchronizer clocked by
``hclk``, followed by a second two-flop synchronizer so that its
asynchronous assertion never reaches the slave's state directly. An access
that meets the core reset ends with ERROR by the fifth ``hclk`` edge after
``rst_n`` falls, unless the core had already acknowledged it (see Where
requests meet). Any access whose address phase is sampled at one of the first
three ``hclk`` edges after ``rst_n`` rises also gets ERROR. From the fourth
edge on, accesses complete normally. A fabric reset alone clears only the AHB
slave and its half of the handshake. Register contents and the core's work
are kept.

Sample port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``smp_data[11:0]``
     - in
     - Sample, two's complement
   * - ``smp_valid``
     - in
     - ``smp_data`` holds a sample in this cycle
   * - ``smp_start``
     - in
     - First sample of a sweep; read only with ``smp_valid``
   * - ``smp_dir``
     - in
     - Sweep direction (0 rising, 1 falling); read only with ``smp_start``

A sweep is the 1,024 valid samples from the one marked by ``smp_start``.
Samples are taken in any cycle with ``smp_valid`` high, with or without gaps.
Valid samples after the 1,024th and before the next ``smp_start`` are ignored.

A sweep is accepted when, at its ``smp_start``, ``CTRL.ENABLE`` is 1, the
initial clear has finished, and a bank set is FREE. Otherwise it is dropped
whole: ``STATUS.DROP_BUSY`` is set and ``SWEEPS_DROPPED`` counts it. A sweep
dropped at its ``smp_start`` is never ended early, so it is counted once. With
``CTRL.ENABLE`` at 0, ``smp_start`` is ignored and nothing is counted. After
``rst_n`` a start is first accepted at the 513th ``clk`` edge after the core
leaves reset, and the first sweep takes set 0.

A new ``smp_start`` before the 1,024th sample ends the current sweep early,
whatever the value of ``CTRL.ENABLE``.
The short sweep is dropped, ``STATUS.DROP_SHORT`` is set and
``SWEEPS_DROPPED`` counts it. Its set is cleared (512 cycles, after the short
sweep's writes in flight have landed) and then FREE again. The set first takes
a start 522 cycles after the ``smp_start`` that ended the short sweep, and
starts 512 to 521 cycles after it find the set still in INIT. The new
``smp_start`` is judged for acceptance as usual, in the same
cycle, so it can take the other set. This holds for ``smp_start`` on two
consecutive cycles as well.

Bin port
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``bin_data[31:0]``
     - out
     - Bin ``2m`` in bits 15:0, bin ``2m + 1`` in bits 31:16, unsigned Q6.10
   * - ``bin_valid``
     - out
     - ``bin_data`` and ``bin_last`` hold a pair
   * - ``bin_last``
     - out
     - The pair is bins 1022 and 1023
   * - ``bin_ready``
     - in
     - The sink takes the pair in this cycle

A pair moves on every rising edge of ``clk`` with ``bin_valid`` and
``bin_ready`` both high. While ``bin_valid`` is high and ``bin_ready`` low,
``bin_data`` and ``bin_last`` hold. ``bin_valid`` never falls without a
transfer, except at a core reset. Each A-scan is 512 pairs in order of bin
number, and A-scans leave in the order of their sweeps. With ``bin_ready``
high from 14 cycles before the first pair, the 512 pairs leave on consecutive
cycles, and each cycle of ``bin_ready`` low from then on delays the last pair
by one cycle at most. ``bin_ready`` may fall in any cycle, including the one
in which the last pair leaves. The next A-scan then waits.

The latency of an A-scan is counted from the cycle of its sweep's last
sample to the cycle in which its last pair leaves. With ``bin_ready`` high,
and with the 1,024th samples of consecutive sweeps at least 8,000 cycles
apart, it is at most 8,000 cycles. Sweeps of 1,024 consecutive samples whose
starts are at least 10,000 cycles apart meet this. Sweeps that come faster
queue behind the A-scan in processing, and their latency grows by the wait.

AHB-Lite slave
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``hsel``
     - in
     - Slave select
   * - ``haddr[11:0]``
     - in
     - Byte address
   * - ``htrans[1:0]``
     - in
     - IDLE (0), BUSY (1), NONSEQ (2), SEQ (3)
   * - ``hwrite``
     - in
     - Write transfer
   * - ``hsize[2:0]``
     - in
     - Transfer size; only 2 (word) is accepted
   * - ``hwdata[31:0]``
     - in
     - Write data, in the data phase
   * - ``hready``
     - in
     - The previous transfer on the bus has ended
   * - ``hrdata[31:0]``
     - out
     - Read data
   * - ``hreadyout``
     - out
     - The slave ends the current data phase
   * - ``hresp``
     - out
     - 0 OKAY, 1 ERROR

A transfer is taken in the address phase when ``hsel``, ``hready`` and
``htrans[1]`` are all high. IDLE and BUSY get a zero-wait OKAY. A transfer
with ``hsize`` other than 2 gets the two-cycle ERROR response and has no
effect. A word transfer inserts wait states while it crosses to the core
domain and back, five or six on an idle bus. One that follows another word
transfer at once inserts up to eight, because the slave first waits for the
acknowledge to fall. A word transfer inserts at most eight wait states when
no reset meets it, and ends with OKAY unless a rule below gives ERROR.
``haddr[1:0]`` is ignored.

Every register access is made in the core domain through a four-phase
request and acknowledge handshake. The address, write data and direction are
held in registers without reset while the request is high, and the core takes
them as one bundle when it sees the request rise.

Test port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``scan_en``
     - in
     - Shift enable of every scan chain, and test enable of every clock gate
   * - ``test_mode``
     - in
     - Bypasses the core reset synchronizer; 1 in the ``shift`` mode
   * - ``scan_in[7:0]``
     - in
     - Chain inputs; chains 0 to 6 shift on ``clk``, chain 7 on ``hclk``
   * - ``scan_out[7:0]``
     - out
     - Chain outputs

Both are 0 in functional operation. The SRAMs are held idle while
``scan_en`` is 1 and are not covered by scan.

Registers
---------

All registers are 32 bits and live in the core domain. ``rst_n`` returns them
to their reset values. ``hresetn`` alone leaves them intact. Reads have no side
effects. Unmapped addresses read as zero and ignore writes, with OKAY. Writes
to read-only registers are ignored, with OKAY. Bits that the table does not
name read as 0 and ignore writes. A counter or ``STATUS`` field follows the
port event that changes it within the lag, in ``clk`` cycles, that its row
gives.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x52574E46
     - Block identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: accept new sweeps
   * - 0x008
     - ``COMMIT``
     - W1S
     - 0
     - Bit 0 ``CAL0``, bit 1 ``CAL1``, bit 2 ``DISP``: a staged set waits to be
       taken. Writing 1 sets a bit, writing 0 has no effect. The core clears it
       when it takes the set.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - 0
     - Bit 0 ``INIT_DONE`` (RO), bit 1 ``DROP_BUSY`` (W1C), bit 2
       ``DROP_SHORT`` (W1C), bits 6:4 set 0 state (RO), bits 10:8 set 1
       state (RO). ``INIT_DONE`` is 1 once the clear after ``rst_n`` has
       ended, and stays 1 until the next ``rst_n``. ``DROP_BUSY`` and
       ``DROP_SHORT`` are set within 6 cycles of the ``smp_start`` at the
       pin. A set shows FULL within 24 cycles of its 1,024th sample, and
       PROCESSING within 40 of it when the datapath is idle.
   * - 0x010
     - ``SWEEPS_ACCEPTED``
     - RO
     - 0
     - Sweeps whose 1,024 samples were gridded, counted within 24 cycles of
       the 1,024th sample
   * - 0x014
     - ``SWEEPS_DROPPED``
     - RO
     - 0
     - Sweeps dropped at their start or ended early, counted within 6 cycles
       of the ``smp_start`` at the pin
   * - 0x018
     - ``ASCANS_DONE``
     - RO
     - 0
     - A-scans whose last pair has left, counted within 6 cycles of its
       transfer
   * - 0x100 + 8k
     - ``CAL0_Dk_LO``
     - RW
     - 0
     - Staged difference ``k`` (0..5) of direction 0, bits 31:0
   * - 0x104 + 8k
     - ``CAL0_Dk_HI``
     - RW
     - 0
     - Bits 60:32 in bits 28:0
   * - 0x140 + 8k
     - ``CAL1_Dk_LO``, ``CAL1_Dk_HI``
     - RW
     - 0
     - The same for direction 1
   * - 0x180 + 8k
     - ``DISP_Pk_LO``
     - RW
     - 0
     - Staged phase difference ``k`` (0..3), bits 31:0
   * - 0x184 + 8k
     - ``DISP_Pk_HI``
     - RW
     - 0
     - Bits 43:32 in bits 11:0
   * - 0x1A0
     - ``DISP_SHIFT``
     - RW
     - 0
     - Staged right shift of the grid words, bits 4:0

Set state codes are 0 INIT, 1 FREE, 2 GRIDDING, 3 FULL and 4 PROCESSING. A
set that is being cleared, after reset or after a short sweep, shows INIT.
The counters wrap at ``2**32``.

Staging and commit
------------------

Software writes a complete set to its staging registers and then sets its
``COMMIT`` bit. A staged set is taken at the ``smp_start`` of the next
accepted sweep that can use it:

* ``CAL0`` at the next accepted sweep of direction 0, ``CAL1`` at the next of
  direction 1;
* ``DISP`` (the four phase differences and ``DISP_SHIFT``) at the next
  accepted sweep of either direction.

A sweep uses the calibration and the dispersion set that are active at its
``smp_start``, and keeps them to its last bin. The dispersion set travels
with the bank set, so a commit in mid-sweep never changes the dispersion
pass of that sweep. Bits set by one write to ``COMMIT`` are taken at the same
sweep where their directions allow it.

While a ``COMMIT`` bit is set, a write to any staging register of its set
gets ERROR and leaves the register unchanged. Reads of staging registers
always return the staged value, never the active one. After ``rst_n`` the
active sets are all zero.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``COMMIT`` write that sets a clear bit, in the same cycle as an
       accepted ``smp_start`` that uses the set
     - The core applies the sweep start first and then the register access.
       The sweep keeps the active set, and the staged set waits for the next
       sweep that uses it.
   * - ``COMMIT`` write of a bit that is already set, in the same cycle as an
       accepted ``smp_start`` that takes the staged set
     - The sweep start again acts first. The sweep takes the staged set, and
       the write then sets the bit again, so ``COMMIT`` still reads 1. The
       next sweep that uses the set takes the same staged values, and until
       then a write to its staging registers gets ERROR. Software avoids this
       case if it writes a ``COMMIT`` bit only while that bit reads 0.
   * - Write to a staging register while its ``COMMIT`` bit is set
     - ERROR, register unchanged
   * - Write to a staging register in the same cycle as the accepted
       ``smp_start`` that takes its set
     - ERROR, register unchanged
   * - ``COMMIT.DISP`` set while a dispersion pass runs
     - No effect on that pass; its values came with its sweep
   * - AHB access while ``rst_n`` is low, or a core reset during the access
     - ERROR by the fifth ``hclk`` edge after ``rst_n`` falls, except in the
       case of the next row. A write is applied whole or
       not at all. The slave raises no new request until the acknowledge has
       fallen.
   * - Core reset after the core has acknowledged the access, with the
       acknowledge already sampled by the slave on ``hclk`` (high at the last
       ``hclk`` edge before ``rst_n`` falls)
     - The access was applied in the core before the reset and completes as
       it would have without it. The slave drives ``hreadyout`` high at the
       first or second ``hclk`` edge after ``rst_n`` falls, and the data
       phase ends at the next edge. A read returns its data with OKAY, and a
       write gets OKAY, or ERROR if its staging register was locked.
   * - ``hresetn`` during an access
     - The access ends unseen by the master. A write is applied whole or not
       at all. Register contents are kept.
   * - First transfer after ``hresetn`` rises
     - Accepted and completed normally
   * - First transfer after the core leaves reset
     - ERROR if its address phase is sampled at one of the first three
       ``hclk`` edges after ``rst_n`` rises, completed normally from the
       fourth. A transfer at the third edge that is in the first cycle after
       ``hresetn`` rises completes normally. A request that was high through
       the reset is ignored until it has been seen low.
   * - Read and write of one bank address in one cycle (gridding)
     - The read data is taken from the in-flight write, never from the
       macro
   * - ``bin_ready`` falls as the last pair leaves
     - The pair has left; the next A-scan waits until ``bin_ready`` rises
   * - ``smp_start`` during the initial clear, or while no set is FREE
     - The sweep is dropped and counted, ``DROP_BUSY`` is set
   * - ``smp_start`` while the last pairs of an A-scan are still on their way
       to the bin port, with the other set busy
     - The set of that A-scan is FREE once its last pair has been read and
       cleared, before that pair leaves, so the sweep is accepted into it.
       The output stage reads at most 14 pairs ahead of the bin port. With
       ``bin_ready`` low the window lasts until the pairs have left. The
       Specification gives the cycle count in its section on bank sets.
   * - ``smp_start`` on two consecutive cycles
     - The first sweep is short and dropped; the second is judged as usual
   * - Two ``STATUS`` W1C writes and a new drop in one cycle
     - The new drop wins: the bit stays set
