top-r10 and top-r11: the tuple select behind S1, and the top routed
===================================================================

top-r10 placed the top again with the placer's routability mode (29 minutes at 4 threads) and without the slice
clock latency of top-r07. Its tree (with the port-register hook) left the tuple inputs far outside their budget in
both directions, because the tuple registers at the west end arrive late and the budget's reference register gets
no credit for the shared clock path:

.. code-block:: text

   top-r10 after the tree
   slow setup -173.4 ps   merged_hit (column merge to final merge, 750 um of spine)
                          s1_lanes[125] -158.3 ps (tuple_valid through the lane select)
   fast hold   -97.5 ps   s1_lanes[62] (tuple input)

top-r11 carries the RTL change of the design review's R25: the tuple lanes go straight from the pins into S1, and the
select between tuple and engine beat sits behind S1 in ten groups of 32 lanes, each with its own select register
(``fdir_lane_select``). The first placement put the beat-lane registers far from the tuple registers and missed by
434 ps on S1 to the CRC partials; the S1 bank now holds every register that feeds the partial trees, and the
placement met timing except on the hit select:

.. list-table::
   :header-rows: 1

   * - step
     - top-r10 (select in front of S1)
     - top-r11 (select behind S1, grouped)
   * - placed, setup WNS / TNS at SS
     - -158.9 / -158.9 ps
     - -62.5 / -62.5 ps (``merged_hit``)
   * - after the tree, setup WNS / TNS at SS
     - -173.4 / -17,859.9 ps
     - -114.1 / -17,297.2 ps (CRC partials)
   * - after the tree, hold WNS at FF
     - -97.5 ps (tuple inputs)
     - -100.5 ps (tuple inputs, 1,501 hold buffers placed)
   * - global route, tiles over capacity after 5 iterations
     - 85 (overflow 162)
     - 345 (overflow 648)

Both global routes crowd at x = 100 to 200 um, where the hash bank meets column 0's S5 copy, whose 350 request
wires go up and down across the spine while the S3 to S4 bus runs along it. top-r10 was stopped in the global route;
top-r11 was taken on to detailed routing.

Neither run finished. top-r11's detailed routing was cut off when its machine was shut down, and both builds were
lost with it. Its figures above come from the reports read during the run. The next top (top-r12) carries the column
carry of the design review's R26 and a 60 um spine, since the crowding at the hash bank grew with the grouped select.
