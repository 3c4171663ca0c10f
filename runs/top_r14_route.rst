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

The first detailed route (8 threads) was stopped by the end of a session after pass 9; the record of that session
listed its counts one pass short (it left out pass 8, 961). The route was then run again from the saved global route
at 14 threads, capped at 16 passes (``TOP_DRT_PASSES``; the router gave the same count after every pass as at 8
threads). Violations after each pass (passes count from 0), with top-r13's for comparison:

.. code-block:: text

   pass          0      1      2      3      4      5      6      7      8      9     10     11     12     13     14     15
   top-r14  21,194  6,258  5,082  2,007  1,430  1,263  1,127    972    961    872    656    418    356    264    245    170
   top-r13  21,093  5,907  4,577  1,586  1,107    827    524    471    433    399    231    164    125    124     54     32
   minutes      31     38     25     19     14     10      9      6     12      9      9     14     14     17     18     30   (top-r14, 14 threads)

The stage took 4 hours 57 minutes. From pass 4 on the router used under two of its threads, and from pass 11 on one,
because what is left lies in one place. After pass 5, 1,188 of the 1,263 markers (``5_route_drc.rpt-5.rpt``: end-of-line
keep-outs and shorts on M2 to M4) lay in x = 125 to 135 um, y = 215 to 240 um. After pass 15, 152 of the 170 lie in
the 10 by 10 um tile x = 130 to 140 um, y = 220 to 230 um, 13 in the tile above it and 5 in the one west of it
(``5_route_drc.rpt``, counted by marker centre): 39 end-of-line keep-outs on M4, 24 shorts on M2, 18 and 12 keep-outs
on M3 and M2, 12 and 8 shorts on M3 and M4, and the rest spacing rules. The globally routed database has, in that
height, a column of cells packed against x = 131 um, the hash bank's east edge (``hash_end``, 130 um from the core's
west edge):

.. code-block:: text

   y = 215..240 um (5_1_grt.odb)   x = 120.0  122.5  125.0  127.5  130.0  132.5  135.0 um
   cell density                          0.52   0.73   1.05   0.79   0.37   0.18   0.10
   registers at x = 122.5..130 um: u_crc32.partial 158, s3_rows 44, command_key 41, ...

So taking the carried key lanes out of the bank moved the wall's load from the lanes to the CRC's partial registers
and the row registers, whose loads also lie east, and the placer stacked them at the region's edge in the same way.
The bank's east edge itself is the cause; the next floorplan has to leave those registers room to spread east, or
leave them out of the bank.

A trial floorplan outside this project's main line also left the S3 registers and the CRC's partial registers out
of the hash bank (the bank then holds ``s2_*``, the rest of ``u_crc32``, the engine's beat registers and the command
port's key). Judged at placement with the same 2.5 um columns, its densest column in that height held 0.62 of its
area against 0.99 for top-r14's placed database; it had no global-route overflow (8.8% of tracks), but after the
flow's repair at global route its setup at SS was -74.7 ps (``result_queue[7]``, 145 endpoints; top-r14 +0.1), and
its detailed router's pass 0 left 32,275 violations against top-r14's 21,194. It is not adopted; the floorplan stays
as built here.

Final stage and GDS
-------------------

``make top-final`` with ``TOP_ECO_ROUNDS`` = 0 (the ECO round's output was not used; see below), then ``make top-gds``
for the views: fill, extraction, the final report and the GDS with the eight slices merged took 13 minutes, the
views (LEF, Liberty at SS, TT and FF, one corner a session) 4 minutes. 29,101 standard cells (flow's count, without
fill and taps), 209,817 instances in all. On the extraction at SS the routed top misses setup by 54.3 ps and hold by
47.4 ps at SS and 34.3 ps at FF (flow's timing in the ECO stage), with 18 slew violations.

.. image:: img/top_r14_final_routing.png

The routed top (the flow's final report picture): the spine between the two slice rows, the M2-M4 routing; the white
markers at the west end of the spine are the detailed router's last violations at the hash bank's east edge.

ECO round, outside the flow
---------------------------

The ECO script (``flow/fdir_top/route_eco.tcl``, one round, 6 router passes) ran at 4 threads on a copy of the
routed database in a work folder of its own. Its repair left setup at SS at -0.7 ps (the slice pin
``g_slice[7].u_slice/core_reset``), inserted 266 hold buffers, and its delay-cell pass added 36 more cells, after
which no endpoint was short of hold at FF (all on the extraction from before the round). 672 of 29,384 signal nets
had changed pins. The detailed router then read guides for every net and began routing all of them again over the
existing wires: 400,644 violations at 10% of pass 0, 9 minutes in, and 1,684,882 at 80%, 58 minutes in, when the
run was stopped. The round is off in the
flow (``TOP_ECO_ROUNDS`` = 0). The causes, the router's guides for every net and an extraction in the same session
that drops the router's patches, were found and fixed afterwards (runs/top_r14e_eco.rst).

Sign-off
--------

A first whole run (-j 10) was stopped in ``drc`` after 27 of the deck's 828 windows; its crossings, equiv and rtl
failed for want of configuration. The top's configuration had no clock-domain crossing entries and no entry for the
scan that the flow inserts. Both were added (``signoff/fdir_top.toml``: the handshake synchronisers, the two resets,
the command fields and the result and count as qualified by the synchronised request and acknowledge, and the scan
data as static in functional mode; scan as inserted at layout, with scan_enable and scan_mode held at 0).

The whole run, ``signoff run signoff/fdir_top.toml -D slice_views=build/fdir_slice/views -j 12 --record``, on the same
layout with that configuration (from a worktree of commit a3b3027 on the same build folder), ended after 1 hour 34 minutes (``drc`` 80 minutes of it, on 828 of the die's 4,140
windows). It wrote the top's rows of ``runs/signoff.csv``. Excerpt of its verdicts (long lines cut):

.. code-block:: text

   PASS  lock size structure design placement equiv bench grid coverage parasitics corners macros crossings gatesim
         constrained exceptions power sdc rtl mutants ir levels goals
   OPEN  electrical   slew/func/SS: 18 pins over; worst merged_result[3]$_DFF_P_/D 0.6364 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.054267 ns, carried_result[1]$_DFF_P_/QN to merged_result[1]$_DFF_P_/D;
                      125 of 14038 endpoints miss, by 1.251 ns in all
                      hold/func/SS -0.011511, TT -0.015288 ns (g_slice[2].u_slice/response_data[22] to column_result[74])
                      hold/func/FF: -0.018775 ns, tuple_valid to s1_kind[0]$_SDFF_PP0_/D; 122 of 13675 endpoints
                      hold/shift/SS -0.047883, TT -0.03707, FF -0.035406 ns, scan_in[35] to spare_1_flop0/SI
   OPEN  clocks       slew/func/TT: 127.87 ps (at most 60), g_column[3].u_broadcast/kind_out[1]$_SDFF_PP0_/CLK;
                      30 of 5772 pins over (shift the same)
   OPEN  lvs          shorts: 23 shorts: VDD to net24829, VSS to _00000_ to _00036_ to _00800_, ... and 18 more
   OPEN  routing      4 of 26 items passed: cut spacing V2-V5, end-of-line keep-outs and spacing M2-M5, all at
                      x 129.9-132.3 um, y 220.8-231.4 um
   OPEN  drc          3 of 8 items passed: M4.S.2 14, M5.S.2 4, M4.AUX.3 2, V4.S.1-2-3 1, V5.S.1-2-3 1 markers, all at
                      x 130.2-132.4 um, y 223.3-231.4 um
                      note: 299674 markers lie in 15 rules that stock blocks break too, and are not judged
   FAIL  record       nothing fails under the pending row fdir_top:record: remove the row
   N/A   frozen rebuilt antenna faults
   figures: bench_lookup_mpps=1190.5 bench_lookup_latency_cycles=14 setup_slack_ns=-0.054267
            hold_slack_ns=-0.047883 power_mw=471.77 timed_endpoints=28272
   SIGNOFF FAIL fdir_top (not signed off): 23 passed; failed: record; open: routing, drc, lvs, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults

With the ECO script changed since (runs/top_r14e_eco.rst) and the round still off, ``make top-gds`` ran the ECO and
final stages again; its ``6_final.odb`` is byte for byte the database that the run had judged.

The one failure is the pending list's own: it still held a row for the missing record, which this run wrote, and
the row was removed. Every other miss is open under its pending row. On the setup path the launch register's clock
arrives at 808.5 ps and the capture register's at 660.6 ps (SS): the capture clock is 148 ps early, and the merged
result's D pins carry the slew misses.

Own checks
----------

``make -k checks`` on the routed top-r14 and slice-r14 (their final netlists and SPEF):

.. code-block:: text

   scan shift, routed netlists     slice 4 chains, longest 405: PASS; top 37 chains (32 slice chains of 404-405,
                                   4 core chains of 1,322-1,323, ring chain of 483): PASS
   flat timing (both netlists,     func  SS setup -54.3 / hold -24.7 ps    FF setup +169.8 / hold -37.1 ps   FAIL
   each slice copy's SPEF)         shift SS setup +385.4 / hold -82.2 ps   FF setup +572.0 / hold -50.7 ps   FAIL
   top figures                     utilization at start 78.56%, SLVT 12.59%, spares 2.22% in 86 clusters,
                                   reach 28.1 um: PASS
   revision-B margin               116.1 ps on the S14 endpoints at SS (needs 150), spare 1.5 um from the hit
                                   select: FAIL
   port banks                      mean core_clk arrival 733.6 ps at SS, 497.5 ps at FF
                                   SS: S1 -4.0 to +35.6 ps, S14 -30.3 to -23.7 ps: FAIL
                                   FF: S1 -9.8 to +27.1 ps, S14 -19.9 to -15.2 ps: PASS

The revision-B margin fell from 150.9 ps on the clock-built database to 116.1 ps routed; the S14 bank, within
+10.8 ps of the mean there, now arrives 24 to 30 ps early. Both follow the same clock: on the routed top the result
registers are clocked earlier than the rest.
