slice-r12: spare clusters over the free core (reverted)
======================================================

slice-r11 left one cell 33.1 um from its nearest spare cluster, against the 30 um reach: a BUFx6f that repair put in
the empty upper east strip after the clusters had been placed. The spare hook was changed to cover the free core
as well as the cells of the global placement, on a 5 um grid outside the macros, and the slice was rebuilt from
placement to views at 8 threads.

The hook's summary line, with the committed hook (slice-r13, as slice-r11) and with the change:

.. code-block:: text

   slice-r13  Spares: 26 clusters of 1.17 um2, 2.68% of 1133 um2 of cells, reach 30 um.
   slice-r12  Spares: 37 clusters of 1.17 um2, 3.81% of 1133 um2 of cells, reach 30 um.

The extra clusters changed the placement of the compare cones, and the routed slice came out far worse:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS at SS
     - hold WNS at FF
   * - slice-r11, sign-off
     - +7.1 ps
     - +12.7 ps
   * - slice-r12, routed
     - -145.1 ps
     - +3.9 ps
   * - slice-r12, ECO round 1
     - -11.7 ps
     - -16.6 ps
   * - slice-r12, ECO round 2
     - -52.3 ps
     - -9.9 ps

The ECO traded the request inputs' hold at FF against their setup at SS from round to round
(``request_lanes[111]`` to ``lanes_s6[111]`` carried an HB4xp67 of 148 ps and missed setup by 41 ps). We reverted
the spare hook, so the committed flow builds slice-r11 again (slice-r13), and the reach miss stays open in
signoff/pending. Its sign-off and figures were not measured.
