slice-r08: global and detailed routing of the slice-r07 tree
============================================================

Global routing of the slice-r07 database ran with the platform's layer adjustment of 0.5 and M6 as the top layer.
We read the congestion report before going on, since the 12 um channels between the facing SRAMs carry the lanes,
the XNORs and the key registers. No layer overflowed, and the resizer's passes after global routing left it so:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              629630         48333            7.68%             0 /  0 /  0
   M3              772169        124398           16.11%             0 /  0 /  0
   M4              596558         49213            8.25%             0 /  0 /  0
   M5              752879         84426           11.21%             0 /  0 /  0
   M6              638455         97609           15.29%             0 /  0 /  0
   Total          3389691        403979           11.92%             0 /  0 /  0

The repair after global routing inserted 32 buffers for slew and 86 hold buffers, and its own report ended at
-5.3 ps of setup. Detailed routing took 12 minutes on 8 threads and converged in five passes (2,677, 455, 261, 4,
then 0 violations). The router found no antenna violation, and ASAP7 has no antenna rules.

We then timed the routed database on parasitics extracted with the platform's rules, one corner a session, with
the SDC read after the parasitics. Two misses were left:

.. code-block:: text

   level0_match_s7[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1008.94 1016.17   -7.23 (VIOLATED)    SS setup
     1   15.3  132.2  124.9  669.8 v _8700_/Y (OR4x1_ASAP7_75t_SL)
     1   15.1  135.1  119.4  789.2 v _8711_/Y (OR4x1_ASAP7_75t_SL)
   lanes_s6[203]$_DFF_P_/SI (SDFHx2_ASAP7_75t_R)  219.82  218.77   -1.05 (VIOLATED)    FF hold

The setup miss is the level-0 compare, where OR4x1 cells drive 15 fF of routed wire with slews of 130 ps. Four
request inputs also lost their few ps of margin from slice-r07 (-4.7 ps at lanes_s5[276]).

.. list-table::
   :header-rows: 1

   * - run
     - stage
     - setup WNS at SS
     - setup TNS at SS
     - hold WNS at FF
     - overflow
     - DRC
   * - slice-r07
     - 4_cts (placement estimates)
     - +1.4 ps
     - 0
     - +14.9 ps
     -
     -
   * - slice-r08
     - 5_route (extracted)
     - -7.2 ps
     - -19.8 ps
     - -1.1 ps
     - 0
     - 0

The misses are small and few, so they are left to a scripted ECO on the routed database (slice-r09) rather than
to margins in the earlier stages.

Not looked at here: the layout picture, which is taken on the final database in slice-r10.
