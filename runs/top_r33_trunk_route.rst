top-r33 to top-r36: the designed trunk routed on upper layers and balanced on a global route
============================================================================================

Purpose: find why the designed trunk (design review R34, runs/top_r26_trunk.rst), balanced within 20 ps on the
clock-tree stage's estimate, was routed on top-r32 with its west half 82 ps after its east half, and fix it at its
cause. All three trials start from the release's placed top (top-r25, the same placement as top-r19), each in a
folder of its own outside the build. Thread counts: top-r33 and top-r34 at 6 threads through global route; top-r35
at 8 threads through the clock-tree stage, the trunk's balance and global route, and at 12 threads from detailed
routing on (the flow's ``TOP_CORES``).

What the routed top-r32 showed
------------------------------

The routed trunk nets of top-r32 (its DEF, wire length by layer; horizontal layers are M2, M4 and M6):

.. code-block:: text

                          M4       M5       M6      other    sum
   west half, trunk       752 um   435 um   457 um   46 um   1,690 um
   east half, trunk       848 um    62 um    67 um   18 um     996 um

The two halves are drawn alike (the same edges and repeaters), but the west half's nets took 70% more wire, much of
it in vertical detours, around the S1 and hash banks, where the spine's signal wires crowd M4 and M6. The platform
routes clock nets above the leaves on M4 to M7 (``MIN_CLK_ROUTING_LAYER``); the leaves, whose pins lie on M1,
route on the signal layers.

The trials
----------

.. code-block:: text

   run      tree             change                                                       stopped after
   top-r33  trunk (top-r32)  clock nets above the leaves on M5 to M7                      global route; its detailed
                                                                                          route was stopped for top-r35
   top-r34  tree builder     clock nets above the leaves on M5 to M7                      global route
            (release)
   top-r35  trunk            + early launch through a delay chain from the trunk's root   routed, finished and
                             net beside the register; trunk balanced on a first global    signed off (below)
                             route in a session of its own

``set_routing_layers -clock M5-M7`` (``flow/fdir_top/pre_global_route.tcl``) applies only to clock nets that drive no
register: on top-r32's clock-tree database, the global router put the trunk's and a twig's nets on M5 to M7 and a
leaf net on M1 to M3, in a trial on four nets.

Global route, arrivals at SS on the global route's parasitics
-------------------------------------------------------------

.. code-block:: text

                                 top-r25/r19    top-r34          top-r33           top-r35
                                 (release)      tree builder,    trunk, M5-M7      trunk, M5-M7, chain,
                                                M5-M7                              balanced on a route
   core registers, std. dev.     43.4 (routed)  41.1 ps          35.5 ps           18.5 ps
   S1 bank (tuple_lanes_s1)      -7.3..+70.9    +5.5..+67.6      +6.0..+32.5       -13.5..+15.0
   S14 bank (result_*)           -65.9..-51.4   -65.0..-46.6     -44.8..-38.4      +3.0..+9.3
   setup after repair            -49.0 ps       -54.4 ps         +0.1 ps           -8.4 ps (1 endpoint)
   hold after repair (margin 15) -3.4 ps        -1.2 ps          -17.5 ps          -4.8 ps
   hold buffers                  78             1,444            (see below)       15
   stage time                    12 min 33 s    15 min 17 s      22 min 56 s       10 min 23 s

The release column is top-r25's routed extraction (the flow's, at SS), for the pattern; the others are read on each
global route. The tree builder's tree keeps its east-west pattern on the upper layers (top-r34), so the layer range
alone does not cure it: its balance was struck on the clock-tree stage's estimate, and the error lies in the
estimate's wire values for its long upper nets, not in where they are routed.

On top-r33 the trunk's level-1 nodes were 47 ps apart (487 ps with 131 ps of slew in the west, 440 ps with 36 ps in
the east). The west half's first edge carried the early launch's leaf buffer (``clkbuf_early_0``), hung at the
spine's centre on a net whose driver and load lay 160 um and 214 um west of it. On top-r35 the synchroniser's leaf
buffer is fed from the trunk's root net, which passes beside it, through 19 BUFx12f beside the register, as many as
keep it at least ``RESET_EARLY_PS`` (100 ps) before its old leaf at SS (111.7 ps, estimated). The level-1 nodes of
top-r35 were then 23 ps apart on the global route (388 against 365 ps), the rest being the west half's routes.

The trunk balanced on a route
-----------------------------

Even with the level-1 load gone, the first global route of top-r35's clock-tree database clocked the taps' twigs
from 669.9 ps (east) to 772.2 ps (west) at SS, where the stage's estimate had them within 8 ps (790.2 to 798.0 ps),
and the trunk's registers 74.8 ps after the mean of the core clock's 1,042 other registers (the gated branches,
which the tree builder balanced against the slices' clock pins). ``flow/fdir_top/trunk_balance.tcl`` now runs after
the clock-tree stage when the trunk is built: it routes the database globally with the stage's settings, times it on
that route, gives each tap as many copies of its buffer in front as bring its twigs nearest the latest tap's (top-r35:
one copy 26.8 ps, 23 added and 2 removed), and takes delay buffers out of the chain above the trunk's root for the
latency (+96.7 ps with the copies counted in, 5 buffers of 21.0 ps removed). It runs in a session of its own: a
second global route in one session left about a thousand pins without a route (EST-0026) in a trial.

On the global route of the flow's own stage that followed, the twigs were clocked 623 to 641 ps, but the trunk's
registers came 32 ps before the gated branches' mean (704.4 against about 736 ps): between the balance's route and
the stage's route the gated branches' arrivals rose by 15 to 20 ps and the trunk's fell by about 20 ps more than
counted. Two global routes of the same database therefore differ by about 20 ps at a register, which bounds this
balance.

Routed top-r35
--------------

Detailed routing at 12 threads was clean after 9 passes in 39 min 34 s (12,169 / 2,321 / 2,127 / 134 / 11 / 7 / 6
/ 6 / 0 violations; top-r32 took 14 passes and 50 min). The flow's extraction, read at SS:

.. code-block:: text

                                      top-r25 (release, routed)   top-r35 routed
   core registers, spread             564.6 to 772.3 ps           528.5 to 718.0 ps
   standard deviation                 43.4 ps                     18.6 ps
   S1 bank, from the core mean        -7.3..+70.9 ps              -11.2..+16.2 ps
   S14 bank (result_*)                -65.9..-51.4 ps             -21.1..-15.8 ps
   taps' twigs                        (no trunk)                  540 to 563 ps (east 540 to 553, west 550 to 563)
   register clock pins over 60 ps     57 (worst 122.8 ps)         16 (worst 79.4 ps)
   clock buffer inputs over 150 ps    67 (worst 316.7 ps)         1 (160.0 ps)
   gated branches against the trunk   beat -22, command -5.5,     beat +28, command +43,
                                      status -64 ps               status -26 ps

The ECO stage's timing on the flow's extraction (both corners in one session, no round): setup -31.4 ps at SS, hold
-0.2 ps at FF, 10 slew pins. The worst setup path, ``g_lane_group[3].u_select/take_beat_s1`` to
``u_crc32.partial[80]``, launches under tap 0 (five twigs on its net) and captures under tap 1 (two twigs), 30 ps
apart once routed, where the balance's global route had them 10 ps apart.

Sign-off and own checks of top-r35
----------------------------------

The whole sign-off run (``signoff run signoff/fdir_top.toml -j 12``, 36 min, drc the longest) ended with 26 checks
passed, drc, lvs and routing among them, and three open:

.. code-block:: text

                                   top-r19 / top-r25 (release)           top-r35
   setup, SS (func)                -35.9 ps, 78 endpoints, 0.98 ns       -31.4 ps, 20 endpoints, 0.164 ns
   setup, TT / FF                  met                                   +128.5 / +191.0 ps
   hold, SS / TT / FF              met / met / -13.4 ps (198 endpoints)  +22.9 / +18.3 / +5.2 ps (func and shift)
   port skew, SS / TT / FF         63.6 / 58.9 / 57.3 ps (limit 40)      passes at every corner
   clock slew, TT                  117.6 ps, 33 of 5,840 pins            75.4 ps, 13 of 5,840 pins
   slew pins, SS / TT / FF         4 / 2 / 6 (worst 394 ps)              10 / 7 / 5 (worst wire9590/A 380.5 ps)
   capacitance                     met                                   met
   cell area (sign-off figure)     5,879.9 um2                           5,670.1 um2
   power                           480.2 mW                              479.8 mW

The ``record`` check failed on that run because ``runs/signoff.csv`` held the release's figures (cell area and hold);
a second whole run with ``--record`` (``-j 6``, beside top-r36's detailed route) wrote top-r35's figures there and
ended in ``SIGNOFF OPEN`` with 26 checks passed and the same three open.

The worst setup paths run from the lane groups' beat select (``take_beat_s1``) into the CRC partial registers, and
to ``side_valid[13]``; the worst, to ``u_crc32.partial[80]``, launches under tap 0 and captures under tap 1. The
clock slew misses lie under leaf nets whose registers span 61 to 96 um (``clknet_1_0__leaf_u_engine.target_clock``,
``clknet_leaf_26``, ``clknet_leaf_100``, ``clknet_leaf_15_u_engine.beat_clock``). The slices' clock pins, which the
check does not count, saw up to 109.0 ps of slew at TT (``g_slice[7]`` and ``g_slice[3]``, behind ``wire5886``), against
65.0 ps on top-r25; their nets, which drive no register, now route on M5 to M7.

``make checks`` with top-r35 and slice-r15:

.. code-block:: text

   check                        top-r19 (release)                          top-r35
   check-scan-top               PASS, 37 chains                            PASS, 37 chains, longest 1,334
   check-figures-top            PASS                                       PASS: SLVT 17.41%, spares 2.47%, 22.9 um
   check-revision-b             132.7 ps (FAIL, needs 150)                 205.3 ps (PASS)
   check-port-banks, SS         S1 -7.8..+63.6, S14 -61.2..-48.1 (FAIL)    S1 -12.7..+15.2, S14 -19.8..-14.9 (PASS)
   check-port-banks, FF         not run                                    S1 -6.8..+13.6, S14 -22.1..-18.7 (PASS)
   check-flat-timing, func SS   setup -36.1, hold +10.8 ps                 setup -31.4, hold +23.0 ps (FAIL)
   check-flat-timing, FF hold   func -13.5, shift -7.0 ps                  func -4.9, shift -4.9 ps (FAIL)
   check-flat-timing, shift SS  hold +12.6 ps                              hold +31.4 ps

Flat timing reads hold at FF 10.1 ps worse than the sign-off, which times the slices by their views: the worst flat
hold paths end inside the slices.

top-r36: wide leaves split and larger repair margins at global route
---------------------------------------------------------------------

top-r36 is top-r35 with two more changes, from the same placement: the clock-tree stage splits leaf nets whose
registers span more than 60 um into groups of at most 40 um, each with a copy of the leaf buffer fed from the same
net (``::split_wide_leaves``; 12 nets split), and the repair at global route keeps 20 ps of setup slack and a slew
margin of 35% instead of 0 ps and 20% (set in a trial copy of ``flow/fdir_top/pre_global_route.tcl``, against the
20 to 30 ps by which the routed clock differed from the global route's at a register, and the slew pins that top-r35
left over the limit once routed). Threads: 8 through global route, 12 from detailed routing on.

.. code-block:: text

                                        top-r35                      top-r36
   balance's first route: taps          669.9 to 772.2 ps            675.2 to 739.5 ps
   latency correction                   +96.7 ps, 5 buffers out      +23.2 ps, 1 buffer out
   global route: repair_design          (20%)                        904 buffers in 9 min (35%)
   global route: setup / hold after     -8.4 / -4.8 ps               +19.9 / +11.4 ps
   global route stage time              10 min 23 s                  27 min 31 s
   global route: trunk against gated    32 ps before                 about 25 ps after
   detailed route                       9 passes, 39 min 34 s        7 passes, 57 min 2 s (beside a sign-off run)
   sign-off setup, SS                   -31.4 ps, 20 endpoints       -15.4 ps, 15 endpoints (u_engine.insert to
                                                                      beat_lanes[209])
   sign-off hold, FF                    +5.2 ps (met everywhere)     -9.4 ps, 15 endpoints (tuple_valid to
                                                                      side_valid[1]); SS -1.9 ps, TT -3.3 ps
   sign-off slew pins, SS               10, worst 380.5 ps           6, worst 500.2 ps (wire10168/A)
   sign-off clock slew, TT              75.4 ps, 13 pins             78.1 ps, 1 pin (target_outcome[1])
   sign-off port skew                   passes                       passes

top-r36 was judged by the sign-off's timing checks only (``--only slack,clocks,electrical``). The split took the
clock slew misses from 13 pins to 1; the pin left, ``u_engine.target_outcome[1]``, hangs on a leaf that also drives
a pin other than a register's, which the pass leaves. But top-r36 missed hold, which top-r35 met: its worst hold
path runs from ``tuple_valid``, whose budget counts from ``g_column[0].u_broadcast/lanes_out[239]`` under tap 3
(clocked at 392.9 ps, FF, early), to ``side_valid[1]`` under tap 0 (461.4 ps, late), the west end's tap with five
twigs on its net; top-r35's worst setup path also launched under tap 0, 30 ps after tap 1. Tap 0 thus comes late
once routed on both runs, which the balance on the global route does not see. The two
balances measured the latency on two first routes of nearly the same database and found +96.7 and +23.2 ps; that
difference, about 70 ps, is more than the route-to-route difference seen at a register within one database, and
has not been explained. The larger slew margin added 904 buffers at global route and left a worse single pin. So
neither change is taken: the split is committed off (``LEAF_SPAN`` = 0), and the margins are not committed.

What stays open
---------------

- Setup at SS on 20 endpoints (-31.4 ps), and the flat hold at FF (-4.9 ps).
- Tap 0, at the west end with five twigs on its net, comes late once routed against the balance on the global
  route: top-r35's worst setup path and top-r36's worst hold path both turn on it.
- 10 slew pins at SS, repeaters on long wires.
- Clock slew at TT on 13 register pins under wide leaf nets (top-r36's split left 1), and the slices' clock pins
  at up to 109 ps.
- The gated branches arrive -26 to +43 ps from the trunk's registers at SS; the latency correction aims at their
  mean on a global route that differs from the next by about 20 ps at a register, and between top-r35 and top-r36
  its measure differed by about 70 ps, unexplained. The input ports' hold and setup depend on that offset.
- top-r35 ran its clock-tree stage, balance and global route at 8 threads; the committed flow runs them at 12
  (``TOP_CORES``). ``make top-cts`` and ``make top-grt`` of commit 7af5458, from top-r35's placement at 12 threads,
  wrote top-r35's clock-tree and balanced databases bit for bit (SHA-1 ``dbbf0df6b414c1e17d66`` and
  ``cd90d8501ea226be7a92``), and a global route with the same repair figures (setup -8.4 ps, hold -4.75 ps, 15 hold
  buffers) but another SHA-1 (``ce530393bc392f2740f0`` against ``a8ece31d49b277c0b900``), as the release's global
  route differed from top-r19's while its detailed route came out equal; the detailed route was not run again. In commit faa036d the top's makefile did not see the
  trunk's default, so ``make`` would have skipped the balance; the makefile now reads the default from
  ``flow/fdir_top/layout.mk``. The balance as committed (commit faa036d, its
  procedures shared with the stage's own balance) was run again on top-r35's clock-tree database at 3 threads and
  wrote the same database (SHA-1 ``cd90d8501ea226be7a92``) as top-r35's balance at 8 threads, and the clock-tree
  stage of commit 17beb9c (the split off), run again on top-r35's placement at 8 threads, wrote top-r35's clock-tree
  database (SHA-1 ``dbbf0df6b414c1e17d66``).
- Revision B was not rebuilt on top-r35, and its views and hand-off files were not written.

Layout picture of routed top-r35: runs/img/top_r35_final.png.
