top-r13: the stray leaf refed, the top routed
=============================================

top-r13 continues top-r12 from its placement (same placed database, same stamps up to placement) with the stray-leaf
pass in the top's post-CTS hook, and was taken into detailed routing, which had not ended at hand-in. It was built
at 8 threads on the views of slice-r14.

Clock tree
----------

The post-CTS hook now feeds a leaf buffer that hangs on a far branch from the branch of its nearest neighbour. In
top-r13 it found the leaf of top-r12 again:

.. code-block:: text

   Stray leaf clkbuf_leaf_172_core_clk_root_regs: 3 repeaters from wire23941 (531 um away) removed,
     fed beside clkbuf_leaf_0_core_clk_root_regs (10 um away)
   Port registers under clkbuf_4_7__f_core_clk_root_regs (151): fed from clknet_3_3_1_core_clk_root_regs,
     +32.9 ps at SS and +29.8 ps at FF from the mean of core_clk
   Port registers under clkbuf_4_5__f_core_clk_root_regs (141): fed from clknet_3_2_1_core_clk_root_regs,
     +42.3 ps at SS and +37.5 ps at FF from the mean of core_clk

Those 17 side-band registers went from 218 ps after the mean at SS to the arrival of their neighbours. The S1
bank at the west end is still late, and not only on average: on the clock-built database (estimated parasitics, SS,
no derates) its twig ``clkbuf_4_5`` at x = 113 um drives leaf buffers from x = 9 to 133 um over one net, whose far
end has 220 ps of slew. Its registers spread from 18 ps before to 59 ps after the mean of all 5,297 core-clock
registers; those of ``clkbuf_4_7`` from 30 ps before to 51 ps after:

.. code-block:: text

   twig clkbuf_4_5 at x = 113 um      leaf input   slew   registers (from the mean)
     clkbuf_leaf_66 at x = 123 um       -55.3 ps    75 ps   -18.4 .. -16.3 ps
     clkbuf_leaf_79 at x =   9 um        +2.5 ps   225 ps   +50.7 .. +52.6 ps
     clkbuf_leaf_78 at x =  14 um        +2.4 ps   225 ps   +53.0 .. +58.9 ps

Two remedies were tried on that database outside the flow and neither went in. Feeding the twig from higher nets
only shifts the whole spread of 80 ps (from 3_2_0: -32 to +50 ps; from the trunk's 1_0_4: -50 to +32 ps). Moving
the far leaf buffers to a buffer of their own at their centroid, fed from the twig's input net, and choosing that
buffer's feed by its worst register left them +48 to +69 ps late at SS, because the wire to the new buffer is as
long as the one that it replaced.

The late S1 registers close the tuple inputs' window. Their budget runs from 0 to 350 ps after the mean clock
arrival, and the derates of 5% on about 450 ps (FF) and 760 ps (SS) of clock latency take about 45 ps from the hold
side and 75 ps from the setup side. On the clock-built database 330 tuple endpoints were short of hold at FF by up
to 40 ps, and the resizer inserted no delay cell on them: one HB4 gives 36 ps at FF and costs 110 ps at SS, and
their setup slack at SS was about 100 ps. The ECO stage of the top (flow/fdir_top/route_eco.tcl) now inserts delay
cells on such endpoints one at a time, each the largest that keeps setup at SS; on the clock-built database it took
the worst of them from -40 to -14 ps and left 126 short.

Global and detailed routing
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - top-r12
     - top-r13
   * - after the tree, setup WNS at SS / hold WNS at FF (flow, estimated)
     - -4.2 / -93.2 ps
     - -6.0 / -43.4 ps
   * - global route: overflow, track usage
     - 0, 9.4%
     - 0, 9.4%
   * - after global-route repair, setup at SS / hold at FF (flow, estimated)
     - +0.05 / -82.2 ps
     - +0.15 / -46.4 ps (``s1_kind[0]``, a tuple input)
   * - detailed route, violations after passes 0 to 3
     - 21,169 / 5,369 / not reached
     - 21,093 / 5,907 / 4,577 / 1,586
   * - detailed route, violations after passes 4 to 15
     - not reached
     - 1,107 / 827 / 524 / 471 / 433 / 399 / 231 / 164 / 125 / 124 / 54 / 32
   * - time of a pass (8 threads)
     - 34 and 39 minutes
     - 41 and 40 minutes (a CI dry run beside pass 0), 22 for pass 2, 13 for pass 3, 4 to 6 from pass 4 to 12, about 15 from pass 13

The hold repair after the global route ran 1,240 iterations in 23 minutes and ended with RSZ-0064, the last 800
iterations without gain, on the same tuple paths.

The detailed router's violations gathered in one place. After pass 5 (passes count from 0) 777 of the 827 markers
lay between x = 100 and 150 um and y = 200 and 240 um (``5_route_drc.rpt-5.rpt``: end-of-line keep-outs and shorts
on M2 to M4), and pass 13 took about 15 minutes to remove one. There the global-routed
database has a strip of 10 by 40 um (x = 120 to 130 um) at 93% cell density, against 9% over the whole spine, with
2,500 pins in every 100 um2:

.. code-block:: text

   x = 120..130 um, y = 200..240 um (5_1_grt.odb)     cells   area
     SDFHx1 registers                                    637   232.2 um2
     HB4xp67 hold buffers                                398    40.6 um2
     BUFx6f (repair)                                     199    29.0 um2
     all                                               1,995   372.6 um2 of 400

   registers there by name: s3_lanes 320, s2_lanes 312, u_crc32.partial 255, command_key 143, s3_rows 64, ...

.. image:: img/top_r13_grt.png

The globally routed top (``make top-picture TOP_PICTURE_SOURCE=5_1_grt``, 1.2 pixels a micron): the dense upright
band near x = 125 um in the west part of the spine is that strip.

The strip is the east edge of the hash bank (x = 16 to 131 um), an inclusive region that holds the hash stages'
registers. The key lanes that S2 and S3 only carry to the broadcast in the centre are pulled east by their loads, and
the region's edge stops them, so the placer stacked them there; the placement density of 0.55 counts over the
whole spine and does not see the strip. The floorplan now takes ``s2_lanes`` and ``s3_lanes`` out of every bank, so
that they can spread along their way to the broadcast.

Not run
-------

Pass 16 of the detailed route was still running at hand-in, 12 minutes after its last progress line, so top-r13 has
no routed database. The ECO stage (including its delay-cell pass), finishing, GDS, views, the whole sign-off run,
flat timing, the scan shift through the top's chains, the design figures of the routed top and the revision-B
margin were not run on it. A run of the top's sign-off limited to its functional checks passed (design, bench,
coverage, mutants, size; ``--only``, so no sign-off): bench 1,190.5 Mpps and 14 cycles, 15,568 cells after synthesis.

Detailed route, second attempt
------------------------------

In the next session the detailed route was run again from the globally routed database, by hand with the flow's
route step, at 7 threads beside top-r14. Passes 0 to 15 ended with the same counts as at 8 threads (21,093, 5,907,
4,577, ... 124, 54, 32), so the router's result does not depend on the thread count here. Passes 16 and 17 ended at
32 as well. The last passes ran on one thread (pass 17: 19 minutes 49 of CPU in 19 minutes 49), since all that was
left lay in the one dense place, which a single worker routes. Pass 18 had reached 20% when the run was stopped, so
as not to hold cores for a build on a floorplan that is no longer the project's.

Scan shift on the clock-built netlist
-------------------------------------

After hand-in, ``make check-scan-top`` was run on top-r13's clock-built database (``4_cts.odb``) with the slice's
routed netlist in every slice instance. The netlist that the check writes did not compile in Icarus: 248 broadcast
repeaters and their output nets share names (``broadcast_TREE_COLUMN``), which Verilog's single name space forbids.
With those nets renamed (``NAME_net``, by a short script on a copy; the top's clock-tree hook now does the same in the
flow), the shift passed through all 37 chains:

.. code-block:: text

   chains   length
   16       404      slice chains (four in each of the eight slices)
   16       405
    4       1,324 to 1,325   the top's core chains
    1       481      the ring chain
   PASS

The netlist is the clock-built one, not the routed one that the specification names; routing does not change the
chains, but the ECO stage inserts cells, so the check is run again on the routed top.

