slice-r09: ECO stage on the routed database
===========================================

slice-r08 left -7.2 ps of setup at SS on the level-0 compare and -1.1 ps of hold at FF on one scan input. The
ECO stage (flow/common/route_eco.tcl, make slice-eco) takes 5_3_fillcell.odb, extracts it with the platform's
rules, reads the SDC after the parasitics, and repairs only while something misses. Its result replaces
5_route.odb, from which the flow's final stage and GDS follow.

First forms
-----------

The first form followed the usual incremental round: global_route -start_incremental, repair_timing,
detailed_placement of the new cells, the wires of the touched nets destroyed, global_route -end_incremental and
detailed_route. The detailed router found no guides for pins of nets that the repair had not touched and died:

.. code-block:: text

   Error: clknet_leaf_28_core_clk_root_regs 2 pin not visited #guides = 78
   Error: request_lanes[185] 2 pin not visited #guides = 7
   Segmentation fault

Without the incremental start the resizer crashed instead, in the global router's callback on the first resize:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin

The stage now runs a full global route on the database as read, follows the repair incrementally, and routes
every signal net again in detailed routing. Cells that keep their master stay locked, so only new and resized
cells move. Repair used margins of 10 ps for setup and 10 ps for hold in this run. A round takes about 13 minutes
on 8 threads.

What the whole sign-off found
-----------------------------

With 10 ps of hold margin, two rounds ended at +7.5 ps of setup at SS and +0.3 ps of hold at FF in the flow's
two-corner session, and the sign-off then measured -1.6 ps of hold at FF on the same scan input. It also failed
routing, drc and lvs on this database:

.. code-block:: text

   fail rules/Min_Area/M2: 7266 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 5639 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail slew/func/SS: 21 pins over; worst _8774_/A 0.3499 ns (at most 0.32)

The script had written the database after its last extraction, which drops the router's patches. It now writes
the database right after the detailed route and fill, before extracting, and copies its input unchanged when no
round is needed. The 21 slews were on compare-cone nets (key registers driving two XNORs and a scan input across
the channel). The ECO now runs repair_design with a 10% margin before repair_timing and counts slew and
capacitance violations as misses, and the flow overfixes slews by 15% from placement on (SLEW_MARGIN,
CAP_MARGIN).

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS at SS
     - hold WNS at FF
     - slew violations at SS
     - router markers (sign-off)
   * - 5_3_fillcell (slice-r08)
     - -7.2 ps
     - -1.1 ps
     -
     -
   * - after two rounds, 10 ps hold margin
     - +8.0 ps
     - -1.6 ps
     - 21
     - 11,009 (patches lost)

The figures come from one-corner sessions on the extracted parasitics, and the last column from the sign-off's
routing check. The stage with these fixes and 20 ps of hold margin was run on the rebuilt slice in slice-r10, and
its hold margins were settled in slice-r11.
