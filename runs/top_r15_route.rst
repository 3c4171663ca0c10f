top-r15: clock tree, global and detailed route on slice-r15
==========================================================

top-r15 is the top rebuilt on slice-r15's views with the placement of runs/top_r15_place.rst, leaf clusters bounded
to 20 registers in 40 um (``CTS_ARGS``), and far clock sinks moved to a nearer leaf in the clock tree stage
(``flow/fdir_top/far_sinks.tcl``, commit 1666d21), at 12 threads from the clock tree on.

Clock tree
----------

The stage took 7 minutes 40 seconds. The bounded clusters alone still left leaves that drove spare flops along the
spine's south edge up to 144 um away (an earlier build of the same placement without the far-sink step). With the
step, 153 registers moved to a nearer leaf, and the reach from a register-tree leaf buffer to its farthest sink is
now at most 62.6 um (gated branches up to 74.8 um; the slices' clock pins, on a tree of their own, aside), against
130 um on top-r14:

.. code-block:: text

   leaf reach 0-20 um: 208   20-40 um: 84   40-60 um: 57   60-80 um: 2   (4_cts.odb, Manhattan, buffer to sink)

The S1 bank is still late. ``make check-port-banks`` on the clock-built database (placement parasitics):

.. code-block:: text

   MEAN core_clk slow: 799.8 ps over 5311 registers
   BANK S1 slow: 363 registers from -13.2 to +35.0 ps of the mean, worst +35.0 ps at g_lane_group[6].u_select/tuple_lanes_s1[4]$_DFF_P_/CLK, limit 30 ps: FAIL
   BANK S14 slow: 52 registers from -4.4 to +4.3 ps of the mean, worst -4.4 ps at result_tag[1]$_SDFF_PN0_/CLK, limit 30 ps: PASS

The late registers are the 132 under ``clkbuf_far_0``, the copy of the west twig that the port-register pass adds for
the leaves at the west edge. It costs one buffer stage more than its siblings, and no net nearer the root feeds it
within the 60 ps slew bound. The mean insertion delay of about 800 ps at SS contains a chain of twelve BUFx16f delay
buffers (``delaybuf_44_core_clk`` to ``delaybuf_55_core_clk``, about 215 ps) that the tree builder puts ahead of the
register tree to match the slices' own insertion delay from their views.

Global route
------------

No overflow after three extra iterations, 10.9% of the tracks (M2 17.6%, M4 17.7%, M6 12.5%). The flow's repair at
global route took setup at SS from -105.6 ps (483 endpoints, CRC partial registers and ``result_queue``) to -44.3 ps
(4 endpoints, ``result_queue[9]``, TNS -0.1 ns), and left hold 31.6 ps short of its 15 ps margin at
``side_valid[1]``, fed from ``tuple_valid`` (RSZ-0064). The stage took 15 minutes 48 seconds. The same
``result_queue[9]`` path, timed on placement parasitics, has +210 ps, so the global route's estimate of the long
wires from the centre's miss-queue register to the east end decides it.

Detailed route
--------------

The router converges far more slowly than on top-r14, although the hash bank's east edge is no longer the densest
place:

.. code-block:: text

   pass          0       1       2      3      4      5
   top-r15  30,971  14,720  14,094  9,740  9,091  8,671
   top-r14  21,194   6,258   5,082  2,007  1,430  1,263
   minutes      12      18      18     18     16     16   (top-r15, 12 threads; pass 3 used 3.3 of them on average)

After pass 3 the markers are mostly end-of-line keep-outs (M4 1,818, M3 872, M2 606) and shorts (M4 926, M3 824, M2
758). The legal placement after global routing has three tiles of 10 um at 0.84 to 0.92 of cell area: column 0's
S5 copies (x = 160 um, y = 210 um), the S4 bank (x = 420 um, y = 210 um) and the S1 bank (x = 10 um, y = 230 um).
These come from the global placer, which stopped on a divergence with the S1, S4, column 0 and 3 request, and ring
banks still between 0.15 and 0.30 of overflow (runs/top_r15_place.rst). Two trials of the placer at steps of 1.03 and
1.04 diverged in the same way, right after the timing-driven step that keeps repair buffers near an overflow of 0.2,
and kept tiles of 0.90 to 0.92. A trial that kept none of those buffers (``GPL_KEEP_OVERFLOW`` = 0) stopped with the
fatal divergence GPL-0307 at iteration 270, since it had no snapshot to return to.

The route was stopped in its pass 6, because at that rate it could not have ended, nor been signed off, within the
session. No final database, GDS or sign-off run exists for top-r15.
