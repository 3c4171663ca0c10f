Integration notes
=================

``fdir_top`` is the flow-steering exact-match filter, delivered as a hard block of 917.408 x 445.04 um with 96
``fakeram_256x128`` SRAMs in eight hardened ``fdir_slice`` blocks of 215.352 x 182.52 um (outlines of top-r14 and
slice-r15). It takes one flow key per ``core_clk`` cycle from the parser and returns a queue and filter ID 14 cycles
later, and a host programs it over a register ring on ``ring_clk``. The port, register and reset behaviour is defined
in *Interface of the flow-steering filter*, and the design in the *Flow-steering filter specification*.

The slice is signed off (slice-r15, and its rebuild slice-r17). The top is not. Its latest build, top-r39
(runs/top_r39_eco.rst), is routed with its GDS and views on the current RTL, and routing, LVS and DRC are clean; its
sign-off run met setup, hold and the clock checks and left 3 slew pins open. Figures of earlier runs below were not
measured again on top-r39 where no top-r39 figure is given. Every open item is listed at the end of these
notes. Figures below name the run that measured them, and SRAM timing and power rest on the platform's typical-only
SRAM view, so every figure that includes an SRAM is an estimate.

The hand-off files and views are top-r39's and revb-r28's. The top's core clock is a designed trunk with its gated
branches aligned to it on a first global route, repaired on the routed database: top-r39's sign-off run passed the
port skew at every corner and the clock slew at 43.9 ps.

Ports and pins
--------------

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
     - edge of the block
     - layers
   * - clocks
     - ``core_clk``, ``ring_clk``
     -
     - north, centre channel
     - M5
   * - resets
     - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - north, centre channel
     - M5
   * - tuples from the parser
     - ``tuple_valid``, ``tuple_key``, ``tuple_tag``, ``tuple_flags``
     - ``core_clk``
     - west, on the spine
     - M4 and M6, alternately
   * - results to the queue manager
     - ``result_valid``, ``result_hit``, ``result_queue``, ``result_filter_id``, ``result_tag``, ``result_flags``
     - ``core_clk``
     - east, on the spine
     - M4 and M6, alternately
   * - register ring
     - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - ``ring_clk``
     - north, centre channel
     - M5
   * - scan
     - ``scan_enable``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both, in ``shift``
     - south, centre channel
     - M5 and M7, alternately

Widths and functions are in the interface note, section Ports. ``ring_node_id`` is a static strap, timed as a ring
input. The centre channel is the 12 um gap between slices 1 and 2. The slice has all of its signal pins on M5 along
its south edge, which faces the spine in both rows, since the south row is mirrored. The position, layer and order
of every pin of both levels are in the pin-order files (see Hand-off views and files).

Clocks
------

``core_clk`` runs at 1.25 GHz and ``ring_clk`` at 200 MHz, and the two are asynchronous to each other. The block
synchronizes everything that crosses between them, and the chip needs no relation between the two clocks. In the
``shift`` mode both clocks run at 100 MHz.

Each clock pin drives a tree of the block's own, rooted at the spine centre for ``core_clk`` and at the ring node for
``ring_clk``. The top's tree reaches the slices' clock pins early by the slices' own insertion delay, so that slice and
spine registers see the same edge. The Liberty views are written with propagated clocks, so their arcs count from the
clock pin and carry the insertion delay. The chip's timing needs no latency of its own for the block.

.. list-table::
   :header-rows: 1

   * - clock pin
     - mean arrival at the registers
     - spread of the port registers about the mean
     - run
   * - ``fdir_top`` ``core_clk``
     - 704.7 ps at SS, 477.1 ps at FF (every register of the clock)
     - S1 bank +6.1 to +28.1 ps and S14 bank -13.8 to -4.0 ps at SS; S1 +9.3 to +20.6 ps and S14 -26.4 to
       -19.1 ps at FF, within the specification's 30 ps (the sign-off's port skew, 40 ps, passes at 27.3 ps)
     - top-r39, routed (``make check-port-banks``)
   * - ``fdir_top`` ``ring_clk``
     - 253.0 ps at SS, 195.0 ps at TT, 164.7 ps at FF
     - 17.3 ps of port skew at SS, 12.3 at TT, 9.8 at FF, against the sign-off's 250 ps for ``ring_clk``
     - top-r19, whole sign-off run
   * - ``fdir_slice`` ``core_clk``
     - 262.9 ps at SS, 204.8 ps at TT, 173.2 ps at FF
     - 38.6 ps of port skew at SS, against the sign-off's 40 ps
     - slice-r13 (mean arrival), slice-r15 (skew)

The top's figures are means over all of its own ``core_clk`` registers, on extracted parasitics. The S1 bank captures
the tuple inputs and the S14 bank launches the results. The specification allows each bank 30 ps from the mean, so
the S1 bank misses at SS. In the ``shift`` mode the sign-off reports the same mean arrivals at both levels, since the
trees are the same and only the case analysis on ``scan_enable`` changes.

Port timing
-----------

The port budgets count from the mean clock arrival at the block's port registers, not from the clock pin. The
block's constraints take as reference the register whose arrival is nearest that mean, so the place of the clock pin
and the tree's insertion delay do not enter the budgets. For the chip this means that the registers that launch
tuples and capture results must be clocked at the same moment as the block's port registers, which is the insertion
delay above after the block's clock pin.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget outside the block
     - clock
   * - ``tuple_*``
     - ``func``
     - 350 ps input delay
     - ``core_clk``
   * - ``result_*``
     - ``func``
     - 400 ps output delay
     - ``core_clk``
   * - ``ring_in_*``, ``ring_node_id``
     - ``func``
     - 2.0 ns input delay
     - ``ring_clk``
   * - ``ring_out_*``
     - ``func``
     - 2.0 ns output delay
     - ``ring_clk``
   * - ``scan_*``, ``core_rst_n``, ``ring_rst_n``
     - ``shift``
     - 3.0 ns input and output delay
     - ``core_clk``, and ``ring_clk`` for bit 36 and ``ring_rst_n``

Every input is driven by a ``BUFx4_ASAP7_75t_R`` in the block's timing, and every output drives 5 fF. The block's
share of a budget is the period less that budget and the uncertainty (425 ps for the tuple inputs and 375 ps for the
results). The reference register and the port register get no credit for the clock path they share, so the 5% OCV
derates on both latencies come off that share, about 73 ps at SS on the top's tree (top-r09).

In the ``func`` mode the reset ports are asynchronous. The block bounds the wire from each reset pin to the first
stage of its synchronizer to 800 ps, counted from the pin's own edge, and the chip need not time them beyond the
reset sequence below.

Resets
------

Both reset ports are active low and can be asserted at any time, without regard to their clocks. Assertion and
release pass through a two-flop synchronizer in each domain, and the control registers behind it reset
synchronously. The two domains have no ordering, and either can be reset alone, before, after or during the other.
The outcome of each case is given in the interface note, section Resets.

.. list-table::
   :header-rows: 1

   * - step
     - core domain
     - ring domain
   * - assert
     - ``core_rst_n`` low for at least three ``core_clk`` cycles, with the clock running
     - ``ring_rst_n`` low for at least three ``ring_clk`` cycles, with the clock running
   * - while in reset
     - tuples are dropped, ``result_valid`` is low from the fourth ``core_clk`` edge after ``core_rst_n`` falls, and
       results in flight are lost
     - the node forwards no symbol, so the ring is broken at this node, and a partial frame is lost
   * - release
     - two ``core_clk`` cycles through the synchronizer
     - two ``ring_clk`` cycles through the synchronizer
   * - after release
     - the core clears the table for 256 ``core_clk`` cycles, answering every lookup as a miss, and the miss queue is 0
     - the node is in its initial state and answers no frame until it receives an initialize or reset command symbol
   * - ready
     - STATUS reads core ready 1 once the clear has ended and COUNT has been refreshed
     - CONTROL reads 0x00000001, and STATUS reads busy 1 until the core is idle and COUNT has been refreshed

The ring's master must send an initialize or reset symbol after every ring reset, and the host should wait for core
ready before it sends a command. ``ring_clk`` must run from a core reset until STATUS reads core ready 1: if it stops
across the reset and the clear, the ring side never sees core ready fall, and STATUS keeps core ready 1 and COUNT the
old count. In the ``shift`` mode ``scan_mode`` bypasses the synchronizers, and the tester
drives the internal resets directly from the ports.

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_enable``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 1.25 GHz, ``ring_clk`` 200 MHz
   * - ``shift``
     - 1
     - 1 while shifting
     - both 100 MHz

``scan_in`` and ``scan_out`` carry 37 chains, bit for bit. Each chain holds registers of one clock only, so no lockup
latch is needed.

.. list-table::
   :header-rows: 1

   * - bits
     - chains
     - clock
     - flops in each chain
     - run
   * - 4s+3 to 4s, for slice s = 0 to 7
     - 32, four in each slice
     - ``core_clk``
     - 404 or 405
     - slice-r14
   * - 35 to 32
     - 4, the top's own
     - ``core_clk``
     - 1,322 or 1,323
     - top-r14
   * - 36
     - 1, the top's own
     - ``ring_clk``
     - 483
     - top-r14

The scan flops are ``SDFH`` cells with only a QN output, so the shifted data invert at each flop and the parity of a
chain follows from its length. A shift simulation of the routed netlists passed through all 37 chains (top-r14 with
slice-r14, ``make check-scan-top``). The exact length of each chain of a level, and the place of every spare flop on
it, are in that level's spare-cell map.

Power
-----

The block's supply pins, VDD and VSS, are M7 straps over the whole die, 0.544 um wide and 10.8 um apart for each net.
The slice's supply pins are its M6 straps, on which the top's M7 straps land. The block uses no layer above M7. The
IR analysis assumes that the chip grid lands on the M7 straps where its M8 straps cross them, at a pitch of 40 um or
less. The straps of both levels are listed in the pin-order files.

The specification's static IR drop limit of 3% per rail applies to the block, counted from those landing points.
Because the drops of the two levels add, it is split between them.

.. list-table::
   :header-rows: 1

   * - level
     - share of the 3%
     - measured
     - run
   * - ``fdir_top``, M7 landing points to the slices' pins
     - 2.0% (14 mV at 0.7 V)
     - 1.25% (8.76 mV), the whole block with the slices as the sign-off's ``ir`` check reads it
     - top-r19, whole sign-off run
   * - ``fdir_slice``, from its M6 pins
     - 1.0% (7 mV at 0.7 V)
     - 0.48%
     - slice-r13, ``ir`` passed again in slice-r15

Each SRAM is counted at about 3.5 mW, the platform Liberty's figure (estimate), so the 96 SRAMs alone take about
335 mW. One slice takes 54.6 mW at TT on the testbench workload (slice-r15), 42.9 mW of it in its SRAMs
(slice-r13). The top's whole sign-off run reports 480.6 mW (top-r39). The record does not
split that figure between the top's own cells and the slices.

Spare cells
-----------

Each level has its own spare clusters for metal-only changes. A cluster holds a NAND2, a NOR2, an INV, an AO22 (used
as a mux), a high and a low tie and two ``SDFH`` flops, with every input on the cluster's low tie. The flops hang on
an ungated leaf of their region's clock, ``ring_clk`` around the ring node and ``core_clk`` elsewhere, and sit on the
scan chains with D tied low. The top also keeps a cluster of x2 gates (AND2, NAND2, NOR2, INV) beside the hit select
register for revision B.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - share of cell area (2%)
     - farthest cell from a cluster (30 um)
     - run
   * - ``fdir_top``
     - 86
     - 2.22%
     - 28.1 um
     - top-r14
   * - ``fdir_slice``
     - 26
     - 2.16%
     - 27.1 um
     - slice-r15

The spare-cell map of a level lists every cluster and cell with its place, whether it is still spare, the net and
leaf buffer that clock each flop, and each flop's chain and position. It is read back from the routed database, and
its script fails when a spare flop is clocked through a clock gate, is on no chain, or takes SE from anywhere but
``scan_enable``.

Hand-off views and files
------------------------

``make views`` builds both levels to their views (``make slice-gds``, then ``make top-gds``), then revision B's
(``make revb-views``, from revision A's routed database), and then writes the pin-order files and spare-cell maps
from the same final databases (``make handoff-files``, which fails if a routed database is missing). ``make signoff``
runs all of it. The views go into ``build/fdir_slice/views/``, ``build/fdir_top/views/`` and
``build/fdir_top_revb/views/`` and are not kept in the repository. The slice is the same in both revisions, so
revision B's slice views are revision A's. The pin-order files and spare-cell maps go into ``handoff/`` and are kept,
one pair for each level and revision (``LEVEL`` is ``fdir_slice``, ``fdir_top`` or ``fdir_top_revb``). The committed
ones are slice-r17's (equal to slice-r15's), top-r39's and revb-r28's: the top has 505 signal ports (west 345, north
32, east 52, south 76) and 170 supply straps, as in every build since top-r19, and 113 spare clusters of 901 cells,
none used, with its own flops on 5 chains (1,328 to 1,329 flops on the four core-clock chains, 513 on the ring-clock
chain). Revision B's map marks the 19 spare cells that
its two changes use; its pin order is revision A's.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - note
   * - GDS
     - ``LEVEL.gds``
     - the top's GDS contains the slices
   * - LEF
     - ``LEVEL.lef``
     - abstract with pins and obstructions, for placement and routing
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - one corner in each file, each written in a session of its own, with propagated clocks
   * - netlist
     - ``LEVEL.v``
     - final Verilog netlist with scan stitched
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics extracted from the final database; the kit's extraction rules have one corner, so the three files
       hold the same values, as the sign-off's own extraction does (its wire capacitance is the same at SS, TT and
       FF)
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the block's constraints, one file for each mode
   * - pin order
     - ``handoff/LEVEL_pin_order.txt``
     - every signal port's side, order along the side, direction, layer and centre, then every supply strap
   * - spare-cell map
     - ``handoff/LEVEL_spare_map.txt``
     - the level's own scan chains with their lengths, the spare clusters, and every spare cell with its clock and
       scan position

Coordinates in both files are in um from the level's lower left corner, in its own orientation (R0). Along the north
and south edges the pin order runs from west to east, and along the west and east edges from south to north. The
top's files cover its own cells only, and each slice is described by the slice's files.

Revision B
----------

Both revisions are delivered. Revision B is made to differ from revision A in metal and via layers only. No cell is
added, moved or resized, so the outline, the pins, the pin order and the base layers stay the same, and the chip can take
revision B as a metal change. Its spare-cell map marks the spare cells that it uses. Two things change at the ports
and registers:

.. list-table::
   :header-rows: 1

   * - change
     - revision A
     - revision B
   * - a tuple with ``tuple_flags`` bit 0 (fragment) and bit 1 (has ports) both set
     - looked up like any other tuple, so a fragment can hit a port filter as if its ports were zero
     - answered as a miss: ``result_hit`` 0, ``result_queue`` the miss queue, ``result_filter_id`` 0, with tag, flags
       and the 14-cycle latency unchanged
   * - STATUS bit 7, insert failed
     - reads 0
     - sticky, set when the result that STATUS reports for an insert is not done (exists or full), cleared by any
       write to STATUS and by a ring reset, kept through a core reset. A set in the cycle of a STATUS write wins.

Revision A keeps room for both. The forced miss uses the reserved cluster beside the hit select, which lies 1.5 um
from it (top-r14), and one NOR2 of the nearest ``core_clk`` cluster, three cells in all, and needs 150 ps of setup
slack on the S14 hit, queue and filter ID endpoints. The routed top-r39 has 149.7 ps there (``make
check-revision-b``), 0.3 ps short. The flag uses a ``ring_clk`` spare flop and a few gates near the status register.
Revision B on top-r39 (revb-r28) uses 3 spare cells for the forced miss and 16 for the flag, ``spare_51_flop0`` among
them as the flag register; its own check of every register that the changes reach passed, every signal net was
routed again, clean, and its sign-off timing met setup (+3.9 ps at SS) and hold (+3.0 ps at FF). The committed
``handoff/fdir_top_revb_*`` files are revb-r28's.

Open items
----------

The top is not signed off. These misses stand in ``signoff/pending`` with their figures.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - target
     - run
   * - top slew
     - 3 pins over at SS, TT and FF, worst 333.9 ps at SS at ``broadcast_173_3/A``, inputs of broadcast repeaters
       in the spine; no capacitance miss
     - 320 ps at SS
     - top-r39
   * - top hold on ``tuple_valid`` into ``s1_kind[0]``
     - met: +2.2 ps at FF in both modes (top-r35: +5.2 ps); flat timing +2.5 ps at SS in ``func`` and -3.3 ps at SS
       in ``shift``, where the rest of flat timing passes (``func`` setup +4.9 ps at SS)
     - 0 ps (flat timing)
     - top-r39 with slice-r17
   * - revision-B margin on the S14 endpoints
     - 149.7 ps at SS at ``result_queue[3]`` (top-r38: 180.0 ps)
     - 150 ps
     - top-r39 (``make check-revision-b``)
   * - revision B slew
     - 10 pins over at SS, worst 439.0 ps at ``spare_51_nor2/B``: 7 on the nets that the ECO taps and the inputs of
       its spare gates, 3 as in revision A; 3 at TT and FF
     - 320 ps at SS
     - revb-r28
   * - revision B hold on ``tuple_valid`` into ``s1_kind[0]``
     - met: +3.0 ps at FF; flat timing -3.2 ps at SS in ``shift``
     - 0 ps (flat timing)
     - revb-r28 with slice-r17

The top's routed database, and so its hand-off files, will change when these items are closed.
