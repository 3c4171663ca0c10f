slice-r15: spare reach after repair
===================================

slice-r11 to slice-r14 left one cell 33.1 um from its nearest spare cluster, against the requirements' 30 um. The
cell is ``wire3804``, a BUFx6f that the repair after global placement (``3_4_place_resized``) put on the scan hop from
the top of chain 1's west half (x = 123 um, y = 161 um) to ``spare_16_flop1`` on the east edge (x = 202 um, y = 97 um).
The clusters had been placed in the global placement hook, before that repair, and no cluster covers the empty upper
east strip that the hop crosses.

The fix moves such cells, not the clusters (slice-r12 had added clusters over the free core and lost 145 ps of setup).
``flow/common/spare_reach.tcl`` runs after the setup repair of detailed placement and after the repair of the clock
tree stage. Every standard cell farther than the reach from its nearest cluster centre, clock tree cells aside, moves
along the line to that centre until it lies 3 um inside the reach, and the detailed placement that follows legalizes
it. The slice was rebuilt from placement to views at 8 threads (``make slice-gds``), then signed off.

.. code-block:: text

   3_5_place_dp.log  [INFO FLW-0321] Spare reach: 4 cells moved within 27 um of a cluster, the farthest from 33.1 um.
   4_1_cts.log       [INFO FLW-0321] Spare reach: 2 cells moved within 27 um of a cluster, the farthest from 27.0 um.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r14
     - slice-r15
   * - spare reach (``make check-figures-slice``)
     - 33.1 um (missed)
     - 27.1 um
   * - spare area / clusters
     - 2.16% / 26
     - 2.16% / 26
   * - SLVT share
     - 12.31%
     - 12.17%
   * - setup at SS / hold at FF, sign-off
     - +7.1 / +12.7 ps
     - +6.5 / +15.9 ps
   * - port skew at SS (limit 40 ps) / clock slew at TT (limit 60 ps)
     - 38.7 ps / not recorded
     - 38.6 ps / 33.9 ps
   * - power on the workload
     - 54.6 mW
     - 54.6 mW
   * - scan shift (``make check-scan-slice``)
     - 4 chains, longest 405, PASS
     - 4 chains, longest 405, PASS

The ECO stage took setup at SS from -28.9 ps after routing to +9.7 ps in two rounds, by its own timing, and hold at
FF from +1.7 ps to +15.9 ps. The final netlist's MD5 is ``7fdd5cbcfd1acae26a9ef60eeb9a16c0``.

Stage times at 8 threads: global placement 1 minute, the clock tree 4.5, global routing 1.3, detailed routing 11.3,
the ECO stage 24 (two rounds with a whole reroute each), final stage, GDS and views 4; about 48 minutes from
placement to views.

The whole sign-off run, ``signoff run signoff/fdir_slice.toml --out build/fdir_slice/signoff_full -j 4 --record``,
took 10 minutes 22 seconds:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 186 s
   PASS  clocks       10 of 10 items passed, 282 s
   PASS  drc          3 of 3 items passed, 620 s
   SIGNOFF PASS fdir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
