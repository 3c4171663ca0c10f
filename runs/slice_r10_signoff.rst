slice-r10: rebuild on the renamed RTL and the second whole sign-off
===================================================================

The slice RTL was renamed to the top's stage numbers (S5 to S9 became S6 to S10) while slice-r07 to slice-r09 ran.
Synthesis gave the same netlist size (chip area 17,416.75 um2), but every register name changed, so the slice was
rebuilt from synthesis with make slice-signoff. Three changes went in with it.

* The ECO stage writes its database before extracting, and repairs slews (slice-r09).
* repair_design overfixes slews and capacitance by 15% from placement on.
* The M5 straps stand 2.7 um apart instead of 5.4 um. The flow's own static analysis of the slice-r09 database
  (platform power estimate, 50.5 mW) gave 0.98% on VDD and 1.36% on VSS, with the worst drop
  in the channels where the cells' M2 rails reach a strap only every 5.4 um. The slice's share is 1.0%.

Flow results
------------

Placement ended at +21.2 ps of setup at SS. The clock tree came out wider than in slice-r07 on the new placement
(register arrivals 256 to 318 ps at SS, 161 to 221 ps at FF), with +0.6 ps of setup at SS and +13.0 ps of hold at
FF after repair, each corner timed alone. Global routing had no overflow (12.1% usage), and detailed routing ended
with no violation. On extracted parasitics the level-0 compare was 31.8 ps short at SS, because its OR4x1 cells
drove 15 to 18 fF of routed wire with slews up to 155 ps. The first ECO round buffered seven nets for slew and
resized seven cells. The second round crashed the first time in the resizer's buffer removal (signal 11 in
Resizer::stitchTrees), so the ECO's repair now leaves buffer removal off, and the stage run again ended at:

.. code-block:: text

   ECO timing slow: setup 10.2 ps, hold 9.7 ps
   ECO timing fast: setup 105.5 ps, hold 3.0 ps
   ECO electrical: 0 slew and 0 capacitance violations
   ECO: 0 routing violations left

The flow's own IR analysis of this database read 0.44% on VDD and on VSS.

Sign-off
--------

The whole run used a working copy of the configuration with one addition, an [[inserted]] entry for the scan
ports (scan_in and scan_out added or rewired, scan_enable held at 0). Routing, drc, lvs and electrical now pass,
and fail only on their pending rows, which nothing fails under any more. Clocks pass, with 39 ps of port skew
against the 40 ps that 5% of the period allows.

.. code-block:: text

   fail hold/func/FF: -0.001391 ns (at least 0), request_lanes[270] to lanes_s6[270]$_DFF_P_/D; 1 of 6464
   endpoints miss
     20   14.4548    0.0151    0.0760    0.2125 ^ clkbuf_leaf_51_core_clk_root_regs/Y (BUFx12f_ASAP7_75t_L)

The one miss is a request input. The sign-off's FF session takes lanes_s8[296] as the mean reference, and the
capturing register hangs on a leaf whose buffer sees about 55 ps more wire delay than its neighbours after the
ECO's second route. The ECO's own two-corner session had measured this corner at +3.0 ps. slice-r11 deals with
that.

.. list-table::
   :header-rows: 1

   * - item
     - first whole run (slice-r09 database)
     - slice-r10
   * - setup WNS at SS
     - +8.0 ps
     - +7.2 ps
   * - hold WNS at FF
     - -1.6 ps
     - -1.4 ps
   * - slew violations at SS
     - 21
     - 0
   * - router markers
     - 11,009
     - 0
   * - DRC rules failed (beyond stock blocks)
     - 4
     - 0
   * - GDS against database
     - 3 wires missing
     - equal
   * - IR drop, flow's estimate (VDD, VSS)
     - 0.98%, 1.36%
     - 0.44%, 0.44%
   * - port skew, clock skew
     - passed, not noted
     - 39 ps, 68 ps
   * - placed cells, cell area
     - 8,962, 1,525 um2
     - 9,443, 1,573 um2

.. image:: img/slice_r10_final.png

The picture (slice-r10, 6_final, filler cells left out) shows the hold buffers added by the ECO in the channels.

Not passed and not the flow's: gatesim fails on the synthesized and the final netlist with the slice bench, and
power and ir, which run the same workload on the final netlist, did not run. On the final netlist the kind
registers never load after the clear: in the compiled simulation the input gate that feeds them
(request_kind[0] AND NOT core_reset) is evaluated only in the settle code (Vbench_fdir_slice_tb__0__Slow.cpp),
so the values that the bench's class methods drive onto the ports never reach it. The RTL runs pass, and equiv
and rtl prove both netlists equal to the RTL. The record check needs a first recorded run.
