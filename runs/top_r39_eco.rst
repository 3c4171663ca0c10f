top-r39: the routed top-r38 repaired by the ECO round and a finishing round
===========================================================================

Purpose: top-r38 (runs/top_r38_ring_reset.rst) is the mended RTL laid out by the committed flow, and it fell behind
top-r35 on setup, shift-mode hold, slew, the port banks and flat timing's hold at SS. This run repairs its routed
database in two scripted stages after the detailed route, so that every figure comes to at least top-r35's.

What top-r38's records and its database showed
-----------------------------------------------

Read on top-r38's routed database with the sign-off's parasitics, one corner a session:

- **Setup at SS, -157.2 ps on 127 endpoints.** The two worst paths end behind HB4 cells that the global route's hook
  (``flow/fdir_top/post_global_route.tcl``) put in front of ``u_engine.beat_lanes[225]`` and ``[132]``: 140 ps each
  at SS, with 86 and 93 ps of hold at FF through them. The launching ``u_engine.state[7]`` sat at 782.9 ps under the
  twig ``trunk_twig_1_0``, which drove 16 leaf buffers (73 fF, 109.8 ps of slew at SS at its far loads): the
  trunk gives a twig at most 8, and the wide-leaf split hangs its copies on the same net. 86 of the misses start at
  the core reset synchroniser, 22 at the engine's state, 9 at ``command_start``.
- **S1 bank late, S14 bank early.** The S1 registers under the same twig were clocked up to +38.5 ps from the core
  clock's mean at SS, the S14 registers down to -34.1 ps at FF. A late S1 clock also takes hold from the input
  paths into it: flat timing read ``tuple_valid`` to ``s1_kind[0]`` at +9.4 ps at SS (top-r35: +23.0 ps).
- **Slew.** ``scan_mode`` is held constant in functional mode, so the resizer leaves its net, and it reached its
  three loads in the spine at 557 to 561 ps. Like the 37 scan inputs, its port stands in the 12 um channel between
  slices 5 and 6, which has no rows; the scan inputs' first buffers stand at the channel's mouth, 193 um from their
  ports, and the slew there follows the wire's layer: on the ECO round's database (below) scan_in[4]'s wire had
  6,077 ohm and scan_in[5]'s 2,437 ohm.
- **Clock slew at TT.** ``side_flags[3][6]`` and two more registers hung at the far end of a 55 um leaf
  (``clknet_leaf_30_core_clk_root_regs``, 22 pins), at 78.0 ps.
- **Shift-mode hold at FF.** ``scan_in[35]`` to ``spare_0_flop0/SI`` at -16.4 ps, behind the same 193 um port wire.

The stages
----------

Both stages run in ``make top-gds`` after the detailed route, at the pinned 12 threads, each with its own input hash.

**The ECO round** (``flow/fdir_top/route_eco.tcl`` and ``clock_eco.tcl``, ``TOP_ECO_ROUNDS`` = 1, off until this run)
times the routed database on its own extraction and:

- takes out the hold cells that cost setup where hold keeps the margin without them (the two HB4 cells above), before
  the clock repair, so that its late-capture step does not delay leaves for misses that those cells alone make;
- splits twigs over 105 ps of slew at SS (``TOP_ECO_TWIG_SLEW``: only ``trunk_twig_1_0``, into itself and three
  copies beside it at the same depth), gives far sinks leaf buffers of their own (three nets, among them
  ``clknet_leaf_30``), brings three early gated branches (status, target, select) toward the mean, delays five
  early S14 leaves (one buffer each), and delays the leaves that capture setup misses (32 buffers);
- estimates every net from the placement and reads the extraction again over it, so that the nets that the round
  makes have wires when the resizer times them (in a trial without this, its hold repair put an HB4 cell on
  ``tuple_valid``'s path to ``u_engine.state[4]``, which it saw meet setup and a placement estimate put at
  -60.5 ps);
- repairs slews (47 buffers on 42 nets), puts a buffer for ``scan_mode`` at the channel's mouth, repairs setup
  (20 cells resized) and hold (1 cell resized, 1 delay cell), and routes every signal net again from the guides.

Of 31,772 signal nets 223 changed. The detailed route was clean after 4 passes in 34 min 54 s.

On that database (the flow's extraction, one corner a session) setup was -12.5 ps at SS on 9 endpoints, hold at FF
+1.6 ps in functional mode and -13.1 ps in shift mode (``scan_in[35]``), 4 slew pins (worst 399.2 ps at
``wire10779/A``, scan_in[4]'s first buffer), the clock slew at TT 71.0 ps on one clock-gate pin, and both banks
within 30 ps at SS and FF. But ``make check-revision-b`` read 135.6 ps against 150: the round times with the
sign-off's constraints, which lack the flow's bound on the S14 registers' inputs, and its late capture had put three
delay buffers in front of each of the ``miss_queue`` registers' leaves (for ``command_start``'s setup), so that
``u_engine.miss_queue[7]``, clocked at 813.6 ps, left ``result_queue[7]`` too little. Flat timing read hold +1.0 ps
at SS on ``s1_kind[0]``, where the top's own extraction read +13.3 ps.

**The finishing round** (``flow/fdir_top/finish_eco.tcl``) starts from the ECO round's database and extraction,
with the flow's bound on the S14 inputs set, and:

- takes out the late capture's delay buffers in front of the launching registers' leaves of S14 inputs short of the
  bound (one each in front of ``clkbuf_leaf_198``, ``205`` and ``206``), then repairs setup within the bound with
  the HB delay cells held (65 cells resized, 55 of them to a faster threshold voltage, 9 pin swaps);
- puts delay cells in front of each endpoint under 10 ps of hold at FF or 35 ps at SS (the margin at SS is for flat
  timing's reading of the input paths), the largest HB cell that keeps 10 ps of setup, gathering the endpoints
  again after each sweep: 20 cells, then 4, then none;
- keeps M3 and M5 out of the scan ports' channel for the global route, so that the ports' wires go on M7
  (``TOP_FINISH_CHANNEL``), routes globally again and every signal net again from those guides.

The detailed route was clean after 8 passes (12,873 / 2,504 / 2,073 / 101 / 21 / 6 / 6 / 0) in 47 min 20 s.

The round's first trial differed in one point: its setup repair was free to resize the HB cells, and it swapped 20 of
them on the tuple inputs' paths for buffers (``hold6284``, an HB4 in front of
``g_lane_group[7].u_select/tuple_lanes_s1[20]``, became a BUFx4 in SLVT). That database missed hold at FF by up to
11.3 ps on ten tuple-lane registers, while the round had read them over its 10 ps margin. Commit 2232bdf holds the
delay cells during that repair, and this record is of the second trial. The first trial's database also had the
scan inputs' wires on M7: its slew was 3 pins, worst 333.9 ps, as in the second.

The finishing round times with both corners loaded, and its hold differs from the sign-off's on the input ports'
paths: their input delays count from the register whose clock arrives nearest the mean, which the sign-off picks at
each corner alone and the round over both corners at once. ``tuple_valid`` to ``s1_kind[0]`` was over the round's
margins at FF and SS, so it got no delay cell, and the sign-off's corner reads it lower (below).

.. image:: img/top_r39_final.png

Sign-off
--------

Whole sign-off run of the top (``signoff run signoff/fdir_top.toml --record``, ``-j 6``, beside revision B's ECO),
against top-r38 and top-r35:

.. code-block:: text

   item                   top-r39                                        top-r38              top-r35
   setup, func SS         +4.9 ps (u_engine.insert to decision_map_row)  -157.2 ps, 127        -31.4 ps, 20
   hold, func and shift   met at SS, TT and FF; +2.2 ps at FF            -16.4 ps at FF,       +5.2 ps
                          (tuple_valid to s1_kind[0])                    shift
   slew pins, SS          3, worst broadcast_173_3/A 333.9 ps            18, worst 561.4 ps    10, worst 380.5 ps
   clock slew, TT         43.9 ps, no pin over                           78.0 ps, 4 pins       75.4 ps, 13 pins
   port skew              passes at every corner (27.3 ps at SS)         passes                passes

The run ended ``SIGNOFF FAIL fdir_top``: 26 checks passed, drc among them (828 of 4,140 windows, 79 min at ``-j 6``,
no judged marker), lvs, routing, crossings, gatesim, the bench, coverage and mutants. slack and clocks failed only
on their pending rows, under which nothing failed any more (``pending/*``: remove the row), and electrical stayed
open on its row. The rows for slack and clocks are gone from the pending list. The figures went to runs/signoff.csv
(cell area 5,907.7 um2, wire 1,139,290 um, power 480.6 mW, 15,641 cells after synthesis).

Own checks (``make -k checks``, beside the two runs):

.. code-block:: text

   scan shift           PASS, slice 4 chains (longest 405), top 37 chains (longest 1,329)
   design figures       PASS, top SLVT 16.17%, spares 2.22%, 24.6 um, utilization 78.50%
   port banks, SS       PASS, S1 +6.1 to +28.1 ps, S14 -13.8 to -4.0 ps of the mean (704.7 ps)
   port banks, FF       PASS, S1 +9.3 to +20.6 ps, S14 -26.4 to -19.1 ps of the mean (477.1 ps)
   revision-B margin    FAIL, 149.7 ps against 150, result_queue[3] from u_engine.miss_queue[3]
   flat timing          FAIL in shift at SS: func setup +4.9 ps and hold +2.5 ps at SS, hold +2.6 ps at FF;
                        shift hold -3.3 ps at SS (tuple_valid to s1_kind[0]) and +2.6 ps at FF

What stays open
---------------

- Slew: three broadcast repeaters in the spine take 331.0 to 333.9 ps at SS. The rounds leave them: the ECO round's
  repair_design ran with a 10 ps margin on its own extraction and did not reach them.
- ``tuple_valid`` to ``s1_kind[0]``: +2.2 ps of hold at FF against top-r35's +5.2 ps, and flat timing's +2.5 ps at
  SS and -3.3 ps in shift mode against +23.0 and +31.4 ps. The rounds time with both corners loaded, and the input
  delays count from the register whose clock arrives nearest the mean, which the sign-off picks at each corner
  alone. The next round should time the hold of the input ports' paths one corner at a time.
- Revision B's margin: 149.7 ps against 150 at ``result_queue[3]``. ``u_engine.miss_queue[3]``'s leaf keeps two of
  the ECO round's three late-capture buffers; the finishing round took out one, which its own timing read as enough.
  The ECO round should time with the flow's bound on the S14 inputs, as the flow's stages do, instead of after it.
- route_eco.tcl's ``::hold_pin`` may choose a path's startpoint, a register's clock pin, for a delay cell; the
  finishing round's copy leaves that pin out. Both stay until the ECO stage's next change.

Revision B on top-r39 (revb-r28)
--------------------------------

``make revb-views`` at the pinned 9 threads, beside the top's sign-off run: the ECO on top-r39's final database
changed 3 spare cells for the forced miss and 16 for the flag (``spare_51_flop0`` as the flag register), 41 nets in
all, and its own check of every register that the changes reach passed. Every signal net was routed again, clean.
The constraints that the ECO writes no longer carry the global route's extra hold uncertainties (316 settings on the
slices' clock pins and the registers behind their responses in revb-r27's), since commit f28ca29 takes them off
before writing.

Its whole sign-off run (``signoff run signoff/fdir_top_revb.toml --record``, ``-j 9``) ended ``SIGNOFF FAIL`` on the
pending rows for slack and clocks alone, under which nothing failed (below), with electrical open and 27 checks
passed: frozen (5 of 5), goals (no cell added, removed, resized or moved), equiv, rtl, gatesim, routing, lvs, drc
(828 of 4,140 windows, 58 min), the bench (16 of 16), coverage and mutants. Its figures went to runs/signoff.csv.
Its timing, against revb-r26 and revb-r19:

.. code-block:: text

   item                   revb-r28                                       revb-r26             revb-r19
   setup, func SS         +3.9 ps                                        -22.3 ps             -40.0 ps
   hold, FF               +3.0 ps (tuple_valid to s1_kind[0])            met                  -15.5 ps
   slew pins, SS          10, worst spare_51_nor2/B 439.0 ps             15, worst 385.2 ps   15

Seven of the slew pins lie on the nets that the ECO taps (``_13502_/A1``, ``_13500_/Y``, ``_11819_/A1``,
``_12923_/A1``, ``_11808_/Y``) and at the inputs of the flag's NOR2 spare (``spare_51_nor2/A`` and ``/B``), which a
metal-only change cannot buffer; three are revision A's. At TT and FF only revision A's three are over.

Own checks (``make -k checks-revb``): scan shift PASS (37 chains), design figures PASS, both banks PASS at SS and FF;
flat timing func setup +3.9 ps and hold +3.7 ps at SS, hold +3.0 ps at FF, and shift hold -3.2 ps at SS on
``tuple_valid`` to ``s1_kind[0]`` (FAIL) and +3.0 ps at FF.

A run of revision B's slack, clocks and electrical checks alone (``--only slack,clocks,electrical``, its own
``--out``), on the pending list before its rows for slack and clocks were removed, passed every slack and clock item
(clock slew 43.8 ps at TT, port skew 27.5 ps at SS) and failed only on those two rows, under which nothing failed;
they are removed. The same run of the top's checks, after its rows were removed, passed slack and clocks and left
electrical open (``SIGNOFF PARTIAL``).
