top-r01: first placements of the top
====================================

The top was placed with the slice as a hardened macro, from the stand-in abstract (flow/fdir_top/slice_stub.tcl:
the planned outline, pins on the spine edge, and arcs that follow the slice's port budgets), because the slice's own
views were not ready. The die is 920 x 436 um, the eight slices take 80% of the core, and the spine holds the top's
logic. Each figure below is the flow's own summary after detailed placement at SS (ideal clocks, placement
estimates of the wires), in the order the runs were made.

.. code-block:: text

   17:24  slow setup_wns_ps -335.8 tns_ps -175045.5 hold_wns_ps 15.3
   17:42  slow setup_wns_ps -189.7 tns_ps -18680.6 hold_wns_ps 6.2
   18:33  slow setup_wns_ps -146.4 tns_ps -1839.5 hold_wns_ps 14.0
   20:13  slow setup_wns_ps 0.1 tns_ps 0.0 hold_wns_ps 14.7
   20:30  slow setup_wns_ps -184.8 tns_ps -1465.6 hold_wns_ps 12.1
   20:55  slow setup_wns_ps -156.0 tns_ps -156.0 hold_wns_ps 15.3

Causes and fixes, each read from the worst paths of the run before it:

* -189.7 ps: from the S1 beat-select register through a 400 ps buffer tree over the whole hash into the S2 CRC
  partial registers. The select moved in front of S1, beside the tuple pins (RTL).
* -146.4 ps: from the single S4 bank at the spine centre to the far slices' request pins (696 ps arrival against
  the slices' 550 ps budget). A register copy of the beat for each column was added as S5 (RTL, latency 13), kept
  apart in synthesis by a canonicalize hook.
* +0.1 ps: met at SS with the S5 copies. The revision-B margin check (scripts/revision_b_margin.tcl) on this run
  measured only 42.1 ps on result_queue[8], on the path from the core reset synchronizer into the result registers'
  reset. The result registers lost their reset (RTL); their valid bit comes from the side-band, which the reset
  clears.
* -184.8 ps: a later run with further changes to the placement hooks. Its netlist was overwritten by a later
  synthesis, so whether it had the result-register change is not recorded. The engine's slice decision
  (u_engine.level0_valid[0] to u_engine.target[3], thirteen gates and a 286 ps wire) is the worst path.
* -156.0 ps: the latest run, with the committed RTL and a further change to the floorplan hook. One endpoint
  misses (TNS equals WNS): s1_lanes[121] to the CRC partial register u_crc32.partial[113]. Not fixed.

.. image:: img/top_r01_place.png

The picture is the 20:30 run (not redrawn for the 20:55 run): the eight stand-in slices in grey, the spine between them.

Open: the top does not meet placed timing with the committed RTL and hooks; the engine's decision needs a register
or its logic kept together. The revision-B margin of 150 ps was not measured on a run that meets timing. SLVT was
12.5% of cells in the 20:30 run. Nothing was run with the slice's own views, past placement, or with a clock tree.
