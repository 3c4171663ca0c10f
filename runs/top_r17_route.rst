top-r17: the top routes clean in 53 minutes
============================================

top-r17 is the flow at commit 0df53c8: the placement of runs/top_r16_place.rst (regions spread to the end, the placer
without its timing mode, column 0's request bank widened), the command fields in a bank of their own, the core reset's
early launch (R29), and a global route that keeps a quarter of the tracks for the detailed router again. It was run
stage by stage in a flow variant folder of the build (floorplan to global route at 7 threads, detailed route at 9),
from top-r16's synthesis, with the committed files unchanged, and then taken into the build's own folder with the
stamps of that commit, from which ``make top-gds`` ran the ECO stage (no round), the finish and the views at 8 threads.

.. image:: img/top_r17_final.png

The routed top (cells only): the eight slices, north row R0 and south row MX, and the spine between them. The dense
band at the west is the S1, hash and command banks.

Detailed route
--------------

Violations after each pass of the detailed router (passes count from 0):

.. code-block:: text

   pass          0       1       2      3      4      5      6      7      8 ...
   top-r14  21,194   6,258   5,082  2,007  1,430  1,263  1,127    972    961 ... 170 after pass 15 (4 h 57 min, 14 threads)
   top-r15  30,971  14,720  14,094  9,740  9,091  8,671  (stopped in pass 6)
   top-r16  31,192  14,328  (stopped in pass 2)
   top-r17  14,075   2,988   2,282     71      8      6      6      0      (52 min 47 s, 9 threads)

top-r16 had the new placement but kept 5% of the tracks, and its first two passes left as many violations as
top-r15's; it was stopped for top-r17. The global route of top-r17's placement with a quarter kept had no overflow
after two extra iterations and used 13.0% of the tracks, with 5.1% more wire than with 5% kept (1,210,470 against
1,152,004 um, same database). ``TOP_DRT_PASSES`` (16) no longer binds.

Stage times (elapsed, from the logs): floorplan 1 min; placement 5 min (global placement 2 min 1 s); clock tree 8 min
12 s; global route with its repair 27 min 27 s (another copy of the stage ran beside it for its first 5 minutes, so
this is an upper bound); detailed route 52 min 47 s; fill 13 s; ECO stage (timing only) 3 min 52 s; finish and GDS
about 1 min. Synthesis (top-r16, same inputs) took under 2 minutes. From synthesis to GDS that is about 1 hour 40
minutes.

Timing through the stages
-------------------------

The flow's own figures at SS (setup) and with the 15 ps hold margin:

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold (margin 15 ps)
   * - after detailed placement
     - -1.9 ps (1 endpoint)
     - 
   * - after the clock tree and its repair
     - -43.4 ps (``u_engine.state[9]``)
     - -21.0 ps (``side_tag[1][1]``)
   * - after global route and its repair
     - -61.9 ps, 10 endpoints, -0.27 ns in all
     - -50.7 ps at a chain path into ``s2_lanes[99]``, left by repair
   * - routed, extracted (ECO stage, no round)
     - -95.7 ps at SS
     - +11.5 ps at SS, -20.6 ps at FF; 411 slew and 3 capacitance violations

The same floorplan without the command bank, with the same reserve and the early launch (trial ``r16b``), ended its
global route at +0.1 ps of setup; its detailed route was stopped after pass 0 (13,959) to free the machine for the
sign-off runs, so its routed timing is not known.

Sign-off
--------

``signoff run signoff/fdir_top.toml`` with every check but ``drc`` (``--only``, about 11 minutes at 8 cores;
``drc`` ran apart, see below). Verdicts (long lines cut):

.. code-block:: text

   PASS  lock size placement structure crossings design grid parasitics equiv bench corners coverage macros power
         rtl exceptions constrained sdc gatesim mutants ir levels goals
   FAIL  routing      6 of 7 items passed: nothing fails under the pending row fdir_top:routing: remove the row
   FAIL  lvs          7 of 8 items passed: nothing fails under the pending row fdir_top:lvs: remove the row
   OPEN  electrical   slew/func/SS: 411 pins over; worst merged_hit$_DFF_P_/D 0.6583 ns (at most 0.32)
                      capacitance/func/SS: 3 pins over; worst _09242_/Y 29.56 fF (at most 23.04)
   OPEN  slack        setup/func/SS: -0.095658 ns, u_engine.state[11]$_DFF_P_/QN to u_engine.beat_lanes[16]$_SDFF_PN0_/D;
                      511 of 14010 endpoints miss, by 15.21 ns in all
                      hold/func/TT -0.002073, FF -0.025519 ns, tuple_key[120] to tuple_lanes_s1[24] (297 endpoints at FF)
                      hold/shift: the same as func
   OPEN  clocks       port_skew/func/SS/core_clk: 0.065302 ns (at most 0.04), result_queue[8]$_DFF_P_/CLK at 0.6985,
                      mean 0.7638; 84 of 415 port registers over
                      slew/func/TT: 139.93 ps (at most 60), side_tag[1][5]$_DFF_P_/CLK; 67 of 5744 pins over
   figures: bench_lookup_mpps=1190.5 cell_area_um2=5312.9 wire_length_um=1.1538e+06 power_mw=480.64
            setup_slack_ns=-0.095658 hold_slack_ns=-0.025519
   SIGNOFF FAIL fdir_top (not signed off): 23 passed; failed: routing, lvs; open: slack, clocks, electrical;
   not run: drc, record

Routing and LVS are clean on the top for the first time: both fail only on their pending rows, which are now removed.
``drc`` ran in a run of its own (``signoff run signoff/fdir_top.toml --only drc -j 10``, 41 minutes) and is clean as
well; its row goes too:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2447 s
           fail pending/*: nothing fails under the pending row fdir_top:drc: remove the row
           note: the deck ran on 828 of the die's 4140 windows; --seed draws others
           note: 307442 markers lie in 15 rules that stock blocks break too, and are not judged
The ``record`` check was not run, since ``runs/signoff.csv`` is written only by a whole run with ``--record``.

Where the setup misses are (endpoints at SS, grouped by start and end):

.. code-block:: text

   242  u_engine.state -> u_engine.beat_lanes
   212  g_lane_group (S1 lanes) -> u_crc32.partial
    20  u_core_reset_sync.second_stage -> u_engine.beat_lanes
     8  u_engine.state -> u_engine.beat_row_held
     6  u_core_reset_sync.second_stage -> g_column
     6  u_command_port.command_start -> u_engine.miss_queue
    13  others (engine target registers, slices' inputs, clock gates)

Both large groups lie in the west end: the engine's state registers select the 320 beat lanes across the hash bank,
and the S1 lanes feed the CRC partial registers. On top-r16's placement, without the command bank, the same global
route met setup, so the command bank, which draws the engine's command-side logic east, is the first suspect.

The project's own checks on the routed top:

.. code-block:: text

   make check-port-banks-slow
   MEAN core_clk slow: 763.8 ps over 5259 registers
   BANK S1 slow: 363 registers from -27.1 to +42.8 ps of the mean, worst +42.8 ps at g_lane_group[8].u_select/tuple_lanes_s1[2]$_DFF_P_/CLK, limit 30 ps: FAIL
   BANK S14 slow: 52 registers from -65.3 to -53.7 ps of the mean, worst -65.3 ps at result_queue[8]$_DFF_P_/CLK, limit 30 ps: FAIL

   make check-revision-b
   FIGURE revision_b_setup_slack_ps 127.5
   FAIL setup slack under 150 ps

ECO round trial
---------------

One round of the ECO stage (``flow/fdir_top/route_eco.tcl``, ``ECO_ROUNDS`` = 1, 6 router passes) ran at 4 threads
on a copy of top-r17's routed database. It timed the extracted database (setup -95.7 ps at SS, hold -20.6 ps at FF,
411 slew and 3 capacitance violations), repaired, added 245 delay cells on 232 endpoints short of hold at FF (13
left), and routed 1,850 of 29,549 signal nets again. Its detailed router stood at 10,796 violations halfway through
its first pass after 15 minutes, and was stopped to free the machine; the round stays off.

What stays open
---------------

- Setup at SS (511 endpoints, -95.7 ps), hold at FF (297 endpoints, -25.5 ps), 411 slew pins: the ECO round is off.
- The clock tree: S14 early and S1 late against the mean, clock slew at TT up to 139.9 ps; the designed trunk is not
  built.
- The revision-B margin, 127.5 ps against 150.
- Flat timing (``make check-flat-timing``, top-r17 with slice-r15): ``func`` setup -95.9 ps and hold -17.9 ps at
  SS, hold -53.2 ps at FF; ``shift`` hold -42.5 ps at SS and -47.5 ps at FF.
- No whole run with ``--record`` was made, so ``runs/signoff.csv`` still holds top-r14's row for the top.
