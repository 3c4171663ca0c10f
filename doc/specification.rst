Flow-steering filter specification
==================================

``fdir_top`` is the receive flow-steering exact-match filter of an 800 Gb/s server NIC, built in ASAP7 for a 1.25 GHz
``core_clk``. In each cycle it can take a 320-bit flow key from the parser, look it up among 8,192 filters and return
the matching filter's queue and ID a fixed number of cycles later. The top hashes the key with CRC-32 and broadcasts key
and hash to eight identical hardened slices (``fdir_slice``). Each slice holds 1,024 filters in two levels of 256-row
SRAM tables and compares four stored keys per lookup. The top merges the eight slice responses into one result. A host
fills the table through a register ring on a 200 MHz ``ring_clk``, and an insert/delete engine in the top carries out
the host commands in the cycles that carry no tuple.

The ports, registers, command results and ordering rules, with all the numbers that a testbench needs, are given in
*Interface of the flow-steering filter*. We do not repeat them here.

Sizes
-----

The table size follows from the SRAM and the number of ways (``WAYS`` in ``fdir_pkg``). The requirements accept 1 to 3
ways, and ``WAYS`` stays at 2 after trial synthesis (see Budgets). A way of a level holds one 384-bit entry per row,
spread over three ``fakeram_256x128`` macros.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - at ``WAYS`` = 2
   * - filters per way
     - 8 slices x 2 levels x 256 rows
     - 4,096
   * - filters
     - 4,096 x ``WAYS``
     - 8,192
   * - SRAMs per slice
     - 3 words x 2 levels x ``WAYS``
     - 12
   * - SRAMs in all
     - 8 x 12
     - 96
   * - keys compared per lookup in a slice
     - 2 levels x ``WAYS``
     - 4
   * - read bits per slice
     - 12 x 128
     - 1,536

Pipeline
--------

A beat is one cycle of the request bus from the top to the slices. It is idle, a lookup (a tuple), a search (a lookup by
the engine whose response goes back to the engine) or a write (a table update by the engine). All beats use the SRAMs at
the same fixed stages. Lookups and updates therefore do not compete for an SRAM port, and the SRAMs see the beats in
order.

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - work
   * - S1
     - spine west
     - tuple or engine beat registers (kind, lanes 319:0, write row), with the lane select in front of them
   * - S2
     - spine west
     - eight partial CRC-32 XOR trees and the lanes
   * - S3
     - spine west
     - CRC-32 complete, beat formed from kind, lanes and eight rows, one for each slice
   * - S4
     - spine centre
     - broadcast register, driving the four columns along both halves of the spine
   * - S5
     - spine, one for each column
     - column copy of kind, lanes and the rows of its two slices, placed between the north and the south slice
   * - S6
     - slice, at the pins
     - request register, 330 bits (kind, its row, lanes)
   * - S7
     - slice
     - level-0 SRAM access at the row (the SRAM's input register is this rank)
   * - S8
     - slice
     - level-0 compares registered, and level-1 SRAM access at the link selected from the level-0 read data
   * - S9
     - slice
     - level-1 compares registered
   * - S10
     - slice, at the pins
     - merge of both levels, response register
   * - S11
     - spine
     - merge of the north and south slice of each column
   * - S12
     - spine
     - column carry, one register rank for each column on its way east
   * - S13
     - spine east
     - merge of the four columns, hit masked by the side-band
   * - S14
     - spine east
     - result registers, with the hit and queue select in their D path

S1 to S14 are fourteen register ranks, and a tuple presented in cycle *t* leaves in cycle *t* + 14 (``LATENCY`` in
``fdir_pkg``). A slice answers five cycles after its request, S6 to S10 (``SLICE_LATENCY``). The specification's limit
is 16 cycles, which leaves two stages to add where placement shows that a wire needs one. An added stage goes into all paths of its rank, and the latency stays
one constant for hits, misses and all slices. The tag, the flags, the valid bit and a bit that forces a miss wait in a
matching side-band delay line in the spine. Any added stage changes the latency in the interface note and in
``fdir_pkg`` together.

Three stages were added after placement:

- The level-1 compare register (S9). At global placement of the slice (SS), the path from the level-1 SRAM read data
  through the 320-bit compare and the merge into the response register missed 800 ps by 42 ps. The level-1 compare
  now ends in a register of its own, and the merge and the response register follow at S10.
- The column copies (S5). At the top's placement a single S4 bank at the spine centre drove all eight slices, and the
  path from S4 to ``request_lanes`` of slice 3 arrived at 696 ps at SS, 146 ps after the slices' 550 ps input budget.
  S5 now holds one register copy of the beat for each column (``fdir_broadcast``, four instances), between the
  column's north and south slice. S4 to S5 has a whole cycle for the run along the spine, and each copy drives only
  the short drop to its two slices.
- The column carry (S12). On the placed and clock-built top (runs top-r07 to top-r11), the path from column 0's merge
  register through the hit masking into the final merge register at the east end ran about 750 um along the spine and
  missed 800 ps at SS by 62 to 173 ps. Every column now passes one register rank on its way east, so the placer can
  put column 0's carry halfway.

Each added stage cost one cycle of latency and moved the later stages up by one. The four S5 copies have equal inputs,
and flat synthesis merges equal registers into one. Synthesis therefore keeps the hierarchy of ``fdir_broadcast``
(``SYNTH_KEEP_MODULES`` in the ORFS configuration) to hold the copies apart. The same module holds the slices' copy of
the core reset (see Resets).

Beat select
~~~~~~~~~~~

The tuple lanes go from the west pins straight into S1, and so do the engine's beat lanes, each into a register of
its own. The select between them sits just behind S1. The engine's beat is taken when the engine offers one and
``tuple_valid`` is low, and in every cycle of a clear. That decision is registered at S1 as well, once for each group
of 32 lanes (``fdir_lane_select``, ten instances), so each select register drives 32 multiplexers beside its group.
Synthesis keeps the hierarchy of ``fdir_lane_select``, because flat synthesis would merge the ten equal select
registers. The kind and the write row are registered at S1 beside the lanes, and S1 to S2 holds the select and the
partial XOR trees.

The select has been in three places. Behind S1 with one select register, the worst path at the top's first placement
(-190 ps at SS) ran from that register through a 400 ps buffer tree spread over the whole hash. In front of S1,
``tuple_valid`` drove the select of 320 multiplexers inside the 350 ps input budget, and after the top's clock tree the
tuple inputs missed by 85 ps at SS (top-r09), because the port budget pays for the derates of the whole tree (see
Clocking). Behind S1 in groups, the input path is a wire, and each select net stays inside its group.

The engine holds its beat's lanes in a register of its own, which S1 captures in every cycle. The engine loads that
register only in cycles in which it offers no beat, so an offered beat does not change while it waits for a free
cycle. It spends one reload cycle between the two write beats of a command, at the cost of one cycle for each
two-beat command. A write beat's row replaces the CRC rows at S3.

Hash and rows
~~~~~~~~~~~~~

The hash is the Ethernet CRC-32 over the whole key, in its unreflected form with the most significant key bit first. The
preset, the bit order and the shift-register form are defined in *Interface of the flow-steering filter*, section Hash
and rows. Each CRC bit is the XOR of 144 to 178 of the 320 key bits, and each key bit feeds 10 to 24 of the 32 CRC bits.
The XOR matrix is computed at elaboration from the shift-register form, so the RTL holds no hand-written table.

The key is cut into eight parts of 40 adjacent bits. For each part and each CRC bit, a partial tree of 11 to 27 inputs
(at most five levels of XOR2) is fed from the S1 lanes, and the 256 partial bits are registered at S2. Between S2 and S3
the eight partials of each CRC bit are XORed (three levels) with the CRC of an all-zero key, which carries the initial
value, and the eight row windows are taken from the result. A partial tree draws only on its own part of the S1 bank,
so the wires that gather across the whole bank run after S2 and carry the 256 partial bits.

Each slice takes its own 8-bit window of the CRC as its row. The window of slice *s* starts four bits above that of
slice *s* - 1 and wraps round at bit 31. S4 holds all eight rows and each S5 copy the rows of its two slices, so a
slice receives only its own row and 330 bits in all.

We give each slice a separate row because one row for all slices fills the table unevenly. With a common row, all keys
of one row value compete for the same 32 slots (8 slices x 2 levels x 2 ways). A random-key fill model of the placement
policy below met the first ``full`` at a median of 4,976 filters (61% of the table). With a row per slice a key has
eight different candidate rows, and the same model met the first ``full`` at a median of 7,450 filters (91%).
Neighbouring windows share four bits and the eight rows are not independent. The 91% already includes that. On the RTL,
the testbench's ``fill`` run met its first ``full`` at 7,567 filters (92%) on its seed.

Table and entries
~~~~~~~~~~~~~~~~~

An entry occupies one row of three SRAMs, one for each 128-bit word. Word 2 carries everything besides the low 256 key
bits, and bits 127:100 of it are written zero. The bit positions are those of ``fdir_pkg`` and of the interface note,
section Table.

.. list-table::
   :header-rows: 1

   * - word
     - content, from bit 0 up
     - ``fdir_pkg`` names
   * - w0
     - key[127:0]
     -
   * - w1
     - key[255:128]
     -
   * - w2
     - key[319:256], queue, filter ID, valid, link, link valid
     - ``W2_KEY_LSB``, ``W2_QUEUE_LSB``, ``W2_FILTER_ID_LSB``, ``W2_VALID``, ``W2_LINK_LSB``, ``W2_LINK_VALID``,
       ``W2_USED_BITS``

Link and link valid are used at level 0 only and are written zero at level 1. At most one way of a level-0 row has link
valid set.

The platform's simulation model of ``fakeram_256x128`` ORs the write data into the stored word. No write could then
clear a bit. A delete would leave valid set, and the clear after power-up would leave X. The project therefore simulates
the macro with a replacement model (``tb/fakeram_256x128.sv``), which has the same ports and in which a write replaces
the word. Its read data are X after a cycle with ``ce_in`` low, and the whole array becomes X on an unknown address or
write enable. The sign-off configuration names this model for all simulations.

Lookup
------

In S7 the slice reads the level-0 row in all ways. Between S7 and S8 it compares each way's stored key with the request
lanes, two 320-bit compares at ``WAYS`` = 2, qualified by the way's valid bit. At the same time it selects the row's
link. Because at most one way has link valid, the select is a one-hot AND-OR of the link fields, and its result is
captured by the level-1 SRAMs as their address in S8. Between S8 and S9 the slice compares the level-1 keys the same
way, and S9 registers the level-1 matches, valid bits and results beside the level-0 ones carried from S8. Between S9
and S10 both levels are merged, and S10 registers the response at the slice pins.

The level-1 compares and valid bits are masked when no way of the level-0 row has link valid. An unlinked row selects
link 0, and level-1 row 0 may belong to another row's chain. Without the mask a search status would report that chain's
entries.

Read data are used only in the cycle after a read, and each compare result is qualified by the beat kind. The SRAMs are
enabled on all lookups and searches, since the SRAM model returns X after a cycle with ``ce_in`` low, and X read data
after an idle beat must not reach the response.

The response of a lookup is hit, queue and filter ID. A slice with no hit drives zeros, and the top merges the eight
responses with OR gates in S11 and S13, with one register rank (S12) between them. Because the table holds a key only once, at most one slice hits. S13 also
masks the hit with the side-band, which forces a miss when the cycle carried no tuple, when a clear was running or when
``lookup_enable`` was low as the tuple entered. S14 then selects the stored queue and filter ID on a hit and the miss
queue and a zero filter ID on a miss. The select is driven straight from the S13 hit register, so that the S14 D path
holds one multiplexer (see Revision B).

Beats and table updates
-----------------------

.. list-table::
   :header-rows: 1

   * - kind
     - ``fdir_pkg`` name
     - source
     - SRAM use
     - response
   * - idle
     - ``KIND_IDLE``
     - no tuple, no engine beat
     - none, SRAMs disabled
     - zero
   * - lookup
     - ``KIND_LOOKUP``
     - tuple
     - level 0 read in S7, level 1 read in S8
     - hit, queue, filter ID
   * - search
     - ``KIND_SEARCH``
     - engine
     - as a lookup
     - search status
   * - write
     - ``KIND_WRITE``
     - engine
     - level 0 written in S7 or level 1 written in S8, in the target slice only (all slices for a clear)
     - zero

Write beats
~~~~~~~~~~~

A write beat carries its data on the lanes that the compares use, and its control word on lanes 319:256. The target
slice's row field addresses the word. It holds the key's level-0 row for a level-0 write, and the linked row, taken from
the search status, for a level-1 write.

.. list-table::
   :header-rows: 1

   * - lanes
     - ``fdir_pkg`` name
     - meaning
   * - 258:256
     - ``WC_SLICE_LSB``
     - target slice
   * - 259
     - ``WC_LEVEL``
     - 0 level 0, 1 level 1
   * - 261:260
     - ``WC_WAY_LSB``
     - target way
   * - 262
     - ``WC_LOW_WORDS``
     - write w0 from lanes 127:0 and w1 from lanes 255:128
   * - 263
     - ``WC_HIGH_WORD``
     - write w2 from lanes 255:128
   * - 264
     - ``WC_CLEAR``
     - write zeros at the row into all SRAMs of all slices, both levels, and free that level-1 row
   * - 265
     - ``WC_MAP_TAKE``
     - mark the map row used in the target slice
   * - 266
     - ``WC_MAP_FREE``
     - mark the map row free in the target slice
   * - 274:267
     - ``WC_MAP_ROW_LSB``
     - map row
   * - 319:275
     -
     - zero

Word 2 comes from lanes 255:128 because lanes 319:256 hold the control word on a write beat. The updates of one command
use these beats:

- Insert. A low-word beat writes w0 and w1 of the target way. A high-word beat then writes w2 with valid set. When the
  entry fills the last free way of a level-0 row that has no link, the same beat writes the lowest free level-1 row as
  the entry's link with link valid, and takes that row in the map. When the entry goes into the way that already holds
  the row's link, w2 carries the link again.
- Delete. A high-word beat writes w2 with valid clear and the way's link kept. When the delete leaves both the level-0
  row and its linked row empty, a second high-word beat clears link valid in the way that holds it and frees the linked
  row in the map.
- Clear. 256 beats, one for each row, in consecutive cycles.

The new entry becomes visible in one SRAM write. While the low-word beat writes w0 and w1, the way's valid bit is clear,
and lookups ignore the half-written entry. The high-word beat sets valid together with the rest of w2. A lookup
therefore sees either no entry or the whole entry. A delete is a single w2 write as well.

No read-modify-write of an SRAM word is needed. Word 2 at level 0 is the only word that holds fields of two owners (an
entry and the row's link). The engine knows both from the search status of the same command, and nothing else writes the
table between that search and the writes. It therefore writes the whole word each time. A link is only ever created in
the same write as an entry, and removed only when its way is empty.

Free-row map
~~~~~~~~~~~~

Each slice keeps a 256-bit map of its free level-1 rows and reports the lowest free row in each search status. A row is
taken by the insert that fills the last free way of an unlinked level-0 row, freed by the delete that empties a chain,
and all rows are freed by a clear. The map cannot run out. A row is taken only for a level-0 row that has no link, and
each level-0 row holds at most one link. At most 256 level-1 rows are therefore in use, which is all of them. The engine
has no branch for an empty map.

The map is not reset. The clear that follows each core reset frees all rows before the first command.

Insert/delete engine
--------------------

The engine carries out one host command at a time (the command codes and results are in the interface note, section Host
commands). For an insert or delete it first offers a search beat with the key. It keeps the eight rows of that beat as
it leaves S4, so that later write beats can address the chosen slice. It takes the eight search statuses from the
slice ports ``SLICE_LATENCY`` + 1 cycles later (one cycle in S5 and five in the slice), before they are merged. It then
decides in three registered steps, so that no cycle carries the whole decision:

- Target. From the eight statuses it chooses the target slice and the outcome (done, exists, not found or full).
- Select. It selects the target's status and row and encodes the slice number.
- Decide. It chooses the level and way, whether the entry keeps, takes or frees a link, and the map row, and registers
  them for the write beats.

A command whose outcome is not done finishes after the decision. Otherwise the engine offers its write beats, with a
reload cycle between two beats (see Beat select). Search and write beats wait for cycles without a tuple. A command
completes one cycle after its last beat is taken, so that ``tuple_valid`` reaches neither the result nor the entry
count. A set miss queue command only loads the core's miss-queue register, and a no-op only returns the result and the
entry count.

Placement is fixed, and the reference model of the testbench predicts each result. An insert of a key that any slice
holds ends as ``exists``. Otherwise the entry goes to the lowest-numbered slice with a free way in its level-0 row, then
to the lowest-numbered slice whose linked level-1 row has a free way, and the lowest free way is used in either case.
When neither exists the result is ``full``. Level 0 is filled first so that level-1 rows are taken only by rows that
overflow. The exact rule is in the interface note, section Host commands.

A clear writes zeros into all rows of all SRAMs in 256 consecutive cycles and frees all level-1 rows. It cannot wait for
idle cycles, because the clear after a core reset must end in a bounded time. The clear beats therefore take the SRAM
stages from the tuples, and each lookup that enters from the clear's first cycle to its last travels only in the delay
line and leaves as a miss. A clear runs after each core reset and on command, and sets the entry count to zero.

Search status
~~~~~~~~~~~~~

The response of a search beat carries the slice's status in ``response_data``, with the hit flag on ``response_hit``.
Positions at ``WAYS`` = 2 follow from the ``ST_*`` names of ``fdir_pkg``.

.. list-table::
   :header-rows: 1

   * - bits
     - ``fdir_pkg`` name
     - content
   * - 0
     - ``ST_HIT_LEVEL``
     - level of the hit
   * - 1
     - ``ST_HIT_WAY_LSB``
     - way of the hit
   * - 3:2
     - ``ST_L0_VALID_LSB``
     - valid bits of the level-0 row
   * - 5:4
     - ``ST_LINK_WAY_LSB``
     - which way holds the link, one-hot
   * - 13:6
     - ``ST_LINK_LSB``
     - the link
   * - 15:14
     - ``ST_L1_VALID_LSB``
     - valid bits of the linked row, zero when there is no link
   * - 23:16
     - ``ST_FREE_ROW_LSB``
     - lowest free level-1 row

``STATUS_BITS`` is 24 and the lookup result (``RESULT_BITS``) is 26. ``response_data`` is 26 bits wide and carries
either.

Host commands
-------------

The host writes the command fields (COMMAND, KEY0 to KEY9, ENTRY, MISS_QUEUE) on the ring side, and a write to COMMAND
starts the command. The command crosses to the core by a four-phase request/acknowledge handshake:

1. The ring side sets busy and raises the request in the cycle that the COMMAND write commits, or, for a COMMAND
   written during a count refresh, once that refresh has completed and the core is idle.
2. The core sees the request through a two-flop synchronizer. It samples the command fields at the first edge at which
   the synchronized request is high, its acknowledge is low, no command is active and the engine is idle and past its
   clear. The fields are not synchronized. A host command's fields are locked from before its request rises until the
   core is idle after it, and the synchronized request qualifies the crossing. The count refresh's no-op also samples
   them, possibly while one changes, and uses none of them.
3. The core carries out the command. When it completes, the core loads the result code and the entry count into its
   crossing registers and raises the acknowledge if the synchronized request is still high.
4. The ring side sees the synchronized acknowledge and drops the request. At the same edge it takes the count into COUNT
   and, for a host command, the result into STATUS.
5. The core drops the acknowledge when the synchronized request is low. The ring side clears busy when the request, the
   synchronized acknowledge and the synchronized core-busy are all low and no count refresh is pending.

The result and count registers in the core are not cleared by the core reset and change only while the acknowledge is
low. The ring side therefore samples a settled value. The core returns two further levels through two-flop
synchronizers. Core-busy is high from the start of a command until its acknowledge has fallen, while the engine is not
idle (a clear included), and while the core is in reset. Core-ready is low from a core reset until its clear has ended,
and a clear by command leaves it high. The core always finishes a command it has started, but acknowledges it only if
the request is still high.

The following cases are settled here, and each has a row in the design review:

- The command fields are locked from a COMMAND write until the core is idle after that command, and after a ring
  reset until the core is first seen idle. A write to a command field while they are locked is discarded and sets the
  sticky write-rejected bit in STATUS. Without this, a key word written during a command was lost silently and the
  next insert could store a key made of two writes.
- A ring reset sets both flops of the acknowledge and core-busy synchronizers to 1. The ring side then stays busy until
  it has seen both low, and a new command cannot take the acknowledge of a clear or insert that was still running.
- The command fields are not reset by the ring reset, since the core may still be sampling them. Writes to them stay
  blocked, because they are locked after the ring reset until the core is first seen idle.
- A register read captures the whole 32-bit value once, when the read/write byte of the frame arrives, and sends the
  four data bytes from that copy. A COUNT read across 0x00FF to 0x0100 would otherwise mix bytes of both values.
- After either reset the ring side runs an internal no-op through the handshake to refresh COUNT. A ring reset makes
  the refresh pending, and so does each rise of the synchronized core-ready. Busy stays high while it is pending, and
  the no-op is raised once the request, the synchronized acknowledge and core-busy are all low. The ring side sends the
  no-op code in place of the COMMAND register and reports no result for it. The refresh locks no field: a field
  written during it is kept, and a COMMAND written while it is pending or running is held with busy at 1 and raised
  once the refresh has completed and the core is idle, then carried out once and reported as any host command. Core ready is set in STATUS only once this
  refresh has completed after the core's clear. The flag that marks the request as the no-op is not reset, for the same
  reason as the command fields.

A core reset alone does not set busy. When the ring side is idle, busy reads 0 through the reset and the clear, and a
command written then waits in the request until the clear has ended. The refresh then sets busy for a few ``ring_clk``
cycles, and discards no write. When the ring side is busy as the core reset arrives, busy stays high through the reset and the clear, because
core-busy is high there. A request still high then is carried out again after the clear.

The host's command rate is set by the ring, not by the engine. An insert needs twelve write frames of eleven symbols, at
least 660 ns at 200 MHz, while the engine needs one search beat, up to two write beats and the pipeline delay of the
search.

Register ring
-------------

The ring node follows the node of *PENet ring node, VHDL appendix, entity rxtxcntr*. It has the same six states
(initial, wait, sync, address, active, shutdown), the same command codes and the same frame of nine bytes after the node
address. Its forwarding is registered, one symbol a ``ring_clk`` cycle, and it changes only the data and CRC bytes of a
read frame addressed to it. The register address, read/write byte, data bytes, reserved bytes and CRC-8 are laid out in
the interface note, section Frames.

The reference listing is incomplete. Parts of the command branch are missing, and its initialize branch does not clear
the byte count. We therefore state the next state of each command symbol ourselves, in the interface note, section Node
states, and the RTL follows that table and not the listing. In short:

- Initialize and reset go to wait from any state. Shutdown holds the node until one of them arrives.
- Address and sync enter their states from any state except initial and shutdown.
- Taxi sync and unknown codes end an address, sync or active state and change nothing else.
- Any command symbol ends a partial frame without a commit and clears the byte count.

The node does not implement the reference's watchdog, line violation or fault outputs. Writes commit only on a good CRC.
A read reply carries a fresh CRC, inverted when the received CRC was bad to show the master the error. The node also
sets the sticky frame-error bit.

Resets
------

Each reset port drives a two-flop synchronizer in its domain, and the control registers reset synchronously from the
synchronized reset, because the ASAP7 scan flops have no asynchronous reset. Data registers (keys, lanes, the side-band
tag and flags, the row map, the command fields and the crossing result and count) have no reset. The clear after a core
reset gives the table and the row map their values. Each S5 column copy also registers the core reset and drives
``core_reset`` of its north and south slice from beside both. Each slice had a copy of its own at first, but flat
synthesis merged the eight copies into one flop that drove every slice. In ``shift`` mode ``scan_mode`` bypasses the
synchronizers, and the tester then controls the internal resets directly from the ports.

While a domain is in reset, no port of that domain accepts a transfer. Tuples are dropped and ``result_valid`` is low,
or the ring node forwards nothing. The synchronized reset is asserted at the second edge after the port falls, so the
domain's registers are in reset from the third edge on, and no register takes a port transfer at an edge at which
they are. The other domain keeps running. The outcomes are listed in the interface note,
section Resets.

- A core reset alone loses the results in flight and abandons a running command. The core then runs its clear, with
  lookups answered as misses, and restores the miss queue to 0. A request still high after the clear is carried out. The
  ring side sees core-ready fall, reports core ready 0, and refreshes COUNT once the core is ready again.
- A ring reset alone loses a partial frame and puts the node in its initial state. CONTROL, STATUS and COUNT reset, and
  the command fields keep their values. A command that the core has started is finished and not reported. Busy reads 1
  until the core is idle and COUNT has been refreshed. Lookups go on.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - ``func``
     - 0.8 ns (1.25 GHz)
     - 25 ps
     - 10 ps
   * - ``ring_clk``
     - ``func``
     - 5.0 ns (200 MHz)
     - 150 ps
     - 10 ps
   * - both
     - ``shift``
     - 10 ns (100 MHz)
     - 150 ps
     - 10 ps

The two functional clocks are asynchronous. The request, acknowledge, core-busy, core-ready and ``lookup_enable`` levels
cross through two-flop synchronizers. The command fields and the held result and count cross without one, qualified by
the handshake as described above. Their paths are bounded with a maximum delay of one ``core_clk`` period (0.8 ns) and
no hold check. The bound is the specification's longest, and it is far shorter than the two synchronizer cycles between
a change of these buses and their use.

Setup is closed at SS, 0.63 V, 100 C with on-chip variation, and hold at SS and FF. The SRAM has a typical-only Liberty
view, derated by 10%. All SRAM timing figures here are therefore estimates.

Port budgets count from the mean clock arrival over every register of the clock, each register's latency taken midway
between its early and late arrival, not from the clock pin. The place of the clock pin and the tree's insertion delay
therefore do not enter them. In exchange the S1 bank (tuple inputs) and the S14 bank (result outputs) must each arrive
within 30 ps of that mean. The insertion delay is given in the integration notes once
the top is routed.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - ``tuple_*``
     - ``func``
     - 350 ps input delay
   * - ``result_*``
     - ``func``
     - 400 ps output delay
   * - ``ring_in_*``, ``ring_node_id``, ``ring_out_*``
     - ``func``
     - 2.0 ns
   * - ``scan_*``
     - ``shift``
     - 3.0 ns

The input budget leaves 800 - 350 - 25 = 425 ps for the wire from the west pins to S1 and its setup, and the output
budget leaves 375 ps from the S14 clock to the east pins. The register that a budget counts from and the port register
get no credit for the clock path that they share, so the 5% derates on both latencies come off these figures: about
73 ps at SS on the top's tree of about 730 ps (top-r09).

The core tree roots at the spine centre. The slices' clock pins are met early by the slice's insertion delay, taken from
its timing views, so that slice registers and spine registers see the same edge. The SRAM clock pins hang on the
register tree, with no separate macro tree. The ring tree is local to the ring node.

The top's core tree as the flow builds it: the clock pin's root buffer at the north end of the centre channel, a chain
of BUFx16f delay buffers that matches the slices' insertion delay (8 on top-r16 and top-r17, about 160 ps at SS), and
below it the register tree. The tree builder's H-tree splits its region in x and y by turns; on the spine, 917 um
wide and 60 um high, its y splits move almost nothing, so its last level ended on 16 points with regions about
115 um wide, each feeding up to 25 leaf buffers over up to 223 um (design review R34). The register tree's upper
levels are therefore rebuilt as a designed trunk (``flow/fdir_top/trunk.tcl``, ``TOP_TRUNK`` = 1, the default since
top-r35), and the tree builder then keeps only its leaf clusters of at most 20 registers
within 40 um, its gated branches and the slices' early tree:

- from the register tree's root buffer at the spine's centre, a binary tree in x only, four levels deep, to 16 taps
  55.9 um apart on the spine's axis; the two edges of a node are equally long (224, 112, 56 and 28 um from the root
  down), with 3, 1, 0 and 0 BUFx16f repeaters on every edge of a level, so that each tap is the same wire and the
  same number of buffers from the root;
- each tap feeds the leaf buffers of its slot through twig buffers (BUFx12f) of at most 8 leaf buffers, grouped along
  x, so every leaf is the same number of buffers from the root; a tap drives one to five twigs;
- once the passes below are done, a tap whose twigs are clocked more than 10 ps before the latest tap's gets copies
  of its buffer in series in front of it, beside it (the west half's twigs were clocked 20.7 ps after the east
  half's on top-r26, before this step);
- clock nets that drive no register (the trunk, its twigs, the tree builder's upper levels and the slices' clock
  nets) are routed on M5 to M7, the leaves on the signal layers (``flow/fdir_top/pre_global_route.tcl``); the
  platform allows M4 to M7, and on top-r32 the west half's trunk nets took 70% more wire than the east half's, in
  detours around the crowded banks;
- after the clock-tree stage, the database is routed globally once in a session of its own and timed on that route
  (``flow/fdir_top/trunk_balance.tcl``): each tap gets as many copies of its buffer in front as bring its twigs
  nearest the latest tap's, copies placed by the stage counted off first, and the delay chain above the trunk's root
  loses delay buffers, as many as bring the mean of the trunk's registers, once the taps are balanced, nearest the
  mean of the core clock's other registers (the gated branches, which the tree builder balanced against the slices'
  clock pins). On top-r35 the first route clocked the taps' twigs from 669.9 to 772.2 ps at SS, where the stage's
  estimate had them within 8 ps; 23 copies were added and 2 removed, and 5 delay buffers came out;
- leaf nets whose registers span more than ``LEAF_SPAN`` um (60) are split along their longer side, each group, the
  tree builder's dummy loads included, under a copy of the leaf buffer fed from the same net; the copies hang on the
  leaf's twig, which can then drive more than 8 leaf buffers (16 on top-r38), and the ECO round splits such a twig
  (below);
- on the same first global route, before the taps are balanced, each gated branch is brought to the mean of the core
  clock's registers outside the trunk: delay buffers above gates whose branches are all late come out, a gate still
  late moves up the chain above it, and an early gate gets copies of the chain's buffer in front (design review
  R37).

The passes of the clock-tree stage (``flow/fdir_top/post_cts.tcl``):

- a stray leaf buffer, hung on a branch more than 200 um away through single-load buffers or clock-net repeaters, is
  fed beside the nearest leaf of its clock and clock gate, and the repeaters left without a load go (with the trunk
  there are none);
- a register more than 50 um from its leaf buffer, or behind repeaters (``wire`` or ``max_length``) under it, moves
  to a leaf within 25 um that drives fewer than 24 pins, or else gets a leaf buffer of its own fed from the nearest
  twig (18 on top-r30);
- without the trunk only (``TOP_TRUNK`` = 0), the twigs over port registers are fed again, or split, where that
  brings the S1 and S14 banks nearer their mean, and a twig that still arrives more than 10 ps early, and drives only
  leaf buffers, gets up to three copies of itself in series in front of it; on the trunk this pass fed a twig of
  120 registers, one of them a port register, from a net 50 ps earlier (top-r29), and the trunk balances the banks
  by its build;
- the core reset's synchronizer launches early (below).

On top-r16's clock-tree database the spine's 5,249 core-clock registers arrive between 708 and 820 ps at SS (median
759 ps, estimated parasitics). Between two registers far apart most of that insertion is not shared, and the 5%
derates apply to it: on the reset path of R29 the launch clock arrived at 752 ps (late) and the capture clock at
646 ps (early), of which the common path gave back 47 ps.

One skew is deliberate. The second stage of the core reset's synchronizer, at the spine centre, drives the synchronous
resets of the whole spine within one cycle, and its paths to the east columns' broadcast copies missed setup by up to
116.4 ps at global route (top-r16). Without the trunk, its clock pin moves to the first net up its own path from the
root whose arrival at SS is at least 100 ps earlier than its leaf's (``RESET_EARLY_PS``; 149 ps on top-r16, 106 ps on
top-r17). With the trunk, it gets a leaf buffer of its own beside it, fed from the trunk's root net, which passes
beside it at the spine's centre, through a chain of BUFx12f beside the register, as many as keep it at least
``RESET_EARLY_PS`` before its leaf (19 buffers and 111.7 ps at SS on top-r35, estimated). The trials before top-r33
hung that leaf buffer on the first net far enough up (177.7 ps on top-r29, six nets up), which was the west half's
first trunk edge, and its wire made that edge's far node 47 ps late on the global route of top-r33.
It is not a port register, so the 30 ps bank limit does not bind it. The reset paths to registers near it lose the
same hold slack, which the flow's hold repair restores in both modes.

The passes judge arrivals on estimated wires. The top's estimates take the clock wires' resistance and capacitance
from the routed top-r17 (49.2 ohm and 0.177 fF per micron with vias, since most leaf wiring lies on M2 and M3), not
from M5 as the slice's do; with M5's values the S14 bank was estimated 10.5 ps early and routed 65.3 ps early.

The core reset's net ``core_reset`` is driven from beside the synchronizer: the gates between the synchronizer's
output and the net's driver are placed next to it after global placement, so that the net's buffer tree starts at the
centre (design review R32).

Two rounds on the routed top repair it on its own extraction, each routing every signal net again (design review
R33 and R38). The ECO round (``flow/fdir_top/route_eco.tcl``, ``TOP_ECO_ROUNDS`` = 1) repairs the tree before the
data paths (``flow/fdir_top/clock_eco.tcl``): twig nets whose loads see more than ``TOP_ECO_TWIG_SLEW`` ps (105) of
slew at SS are split into groups of at most six within 40 um (copies beside the driver within 50 um of it, buffers
below it beyond);
registers that see more than 55 ps get leaf buffers fed from the net that keeps their arrival; a clock gate whose
registers arrive more than 20 ps before the clock's mean, and a leaf of port registers more than 5 ps before it, get
delay buffers in front; late port twigs are fed from higher up where that lowers the banks' largest deviation; a leaf
whose registers capture setup misses gets delay bounded by the setup slack of the paths that its registers launch and
the hold slack at D of the paths that they capture (useful skew). Before the tree, hold cells that cost setup come
out where hold keeps its margin without them; after it, every net is estimated from the placement under the
extraction, and slews, setup and hold are repaired, inputs that the resizer leaves (a constant such as
``scan_mode``) getting a buffer at the row nearest their port. The finishing round (``flow/fdir_top/finish_eco.tcl``)
then takes back revision B's margin on the S14 inputs, which the ECO round does not time, by taking out delay buffers
that the late capture put in front of the launching leaves, puts delay cells to 10 ps of hold at FF and 35 ps at SS,
and keeps M3 and M5 out of the channel where the scan ports stand, so that their 193 um wires to the spine go on M7
(runs/top_r39_eco.rst).

The trunk was judged at the clock-tree stage, at global route and routed (runs/top_r26_trunk.rst and
runs/top_r33_trunk_route.rst). Balanced on the clock-tree stage's estimate alone (top-r32), it routed with its west
half's twigs 82 ps after the east half's, since the west half's nets took detours around the crowded banks and the
early launch's buffer loaded its first edge. With the clock nets above the leaves on M5 to M7, the early launch fed
from the root net, and the taps and latency corrected on a first global route (top-r35, the flow's extraction at
SS), the core clock's registers spread with a standard deviation of 18.6 ps (top-r25, the release's top: 43.4 ps),
the taps' twigs were clocked 540 to 563 ps, ``make check-port-banks`` read the S1 bank at -12.7 to +15.2 ps and the
S14 bank at -19.8 to -14.9 ps of the mean at SS (-6.8 to +13.6 and -22.1 to -18.7 ps at FF), and the sign-off's
port skew and hold passed at every corner. The trunk is on by default (``TOP_TRUNK`` = 1) since top-r35.

Floorplan
---------

Slice
~~~~~

The slice is drawn in the north row's orientation (R0), with its pin edge facing south onto the spine. The twelve SRAMs
stand in three columns, one for each word. Each column holds a level-0 pair next to the spine edge and a level-1 pair
above it. In a pair the two ways face each other, MY on the west and R0 on the east, so that their M4 pins share one
channel of at most 12 um. Bit *i* of both SRAMs then meets lane *i* of the key at one height. The channel runs from the
spine edge through both levels and holds the lane wires, the XNORs, the S7 and S8 key registers and the SRAM hold
buffers. Back-to-back SRAMs keep 2 um halos. The link select sits in the w2 column, and a 10 um band between the levels
carries the level-1 address across the three columns. A logic strip on the east side holds the row map, the write
decode, the response logic and spares.

The outline is derived as follows (planned, not measured).

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - SRAM area
     - 12 x 16.72 x 84 um
     - 16,850 um2
   * - cell area
     - 21,000 cells, estimate
     - 3,500 um2
   * - core area
     - (16,850 + 3,500) / 0.48
     - 42,400 um2
   * - height
     - 2 x 84 um levels + 10 um band + halos + pin-side register rows
     - about 195 um
   * - width
     - 42,400 / 195
     - about 220 um
   * - SRAM columns
     - 3 x (2 x 16.72 + 12) um + halos
     - about 145 um
   * - logic strip
     - 220 - 145 um
     - about 75 um

The slice has about 370 signal pins (330 request, 28 response, clock, reset, slice ID and scan), all on the spine edge
on M5. At 220 um that is a pitch of about 0.6 um, twelve M5 tracks a pin. The final outline follows from the first
synthesis.

Top
~~~

Four slices stand in each row, 12 um apart and 10 um from the die edge. The south row is mirrored (MX), which turns the
pins of all slices toward the spine. The spine between the rows holds the top's logic, and its height is set by routing.
The 322 request bits common to all slices, the eight rows and the eight responses run east and west on M4 and M6. The
four S5 column copies are placed in the spine between the north and the south slice of their column, and the request
bits drop from each copy to its two slices on M5. The spine is 60 um high since top-r12. At 50 um the global routes of
top-r10 and top-r11 left 85 and 345 tiles over capacity, all around the east end of the hash bank, where the CRC trees
are densest. On the 60 um spine (top-r13) the detailed router's last violations stayed at that end too, where the
placer had stacked the key lanes that S2 and S3 only carry against the bank's edge, at 93% of a 10 um strip; the
floorplan now keeps those lanes out of every bank.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value (planned)
   * - width
     - 4 x 220 + 3 x 12 + 2 x 10 um
     - about 940 um
   * - spine height
     - routing and the S1 to S5 and S11 to S14 registers
     - 40 to 60 um
   * - height
     - 2 x 195 + spine + 2 x 10 um
     - 450 to 470 um
   * - aspect ratio
     - width / height
     - 2.1 to 2.0

.. list-table::
   :header-rows: 1

   * - pins
     - side
   * - ``tuple_*``
     - west edge of the spine
   * - ``result_*``
     - east edge of the spine
   * - ``ring_*``, clocks, resets
     - north edge, in the centre channel
   * - ``scan_*``
     - south edge, in the centre channel

The 345 tuple pins share the spine's west edge. In 40 um that is a pitch of about 0.12 um, more than two M4 tracks a
pin, and M6 adds more. The ring node, the handshake and the status register sit at the north side of the spine centre,
next to the ring pins.

Power
-----

The slice grid has M1 and M2 rails and M5 and M6 straps. The M5 straps cross the SRAMs' M4 supply stripes and connect to
them. The slice's supply pins are on M6. The top adds a separate M1 to M6 grid in the spine and M7 straps over the whole
die, joined to the slices' M6 pins, and its supply pins are on M7. For static IR drop the chip grid is taken to land on
the M7 straps where its M8 straps cross them, at a 40 um pitch, and these points are given to the analysis as its
sources.

The drops of the two levels add. The specification's 3% per rail is therefore split as 1.0% in the slice (from its M6
pins) and 2.0% in the top (from the M7 sources to the slice pins). At the 0.7 V typical supply where the drop is
computed, that is 7 mV and 14 mV.

Each SRAM must be counted at no less than 2.0 mW at full read rate. The platform Liberty gives more, and we keep it as
the conservative figure (estimate, typical-only view). It charges 1.345 pJ on each clock edge, rising and falling, and
0.13 mW of leakage:

- clock: 2 x 1.345 pJ x 1.25 GHz = 3.36 mW
- with leakage: about 3.5 mW for each SRAM, 42 mW for the twelve SRAMs of a slice, 335 mW for all 96

If the Liberty figure alone breaks a level's IR limit, the run uses a scaled copy of the view at 2.0 mW, made at run
time and recorded with the run.

Test
----

The block has full scan. Synthesis maps flops without ``DFFHQx4``, which leaves only ``DFFHQN`` cells, and an odb script
then swaps each one for an ``SDFH`` scan flop. ``SDFH`` has only a QN output, and the data therefore invert at each flop
along a chain. Chains are stitched by location. Each chain holds one clock domain only, which removes the need for
lockup latches.

.. list-table::
   :header-rows: 1

   * - level
     - chains
   * - slice
     - 4 (``SLICE_CHAINS``)
   * - top, ``core_clk``
     - 4 (``TOP_CORE_CHAINS``)
   * - top, ``ring_clk``
     - 1 (``TOP_RING_CHAINS``)

The top routes the 32 slice chains to its scan ports beside its five chains. The port order is in the interface note,
section Ports.

Clock gates are ICG cells behind the ``fdir_clock_gate`` wrapper, with their SE pin on ``scan_enable`` so that all gated
registers shift. They gate the key registers, the row map, the engine and the ring staging registers on their load
enables.

Spare clusters hold NAND2, NOR2, INV, AO22 (used as a mux), tie cells and two ``SDFH`` flops. They are placed on a
square grid of at most 40 um, which leaves any point within 40 / sqrt(2) = 28 um of a cluster in a straight line, inside
the 30 um required. Together they take about 2% of each level's cell area. The spare flops hang on an ungated leaf of
their region's clock (``ring_clk`` around the ring node) and are stitched into the chains with D tied low.

SLVT cells make up at most 28% of the cells of each level.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - derivation or note
   * - cells
     - about 105,000 placed, planned
     - eight slices of about 9,450 placed cells (75,600) and the top's own 29,100 routed cells, as built in slice-r14
       and top-r14; see Cell count and ways. The requirements' first estimate of 183,000 rested on 21,000 cells a
       slice, which no value of ``WAYS`` bears out. The limits plan 12,000 synthesized cells for the slice (twice its
       6,000) and 30,000 for the top, and a synthesized netlist may hold 1.5 times that.
   * - SRAMs
     - 12 per slice, 96 in all
     - at ``WAYS`` = 2
   * - latency
     - at most 16 cycles
     - 14 (``LATENCY``), two stages spare
   * - throughput
     - 1,190 Mpps sustained, host commands running
     - 800 Gb/s / (84-byte minimum frame slot x 8) = 1.19 Gpps, 95.2% of 1.25 GHz. The other 4.8% of cycles,
       60 million a second, carry the engine's beats.
   * - macro to macro
     - level-0 SRAM clock to level-1 SRAM address in 800 ps
     - 800 - 240 access - 55 setup - 25 uncertainty = 480 ps for the link select and 150 to 250 um of wire. Access
       and setup are the Liberty's 218 ps and 50 ps with the 10% derate (estimate).
   * - compares
     - SRAM access to registered match in 800 ps
     - the AND tree is spread over the three columns
   * - port budgets
     - see Clocking
     - from the mean clock arrival at the port registers
   * - revision B margin
     - 150 ps setup slack
     - on the S14 hit, queue and filter ID endpoints, see Revision B
   * - IR drop
     - slice 1.0%, top 2.0%
     - 3% per rail in all
   * - SLVT
     - at most 28% of cells
     - at each level
   * - utilization
     - slice 48% at start
     - cells and macros over the core, before timing repair
   * - spares
     - 2% of cell area
     - every cell within 30 um of a cluster

The workload run of the testbench prints ``FIGURE lookup_mpps`` and ``FIGURE lookup_latency_cycles``. It measured
1,190.5 Mpps with 20 tuples in every 21 cycles and inserts and deletes running, and a latency of 14 cycles, after S12 was
added. Of the other rows, the slice's paths have been timed. The level-1 compare missed by 42 ps before S9 was added
(see Pipeline), and the placed slice with S9 (run slice-r04) met setup at SS with 10.5 ps to spare. That figure is an
estimate, because it rests on the typical-only SRAM view.

We check three risks first. The slice's macro-to-macro and compare paths come first, then the pin access and channel
crowding of the 1,536 read bits and 1,536 write bits of a slice, and then the broadcast and response wires across the
spine. The slice was built and placed first, and its timing at global placement added the S9 register. The top's
placement then moved the beat select in front of S1 and added the S5 column copies, and the top's clock tree moved the
select behind S1 again, in groups (see Pipeline).

Cell count and ways
~~~~~~~~~~~~~~~~~~~

The requirements estimate about 183,000 placed cells, from 21,000 cells a slice and 15,000 for the top's own logic. The
slice was synthesized with Yosys for ``WAYS`` = 1, 2 and 3, with the same script for each value, mapped to ASAP7 RVT
cells at the slow corner before buffering. The top's own logic maps to about 11,100 cells. The first placed slice at
``WAYS`` = 2 had 7,576 cells with scan and repair buffers, 1.3 times its trial synthesis, and we scale the whole design
by that factor.

.. list-table::
   :header-rows: 1

   * - ``WAYS``
     - slice cells
     - slice flops
     - SRAMs, slice and all
     - filters
     - design, placed (estimate)
   * - 1
     - 4,581
     - 1,478
     - 6 and 48
     - 4,096
     - about 62,000
   * - 2
     - 5,783
     - 1,566
     - 12 and 96
     - 8,192
     - about 74,000
   * - 3
     - 6,996
     - 1,656
     - 18 and 144
     - 12,288
     - about 87,000

The placed estimate is (8 x slice cells + 11,100) x 1.3. Every value stays well under 183,000. ``WAYS`` = 3 would come
nearest, but it needs 144 SRAMs instead of the 96 that the requirements name, it breaks the slice floorplan of facing
way pairs, and it still reaches under half the estimate. We add no logic to reach a size. ``WAYS`` therefore stays 2,
with 96 SRAMs and 8,192 filters as required, and the cell count is reported as measured.

The planned size is therefore about 105,000 placed cells in all, in place of the first estimate of 183,000: eight
slices of about 9,450 placed cells each (slice-r14) and about 29,100 cells in the top after routing (top-r14), where
the placed estimate above had 74,000. The difference to the estimate lies in the top, whose repair, clock tree and
broadcast buffers more than doubled its synthesized 11,100 cells. The slice's planned synthesized size is 12,000
cells, twice the 6,000 it synthesizes to.

Revision B
----------

Revision A tapes out without two changes that await qualification, and both revisions are delivered:

- A forced miss when flags bit 0 (fragment) and bit 1 (has ports) are both set. Revision A matches IP fragments against
  port filters as if their ports were zero.
- A sticky insert-failed flag in STATUS bit 7, set when an insert ends with a result other than done, and cleared by a
  write to STATUS.

Each change must fit in 30 gates of spare cells and tie changes. No cell is added, moved or resized, the base layers
stay identical to revision A, any net may be rerouted, and the netlist must be equivalent to the revision B RTL.
Revision A prepares both:

- Flags bits 0 and 1 already reach the S14 D inputs, since they leave as ``result_flags``. The forced miss needs a NAND2
  of the two flags and an AND2 on the hit, ahead of the hit, queue and filter ID select in the D path of the S14
  registers. A spare gate 30 um away adds about 60 um of wire (10 fF) and an unsized gate, about 80 ps at SS with OCV.
  Revision A therefore keeps at least 150 ps of setup slack on those endpoints, and a reserved ``core_clk`` cluster of
  x2 gates (AND2, NAND2, NOR2, INV) lies within 10 um of the hit select driver.
- STATUS already has sticky bits cleared by write, and its write decode exists. The insert result and its completion
  pulse are in the ring domain beside it, and bit 7 is tied to zero. The flag needs one spare flop and a few gates for
  set, clear and the read path, from ``ring_clk`` spare clusters within 30 um.

The ECO script (``flow/fdir_top/revision_b_eco.tcl``) finds its cells and nets by function. The scan flops have an
inverted output only, so the forced miss is built as a NOR2 of the two flag registers' outputs from the nearest
``core_clk`` cluster and the reserved cluster's NOR2 and INV on the hit, three cells in all. Built from the reserved
cluster alone it would have to take the flags from the result-flag registers' inputs, which cost 267 ps of setup at
the S14 registers on top-r15's placement, against 118 ps for the three-cell form. The flag takes one ``ring_clk``
spare flop and twelve gates from three ``ring_clk`` clusters within 26 um of STATUS. The script stops when a change
needs more than 30 cells.

The new flag must give its set priority over a STATUS write in the same cycle, as the interface note requires. Bits 5
and 6 give the clear priority in the RTL. That is safe only because they are set by frames, which never coincide with a
STATUS write, while the insert result arrives from the handshake and can.

Forced miss
~~~~~~~~~~~

S13 masks the hit when the cycle carried no tuple, when a clear was running or when ``lookup_enable`` was low.
Revision B adds a fourth condition in S14, where flags bits 0 and 1 from the side-band gate the hit ahead of the result
select. A lookup that meets one or more of the four conditions leaves with the same result: hit 0, the miss queue and
filter ID 0. The flags change nothing before S14, and the tag and all eight flag bits leave unchanged. The latency and
the order of results are therefore those of revision A. A tuple that arrives during a core reset is dropped whatever
its flags.

Insert-failed flag
~~~~~~~~~~~~~~~~~~

The flag is a ``ring_clk`` register beside the other STATUS bits. It is set at the edge where the ring side takes a
host command's result from the handshake, the edge that loads the result field, when the command is an insert and
the result is not done. Its set term reads the core's held result, which crosses like the result field and under the
same acknowledge. The flag therefore follows the result that STATUS reports, not the core's own execution:

- A ring reset clears it together with the rest of STATUS.
- A core reset alone leaves it as it was, because the ring side keeps running.
- An insert that the core finishes after a ring reset is not reported and does not set the flag.
- A request still high after a core reset is carried out again after the clear, and the flag is set if the result
  reported for it is not done. The repeated insert runs on the empty table and ends as done. The flag is therefore
  set only when the result of the earlier execution (exists or full) is reported instead.
