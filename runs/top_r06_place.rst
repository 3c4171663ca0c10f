top-r06: revision B margin, placed top
======================================

top-r05 met timing at SS, but the S12 result registers had 0.3 ps of setup slack. The hit select register
(``merged_hit``) and the rest of the S11 stage sat far from the result registers, and nothing in the flow asked for
more than zero slack there. We made three changes.

* The S11 registers, found as the registers behind the result registers, join the result bank at the east end. A
  bank of their own beside it stopped the global placer twice (``GPL-0307 RePlAce divergence detected``), at 30 and
  50 um wide, so they share the result bank's region.
* The miss queue is an engine register that the result path reads and the host writes from the west. In the result
  bank it missed by 122 ps from the command decode, so it joins the centre bank. That placement stopped the placer
  on GPL-0307 again, and the smaller step that the message asks for (``MAX_PLACE_STEP_COEF = 1.02`` in place of
  1.05) settled it.
* The flow bounds the 27 inputs of the hit, queue and filter ID registers to 650 ps (``set_max_delay`` in the
  floorplan hook, never in the sign-off constraints), so repair works them to 150 ps of slack. Without it the run
  met timing but left the miss queue's path to result_queue[0] on weak buffers:

.. code-block:: text

   u_engine.miss_queue[0]$_SDFFE_PP0P_/QN    131.1
   place20101/Y (BUFx3_ASAP7_75t_L)          350.0
   ...
   result_queue[0]$_DFF_P_/D                 732.7
   FIGURE revision_b_setup_slack_ps 11.4
   FAIL setup slack under 150 ps

With the bound, scripts/revision_b_margin.tcl on the placed database gives:

.. code-block:: text

   FIGURE revision_b_setup_slack_ps 150.8
   FIGURE revision_b_spare_distance_um 1.4
   PASS

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - setup TNS
     - S12 margin
     - cells
   * - before (top-r05)
     - 0.0 ps
     - 0 ps
     - 0.3 ps
     - 24,754
   * - S11 in the result bank
     - -121.7 ps
     - -1,066 ps
     - 438.6 ps
     - 24,651
   * - miss queue at the centre, smaller placer step
     - -10.8 ps
     - -10.8 ps
     - 11.4 ps
     - 23,776
   * - top-r06 (650 ps bound on the S12 inputs)
     - +0.2 ps
     - 0 ps
     - 150.8 ps
     - 23,897

top-r06 was built twice from the same inputs and gave the same figures. At FF its setup slack is +136.4 ps. The
other placement targets, read from the database:

.. list-table::
   :header-rows: 1

   * - target
     - top-r06
   * - SLVT at most 28% of cells
     - 13.8% (3,294 of 23,897)
   * - spares at 2% of cell area, every cell within 30 um of a cluster
     - 85 clusters, 2.52% of 3,932 um2 after legalization, farthest cell 26.5 um
   * - reserved revision B cluster within 10 um of the hit select register
     - 1.4 um
   * - ring-clock spare clusters within 30 um of the STATUS register
     - 6 clusters, farthest status register 13.0 um from one
   * - scan chains, one clock domain each
     - core_clk on 32 to 35 (1,206 or 1,207 flops), ring_clk on 36 (479 flops)

The early sign-off run (``make top-early``, the stand-in's views given by ``-D slice_views``) failed once on the
placed database:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed, 57 s
           fail crossings/func: core_clk to ring_clk: no bound on the paths to spare_20_flop1/SI

In functional mode every scan input had an input delay on core_clk and a false path, so the ring chain's first flop
(a spare flop on ring_clk) had an unbounded crossing. Scan port 36 is now timed on ring_clk in both modes, and the
run gives:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 6 s
   PASS  exceptions   3 of 3 items passed, 37 s
   PASS  constrained  19 of 19 items passed, 37 s
   PASS  sdc          23 of 23 items passed, 38 s
   SIGNOFF PARTIAL fdir_top (not signed off): 5 passed; ...

.. image:: img/top_r06_place.png

The picture is top-r06's placed database: slices in grey, flops in blue, other logic in green, spares in red. From
west to east the spine holds the tuple registers, the hash, the column copies, the centre bank and ring, and the
result registers.

Not done or not checked: the clock tree, hold, routing, the power grid's drop, and every figure with the slice's own
views. A global route of the placed database in an analysis session (no tree, the clock as one net, M2 to M7) was
still removing overflow after 24 extra iterations, about 24 minutes, and was stopped, so the spine's routability at
50 um is open. All slice timing here rests on the stand-in's arcs, which follow the slice's port budgets rather than
a measured slice.
