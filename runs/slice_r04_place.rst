slice-r04: placed timing met at SS
==================================

This is the first placement of the five-stage slice RTL, with the regions of slice-r03. After detailed placement the
flow's own report still showed a miss on the core reset into the response registers, where the reset is folded into
their data logic and a NAND2x1 drove the long wire to the register:

.. code-block:: text

   250.0  250.0 v input external delay
    10   22.5   93.4  182.6  517.2 v _7072_/Y (OR3x4_ASAP7_75t_R)
     1   16.2  258.9  117.8  691.0 ^ _7180_/Y (NAND2x1_ASAP7_75t_R)
     1    7.8   35.8   90.8  781.8 ^ place2745/Y (BUFx5_ASAP7_75t_L)
                            -48.8   slack (VIOLATED)

The hook after detailed placement now runs setup repair (repair_timing -setup, on legal placement and placement
parasitics) and legalizes again, rather than leaving the long paths to the clock tree stage. In the same round the
clock pin moved from the east strip to the 2 um gap between the w2 and w1 columns, near the middle of the registers,
and the scan ports got buffers at their pins, which the chain stitching adds because buffer_ports runs before the
chains exist.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - setup TNS
     - hold WNS at FF
     - cells
     - cell area
   * - before the repair (same database)
     - -48.3 ps
     - -73.1 ps
     - -9.4 ps
     - 7,599
     - 1,353 um2
   * - slice-r04
     - +10.5 ps
     - 0
     - -9.1 ps
     - 7,599
     - 1,353 um2

The repair swapped threshold voltages and pins, so the cell count and area did not change. The placed goal (no worse than -40 ps at SS, with scan flops, clock gates, OCV and uncertainty in, clocks ideal) is
met. SLVT cells are 14.2% (the limit is 28%). The floorplan check passes:

.. code-block:: text

   utilization 48.41% (cells 1350 um2, macros 16854 um2)
   chain 0: 404 flops on core_clk
   chain 1: 405 flops on core_clk
   chain 2: 404 flops on core_clk
   chain 3: 405 flops on core_clk
   spares: 26 clusters, 2.25% of cell area, farthest cell 27.0 um
   check_floorplan: passed

.. image:: img/slice_r04_place.png

The picture (slice-r04, 3_place) shows the three SRAM columns with their logic in the channels, the row map at the
top of its region beside the w1 column, the response registers at the south edge of the east strip and the spare
clusters (red). The clock pin is the short mark between the w2 and w1 columns.

Hold at FF is left to the repair after CTS. The SRAM timing rests on the platform's typical-only view with a 10%
derate, so these slacks are estimates. Routing congestion was not looked at.
