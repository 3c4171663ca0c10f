Release 1.0: one make signoff from an empty build folder (slice-r16, top-r25, revb-r25)
=====================================================================================

Release 1.0 is commit 054c51d. It was built and checked by one ``make signoff`` in a clean clone of that commit,
with an empty build folder, on a machine whose build cache from earlier runs was gone, from 21:17:47 to
01:25:04 (4 h 7 min). The design is not signed off: the slice passes, and the top and revision B end in ``SIGNOFF OPEN`` on
the rows recorded since top-r19, which ``signoff/pending`` lists.

How it was run
--------------

- ``git clone`` of commit 054c51d into a folder of its own under the machine's cache, so that no file of an earlier
  build was there; then ``make signoff`` in it, with its output to a log, as the README gives it.
- The three steps of ``make signoff`` kept the machine busy on their own (12 threads for the top, 8 for the slice,
  9 for revision B's ECO, sign-off runs at ``-j 6`` and ``-j 12``). Beside them ran a CI dry run at low priority
  (21:18 to 21:30) and, from 22:35, the trials of the designed clock trunk (runs/top_r26_trunk.rst) at 3 or 4
  threads and low priority, which took some time from the release's parts: the top's placement, clock tree and
  detailed route took 2 min 41 s, 10 min 38 s and 49 min 15 s, against 59 s, 8 min 30 s and 42 min 2 s in top-r23.

Parts and times
---------------

.. code-block:: text

   part            start     end       result
   slice_build     21:17:47  22:10:27  exit 0: synthesis to fill 23 min, the ECO stage 26 min 30 s, final report,
                                       GDS and views 3 min (52 min 40 s)
   slice_signoff   22:10:27  22:15:15  SIGNOFF PASS fdir_slice, 29 passed (4 min 48 s)
   top_build       22:10:27  23:38:17  exit 0: synthesis and floorplan 2 min 6 s, placement 5 min 36 s, clock tree
                                       10 min 38 s, global route 12 min 33 s, detailed route 49 min 15 s, fill and
                                       final report 6 min 17 s, views 1 min 21 s (1 h 27 min 50 s)
   top_signoff     23:38:17  00:41:27  SIGNOFF OPEN fdir_top, 27 passed; open slack, clocks, electrical
                                       (1 h 3 min at -j 6; drc 3,785 s, mutants 1,110 s)
   revb_build      23:38:17  00:40:53  exit 0: synthesis, the ECO with every signal net routed again at 9 threads
                                       (to 00:35:27), final report, GDS and views (1 h 2 min 36 s)
   revb_signoff    00:41:27  01:15:31  SIGNOFF OPEN fdir_top_revb, 28 passed; open slack, clocks, electrical
                                       (34 min at -j 12; drc 2,037 s)
   checks          00:41:27  00:49:18  exit 2: flat timing misses in func at SS and FF and in shift at FF, the
                                       revision-B margin, the S1 and S14 banks at SS and FF; scan shift and the
                                       design figures pass
   checks_revb     01:15:31  01:24:54  exit 2: the same misses on revision B's netlist; scan shift and design
                                       figures pass
   handoff         01:24:54  01:25:04  exit 0; the pin orders and spare-cell maps equal the committed ones

Same databases
--------------

The top's stage databases have top-r19's and top-r23's SHA-1 (the flow's own log line, first 20 characters) at
placement (``85a4904b1b15cb1ac8e0``), clock tree (``edfedc38ee3aacfda468``), detailed route
(``6d2f96da3b7a8ad58235``) and fill (``55f3b62a49916041a565``), and the router went through the same counts
(14,717 / 3,178 / 2,415 / 96 / 11 / 9 / 4 / 4 / 0, clean after 9 passes). Only the global route's database differs
(``fa21677ef35eb054d264`` against ``a683b3e482bba24ab2dc``), while the detailed route that reads it gives the same
database; what differs inside it was not read. Revision B's ECO router went through revb-r19's counts (14,840 /
3,164 / 2,792 / 132 / 14 / 1 / 1 / 0). The slice's sign-off run passed its ``record`` check (14 of 14 figures
within 2% of ``runs/signoff.csv``) with slice-r15's figures, and the top's passed it (18 of 18) with top-r19's.

Verdicts and figures
--------------------

.. code-block:: text

   SIGNOFF PASS fdir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup +6.5 ps at SS, hold +15.9 ps at FF, 11,371 endpoints, cell area 1,402.1 um2, wire 228,270 um,
     power 54.6 mW
   SIGNOFF OPEN fdir_top (not signed off): 27 passed; open: slack, clocks, electrical
     setup -35.9 ps at SS (u_engine.state[11] to u_engine.beat_lanes[269], 78 of 14,106 endpoints);
     hold -13.4 ps at FF (u_engine.beat_lanes[259] to g_lane_group[8].u_select/beat_lanes_s1[3], 198 endpoints),
     shift mode the same; 4 slew pins at SS (worst wire11391/A 394.1 ps against 320); port skew 63.6 ps at SS
     (g_lane_group[9].u_select/tuple_lanes_s1[7]); cell area 5,879.9 um2, wire 1,122,000 um, power 480.2 mW;
     drc, lvs and routing pass
   SIGNOFF OPEN fdir_top_revb (not signed off): 28 passed; open: slack, clocks, electrical
     setup -40.0 ps at SS, hold -15.5 ps at FF; clock slew 116.4 ps at TT (u_engine.target_outcome[1]);
     port skew 65.3 ps at SS; frozen, equiv, rtl, crossings, drc, goals and record pass

The project's own checks on revision A (``make checks``): scan shift passed (slice 4 chains, longest 405; top 37
chains, 18,784 flops, longest 1,334); design figures passed (slice utilization 48.41%, SLVT 12.17%, spares 2.16% at
27.1 um; top utilization 78.50%, SLVT 16.66%, spares 2.39% at 22.9 um); flat timing read func setup -36.1 ps and
hold +10.8 ps at SS, hold -13.5 ps at FF, shift hold +12.6 ps at SS and -7.0 ps at FF; the revision-B margin
132.7 ps against 150; the S1 bank -7.8 to +63.6 ps and the S14 bank -61.2 to -48.1 ps of the mean at SS (-11.0 to
+57.3 and -44.4 to -29.2 ps at FF), against 30 ps. On revision B (``make checks-revb``): scan shift and design figures passed as on
revision A; flat timing read func setup -40.0 ps and hold +13.7 ps at SS, hold -14.7 ps at FF, shift hold +13.7 ps
at SS and -9.4 ps at FF; the S1 bank -8.2 to +65.3 ps and the S14 bank -61.6 to -48.5 ps of the mean at SS.

What it means
-------------

``make signoff`` from an empty build folder took 4 h 7 min 17 s (ending with exit status 2, from the own checks) against the estimate of 4 h 10 min, and rebuilt every
recorded figure of slice-r15, top-r19 and revb-r19. Release 1.0 therefore carries the open rows of top-r19 and
revb-r19 unchanged: the top's setup, hold, slew and clock rows, the revision-B margin and flat timing. The clock
tree's designed trunk, which addresses the clock rows at their cause, came after the release commit and is not in
it.
