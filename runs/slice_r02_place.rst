slice-r02: first placement, scan enable and port budgets
========================================================

The first placement (floorplan, scan swap, global placement, spares, chains, repair_design, detailed placement)
ended 1,052 ps short at SS. Every one of the worst paths started at scan_enable:

.. code-block:: text

   550.0  550.0 v input external delay
     6   16.4   60.1   34.9  584.9 v scan_enable (in)
    21   27.5   31.8   59.4  644.3 v wire3960/Y (BUFx16f_ASAP7_75t_R)
    15   19.3   26.1   45.4  689.7 v load_slew3922/Y (BUFx16f_ASAP7_75t_R)
   ...
    19   28.5   32.3   52.3 1761.7 v load_slew3892/Y (BUFx16f_ASAP7_75t_R)
                            -1051.9   slack (VIOLATED)

repair_design had buffered the 1,490-pin enable net as one chain of 22 buffers along its Steiner tree. The chain
stitching now builds the enable tree itself: the SE pins are halved along the longer side until a group fits one
BUFx4f (16 loads), and the buffers are grouped the same way up to the port. That gave two levels of buffers.

With scan_enable held at 0 in an analysis session, the next paths were port budgets that did not match the ports:

* scan_out[0] missed by 184 ps, because each chain ended at the north edge and crossed the slice to its pin. Each
  chain now runs up the west half of its share and back down the east half, so both ends lie on the pin side.
* slice_id to the SRAM write enables missed by 171 ps with the 550 ps request budget. slice_id is tied at the top,
  so it now gets 100 ps.
* core_reset to the response registers missed by 148 ps. The reset reaches them through their data logic. The top
  registers core_reset for each slice beside its pins, so it now gets 250 ps.
* scan_enable is static in the functional mode and now gets 200 ps, which keeps the shift paths timed in the flow.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - setup TNS
     - worst path
   * - before (enable chain, request budgets on every port)
     - -1051.9 ps
     - -724,524 ps
     - scan_enable to spare flop SE
   * - slice-r02
     - -57.5 ps
     - -57.5 ps
     - response_data[23] register to its port

.. image:: img/slice_r02_place.png

The picture (slice-r02, response registers in yellow, drawn by the first form of the picture script) shows the cause
of the remaining miss: the response registers sit near the band and the middle of the east strip, up to 180 um from
their pins, and the row map fills the w1 channel at the band. slice-r03 deals with that.

Not checked here: hold, which is repaired after CTS.
