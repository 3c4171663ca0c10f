top-r14: carried key lanes out of the hash bank, far leaves on twigs of their own
==================================================================================

top-r14 is the first build of the floorplan that keeps the carried key lanes (``s2_lanes``, ``s3_lanes``) out of
every bank, with two new passes in the top's clock-tree hook and the top's ECO stage switched on. It was built from
synthesis (same stamps as top-r13 up to synthesis) at 8 threads on the views of slice-r14.

Placement
---------

Global placement took 78 minutes. After placement 23,062 movable standard cells are placed, beside the eight slices
and 4,306 tap cells. The strip at the hash bank's east edge that stopped the detailed router of
top-r13 is gone: the densest 10 by 10 um tiles of the placed database are

.. code-block:: text

   tile (um)                 top-r13 3_place    top-r14 3_place    top-r14 5_1_grt
   x 120-130, y 200-220       84-85%             under 48%          under 59%
   x 120-130, y 230-240       79%                69%                82%
   x 450-460, y 240-250       65%                78%                87%    (ring bank, clock root)
   x  10- 20, y 230-240       65%                62%                76%    (S1 registers at the west edge)

The new densest tile lies in the ring bank next to the clock root at the spine's centre: 101 SDFHx3 registers of the
ring node and the key registers of the ring's register file, to which the tree and hold repair add the root's delay
buffers.

.. image:: img/top_r14_place.png

The placed top (``make top-picture``, 1.2 pixels a micron): the cells stay in the spine between the two slice rows.

Clock tree
----------

Two passes are new in ``flow/fdir_top/post_cts.tcl``.

- Names: a net that bears an instance's name is renamed. Verilog keeps both in one name space, and on top-r13 the
  broadcast repeaters and their output nets shared 248 names, so that the scan shift check could not compile the
  written netlist. top-r14 renamed 214 such nets.
- Far leaves: where a twig of port registers drives leaf buffers more than 60 um away, those leaves get a twig of
  their own, a copy of the first, fed from the same net and placed on the segment between them and the first twig at
  the point that brings the port registers of all twigs on that net nearest the mean.

.. code-block:: text

   Far leaves of clkbuf_4_6: 8 leaf buffers moved to clkbuf_far_0 at (73.1, 208.9) um;
     port registers on clknet_3_3_2 within 12.2 ps of the mean of core_clk (35.6 before)
   Far leaves of clkbuf_4_5: 14 leaf buffers moved to clkbuf_far_1 at (78.3, 237.5) um;
     port registers on clknet_3_2_2 within 27.1 ps of the mean of core_clk (43.0 before)
   Far leaves of clkbuf_4_8: 4 leaf buffers moved to clkbuf_far_2 at (497.3, 204.5) um;
     port registers on clknet_3_4_2 within 24.5 ps of the mean of core_clk (31.6 before)

These figures are the worst register's distance from the mean of all core-clock registers, at SS (late, with the
5% derate) and FF (early), on estimated parasitics. On top-r13's clock-built database the same pass took the S1 bank
from 56.9 to 37.2 ps; the twig of the S1 bank drove eleven leaf buffers at the west edge 100 um away over one wire,
and the remedies tried there (record top-r13) had failed because the new twig sat at the far leaves, at the end of a
long unbuffered wire from the shared net. A repeater in front of the copy made it worse (a stage more than the
near leaves), and upsizing the shared net's driver gained nothing; placed part-way, the copy unloads the first twig
without lengthening the shared net much.

After the tree and the flow's repair: setup +0.9 ps at SS and hold -33.8 ps at FF (flow, estimated parasitics), 28,219
cells, 12.8% of them SLVT. The hold miss is ``s1_kind[0]``, a tuple input; 4,635 endpoints had hold misses before
the repair, which ran 5,220 iterations and inserted 100 hold buffers before it stopped with RSZ-0064.

Hold on the tuple inputs
------------------------

The resizer could not mend ``s1_kind[0]``. Its shortest path runs from ``tuple_valid`` through the port's input
buffer straight into the register's AO32, and the same input buffer drives a long path into that AO32 with 8 ps of
setup slack at SS. The top's ECO stage now puts each delay cell on the cell input of the shortest path that has the
most setup slack through it, here the AO32's input from the input buffer, and gathers the short endpoints again
after each sweep. Run as a test on the clock-built database (estimated parasitics, outside the flow): 25 delay cells
in two sweeps took hold at FF from -24.8 to +0.1 ps, with setup at SS at +0.3 ps. The ECO stage now runs one round
(``TOP_ECO_ROUNDS`` = 1).

Global route
------------

No overflow; 8.9% of the tracks (M2 15.1%, M4 16.1%, M6 11.2%). After the flow's repair: setup +0.1 ps at SS and hold
-13.1 ps at FF on ``s1_kind[0]`` (estimated from the global routes); the hold repair inserted 2 buffers and stopped
with RSZ-0064. The stage took 20 minutes.

Detailed route
--------------

The detailed route had not finished at hand-in. Violations after each pass (passes count from 0), at 8 threads:

.. code-block:: text

   pass          0       1      2      3      4      5      6      7      8
   top-r14  21,194   6,258  5,082  2,007  1,430  1,263  1,127    972    872
   top-r13  21,093   5,907  4,577  1,586  1,107    827    524    471    433
   minutes      42      56     25     22     15      9      7                 (top-r14; a CI dry run beside pass 1)

From pass 4 on the router used under two of its eight threads (pass 6: 13 CPU minutes in 7), because what is left
lies in one place. After pass 5, 1,188 of the 1,263 markers (``5_route_drc.rpt-5.rpt``: end-of-line keep-outs and
shorts on M2 to M4) lie in x = 125 to 135 um, y = 215 to 240 um. The globally routed database has, in that height, a
column of cells packed against x = 131 um, the hash bank's east edge (``hash_end``, 130 um from the core's west
edge):

.. code-block:: text

   y = 215..240 um (5_1_grt.odb)   x = 120.0  122.5  125.0  127.5  130.0  132.5  135.0 um
   cell density                          0.52   0.73   1.05   0.79   0.37   0.18   0.10
   registers at x = 122.5..130 um: u_crc32.partial 158, s3_rows 44, command_key 41, ...

So taking the carried key lanes out of the bank moved the wall's load from the lanes to the CRC's partial registers
and the row registers, whose loads also lie east, and the placer stacked them at the region's edge in the same way.
The bank's east edge itself is the cause; the next floorplan has to leave those registers room to spread east, or
leave them out of the bank. The build was left routing after hand-in.
