Integration notes
=================

``fdir_top`` is the flow-steering exact-match filter, delivered as a hard block of 917.408 x 445.04 um (floorplan of run top-r12) with 96
``fakeram_256x128`` SRAMs in eight hardened slices. It takes one flow key per ``core_clk`` cycle from the parser and
returns a queue and filter ID 14 cycles later, and a host programs it over a register ring on ``ring_clk``. These
notes give what the chip needs to place, clock, power and test the block. The port, register and reset behaviour is
defined in *Interface of the flow-steering filter*, and the design in the flow-steering filter specification.

Ports and clocks
----------------

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - clock
     - edge of the block
   * - clocks
     - ``core_clk``, ``ring_clk``
     -
     - north, centre channel
   * - resets
     - ``core_rst_n``, ``ring_rst_n``
     - asynchronous
     - north, centre channel
   * - tuples from the parser
     - ``tuple_valid``, ``tuple_key``, ``tuple_tag``, ``tuple_flags``
     - ``core_clk``
     - west, on the spine
   * - results to the queue manager
     - ``result_valid``, ``result_hit``, ``result_queue``, ``result_filter_id``, ``result_tag``, ``result_flags``
     - ``core_clk``
     - east, on the spine
   * - register ring
     - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - ``ring_clk``
     - north, centre channel
   * - scan
     - ``scan_enable``, ``scan_mode``, ``scan_in``, ``scan_out``
     - both, in ``shift``
     - south, centre channel

Widths and functions are in the interface note, section Ports. ``ring_node_id`` is a static strap, timed as a ring
input.

``core_clk`` runs at 1.25 GHz and ``ring_clk`` at 200 MHz, and the two are asynchronous to each other. The block
synchronizes everything that crosses between them, and the chip needs no relation between the two clocks. In the scan
shift mode both clocks run at 100 MHz.

Resets
------

- Both reset ports are active low and may be asserted at any time, without regard to their clocks.
- Assertion and release are synchronized inside the block by two flops in each domain, and the registers behind them
  reset synchronously. Each clock must therefore run while its reset is asserted, for at least three cycles of that
  clock.
- The two domains have no ordering. Either can be reset alone, before, after or during the other, and the block defines
  the outcome of each case (interface note, section Resets).
- While a domain is in reset its ports accept nothing. Tuples are dropped and ``result_valid`` is low, or the ring node
  forwards no symbol. The ring is broken at this node for that time.
- After a core reset the block clears its table for 256 ``core_clk`` cycles, and each lookup in that time is a miss. The
  host should wait for core ready in STATUS before it sends commands.

Port timing
-----------

The port budgets are listed in the specification, section Clocking. They count from the mean clock arrival at the
block's port registers, not from the clock pin, and the block's clock insertion delay is not part of them. The S1 bank
behind the tuple inputs and the S14 bank behind the result outputs each arrive within 30 ps of their mean. For the chip
this means that the registers that launch tuples and capture results should be clocked at the same time as the block's
port registers, which is the block's insertion delay after the clock pin.

.. note::

   On the routed top of run top-r14 the mean ``core_clk`` arrival over all of the top's registers, from which the
   port budgets count, is 733.6 ps at SS and 497.5 ps at FF (extracted parasitics, ``make check-port-banks``; 704 and
   460 ps on the clock-built database). The S1 bank lies from -4.0 to +35.6 ps and the S14 bank from -30.3 to
   -23.7 ps of it at SS, beyond the 30 ps that the specification allows, so these figures are not yet the block's
   final ones. The ``ring_clk`` insertion delay to the ring port registers is not reported yet.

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

``scan_in`` and ``scan_out`` carry 37 chains, bit for bit. The four chains of each slice come first in slice order, then
the top's four ``core_clk`` chains, and the ``ring_clk`` chain is last. The bit positions are in the interface note,
section Ports. Each chain holds registers of one clock only. The scan flops are ``SDFH`` cells with only a QN output.
The shifted data invert at each flop, and the parity of a chain follows from its length. With ``scan_mode`` high the
reset ports act directly on the registers, bypassing the synchronizers, and the tester controls reset. Scan ports have a
3.0 ns budget in ``shift``.

Power
-----

The block's supply pins, VDD and VSS, are M7 straps over the whole die. The block's IR analysis assumes that the chip
grid lands on them where its M8 straps cross, at a pitch of 40 um or less. The block uses no layer above M7.

The specification's static IR drop limit of 3% per rail applies to the block, counted from those landing points. It is
split as 2.0% in the top level and 1.0% in each slice. The chip's own grid above M7 is outside that limit.

Each SRAM is counted at about 3.5 mW, the platform Liberty's figure (estimate, typical-only view). The 96 SRAMs alone
take about 335 mW. The power of the whole block at the testbench workload is not measured yet.

Hand-off views
--------------

``make slice-gds`` and ``make top-gds`` build the hand-off views of each level into ``build/LEVEL/views/``, from the
final database after the ECO stage. None of them is kept in the repository.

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
     - ``LEVEL.spef``
     - parasitics extracted from the final database
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the block's constraints, one file for each mode

SRAM timing in the Liberty views rests on the typical-only SRAM view, and the timing arcs through the SRAMs are
estimates.

Revision B
----------

Both revisions are delivered. Revision B differs from revision A in metal and via layers only. No cell is added, moved
or resized, so the outline, the pin positions and the base layers stay the same, and the chip can take revision B as a
metal change. Its views are delivered in the same set. Two things change at the ports:

- A tuple with flags bit 0 (fragment) and bit 1 (has ports) both set is answered as a miss.
- STATUS bit 7 becomes a sticky insert-failed flag, cleared by any write to STATUS. It reads 0 in revision A.
