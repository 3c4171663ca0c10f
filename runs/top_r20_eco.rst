top-r20 to top-r22: the ECO round repairs the clock tree on the routed top
==========================================================================

Three trials of the ECO round (``flow/fdir_top/route_eco.tcl`` with ``flow/fdir_top/clock_eco.tcl``) on routed
top-r19's database (``5_3_fillcell.odb``, stamps of commit 0c2cfa8), each ``make top-eco TOP_CORES=14`` with one round.
The round now routes every signal net again from the guides (``flow/fdir_top/reroute.tcl``, shared with revision B's
ECO), since the earlier round, which routed only the nets that it touched, stopped on DRT-1231 on top-r19. No whole
sign-off run has judged any of them, so the round stays off by default (``TOP_ECO_ROUNDS = 0``) and the top's
figures in the README stay top-r19's. Figures below marked "measured" come from an OpenSTA session on the round's own
extraction (``5_4_eco.spef``, the flow's extractor) with the sign-off's Liberty files and the functional SDC, reading
the port registers' latencies with the helper that the SDC sources (``mean_clock_arrival``); on routed top-r19 that
session gave the sign-off's own port-skew figures exactly (mean 631.4 ps, -61.2 to +63.6 ps, 271 registers beyond
40 ps). They are not sign-off figures.

Causes read on routed top-r19 (sign-off extraction at SS)
---------------------------------------------------------

- Twig nets spanned up to 228 um with 5 to 25 leaf buffers on one wire: ``clknet_4_0__leaf`` (18 leaf buffers from
  x = 242 to 432 um) reached its far leaf buffers 106 ps after its driver with 317 ps of slew, and its leaf
  ``clkbuf_leaf_79`` launched the worst setup paths. ``clknet_far_2``, the west S1 bank's twig, drove 23 leaf buffers
  (189 ps of slew at their inputs, 58 ps of wire delay), and its port registers arrived up to 63.6 ps after the mean.
- Registers hung on nets of 50 to 243 um: ``u_engine.target_outcome[1]`` on a 107 um branch of the gated target clock
  (117.6 ps of clock slew at TT), the core reset synchroniser on a branch net (91 ps).
- The east end's tree is shallower: the S14 registers 48 to 61 ps before the mean.
- Port budgets and the sign-off's port skew count from the mean over every register of the clock, each register's
  latency midway between early and late, not from the mean of the port registers.

top-r20 (steps 1 to 4, uncommitted state between commits 8630af5 and b9a6427)
-----------------------------------------------------------------------------

Twig nets split into group buffers below the driver, far sinks on leaf buffers fed from their net, one clock gate
delayed, port-register leaves delayed towards the latest leaf less 25 ps. The repair then inserted 24 slew buffers,
resized 332 cells and added 317 hold buffers; 876 of 31,767 signal nets changed and 30,214 were routed again.

.. code-block:: text

   detailed route (14 threads)   15,293 / 3,269 / 2,618 / 175 / 35 / 1 / 0 violations, 36 min 50 s
   round's own timing            setup -57.1 ps at SS, hold -16.2 ps at FF, 1 slew pin
   measured, port registers      SS +7.5 to +55.8 ps of the clock's mean (58 beyond 40 ps); TT +1.2 to +38.0;
                                 FF -3.1 to +30.7
   measured, clock slew at TT    71.7 ps worst (slice 0's clock pin), 3 pins over 60 (top-r19: 117.6 ps, 37 pins
                                 in the same session)

Read from it: the worst setup path (-57.1 ps, ``u_core_reset_sync.second_stage`` to ``side_valid[13]``) came from
the far-sink step, which gave the reset synchroniser, early on purpose, a leaf buffer fed from its own branch net
(+70 ps at its clock pin). The other setup misses were within -12.5 ps. The port registers sat about 60 ps after the
clock's mean because the step aimed at the latest leaf: the S1 registers under the west twig arrived 51 to 66 ps
after the mean once the twig drove group buffers. The hold misses at FF lay on S1 tuple inputs behind those late
registers. The round's script also ended on an error after its verdict, because the script was edited while it ran;
its database had been written before.

top-r21 (commit f9bac1d): stopped
---------------------------------

Far-sink buffers fed from the net above that keeps their registers' arrival (the reset synchroniser's came out at
+11.3 ps instead of +70), twig groups within 50 um as copies beside the driver, the port target the clock's mean,
late twigs fed from higher up judged each on its own registers. The last step moved three twigs onto the same nets
and left the port registers from -13.7 to +85.8 ps of the mean in the round's own model, so the run was stopped
before its detailed route.

top-r22 (commit 2fef89d, ``TOP_ECO_ROUNDS=1`` on the command line)
------------------------------------------------------------------

Late twigs are moved only where the largest port-register deviation falls by 5 ps. In the round's model the port
registers went from -61.2..+63.6 to -6.0..+45.8 ps of the mean at SS (one twig moved; the S1 leaves under the west
twig's copies stay 38 to 43 ps late); 80 clock buffers, 17 of them bounded useful skew in front of leaves that
capture setup misses; 13 hold cells made smaller; 1,128 of 31,888 signal nets changed, 30,453 routed again.

The repair then inserted 24 slew buffers, resized 11 cells and added 24 hold buffers and 13 delay cells.

.. code-block:: text

   detailed route (14 threads)   15,439 / 3,114 / 2,547 / 167 / 24 / 1 / 1 / 0 violations, 34 min 0 s
   round's own timing            setup -59.1 ps at SS, hold -21.1 ps at FF, 2 slew pins
   measured, port registers      SS -31.4 to +55.4 ps of the clock's mean (19 beyond 30 ps, 6 beyond 40; top-r19
                                 -61.2 to +63.6, 278 and 271); TT -28.4 to +42.4 (3 beyond 40); FF -27.2 to +35.6
   measured, clock slew at TT    71.7 ps worst (slice 0's clock pin), 3 pins over 60, all slice clock pins, which
                                 the round leaves alone
   measured, worst setup at SS   -59.1 ps, u_core_reset_sync.second_stage to side_valid[13]; then the lane groups'
                                 take_beat_s1 registers (-49.8 to -24.8 ps) and the engine's beat_row_held

Read from it: the far-sink step fed the reset synchroniser's new leaf buffer from two nets up, where the round's
wire model put its registers' arrival 11.3 ps after the old one; routed, the synchroniser launched at 644.0 ps
against 567.0 ps at the capture, so the early launch was lost again through the long wire to that net. The round
improved the port banks (19 registers beyond 30 ps against 278) and the clock slew (3 pins, all slice clock pins,
against 37), and made setup and hold worse than top-r19's routed database. It is not taken.

top-r24 (the round without its clock steps, commit 22e9670)
-----------------------------------------------------------

Since the clock steps cost setup in top-r20 and top-r22, one round ran with ``ECO_CLOCK=0`` (far sinks as built,
slew repair, setup repair, hold repair and delay cells, every signal net routed again) on top-r23's filled database
(the same as top-r19's), at 14 threads, from the script directly, with its output kept outside the build.

.. code-block:: text

   repair (round's model)        setup -35.9 to -1.8 ps at SS on the routed extraction with the changes unrouted
                                 (65 cells resized, 58 of them to a faster threshold voltage); 24 slew buffers;
                                 139 delay cells on 139 endpoints short of hold at FF; one cell legalised 187.6 um
                                 away
   detailed route (14 threads)   15,439 / 3,227 / 2,563 / 118 / 9 / 1 / 1 / 0 violations, 43 min 6 s
   round's own timing            setup -41.6 ps at SS, hold -4.0 ps at FF (+24.2 ps at SS), 1 slew pin

The round's hold repair worked: hold at FF went from -13.4 to -4.0 ps and slew from 4 pins to 1. Setup came out
5.7 ps worse than top-r19's, where the round's model had seen it nearly met, so its model of the changed wires
was too optimistic again. The worst paths after the route, and the cell that moved 187.6 um, have not been read
yet. Nothing here was judged by the sign-off, and the round stays off.

What stays open
---------------

- The west S1 bank: its leaves hang below ``clknet_3_2_2``, whose chain reaches them about 40 ps after the clock's
  mean however its twigs are split or fed. The tree stage's own twig passes (``post_cts.tcl``) put them there; the
  fix belongs in the tree as built (the plan's designed trunk), not in the routed database.
- The wire model for changed nets (single-trunk Steiner tree, written as SPEF) was within 10 ps of the extraction on
  small nets and up to 57% slow on wide nets of many loads (see ``clock_eco.tcl``).
- The round's figures come from its own extraction; a whole sign-off run has still to judge a round before it stays
  on, and revision B has to be rebuilt on that database.
