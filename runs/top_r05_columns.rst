top-r05: column copies, the engine's status and the hash region
===============================================================

With the S5 stage in the RTL, the slices' request pins are driven by four column copies of the broadcast. The first
run after it (in top-r01, +0.1 ps) met timing with the wrong floorplan: the S4 bank was still found as the registers
behind the slices' request pins, so all four copies, 1,352 registers, went into the centre region. The banks now
follow the new stages:

* each column's copy (338 registers) in the south half of the spine under its slices' request pins;
* S4 (386 registers) at the centre, found as the registers behind the copies;
* the broadcast trees from each S4 bit to its four copies, a west and an east chain of BUFx12f with one buffer at
  each copy, built after global placement.

That run missed by 185 ps in the engine's target step, which reads the search statuses of all eight slices:

.. code-block:: text

   u_engine.level0_valid[0]$_DFF_P_/QN                     45.0
   place25817/Y       BUFx16f_ASAP7_75t_SL   (223,209)     77.3
   place25814/Y       BUFx12f_ASAP7_75t_SL   (517,217)    363.5
   _10476_/Y          OR2x6_ASAP7_75t_SL     (539,211)    399.9
   ...
   u_engine.target[3]$_DFF_P_/D                           911.6   slack -184.8

The status registers stood in the response banks under their columns, and the target logic 300 um away. A slice's
response is valid 350 ps after the clock, so a status register at the centre still receives the far column's
response in time, and then the target logic has the whole next cycle beside it. The engine's status registers now
join the centre bank.

Giving them a region of their own that overlapped the S4 and ring regions stopped the global placer:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length
   (Inf or NaN).

The regions are now laid out without overlap: the column copies and the centre bank (S4 and the engine's status) in
the south half, the column merges and the ring in the north half, each clipped at its neighbour.

The next run missed by 156 ps on one CRC bit. The hash region was 100 um long and full, and its XOR trees spread
east to x = 375 um, while both ends of the path sit at the west end. With the region 130 um long the run met timing.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - setup TNS
     - failing endpoints
     - cells
   * - before (engine status under the columns)
     - -184.8 ps
     - -1,466 ps
     - 11 engine target
     - 25,079
   * - engine status at the centre, regions apart
     - -156.0 ps
     - -156 ps
     - 1 CRC bit
     - 24,148
   * - top-r05 (hash region 130 um)
     - 0.0 ps
     - 0 ps
     - none
     - 24,754

top-r05 failed the revision B margin: the S12 result registers had 0.3 ps of setup slack, far from the 150 ps that
the specification keeps for the spare gate. top-r06 deals with that.

No picture: the database was overwritten by the next runs.
