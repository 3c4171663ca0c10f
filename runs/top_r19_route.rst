top-r18 and top-r19: setup near, slew closed, spares met, the clock tree still open
===================================================================================

top-r18 (commit 04234c6) and top-r19 (commit 0c2cfa8) are the flow after top-r17 with the changes below, each from a
cause read on routed top-r17 or on top-r18. top-r18 ran from synthesis at 8 threads in the build's own folder and
was stopped in its first detailed-route pass. top-r19 ran from top-r18's floorplan (same synthesis and floorplan
hashes) in a flow variant folder of the build: placement to global route at 6 threads and the detailed route at 9,
each beside another run of 6 threads, with the committed files unchanged. Its results were then taken into the
build's own folder with the stamps of commit 0c2cfa8, from which ``make top-gds`` ran the ECO stage (no round), the
finish and the views at 8 threads.

.. image:: img/top_r19_final.png

The routed top-r19 (cells only): the eight slices, north row R0 and south row MX, and the spine between them. The
dense band at the west is the S1 and hash banks, which hold the command fields again.

Changes
-------

- **Command fields back in the hash bank** (design review R30). top-r17's command bank had pulled the engine's beat
  logic east; 242 of its 511 setup misses ran from the engine's state to the beat lanes.
- **The top's own wire estimates** (``flow/fdir_top/set_rc.tcl``), measured on routed top-r17 against the sign-off's
  extraction at SS. Signal wires: the extracted wire capacitance of the 17,784 nets above 2 fF was 1.22 times the
  placement estimate (medians 1.20 to 1.31 from short to long nets), so the placement-stage capacitance per micron is
  1.22 times the common value. M6: the 444 nets with more than 85% of their length on M6 had 0.215 fF and 14.5 ohm
  per micron against the common 0.176 fF and 11.9 ohm; M2 to M5 were within 12% of the common values. Clock wires:
  54% of the leaf nets' 17,423 um lay on M2 and 23% on M3, and they had 49.2 ohm and 0.177 fF per micron with vias,
  where the common setting estimates clock wires on M5 (19 ohm).
- **Repeaters kept** (``SKIP_BUFFER_REMOVAL``). top-r17's setup repair at global route removed 54 repeaters, among
  them ``wire1174`` before ``merged_hit``: its 355 um wire then had 658 ps of slew at SS, the worst of the routed top.
- **Slew and capacitance repaired to 80% of their limits** (``SLEW_MARGIN``, ``CAP_MARGIN`` = 20). The routed nets of
  top-r17 had up to 1.45 times the wire capacitance that its global route's estimate gave them, and 184 pins were
  over the slew limit with that estimate against 411 routed.
- **Far clock sinks and early twigs** (R31). Registers that no leaf within 25 um (or half their distance) can take get
  a leaf buffer of their own, fed beside their leaf; the pass follows ``max_length`` repeaters too; a port-register
  twig still more than 10 ps early gets up to three copies of itself in series.
- **Core reset root** (R32, top-r19 only). The gates between the reset synchroniser and ``core_reset``'s driver go
  beside the synchroniser after global placement.
- The top's spare share is asked at 3.5% at placement (was 2.5%).

top-r18: stopped after its global route
---------------------------------------

The flow's own figures (setup at SS; hold with the 15 ps margin, so -15 ps is a met hold):

.. code-block:: text

   stage                          setup                                   hold (margin 15)
   detailed placement             -34.0 ps (4 endpoints)                  met
   clock tree, after repair       -96.9 ps, 6 endpoints                   -50.7 ps at FF (590 hold buffers)
   global route, before repair   -197.9 ps, 367 endpoints
   global route, after repair    -186.5 ps, 184 endpoints                -13.4 ps at FF

Global route: no overflow, 12.73% of the tracks. Every setup miss left at global route lay on the core reset. From
the synchroniser at the centre (x = 448 um), ``core_reset``'s driver stood at x = 167 um, where the placer had put
the gates between them beside the reset logic of the west end, and the path to column 3's broadcast
(``g_column[3].u_broadcast/kind_out[1]``) ran west and back east through 27 repeaters (1,585 ps of arrival against
1,489 required after the tree). The run was stopped in its first detailed-route pass for top-r19.

top-r19
-------

.. code-block:: text

   stage                          setup                                   hold (margin 15)
   detailed placement             +1.9 ps                                 met
   clock tree, after repair       met (0 endpoints in repair)             -74.7 ps at FF (123 hold buffers)
   global route, before repair   -130.9 ps, 307 endpoints
   global route, after repair     -49.0 ps, 1 endpoint (side_valid[13])   -3.4 ps at FF
   routed, extracted (ECO stage)  -35.9 ps at SS                          -10.0 ps at FF (no margin); 4 slew pins

The one miss left at global route is again a reset path, into ``side_valid[13]`` at the east end, through reset
gates that the root pass does not move. Global route: no overflow, 12.72% of the tracks, 1,186,113 um of wire. The
resizer at global route found 205 slew violations and inserted 205 buffers. The clock-tree stage fed 5 stray leaves
again, moved 125 far registers, gave 13 registers 5 leaf buffers of their own, put 8 delay copies in front of 4
twigs, and launched the core reset's synchroniser 128.0 ps early.

Detailed route, violations after each pass:

.. code-block:: text

   pass          0       1       2      3      4      5      6      7      8
   top-r17  14,075   2,988   2,282     71      8      6      6      0          (52 min 47 s, 9 threads)
   top-r19  14,717   3,178   2,415     96     11      9      4      4      0   (1 h 2 min 36 s, 9 threads, beside a run of 6)

Stage times (elapsed, from the logs): global placement 1 min 21 s, resize 1 min 48 s, detailed placement 48 s,
clock tree 11 min 43 s, global route with repair 15 min 13 s, detailed route 1 h 2 min 36 s, fill 19 s, finish
report 5 min 33 s, all beside another run.

Sign-off
--------

One whole run, ``signoff run signoff/fdir_top.toml --record`` at ``-j 8`` (beside a route of 6 threads), gave
``SIGNOFF OPEN fdir_top (not signed off): 26 passed; open: slack, clocks, electrical``. ``drc`` passed (deck on 828 of
4,140 windows, 57 minutes), as did ``routing`` and ``lvs``. ``runs/signoff.csv`` holds its figures (cell area
5,879.9 um2, wire 1,122,020 um, power 480.2 mW). Excerpts:

.. code-block:: text

   fail setup/func/SS: -0.035911 ns (at least 0), u_engine.state[11]$_DFF_P_/QN to u_engine.beat_lanes[269]$_DFF_P_/D;
        78 of 14106 endpoints miss, by 0.9849 ns in all
   fail hold/func/FF: -0.013403 ns (at least 0), u_engine.beat_lanes[259]$_DFF_P_/QN to
        g_lane_group[8].u_select/beat_lanes_s1[3]$_DFF_P_/D; 198 of 13743 endpoints miss, by 1.209 ns in all
   fail slew/func/SS: 4 pins over; worst wire11391/A 0.3941 ns (at most 0.32), broadcast_105_3/A 0.3418 ns
   pass capacitance/func/SS: 0 pins over; worst _09240_/Y 13.05 fF (at most 23.04)
   fail port_skew/func/SS/core_clk: 0.063576 ns (at most 0.04), g_lane_group[9].u_select/tuple_lanes_s1[7]$_DFF_P_/CLK
        at 0.695, mean 0.6314; 271 of 415 port registers over
   fail slew/func/TT: 117.64 ps (at most 60), u_engine.target_outcome[1]$_DFF_P_/CLK; 33 of 5840 pins over

The worst setup path launches late rather than running long: ``u_engine.state[11]``'s leaf buffer
(``clkbuf_leaf_79``, 21 loads) adds 158.5 ps at SS after a twig with 18 loads and 91.8 fF, so the launch clock
arrives at 767.5 ps, and the beat lanes that capture it hang on the engine's gated beat clock.

The clock pins over the slew limit at TT, read on the routed database with the sign-off's TT parasitics: a leaf of
the engine's gated target clock spanning 96 um (117.6 ps), the reset synchroniser's clock pin on the branch net that
the early launch chose, 100 um from its driver (91.1 ps), and register-tree and beat-clock leaves of 17 to 31 loads
spanning 60 to 100 um (61 to 72 ps). The far-sink pass handles only the ungated register tree's leaves, and does not
bound a leaf's span once registers have moved onto it.

The project's checks on routed top-r19:

.. code-block:: text

   make check-figures-top    utilization 78.50%, SLVT 16.66%, spares 120 clusters 2.39%, reach 22.9 um   PASS
   make check-scan-top       37 chains, 18,784 flops, longest 1,334                                     PASS
   make check-revision-b     132.7 ps on the S14 endpoints (limit 150)                                  FAIL
   make check-port-banks     S1 -7.8 to +63.6 ps, S14 -61.2 to -48.1 ps of the mean at SS (limit 30)    FAIL
   make check-flat-timing    func setup -36.1 / hold +10.8 ps at SS, hold -13.5 ps at FF;
                             shift hold +12.6 ps at SS, -7.0 ps at FF                                    FAIL

Against top-r17: setup -95.7 ps on 511 endpoints to -35.9 ps on 78; hold at FF -25.5 to -13.4 ps; slew 411 pins to 4,
capacitance 3 pins to 0; clock slew 139.9 to 117.6 ps and 67 pins to 33; spares 1.58% to 2.39%; revision-B margin
127.5 to 132.7 ps. The port skew stays (65.3 to 63.6 ps): the clock-tree stage estimated the 52 S14 registers within
7 ps of the mean and the 227 S1 registers of one west twig 77.6 ps after it, and routed they are 48 to 61 ps before
and up to 63.6 ps after it. The twig passes cannot bring that west twig earlier, since the trunk is a chain of
buffers and its higher nets lie further east.

What the next run takes from this
---------------------------------

- The clock tree's ends: feed the late west twig from a copy of the last buffer of the neighbouring chain, whose own
  twig's 128 S1 registers the stage estimated 1.0 ps before the mean; judge the port twigs again on the routed database's extracted clock nets, with only the
  changed clock nets routed again; bound each leaf's span after the far-sink moves, gated branches included; give
  the early launch a buffer beside the synchroniser.
- The engine state's late leaf: the state registers' fan-out into the beat lanes of the gated beat clock.
- The ECO round on the routed database for the last setup, hold and slew misses, judged by a whole sign-off run.

ECO round trial
---------------

One round of ``flow/fdir_top/route_eco.tcl`` (``ECO_ROUNDS`` = 1, 8 threads) ran on a copy of top-r19's filled
database, with its reports and results outside the build. Its own timing before the round matched the ECO stage's
(setup -35.9 ps at SS, hold -10.0 ps at FF, 4 slew and no capacitance violations). The round put 139 delay cells on
the 139 endpoints short of hold at FF (none left short), and routed 721 of 31,653 signal nets again (top-r17's trial:
1,850). Its detailed router stopped in its first pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_crc32.partial\[234\]$_DFF_P_/SE does not have access point
   Error: route_eco.tcl, 256 DRT-1231

``u_crc32.partial[234]`` is not among the changed cells. This is the error that stopped revision B's ECO on top-r17
(runs/revb_r19_eco.rst), where routing the named net again let the router go on but left 430 violations that it could
not clear. So the round, too, needs to route every signal net again from the guides, as revision B's ECO now does,
and then a whole sign-off run to judge it. The round stays off.
