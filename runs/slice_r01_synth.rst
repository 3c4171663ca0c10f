slice-r01: first synthesis and die size
=======================================

The slice was synthesized from the RTL as it stood, flat, at SS with LVT, RVT and SLVT cells, no adder map and
Yosys's own ABC pass off. The RTL then had the five-stage slice (S8 registers the level-1 compare, the response
register is S9). An earlier synthesis of the four-stage RTL gave 5,859 cells and 1,434 flops.

.. code-block:: text

   6012 1.74E+04 cells
   1566  456.646   DFFHQNx1_ASAP7_75t_L
     12 1.65E+04   fakeram_256x128
   Chip area for module '\fdir_slice': 17416.753740

That is 6,000 standard cells and about 905 um2, far below the plan's estimate of 21,000 placed cells and 3,500 um2,
and far below the locked ceiling of 42,000 synthesized cells. The flops are 1,566, of which 1,280 hold the request
key for S5, S6 and S7 and 256 the row map. The scan swap after the floorplan raises the cell area by about 115 um2.

Die size
--------

The core height is set by the two SRAM levels: 2 x 84 um plus the 10 um band gives 178.2 um (660 rows). At the start
of placement (after the scan swap, taps, port buffers, spare clusters and the scan enable tree, before any timing
repair) the cells take 1,350 um2 and the SRAMs 16,854 um2. For 48% the core needs 37,925 um2, so 212.8 um of width;
we took 3,908 sites (211.03 um). The core sits 2.16 um inside the die on every side.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - slice-r01
   * - die
     - about 220 x 195 um
     - 215.35 x 182.52 um
   * - core
     -
     - 211.03 x 178.20 um
   * - utilization at the start of placement
     - 48%
     - 48.41%
   * - synthesized standard cells
     - 21,000 (placed)
     - 6,000

The three SRAM columns take 140.3 um of the width, so the east strip is 70 um wide and mostly empty. It holds the
row map, the response registers and the spare clusters. The level-1 SRAMs end 0.17 um below the core's top.

Not checked here: the cell count after routing.
