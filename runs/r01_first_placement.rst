r01: first placement and the channel widths
===========================================

The first full-size netlist (LANES 2, about 65,800 cells without ABC
buffers) was placed on the planned floorplan with 40 um between the macro
columns and a 40 um channel between the middle rows. Global routing then
overflowed over the two middle macro rows and in the channel::

    Metal2          469364        167611           35.71%             0 /  2 / 508
    Metal3          605981        250876           41.40%             3 /  1 / 178
    Metal4          472573         41836            8.85%             1 /  3 / 954
    Metal5          566518         76306           13.47%             2 /  1 / 837
    Total          2114436        536629           25.38%             6 /  7 / 2477
    [WARNING GRT-0115] Global routing finished with congestion.

The overflow sat in the channel and the column gap, where every band-to-column
word and the clock and power share 40 um. No overflow lay along a pin edge, so
the halos (10 um on the pin edge, 4 um elsewhere) were kept. We widened the
column gap to 100 um and the channel to 80 um, which leaves the outline as it
was and only narrows the bands::

    Total          2113391        568034           26.88%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5416128 um

.. list-table::
   :header-rows: 1

   * - Figure
     - 40 um gaps
     - 100 and 80 um gaps
   * - Global-route overflow
     - 2,477
     - 0
   * - Setup WNS, ``clk``, ideal clocks
     - not read
     - +0.094 ns
   * - Hold WNS, fast corner
     - not read
     - -0.16 ns at SRAM ``B_DIN`` (left to repair after the clock tree)

The worst setup path was the phase fold and sine lookup of a dispersion lane.
Earlier netlists of the same run had the pool's source select merged into one
flop (-1.67 ns) and the twiddle index mux into the ROM (-1.43 ns). These runs
were made before the flow was committed, so their databases are not kept, and
the congestion picture of the first try is not kept either.
