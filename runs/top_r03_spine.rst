top-r03: spine rows and the slices' clock pins
===============================================

These were the top's first placements, before the runs listed in top-r01. The first used the planned floorplan:
eight stand-in slices of 220.32 x 194.94 um, 12 um apart and 10 um from the die edge, a 50 um spine (die 937.28 x
459.88 um), soft placement blockages over the channels and the edge strips, and no timing repair before the tree. It
ended 872 ps short at SS. The worst path ran through the engine's placement logic and doubled back across 100 um
nine times:

.. code-block:: text

   u_engine.target_level1$_DFF_P_/QN    SDFHx1_ASAP7_75t_L    (235.3, 243.8)
   place10885/Y                         BUFx6f_ASAP7_75t_L    (290.4, 207.4)
   _10718_/Y                            INVx1_ASAP7_75t_R     (224.6, 244.6)
   _10719_/Y                            AND3x1_ASAP7_75t_R    (260.4, 211.9)
   ...
   u_engine.decision_entry_link_valid$_SDFF_PP1_/D   arrival 1602.8   slack -872.3

We found three causes and changed the flow for each.

* The global placer ignored the soft blockages: 221 cells sat in the channels and in the north edge strip. Hard
  blockages stopped detailed placement instead (``DPL-0004 Placed in rows check failed (7044)``), because the tap
  cells stood under them. The rows outside the spine are now removed after the slices are placed, so logic can only
  go into the spine.
* Nothing repaired setup before the tree. A setup repair (``repair_timing -setup``) and a second legalization now
  follow detailed placement.
* Before the tree, the slices' clock pins were clocked with the registers, although the tree drives them early by
  the slices' own insertion delay. That made the broadcast look 250 ps easier and the responses 250 ps harder than
  they are. The floorplan hook now reads the insertion delay from the slice view's clock tree path and sets it as
  negative latency on the slices' clock pins until the tree is built.

The stand-in's arcs were also rewritten from the slice's port budgets (requests due 550 ps and responses valid 350
ps after the mean register clock, 250 ps of insertion at SS), and its outline and pin groups follow the slice's
first floorplan (215.352 x 182.52 um), which gives a die of 917.4 x 435.0 um. The slice's first views came from its
placed database without a tree, with a clock tree path of 956 ps (max) and 0 ps (min). One run took them, set the
slices' clock pins 956 ps early and ended at -1,031 ps, so the top keeps the stand-in until the slice writes views
from its clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - setup TNS
     - cells
     - worst path
   * - before (soft blockages, no repair)
     - -872.3 ps
     - -83,395 ps
     - 19,196
     - engine placement logic
   * - stand-in arcs from the budgets, setup repair
     - -267.6 ps
     - -18,565 ps
     - 18,000
     - core reset to the result registers
   * - top-r03 (spine rows, slice clock pins early)
     - -335.8 ps
     - -175,046 ps
     - 18,522
     - broadcast, 1,074 slice pins

top-r03 looks worse, and that is the point of the change: with the slices' pins early, the broadcast has its real
550 ps. The worst bit left its S4 register at the west end of the spine, 750 um from slice 3:

.. code-block:: text

   s4_lanes[212]$_DFF_P_/QN             ->  place15773 (60,216) ... place14325 (790,240)
   g_slice[3].u_slice/request_lanes[212]   arrival 885.8   slack -335.8

The placer had pulled the S4 bank west with the hash stages. top-r04 places the stages. This run is the first line
of top-r01.

No picture: these databases were overwritten by the next runs. Hold was not judged, since it waits for the tree.
