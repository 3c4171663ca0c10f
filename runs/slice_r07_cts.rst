slice-r07: clock tree rebuilt from the port to the gates
========================================================

slice-r05 left hold at FF at -18.4 ps, the register clock arrivals spread over about 100 ps at SS and a 250 ps slew
on the clock root net. We timed its 4_cts database again, one corner a session, and traced the tree. Three causes
stood out.

* The port net ran 180 um. The tree builder put its root at the centre of the sinks, and the SRAM feed search of
  the post-CTS hook had hung one level-1 SRAM buffer straight on the port net, so the port's BUFx4 drove the whole
  height of the slice.
* The RTL's clock gates are ICGx1 (RVT). Each drove the root buffer of a 320-register branch with a 108 ps slew,
  and the delay cells put in front of them to match the ungated registers at FF made the gated branches 65 ps late
  at SS, since HB cells slow down more than the BUFx24 tree from FF to SS.
* The SRAM buffers were fed from whichever tree net came nearest the target at FF, so their wires to the level-1
  clock pins, which sit on the top edge of the core, loaded trunk nets of the tree.

.. code-block:: text

   ungated                  n  722 min  396.0 mean  425.3 max  482.9      (slice-r05, SS)
   u_lanes_s6_gate.u_cell   n  320 min  468.0 mean  490.6 max  515.9
   u_row_map.u_map_gate     n  256 min  489.5 mean  492.1 max  494.6
   REGISTERS n 1618 min 396.0 mean 459.0 max 515.9 spread 119.9

We tried the tree builder's own options on the placed database before changing the hooks. -balance_levels changed
nothing. A root buffer at the pin and a BUFx12f tree under a BUFx16f root brought the spread to 52 ps, and ICGx4
(LVT) in place of ICGx1 to 45 ps at every corner, with the gated branches within 10 ps of the ungated registers and
no delay cells. The flow now does this:

* pre_cts.tcl puts a BUFx16f at the clock pin (CLOCK_ROOT_BUFFER) and resizes the clock gates (CLOCK_GATE_CELL).
  Both are off unless set, so the top keeps its present behaviour.
* CTS_ARGS gives the buffer list and root buffer. The delay cells in front of the gates are now optional
  (CLOCK_GATE_BALANCE, on by default, off for the slice).
* Each SRAM clock pin gets a BUFx8 beside it, driven by a second BUFx8 at the driver of a trunk net. The trunk net
  is the one that brings the SRAM clock nearest 15 ps before the mean of the ungated registers at SS and at FF
  together. The long wire to a level-1 pin then hangs on the SRAM's own buffer, not on the tree.
* The SDC is read again only after the parasitics of the legal placement are estimated. When it was read on stale
  wires, the register taken as the mean reference was 24 ps late at SS, and repair put delay cells on the request
  inputs that left them at -22.8 ps in a one-corner session.

Figures of the 4_cts database, each corner timed alone with the SDC read after the parasitics (placement
estimates, clock nets on M5):

.. list-table::
   :header-rows: 1

   * - item
     - slice-r05
     - slice-r07
   * - register arrivals at SS (min, mean, max)
     - 396, 459, 516 ps
     - 265, 288, 313 ps
   * - register arrivals at FF
     - 249, 291, 333 ps
     - 163, 182, 209 ps
   * - register arrivals at TT (spread)
     - 98 ps
     - 47 ps
   * - SRAM clocks at SS
     - 291 to 430 ps
     - 258 to 280 ps
   * - worst clock pin slew at TT
     - 32.5 ps
     - 31.8 ps
   * - setup WNS at SS
     - +0.1 ps
     - +1.4 ps
   * - hold WNS at FF
     - -18.4 ps
     - +14.9 ps
   * - cells added by the clock stage
     - 1,318
     - 1,235 (963 of them hold buffers)
   * - cells, cell area
     - 8,917, 1,544 um2
     - 8,834, 1,511 um2
   * - CTS stage time
     - 2.3 min
     - 4.7 min

The clock stage takes longer, because each SRAM feed is tried on every trunk net with fresh parasitics. A first
form that also tried the leaf nets took 19 minutes for the same choice.

.. image:: img/slice_r07_cts.png

The picture (slice-r07, 4_cts) shows the clock and SRAM clock buffers in orange. Every register is within 27 ps of
the mean arrival at each corner, and the SRAMs arrive 8 to 30 ps before it at SS.

Still open after this run: 963 hold buffers, most of them on scan inputs between neighbours on different leaves,
and delay cells on about 230 request inputs, which leave those setup paths with only a few ps at SS. Routing
was the next step (slice-r08).
