top-r16: placement that converges, and column 0's request bank
===============================================================

top-r15's detailed route stopped in its sixth pass at 8,671 markers, 7,338 of them in one 50 um square
(x 150 to 200 um, y 200 to 250 um), the north-east corner of column 0's request bank (runs/top_r15_route.rst).
Two causes were found there, and both are fixed in this run's flow (commit cd07b4a).

The placer's divergence
-----------------------

Every placement of the top since the banks were introduced ended on a divergence stop (GPL-0323) and a revert to a
snapshot at an overflow near 0.2. top-r15's log shows which loop diverged: the core's own loop, for the cells in no
bank's group, whose overflow never fell below 0.5 while the banks' loops converged:

.. code-block:: text

      260 |   0.5416 |  1.478280e+06 |   +2.20% |  8.41e-07 |
      270 |   0.4170 |  1.355778e+06 |   -8.29% |  1.37e-06 |
   [WARNING GPL-0323] Divergence detected between consecutive iterations
   [WARNING GPL-0999] Revert to iter:  254 overflow: 0.193 HPWL: 1245311442

The placer models each region as full for every cell outside its group (the core's loop counts 384,225 um2 of fixed
area, the slices, the row-less strips and the 32,084 um2 of the regions). The logic between the banked registers is in
no group, and its wires pull it into the banks all the same: on the first trial below, 2,500 of the 3,500 um2 of
free cells stood inside a region when the placer stopped. Legalizing that snapshot packed 10 um tiles to 0.84 to 0.92
of cell area.

Trials, each from top-r15's floorplan (or its synthesis, where the floorplan changed), judged by the placer's end, the
densest 10 um tile of the legal placement and the flow's setup slack at SS after detailed placement:

.. list-table::
   :header-rows: 1

   * - trial
     - placer's end
     - densest tile
     - setup after detailed placement
   * - top-r15 (timing mode on)
     - revert at iteration 254, overflow 0.193
     - 0.86
     - +0.1 ps
   * - timing mode off
     - revert at 266, 0.209
     - 0.87
     - -4.2 ps
   * - timing mode, net reweighting only at the first overflow point (64%)
     - revert at 268, 0.167
     - not legalized
     - 
   * - timing mode, net weights at most 1.3
     - fatal divergence (GPL-0307)
     - 
     - 
   * - logic that feeds one bank only joins it (hash bank 3,375 cells), S1 bank 25 um wide
     - revert at 257, 0.221
     - not measured
     - -39.6 ps
   * - logic joins the bank of its nearest endpoint in logic levels, and free cells inside a region after a first
       placement join it
     - converged at iteration 353
     - not measured
     - -281 ps in repair: the core reset's AOI gate went into the S1 bank, and the reset's way to the east end ran
       from the centre to x = 25 um and back (1,419 ps at placement)
   * - as before, but a free cell joins a bank only when all its nets stay within 10 um of the region
     - revert at 255, 0.226
     - 
     - -322 ps in repair (same path)
   * - regions removed after the placer's stop, then the placer goes on from there (``-skip_initial_place``) at a
       density penalty of 1, 10 or 100, without detailed placement's repair (trial on the timing-off placement)
     - 0.16 to 0.04 in 3 to 6 iterations
     - 0.89, 0.58, 0.67 (before repair)
     - 
   * - the same at 10, with repair, timing mode off
     - 0.16 to 0.04 in 6 iterations
     - 0.73 (x 150 um, y 220 um)
     - +1.4 ps
   * - the same at 10, with repair, timing mode on
     - 
     - 
     - -79 ps while still in repair (stopped)

``global_placement -incremental`` did nothing here: it finds every cell placed and skips itself.

The flow now runs the placer without its timing mode and, in flow/fdir_top/post_global_place.tcl, removes the regions
and lets the placer go on from where it stopped with ``-skip_initial_place`` at a density penalty of 10
(``FINISH_DENSITY_PENALTY``). The banks' registers stay where the regions put them, since the spread only moves cells
out of overlaps; the wire length fell by 4.5% in those 6 iterations (986,657 to 942,009 um).

Column 0's request bank
-----------------------

Each column's copy of the broadcast (S5) sits in a bank under its slices' request pins, which span about 140 um. The
hash bank ended 130 um from the west edge, and column 0's request bank started there, so it had 41 um, against 148 um
for the other three: 338 registers, the broadcast's repeaters and the 2 x 322 wires to the pins met in it. The hash
bank now ends at 100 um and column 0's request bank has 71 um. On the same placement flow, this trial against the one
above:

.. list-table::
   :header-rows: 1

   * - figure
     - hash bank to 130 um
     - hash bank to 100 um
   * - densest tiles after detailed placement
     - 0.73 (x 150 um), 0.69, 0.66
     - 0.73 (x 130 um, y 220 um, north of the request bank), 0.72, 0.66
   * - setup at SS after detailed placement
     - +1.4 ps
     - -17.8 ps (column 3's copy of the command kind, from the core reset's synchroniser)
   * - setup and hold after the clock tree and its repair
     - -68.8 ps and -40.7 ps
     - -51.4 ps and -10.7 ps
   * - global route
     - 
     - no overflow, 9.48% of the tracks

Both clock-tree results above were made before the two clock fixes below.

Clock strays behind repeaters
-----------------------------

On both trials the tree builder hung leaf buffers of the S1 bank (x = 16 to 47 um) on a branch about 500 um east,
through clock-net repeaters (``wire*``, ``max_length*``) of which the first also fed other loads. The stray-leaf step
only followed chains of single-load buffers, so it missed them, and 25 port registers were clocked 228 ps after the
mean. The core reset's synchronizer at the centre likewise hung two repeaters below a leaf at the west end, 185 ps
after its neighbours, and hold repair stopped at -123 ps on the scan path into it. Both steps now follow clock-net
repeaters: a stray leaf is fed beside the nearest straight leaf, a far sink behind repeaters is moved to a nearer
leaf, and the repeaters left without a load are removed.

top-r16
-------

The flow at cd07b4a, from synthesis, at 8 threads (``make top-grt TOP_CORES=8``). Placement matches the trial with the
hash bank to 100 um: the placer reverted at iteration 262 (overflow 0.203), the spread ended at iteration 6, setup at
SS after detailed placement is -17.8 ps, and the densest tiles are 0.73, 0.72, 0.66 and 0.65. The clock-tree step fed
5 stray leaves again (473 to 498 um from their branch) and moved 73 far sinks.
