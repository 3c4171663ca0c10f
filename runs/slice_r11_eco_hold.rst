slice-r11: hold margin on the request inputs only
=================================================

slice-r10 missed hold at FF by 1.4 ps on one request input. Each ECO round routes every signal net again, the
clock nets with them, and the new clock routes moved the capturing registers by up to 17 ps at FF, which undid
part of the 20 ps hold margin of the repair. Two ways of adding margin were run through the whole ECO stage from
the same routed database.

* 35 ps of hold margin on every path. The repair put HB4xp67 delay cells on request inputs that did not need them
  and into the OR tree of the level-0 compare, which the key registers also reach by a short path:

  .. code-block:: text

     1    2.5   63.3  133.1  797.5 v hold6010/Y (HB4xp67_ASAP7_75t_R)
     1    0.7   33.8  106.6  945.7 v hold6011/Y (HB4xp67_ASAP7_75t_R)
                              -4.7   slack (VIOLATED)

  The request input lanes_s6[184] was left with +5.5 ps of setup at SS and +75.5 ps of hold at FF. We stopped
  that run before its sign-off.

* 20 ps on every path, and 15 ps more on the inputs alone. The ECO reads flow/fdir_slice/eco_repair.sdc for its
  repair only, which takes the inputs' minimum delay down from 40 to 25 ps. Timing checks and the sign-off keep
  the slice's own constraints.

.. list-table::
   :header-rows: 1

   * - ECO repair margins
     - setup WNS at SS
     - hold WNS at FF
     - slews over limit
     - ECO rounds
   * - 20 ps everywhere (slice-r10, sign-off)
     - +7.2 ps
     - -1.4 ps
     - 0
     - 2
   * - 35 ps everywhere (ECO's own check)
     - -4.7 ps
     - +17.0 ps
     - 0
     - 2
   * - 20 ps, inputs 35 ps (slice-r11, one corner a session)
     - +7.1 ps
     - +12.7 ps
     - 0
     - 2

The first round of slice-r11 ended at +1.6 ps of setup and +3.2 ps of hold in the ECO's own check, both under its
5 ps guard, so a second round ran and ended at +10.3 ps and +17.1 ps. The database has 9,450 placed cells and
1,574 um2 of cells with taps, 12.3% of them SLVT.

Whole sign-off
--------------

make slice-signoff then wrote the GDS and the views from 6_final and ran the whole sign-off on the working copy of
the configuration. Every check that the flow answers for and that could run passed. The only item that slack,
electrical, routing, drc and lvs still fail is their own pending row:

.. code-block:: text

   FAIL  slack        36 of 37 items passed, 30 s
           fail pending/*: nothing fails under the pending row fdir_slice:slack: remove the row
   PASS  clocks       10 of 10 items passed, 76 s
   figures: ... setup_slack_ns=0.007122 hold_slack_ns=0.012725 timed_endpoints=11371 exceptions=1 ...
   SIGNOFF FAIL fdir_slice (not signed off): 19 passed; failed: routing, drc, lvs, slack, electrical; open:
   gatesim, power, ir, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The failed checks are the pending rows of slice-r09 and slice-r10 under which nothing fails any more. Gatesim
still fails on both netlists (cycle 283 on the final one, as in slice-r10), and power and ir cannot run without the
workload. A second run with --record wrote the run's figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r10
     - slice-r11
   * - setup WNS at SS, hold WNS at FF
     - +7.2 ps, -1.4 ps
     - +7.1 ps, +12.7 ps
   * - port skew, clock skew
     - 39 ps, 68 ps
     - 38.7 ps, 66.6 ps
   * - clock latency at SS, worst clock pin slew
     - 263 ps, 33.8 ps
     - 263 ps, 33.8 ps
   * - placed cells, cell area (sign-off's count)
     - 9,443, 1,401 um2
     - 9,450, 1,402 um2
   * - wire length, vias
     - 228,268 um, 112,040
     - 228,255 um, 111,937
   * - static IR drop, flow's estimate
     - 0.44% on each rail
     - 0.44% on each rail

The project's own checks on this database: make check-scan-slice shifted a pattern through all four chains (404,
405, 404 and 405 flops, polarity right). make check-figures-slice gave 48.41% utilization at the start of
placement, 12.31% SLVT, 26 spare clusters at 2.16% of cell area, SRAM channels of at most 11.95 um, and failed on
spare reach:

.. code-block:: text

   FIGURE spare_distance_um 33.1
   FAIL spare_distance_um

The cell 33.1 um from the nearest cluster is wire3804, a BUFx6f that repair put in the empty upper east strip after
the clusters were placed at global placement (farthest cell 27.2 um then). A form of the spare script that also
covers the free core, sampled every 5 um outside the macros, placed 37 clusters instead of 26 on a test database
(3.9% of its cell area). It was not run through the flow, because it would have rebuilt the slice from placement,
and the reach stays open.

.. image:: img/slice_r11_final.png

The picture (slice-r11, 6_final, filler cells left out) shows the final slice. Not run here: flat timing with the
top, which has no routed database yet.
