top-r02: synthesis of the top
=============================

The top was synthesized with the slice as a black box, known to Yosys only by the timing view of a stand-in
abstract (``flow/fdir_top/slice_stub.tcl``), since the slice's own views did not exist yet. The stand-in has the
slice's port list, the planned outline of 220.32 x 194.94 um and pins on its south edge. Synthesis ran at SS with
LVT, RVT and SLVT, no adder map and ``SYNTH_ARGS = -noabc``.

Three things had to change before Yosys read the RTL:

* The slice's own modules (``fdir_slice``, ``fdir_sram``, ``fdir_row_map``) are left out of the top's file list.
  With them in, slang kept the slice's generate names as parameters of the black box and stopped
  (``does not have a parameter named 'word'``), and ``fdir_sram`` asked for the SRAM's module.
* The design's file list lacked ``fdir_ring.sv`` and ``fdir_ring_handshake.sv`` at the time. The flow added them
  until the list was completed.
* The reset ports had a ``set_max_delay`` but no input delay, which left the first synchronizer stages
  unconstrained (check_setup: ``There are 2 unconstrained endpoints``). Each reset port now has a zero input delay
  on its own clock under the bound.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - of which flops
     - top's own cell area
   * - first RTL
     - 11,637 and 8 slices
     - 3,588
     - 1,875 um2
   * - current RTL (S5 column copies, S12 result stage)
     - 14,768 and 8 slices
     - 5,136
     - 2,408 um2

The specification's estimate is 15,000 placed cells for the top's own logic and the ceiling 30,000 synthesized. The
current netlist is well under the ceiling. Placement adds about 9,000 cells (repair buffers, the broadcast trees,
spares and the scan enable tree), see top-r06.

Not checked here: timing, which is judged at placement.
