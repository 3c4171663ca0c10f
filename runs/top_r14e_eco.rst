top-r14e: the top's ECO round on the routed top-r14, outside the flow
=====================================================================

top-r14e is the ECO round of ``flow/fdir_top/route_eco.tcl`` (one round, 6 router passes) run on top-r14's routed
database (``5_3_fillcell.odb``) in a worktree and a build folder of their own, through ``make top-gds`` with
``TOP_ECO_ROUNDS`` = 1. The main flow keeps ``TOP_ECO_ROUNDS`` = 0, so that the routed database that the whole
sign-off run judged (runs/top_r14_route.rst) is the one that ``make signoff`` rebuilds.

Two faults of the router's input
--------------------------------

The earlier test of the round (runs/top_r14_route.rst, "ECO round, outside the flow") had its router begin over
400,000 violations. Two causes were found and fixed, one at a time, on copies of the same database at 3 threads:

- The router lays a route along the guides of every net that has guides, over wires that the net already has. The
  round's global route leaves guides on all 29,384 nets. With the guides of the untouched nets cleared
  (``clearGuides``), the router read 5,178 guides instead of 291,926, and its track assignment handled 2,386
  vertical wires instead of 126,887; its first pass still stood at 399,235 violations a tenth of the way in.
- Extraction in the same session rewrites each net's wires and drops the detailed router's patches (min-area and
  via enclosure). With the routed database extracted in a session of its own (the script calls itself with
  ``ECO_EXTRACT_ONLY``) and only the parasitics read, the first pass stood at 366 violations a tenth of the way in.
  That test was stopped there, and the round was run whole as below.

Trial 1: far clock sinks, repair, 6 router passes
-------------------------------------------------

At 12 threads. The round's new first step moves each register of the core clock's register tree whose leaf buffer
lies more than 50 um away to the nearest leaf buffer that is at most half as far and drives fewer than 32 pins:
42 registers moved (among them g_column[3].u_broadcast/kind_out[1], 120 um from its leaf buffer, to one 41 um away,
and the spare flops of 13 clusters), 16 stayed. The repair then inserted 19 buffers for 31 slew misses, resized 116
cells for setup (to -0.6 ps at g_slice[7].u_slice/core_reset on the round's own timing), inserted 268 hold buffers
and 36 delay cells, after which no endpoint was short of hold at FF; 718 of 29,386 signal nets had changed pins.

.. code-block:: text

   router pass        0      1    2    3    4    5
   violations     2,667    519  482  417  399  397     (392 after fill)

   pass 0 took 19.5 minutes; the round took 87 minutes in all.

   ECO timing slow: setup -406.4 ps, hold 9.9 ps       (extracted, after the round)
   ECO timing fast: setup 108.6 ps, hold 3.5 ps
   ECO electrical: 20 slew and 4 capacitance violations

Hold was met at both corners, but setup fell from -54.3 to -406.4 ps. The worst path (carried_result[5] to
merged_result[5] at SS) runs through two repeaters that repair_design had inserted on long wires, wire28717 and
wire28716, both ``HB1xp67_ASAP7_75t_R``: once routed they switched in 307.7 and 244.5 ps, with 678.9 and 367.9 ps
of slew. The script had freed the HB delay cells for the whole round, so repair_design took the smallest buffer as a
repeater; and the round times the nets that it creates without parasitics (EST-0027), so it had seen -0.6 ps. The
script now frees the delay cells only for the hold repair and the delay-cell pass. Trial 1 went no further than the
ECO stage.

Trial 2: delay cells for hold alone
-----------------------------------

At 14 threads, with the script's fix, through ``make top-gds`` (final stage and views as well). The far-sink step
moved the same 42 registers. The repair inserted 20 buffers for slew, resized 120 cells for setup, inserted 249 hold
buffers and 35 delay cells, after which no endpoint was short of hold at FF; 720 of 29,387 signal nets had changed
pins.

.. code-block:: text

   router pass        0      1    2    3    4    5
   violations     2,620    522  475  415  402  400     (395 after fill)

   ECO timing slow: setup -31.7 ps, hold 8.2 ps        (extracted, after the round)
   ECO timing fast: setup 205.7 ps, hold 3.5 ps
   ECO electrical: 1 slew and 0 capacitance violations

Against top-r14 without the round (setup -54.3 ps, hold -47.4 ps at SS and -34.3 ps at FF, 18 slew violations, on
the same flow timing), hold is met at both corners and the slews but one are mended; setup at SS is 22.6 ps better
but still missed. The worst path is the same one (carried_result[5] to merged_result[5]): the repeater wire28718
is now a ``BUFx2_ASAP7_75t_L`` (89.8 ps), and the capture clock is still early. TNS at SS on that timing is
-180.2 ps. Of the router's 395 markers, 148 lie in the tile x 130-140, y 220-230 um at the hash bank's east edge, as
on top-r14, and 111 in the tiles x 450-470, y 220-250 um, which top-r14 did not have: the round's new cells there
were not routed clean in 6 passes.

No sign-off run has judged trial 2's database: the session ended its work before one could run. The flow keeps
``TOP_ECO_ROUNDS`` = 0, so that ``make signoff`` rebuilds the database that the whole run judged.
