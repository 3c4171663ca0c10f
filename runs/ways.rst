ways: cell count and the choice of WAYS
=======================================

The requirements plan WAYS = 2 and accept 1 to 3 after trial synthesis, so that the design comes nearest their
estimate of about 183,000 placed cells (a slice at 21,000 and the top's own logic at 15,000). We synthesized the slice
at each value with the same Yosys script (read_slang, flat synthesis, ABC mapped to the RVT cells at SS, flops mapped
without DFFHQx4), before buffering, scan and repair. The script sets WAYS in a copy of the package; nothing else
changes.

.. code-block:: text

   WAYS=1      4581 8.91E+03 cells flops=1478 srams=6
   WAYS=2      5783 1.73E+04 cells flops=1566 srams=12
   WAYS=3      6996 2.57E+04 cells flops=1656 srams=18

The compares and the request registers grow with the ways, but most of a slice does not: the three lane copies
(960 flops), the row map (256 flops and its encoder) and the write decode are the same at every value. The first
placed slice at WAYS = 2 (run slice-r04) had 7,599 cells with scan, taps, spares and repair buffers, 1.31 times the
mapped count. The top's own logic mapped to about 11,100 cells (trial synthesis with the slices as black boxes), and
its first placements with the stand-in slice views held 18,000 to 22,600 cells.

.. list-table::
   :header-rows: 1

   * - WAYS
     - SRAMs
     - filters
     - slice, mapped
     - whole design, placed (estimate)
   * - 1
     - 48
     - 4,096
     - 4,581
     - about 62,000
   * - 2
     - 96
     - 8,192
     - 5,783
     - about 74,000
   * - 3
     - 144
     - 12,288
     - 6,996
     - about 87,000

The estimate applies the slice's factor of 1.31 and takes the top at 14,000 placed cells. No value comes near 183,000:
that figure rested on 21,000 cells a slice, about three times what the RTL needs. WAYS = 3 comes nearest in cells, but
it needs 144 SRAMs against the 96 that the requirements name, gives 12,288 filters against 8,192, and breaks the
slice floorplan, whose ways face each other in pairs across one channel. Logic is never added to reach a size.

Decision: WAYS stays 2. The design has the 96 SRAMs and 8,192 filters of the requirements, and its cell count is
reported as measured, about 40% of the estimate; the README lists it against the estimate.

Not checked: WAYS = 1 and 3 were synthesized but not placed or simulated.
