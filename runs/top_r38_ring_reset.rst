top-r38: the ring node mended at a ring reset, the gated branches aligned, and revision B made again
======================================================================================================

Purpose: the ring node took a write frame whose byte 8 arrived at the third ``ring_clk`` edge after ``ring_rst_n``
fell (commit 76c748b mends it), so the top was laid out again. The same layout had to win back what top-r37 had lost
against top-r35: hold at FF, the clock slew at TT, the slew at SS and flat timing's hold.

The RTL change and its test
---------------------------

The node's symbol decode now carries the synchronized ring reset, so no register of the node or behind it takes a
symbol at an edge at which the reset is asserted. The ring_reset run of the bench ends with a KEY0 write whose CRC byte
is sampled at each of the first five edges after the fall, with the fall a quarter and three quarters of a cycle
after the edge before (10 cases), and a read of KEY0 after the release and ready:

.. code-block:: text

   RTL          edges 1..5, two placements each (N new word read, O old)    result
   before       NNNNNNOOOO                                                 2 mismatches at edge 3 (new word read)
   76c748b      NNNNOOOOOO                                                 pass

On 76c748b the top bench passed 9 of 9 runs and revision B's 12 of 12 (``--only lock,design,bench``), coverage and
mutants passed, and CI's dry run on a clean clone with an empty HOME passed 9 checks of 9 (ee9b80e). The test does
not cover a write to a register that the reset then clears (CONTROL or STATUS at edges 1 and 2), a COMMAND write,
read or bad-CRC frames at the reset, or frames with idle cycles inside them.

What the layout changed, and why
--------------------------------

top-r37's records gave the causes:

- The 25 clock pins over the 60 ps clock slew limit at TT sat under leaf nets spanning 64 to 152 um; the worst,
  127.5 ps at ``u_engine.target[1]``, under a gated leaf of five registers and two dummy loads over 142 um, which the
  wide-leaf split (off since top-r36) skipped because of its dummy loads.
- The hold miss and flat timing's misses were the registers behind the slices' responses. They lost 16 ps from the
  global route's estimate to the sign-off, and flat timing read them 8 to 14 ps lower again.
- The scan-in and shift paths ended 6 to 12 ps under their global-route figure (``scan_in[35]`` to
  ``spare_0_flop0`` at +3.2 ps at FF).

Commit ee9b80e therefore turned the wide-leaf split on with dummy loads taken along, raised the hold margin from 15
to 20 ps, and gave the registers behind the slices' responses 25 ps and the slices' clock pins 10 ps more hold
uncertainty during the global route's repair only.

Three trial global routes of this layout showed more:

1. **The gated branches against the trunk.** On the new placement the tree builder left the engine's gated branches
   far from the trunk. At FF, on the placement's estimate, the status branch's registers were at 431 ps and the
   target branch's at 527 ps, against the trunk's 439 ps; top-r37 had spread 449 to 488 ps. The global route's hold
   repair began at -101.8 ps on ``u_engine.target[5]`` and stalled on ``u_engine.target[6]`` at -43.8 ps. After 800
   iterations and 1,584 buffers it was stopped.
2. **Aligned to the trunk.** Commit ee9b80e's ``::align_gated_branches``, aiming the branches at the trunk's mean
   after the taps' balance, left the trunk later than the slices' clock pins. The repair then began at -81.0 ps on
   ``column_hit[1]``, and it was stopped.
3. **Aligned to the other registers.** Aiming at the mean of the core clock's registers outside the trunk, as the
   trunk's own balance does, the branches came to -10.4 to +21.8 ps of that mean at SS. Hold repair found 952
   endpoints, and inserted 88 buffers, but it held ``s3_lanes[81]/SI`` at -21.4 ps for a thousand iterations and gave
   up. The new post-route hook put delay cells in front of the 16 endpoints still under the margin: 15 cells on 14 of
   them, and none on two tuple-lane registers (14.4 and 14.9 ps), whose setup would have failed. With a wide rule on
   the scan-in nets, the detailed route of this trial stalled at 179 violations from its 6th to its 23rd pass, 174 of
   them Rect Only markers where the wide wires meet the scan pins on M5. It was stopped, and commit 6597bc4 drops the
   rule.

top-r38 is trial 3 without the wide rule, built by ``make top-gds`` at the pinned 12 threads from 6597bc4's content.

Stages
------

``make top-gds`` at 12 threads, from the synthesized netlist of 76c748b:

- clock-tree stage (3 min 30 s): 42 leaf nets split, 50 leaf buffers added; 24 hold buffers;
- trunk balance on the first global route: gated branches -10.4 to +21.8 ps from the other registers' mean at SS
  after 5 delay buffers out above gates, 1 gate moved up its chain and 4 buffers in front of gates; taps' twigs
  694.9 to 769.1 ps, 30 tap copies added; the trunk +57.4 ps from the other registers, so 3 delay buffers of 21.1 ps
  came out above the root;
- global route (22 min 28 s): no overflow, 13.03% of the tracks, 1,203,328 um; repair_design 311 buffers; setup
  repair left +0.05 ps on the flow's estimate; hold repair found 952 endpoints, inserted 88 buffers and stalled on
  ``s3_lanes[81]/SI`` (RSZ-0064); the post-route hook then added 9 HB4 delay cells, and left 7 endpoints without
  one because setup would have failed;
- detailed route (46 min 56 s): clean after 7 passes (12,724 / 2,327 / 1,982 / 167 / 32 / 32 / 0).

.. image:: img/top_r38_final.png

Sign-off
--------

Whole sign-off run of the top (``make top-signoff``, ``-j 6``, beside revision B's ECO), against top-r37 and
top-r35:

.. code-block:: text

   item                   top-r38                                        top-r37             top-r35
   setup, func SS         -157.2 ps, 127 endpoints, 2.363 ns in all      -23.0 ps, 29        -31.4 ps, 20
   hold, func             met at SS, TT and FF                           -1.1 ps at FF       +5.2 ps
   hold, shift            -16.4 ps FF, -8.9 ps TT, 1 endpoint            -1.1 ps at FF       +5.2 ps
                          (scan_in[35] to spare_0_flop0/SI)
   slew pins, SS          18, worst _11815_/A 561.4 ps                   7, worst 385.2 ps   10, worst 380.5 ps
   clock slew, TT         78.0 ps at side_flags[3][6], 4 pins            127.5 ps, 25 pins   75.4 ps, 13 pins
   port skew              passes at every corner                         passes              passes

The run ended ``SIGNOFF FAIL fdir_top``: 26 passed, drc among them (828 of 4,140 windows, 70 minutes at ``-j 6``,
no judged marker), with slack, clocks and electrical open. The record check failed. The figures in runs/signoff.csv are
top-r35's, and this build's cell area (5,882.9 against 5,670.1 um2), setup, hold and excepted endpoints (1,608
against 1,606) lie beyond them. They were not recorded again. Other figures: 15,641 cells after synthesis, wire
1,139,600 um, power 480.6 mW.

The hold misses of top-r37 at the slices' responses are gone: the column registers now meet hold at every corner. The
clock slew came down from 25 pins to 4 with the wide leaves split. Three new faults made setup and slew worse:

- The two worst setup paths (-157.2 and -146.6 ps) end behind HB4 delay cells that the global-route stage's hook put
  in front of ``u_engine.beat_lanes[225]`` and ``[132]`` for hold. The hook's setup check passed on the global
  route's estimate; routed, the beat branch's clock came 113 ps before the launching state register's at SS on that
  path (0.670 against 0.783 ns). The launching register hangs on a leaf copy under the west end's twig
  ``trunk_twig_1_0``, which drove 16 loads (73 fF, 91 ps of slew at SS); the trunk gives a twig at most 8 leaf
  buffers, and the wide-leaf split hangs its copies on the same net.
- The other misses, down to -52.0 ps, run from the core reset synchroniser's early launch and the engine's state into
  the beat lanes' synchronous reset and data, and from ``command_start`` into ``miss_queue``.
- The worst slews (561 ps) are the three loads of ``scan_mode`` in the ring reset's mux. With the reset now in the
  node's symbol decode, synthesis duplicated that mux, and the port's net crosses the 12 um channel between slices 5
  and 6 unbuffered, as the scan inputs' nets do (11 of their first buffers at 328 to 426 ps).

Revision B (revb-r27, not finished)
-----------------------------------

On top-r38's netlist revision B's ECO stopped three times, because synthesis had given the STATUS logic other
forms. It had kept only the STATUS write itself, an AND3 into the write-rejected bit's AOI211. It had left the STATUS
decode as two nets whose AND it is. It had carried bit 7's read value inverted, through an OR3 into an AND4 ahead
of the frame register's NOR2. Commit 0c63582 takes each of these forms. Then the ECO changed 3 spare cells for the
forced miss and 16 for the flag (``spare_51_flop0`` as the flag register), 41 nets in all, and its own check of
every register that the changes reach passed. Its route of every signal net (9 threads, beside the top's sign-off
run and own checks) had not finished when this record was written, so revision B has no routed database, views,
hand-off files or sign-off run on top-r38.

The ECO sources the global-route hook, so the hook's extra hold uncertainty on the slices' clock pins and the
registers behind their responses is set in its session too. The ECO writes its SDC after reading revision A's, so
revision B's flow SDC (``6_final.sdc``, read by the flow's final report only, not by the sign-off or the views) may
carry those settings. This was not checked.

Own checks
----------

``make -k checks`` on top-r38 with slice-r17 (at low priority beside the two runs above):

.. code-block:: text

   scan shift           PASS, slice 4 chains (longest 405), top 37 chains (longest 1,329)
   design figures       PASS, top SLVT 16.04%, spares 2.23%, 24.6 um, utilization 78.50%
   revision-B margin    PASS, 180.0 ps against 150
   port banks, SS       FAIL, S1 +7.0 to +38.5 ps, S14 -29.5 to -19.5 ps of the mean (703.0 ps)
   port banks, FF       FAIL, S1 +9.5 to +30.6 ps, S14 -34.1 to -26.4 ps of the mean (476.7 ps)
   flat timing          FAIL, func setup -157.5 ps at SS, hold +9.4 ps at SS and +2.8 ps at FF; shift hold
                        -14.1 ps at SS and -14.7 ps at FF

What stays open
---------------

The layout meets none of the issue's "at least as good as top-r35" goals for setup, shift-mode hold, slew, the port
banks or flat timing at SS. It betters top-r35 only in functional hold and in the count of clock slew pins:

- Setup: the global-route hook puts delay cells on setup-critical registers. Its setup check must allow for the
  routed clock, or leave registers with less setup slack than the cell's delay alone. The twig that drives 16 loads
  after the wide-leaf split must keep its copies on a net of their own.
- Slew: ``scan_mode`` and the scan inputs cross the channel between slices 5 and 6 as single wires. A wide rule broke
  the pin access (Rect Only on M5), so they need a buffer that the channel can hold or a route on the upper layers.
- Shift-mode hold at ``scan_in[35]`` (-16.4 ps at FF), which the global route's estimate had above the margin.
- The port banks, 0.6 to 8.5 ps beyond 30 ps, and a core clock mean 96 ps later at SS than top-r37's. The gated
  branches' alignment moves the mean that the trunk's balance aims at.
- Revision B's route, views, hand-off files and sign-off run on top-r38.
- Not checked in this run: the flow SDC that revision B's ECO writes, and ``make signoff`` end to end.
