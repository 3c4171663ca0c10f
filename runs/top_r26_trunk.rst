top-r26 to top-r32: the designed trunk of the top's core clock, judged at the clock tree, global route and routed
===============================================================================================================

Purpose: find why the top's port registers, its hold paths into the S1 bank and its worst setup path all depend on
the clock tree, and replace the cause. The trials ran from the release run's placed top (top-r25, the same
placement as top-r19 and top-r23), each in a folder of its own outside the build, at 3 threads and low priority
beside the release run, through the clock-tree stage and global route; top-r32 was then routed at 12 threads once the release run had
ended.

The cause
---------

The arrival and slew of every clock pin of top-r25's clock-tree database were read at SS, with the wires estimated
as the flow estimates them (the top's calibrated clock wire values). The tree builder's register tree is an H-tree
that splits its region in x and y by turns. On the spine, 917 um wide and 60 um high, its y splits move almost
nothing: level 1 runs from the root at x = 458 um to x = 240 and 677 um through five buffers each, level 3 to 120,
349, 566 and 777 um, and levels 2 and 4 stay in place. Its 16 last nets are therefore the leaves' only
distribution, and they are long and loaded:

.. code-block:: text

   net (top-r25, clock-tree stage)       leaf buffers  x span   worst slew at a leaf input   arrivals below it
   clknet_4_2__leaf_core_clk_root_regs       25          69 um          494 ps                 745 to 894 ps
   clknet_4_0__leaf_core_clk_root_regs       18         190 um          410 ps                 792 to 874 ps
   clknet_4_11__leaf_core_clk_root_regs      12         223 um          360 ps                 781 to 829 ps

Over the core clock's 5,333 registers the arrivals spread from 730 to 960 ps (standard deviation 43.1 ps), 108
clock buffer inputs saw more than 150 ps of slew, and ``make check-port-banks`` read the S1 bank up to +36.2 ps of
the mean even on the estimate. The passes after the tree (far sinks, port twigs, delay copies) could only patch
this, and routed top-r19 had the banks at +63.6 and -61.2 ps and its worst setup path launched from a leaf
158.5 ps behind its twig (``clkbuf_leaf_79``, under ``clknet_4_0__leaf``).

The change (design review R34)
------------------------------

``flow/fdir_top/trunk.tcl`` rebuilds the register tree's upper levels after the tree builder: a binary trunk in x
only from the register tree's root buffer, 16 taps 55.9 um apart, the edges of each level equally long (224, 112, 56
and 28 um) with 3, 1, 0 and 0 BUFx16f repeaters, twigs (BUFx12f) of at most 8 leaf buffers under each tap. The tree
builder's 216 leaf clusters stay. Each trial added what the one before it showed:

.. code-block:: text

   run      change                                                          clock-tree stage          global route
   top-r26  trunk alone                                                     CTS and global route       routed globally
   top-r27  + early launch through a leaf buffer of its own; far            early launch failed        stopped
            registers only to a leaf within 25 um and under 24 pins           (limit of 6 nets up)
   top-r28  + early launch up to 10 nets                                    leaves of far registers     stopped
                                                                              fed from far twigs
   top-r29  + new leaves fed from the nearest twig; taps balanced           all of it                 routed globally
   top-r30  + repeaters under a twig count as leaves for the far pass       CTS only                   stopped
   top-r31  + taps balanced after the early launch; port-twig passes off    all of it                 hold repair
                                                                                                       stopped
   top-r32  + delay chain above the root trimmed to the old mean arrival    all of it                 routed globally

Clock-tree stage, estimated at SS
---------------------------------

.. code-block:: text

                                   top-r25 (tree builder)  top-r26 (trunk)  top-r29          top-r31          top-r32
   core registers, spread          730 to 960 ps           733 to 910 ps    693 to 931 ps    693 to 931 ps    674 to 911 ps
   standard deviation              43.1 ps                 14.2 ps          14.1 ps          13.4 ps          12.4 ps
   mean                            858.8 ps                859.0 ps         874.3 ps         879.1 ps         863.5 ps
   clock buffer inputs > 150 ps    108 (worst 494 ps)      4 (257 ps)       4 (318 ps)       4 (318 ps)       4 (318 ps)
   register clock pins > 60 ps     77                      57               34               17 (79.6 ps)     17 (79.6 ps)
   check-port-banks, SS, S1        -9.7..+36.2 FAIL        -5.5..+11.4      -1.6..+22.7      -6.1..+18.2      -9.7..+14.6
                           S14     -16.9..-4.9             -10.9..-4.4      +0.6..+8.7       +14.7..+22.9     +11.1..+19.3
   check-port-banks, FF, S1        not run                 not run          not run          -5.0..+9.5       -7.2..+7.2
                           S14                                                               +6.8..+14.5      +4.6..+12.3
   hold after the stage's repair   -74.7 ps (123 buffers)  -26.5 ps (30)    -23.8 ps (97)    -22.7 ps (112)   -19.6 ps (31)
   setup after the stage's repair  met                     met              met              met              met

The minimum is the core reset's synchroniser, which launches early on purpose (177.7 ps on top-r29, 157.6 ps on
top-r31 and top-r32); the mean is over the registers clocked after 500 ps, the core clock's. The port banks were read by ``scripts/port_banks.tcl`` with the wires estimated from the placement,
as the project's check does before routing (its common clock wire values); the spread and slews come from a listing
of every clock pin's arrival with the top's calibrated values, which was not committed.

What each trial showed:

- top-r26: the trunk alone took the spread from 43.1 to 14.2 ps, but the west half's twigs were clocked 20.7 ps after
  the east half's (791.4 against 770.7 ps), since the west taps drive up to five twigs and the east ones one or two.
- top-r27: with a leaf buffer of its own, the reset synchroniser found no net 100 ps earlier within six nets up: on
  the trunk its tap beside the root is reached through the west half's first node, 224 um away, so the nets on the
  way back east come later at the register than its own leaf. Ten nets up, it found one 158.0 ps earlier.
- top-r28: leaf buffers for far spare flops, fed from their old leaf's twig up to 200 um away, loaded those twigs
  and left up to 435 ps of slew at leaf inputs; they are now fed from the nearest twig.
- top-r29: the port-twig pass fed twig 9, 120 registers of which one is a port register, from a net 50 ps earlier,
  and the early launch's buffer loaded a net of the west half, so the halves were 21 ps apart again after the taps
  had been balanced inside the trunk's build. The balance now runs last and the port-twig pass is off on the trunk.
- top-r30: clock-net repeaters that the tree builder had hung under a twig (``wire5898``, ten spare flops over
  133 um, 148 ps of slew) now count as leaves in the far-register pass.
- top-r31: 19 tap copies; the twigs are clocked 797.6 to 807.1 ps at SS. But balancing to the latest tap made the
  trunk's registers 25 ps later on average than the tree builder's (881.9 against 856.9 ps on top-r26), while the
  gated branches (841.5 to 879.3 ps) and the slices' clock pins stayed where the tree builder had balanced them;
  hold repair at global route then started at -67.8 ps (-46.8 ps on top-r26) and was stopped after 410 iterations
  at -45.6 ps.
- top-r32: the delay chain above the register tree's root (the tree builder's match of the slices' insertion delay)
  loses one buffer, which brings the leaves' mean arrival from +13.6 to -3.5 ps of the tree builder's.

Global route
------------

.. code-block:: text

                            top-r25 (release)  top-r26           top-r29               top-r31               top-r32
   setup after repair, SS   -49.0 ps, 1        -19.1 ps, 1       +0.4 ps               +0.03 ps              +1.4 ps
                            (side_valid[13])   (side_valid[13])
   hold at the repair's     -34.8 ps           -46.8 ps          -58.2 ps              -67.8 ps              -78.1 ps
   start                                                                                                     (column_result[40])
   hold after repair        -3.4 ps            +11.5 ps          stopped at -16.6 ps   stopped at -45.6 ps   -31.0 ps, 5 endpoints
                            (78 buffers)                         (900 iterations)      (410 iterations)      in all -35.3 ps
   overflow                 0                  0                 0                     0                     0
   cells before / after     30,467 / 31,481    28,481 / 29,635   28,428 / stopped      28,349 / stopped      28,386 / 31,780
   stage time               12 min 33 s        16 min 17 s       stopped               stopped               34 min 23 s
                            (12 threads)       (3 threads)                                                   (4 threads)

Setup is met at global route on every trunk trial from top-r29 on, where the tree builder's tree missed by 49.0 ps
on the same placement. Hold is the cost: the repair starts from -58 to -78 ps on the trunk. On top-r32 the worst
start, ``g_slice[1].u_slice`` to ``column_result[40]``, read +17.0 ps at FF on the clock-tree stage's placement
estimate: the slice's clock there comes from the tree builder's slice tree through long repeater wires
(``clkbuf_leaf_1_core_clk_root``, 96.6 ps at FF), which the global route's parasitics read differently; the hold
repair then ran 34 minutes, most of it on a few scan paths (``side_valid[2]`` at the end, -31.0 ps), where it made
no progress for hundreds of iterations.

Routed top-r32
--------------

top-r32's detailed route took 50 min 13 s at 12 threads and was clean after 14 passes (16,056 / 3,907 / 3,459 / 544
/ 173 / 125 / 110 / 87 / 35 / 35 / 30 / 1 / 1 / 0 violations; the release's top converged after 9). Its final report
wrote the SPEF, and the clock pins were read again on it at SS:

.. code-block:: text

                                      clock-tree stage (estimate)   routed (flow's extraction)
   twig inputs, west half             mean 807 ps (balanced)        656.6 to 681.8 ps, mean 669.2 ps
   twig inputs, east half             within 10 ps of the west      567.6 to 600.9 ps, mean 587.1 ps
   core registers, standard dev.      12.4 ps                       42.4 ps
   make check-port-banks, SS          S1 -9.7..+14.6, S14 +11.1..+19.3    S1 +11.9..+36.7, S14 -58.4..-53.9 (FAIL)
   make check-port-banks, FF          S1 -7.2..+7.2, S14 +4.6..+12.3      S1 +11.5..+26.1, S14 -48.2..-44.2 (FAIL)

Stage by stage on the way to ``result_tag[13]`` (east end) and ``tuple_lanes_s1[9]`` of lane group 1 (west end),
each trunk segment of about 56 um took 48 to 52 ps in the estimate; routed, the east half's took 33 to 43 ps with
10 to 40 ps of slew, and the west half's 47 to 60 ps with 49 to 87 ps of slew. The two halves are drawn alike, so the
difference is in the routes: the west half crosses the S1 and hash banks, the densest part of the spine, and its
trunk nets were routed lower and slower. The symmetric trunk therefore moved the error from the tree's shape to its
wiring, and the banks miss by about as much as with the tree builder's tree. No sign-off run was made on top-r32.

What stays open
---------------

- The trunk is off by default (``TOP_TRUNK`` = 0), so that the flow builds release 1.0's tree, until its nets are
  routed on the same upper layers in both halves (a layer range for the clock nets or a rule of their own) and
  estimated with those layers' values.
  With the trunk off, the far-register and early-launch passes keep release 1.0's rules, and the committed flow's
  clock-tree stage, run again on top-r25's placement at 12 threads, gave release 1.0's database (SHA-1
  ``edfedc38ee3aacfda468``, early launch 128.0 ps as before).

- The gated branches (the engine's beat, target and decision clocks, the command port's) are still the tree
  builder's; two of their leaves span 96 um (73 and 67 ps at SS, estimated).
- The early launch's buffer hangs 160 um from its net (318 ps of slew at its input, estimated).
- Hold repair at global route spends most of its time on one scan path that stays at -29.2 ps for hundreds of
  iterations (``g_column[2].u_broadcast/lanes_out[6]`` on top-r29), which has not been read.
