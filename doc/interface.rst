Interface of the flow-steering filter
======================================

The filter ``fdir_top`` looks up a 320-bit flow key once per ``core_clk`` cycle in a table of up to 8,192 exact-match
filters and returns the matching filter's queue and ID exactly 14 cycles later. A host fills the table with insert and
delete commands written over a register ring on ``ring_clk``. This note gives what is seen at the ports and registers, with
every number that a testbench needs. Sizes are those of ``fdir_pkg`` with ``WAYS`` = 2.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - lookup and table clock, 1.25 GHz
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 200 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``tuple_valid``
     - in
     - 1
     - core
     - a tuple is presented in this cycle
   * - ``tuple_key``
     - in
     - 320
     - core
     - flow key
   * - ``tuple_tag``
     - in
     - 16
     - core
     - returned unchanged on ``result_tag``
   * - ``tuple_flags``
     - in
     - 8
     - core
     - returned unchanged on ``result_flags``; bit 0 fragment, bit 1 has ports
   * - ``result_valid``
     - out
     - 1
     - core
     - a result is presented in this cycle
   * - ``result_hit``
     - out
     - 1
     - core
     - the key matched a filter
   * - ``result_queue``
     - out
     - 10
     - core
     - the filter's queue on a hit, the miss queue on a miss
   * - ``result_filter_id``
     - out
     - 16
     - core
     - the filter's ID on a hit, zero on a miss
   * - ``result_tag``
     - out
     - 16
     - core
     - the tuple's tag
   * - ``result_flags``
     - out
     - 8
     - core
     - the tuple's flags
   * - ``ring_in_data``
     - in
     - 8
     - ring
     - data byte, or the command code in bits 3..0
   * - ``ring_in_data_strobe``
     - in
     - 1
     - ring
     - ``ring_in_data`` holds a data byte
   * - ``ring_in_command_strobe``
     - in
     - 1
     - ring
     - ``ring_in_data`` holds a command symbol
   * - ``ring_out_data``
     - out
     - 8
     - ring
     - forwarded or replaced symbol
   * - ``ring_out_data_strobe``
     - out
     - 1
     - ring
     - ``ring_out_data`` holds a data byte
   * - ``ring_out_command_strobe``
     - out
     - 1
     - ring
     - ``ring_out_data`` holds a command symbol
   * - ``ring_node_id``
     - in
     - 8
     - ring
     - this node's address, a static strap
   * - ``scan_enable``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - scan test mode, low in functional mode; bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 37
     -
     - chain inputs: bits 4s+3..4s slice s, bits 35..32 core chains, bit 36 ring chain
   * - ``scan_out``
     - out
     - 37
     -
     - chain outputs, in the same order

In functional mode ``scan_enable`` and ``scan_mode`` must be low. Every output changes only after a rising edge of its
clock.

Lookup
------

A tuple presented in cycle *t* (``tuple_valid`` high at the rising edge that ends cycle *t*) gives exactly one result
in cycle *t* + 14, with ``result_valid`` high. The latency is the same for every tuple, hit or miss, and results leave
in tuple order. Every cycle can carry a tuple, so the peak rate is 1,250 Mpps. When ``result_valid`` is low, every other
``result_`` output is zero.

``result_tag`` and ``result_flags`` equal the tuple's ``tuple_tag`` and ``tuple_flags``. On a hit, ``result_hit`` is 1
and ``result_queue`` and ``result_filter_id`` are the stored filter's. On a miss, ``result_hit`` is 0,
``result_queue`` is the miss queue and ``result_filter_id`` is zero. The miss queue is 0 after a core reset.

A lookup is a miss, whatever the table holds, when it enters while a clear runs (this includes the clear after a core
reset) or while ``lookup_enable`` (CONTROL bit 0) reads 0 in the core. Revision A treats the flags as data only.
Revision B also forces a miss when flags bits 0 and 1 are both set.

Hash and rows
~~~~~~~~~~~~~

The key is hashed with CRC-32: polynomial 0x04C11DB7, initial value 0xFFFFFFFF, key bits fed from bit 319 down to bit
0, no reflection and no final inversion. Bit *i* of the CRC is ``crc[i]`` with ``crc[31]`` the coefficient of x^31.
As a shift register: for each key bit *b*, ``feedback = crc[31] ^ b``, ``crc = {crc[30:0], 1'b0}``, and when
``feedback`` is 1, ``crc ^= 32'h04C11DB7``.

Slice *s* (0 to 7) takes its own row: ``row_s[j] = crc[(4s + j) mod 32]`` for *j* = 0 to 7. Slice 7 therefore uses
CRC bits 3..0 and 31..28.

Table
~~~~~

The table has 8 slices. Each slice has two levels of 256 rows, and each row has ``WAYS`` entries (ways). A key can
be stored in slice *s* only in level-0 row ``row_s`` or in the level-1 row that level-0 row ``row_s`` links to. One
way of a level-0 row at most holds a link (``link_valid`` set, with an 8-bit ``link``).

An entry is 384 bits over three SRAM words:

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - w0
     - 127:0
     - key[127:0]
   * - w1
     - 127:0
     - key[255:128]
   * - w2
     - 63:0
     - key[319:256]
   * - w2
     - 73:64
     - queue
   * - w2
     - 89:74
     - filter ID
   * - w2
     - 90
     - valid
   * - w2
     - 98:91
     - link (level 0 only)
   * - w2
     - 99
     - link valid (level 0 only)
   * - w2
     - 127:100
     - zero

A lookup of key K hits in slice *s* when a valid entry of level-0 row ``row_s`` holds K, or when some way of that row
has ``link_valid`` set and a valid entry of the linked level-1 row holds K. The table never holds one key twice, so
at most one entry hits.

Host commands
-------------

A host command is carried out by the insert/delete engine in the core, one at a time.

.. list-table::
   :header-rows: 1

   * - code
     - command
     - fields used
     - effect and result
   * - 0
     - no-op
     -
     - nothing; result done
   * - 1
     - insert
     - key, queue, filter ID
     - stores a filter; result done, exists or full
   * - 2
     - delete
     - key
     - removes a filter; result done or not found
   * - 3
     - clear
     -
     - empties the table; result done
   * - 4
     - set miss queue
     - miss queue
     - sets the miss queue; result done
   * - 5 to 7
     -
     -
     - nothing; result invalid

.. list-table::
   :header-rows: 1

   * - result code
     - name
     - meaning
   * - 0
     - none
     - no command has completed since the ring reset
   * - 1
     - done
     - the command was carried out
   * - 2
     - exists
     - insert: the key is already stored; nothing changed
   * - 3
     - not found
     - delete: the key is not stored; nothing changed
   * - 4
     - full
     - insert: no free way in any of the key's candidate rows; nothing changed
   * - 5
     - invalid
     - unknown command code; nothing changed

Insert placement is fixed, so a model can predict every result. For key K with rows ``row_s``:

1. If any slice holds K, the result is exists.
2. Otherwise the entry goes to the lowest-numbered slice whose level-0 row ``row_s`` has a free way, in its
   lowest-numbered free way.
3. Otherwise it goes to the lowest-numbered slice whose level-0 row has a link and whose linked level-1 row has a
   free way, in its lowest-numbered free way.
4. Otherwise the result is full.

When step 2 fills the last free way of a level-0 row that has no link yet, a level-1 row is linked at the same time:
the lowest-numbered free level-1 row of that slice, written as that entry's link. When step 2 writes the way that
already holds the row's link, the link is kept. A delete keeps the link of the way that it empties. When a delete leaves
both the level-0 row and its linked level-1 row with no valid entry, the link is removed and the level-1 row becomes
free. A clear empties every row and frees every level-1 row.

The entry count is the number of stored filters. Insert with result done adds one, delete with result done subtracts
one, and a clear (by command or after a core reset) sets it to zero.

A lookup that enters while an insert or delete is carried out sees the table either as before that command or as after
it, never a partial entry. A lookup that enters while a clear runs is a miss. Every lookup presented after the host
has read STATUS with busy 0 following a command sees that command's effect.

Register ring
-------------

The ring carries one symbol per ``ring_clk`` cycle at most. A symbol is a data byte (``ring_in_data_strobe`` high) or a
command symbol (``ring_in_command_strobe`` high, code in ``ring_in_data[3:0]``, bits 7..4 forwarded as received). When
both strobes are high the symbol is a command. The node sends every symbol on ``ring_out_*`` exactly one ``ring_clk``
cycle after it arrives. It changes only the data bytes of a read frame addressed to it, as described below. A cycle with
neither strobe high gives a cycle with neither strobe high, in which ``ring_out_data`` repeats the received byte and
carries no symbol. A symbol with both strobes high is sent as a command, with ``ring_out_data_strobe`` low.

Node states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - entered
     - a data byte
   * - initial
     - after a ring reset
     - forwarded; no frame is answered
   * - wait
     - initialize or reset symbol, or the end of a frame
     - forwarded
   * - sync
     - sync symbol
     - forwarded; back to wait
   * - address
     - address symbol
     - forwarded; to active when the byte equals ``ring_node_id``, otherwise to wait
   * - active
     - node address matched
     - the next frame byte (below); after byte 8, back to wait
   * - shutdown
     - shutdown symbol
     - forwarded; no frame is answered

.. list-table::
   :header-rows: 1

   * - command symbol
     - code
     - next state
   * - taxi sync
     - 0000
     - wait from sync, address or active; otherwise unchanged
   * - initialize
     - 0001
     - wait
   * - address
     - 0010
     - address, from any state but initial and shutdown (unchanged there)
   * - shutdown
     - 0101
     - shutdown
   * - sync
     - 0110
     - sync, from any state but initial and shutdown (unchanged there)
   * - reset
     - 0111
     - wait
   * - any other code
     -
     - wait from sync, address or active; otherwise unchanged

A command symbol that arrives during a frame ends the frame: nothing is committed and the byte count restarts.

Frames
~~~~~~

A frame is an address symbol, the node address byte and nine bytes:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - register address
   * - 1
     - read/write: bit 0 is 1 for a write, 0 for a read; bits 7..1 are ignored
   * - 2 to 5
     - register data, most significant byte first
   * - 6, 7
     - reserved, sent as zero and forwarded unchanged
   * - 8
     - CRC-8

The CRC-8 uses polynomial 0x07 (x^8 + x^2 + x + 1), initial value 0, most significant bit first, without reflection
or final inversion. It covers the node address byte and bytes 0 to 7.

A write frame passes unchanged. It is committed in the cycle that byte 8 arrives, if the CRC over the received bytes
equals byte 8. A read frame for this node has bytes 2 to 5 replaced by the register value, which is captured once, in
the cycle that byte 1 arrives. Byte 8 is replaced by the CRC of the bytes as sent, inverted when the received CRC was
wrong. Any frame for this node with a wrong CRC sets the sticky frame-error bit, and is not committed. A read or write of
an address that is not in the map below reads zero and is ignored.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ID
     - R
     - 0x46440001
     - identification
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - bit 0 ``lookup_enable``; other bits read zero
   * - 0x02
     - STATUS
     - R, write clears sticky bits
     - 0x00000001
     - bits 7..0 see below; bits 31..8 read zero
   * - 0x03
     - COMMAND
     - RW
     - not reset
     - bits 2..0 command code, other bits read zero; a write starts the command
   * - 0x04 to 0x0D
     - KEY0 to KEY9
     - RW
     - not reset
     - KEYn holds key bits 32n+31..32n
   * - 0x0E
     - ENTRY
     - RW
     - not reset
     - bits 9..0 queue, bits 31..16 filter ID, other bits read zero
   * - 0x0F
     - MISS_QUEUE
     - RW
     - not reset
     - bits 9..0 the miss queue for command 4, other bits read zero
   * - 0x10
     - COUNT
     - R
     - 0
     - bits 13..0 the entry count, as of the last completed handshake

.. list-table::
   :header-rows: 1

   * - STATUS bit
     - name
     - meaning
   * - 0
     - busy
     - a command, or the count refresh after a reset, is in progress, or a command written during that refresh
       waits for it
   * - 1
     - core ready
     - the core is out of reset, its clear has ended, and COUNT has been refreshed since
   * - 4..2
     - result
     - result code of the last host command
   * - 5
     - frame error
     - sticky: a frame for this node had a wrong CRC
   * - 6
     - write rejected
     - sticky: a write to COMMAND, KEY0 to KEY9, ENTRY or MISS_QUEUE arrived while they were locked (see Commands
       and busy) and was discarded
   * - 7
     - insert failed
     - revision B: sticky, set when an insert's result is reported and is not done; reads 0 in revision A

Any write to STATUS clears bits 5, 6 and 7, whatever its data. When a sticky bit is set in the cycle of such a write,
the set wins. Reads of COMMAND, KEY0 to KEY9, ENTRY and MISS_QUEUE
return the last value written, and are unknown until written.

Commands and busy
~~~~~~~~~~~~~~~~~

A write to COMMAND while busy is 0 starts the command and sets busy in the same cycle. The command fields (COMMAND,
KEY0 to KEY9, ENTRY, MISS_QUEUE) must be written before COMMAND. They are locked from a COMMAND write until the core
has finished that command and is idle, and after a ring reset until the core is first seen idle; a write to them
while they are locked is discarded and sets write rejected. One read of busy 0 before a command's first field write is
therefore enough. When the command completes, result and COUNT are updated first and busy falls a few ``ring_clk``
cycles later, when the core has dropped its acknowledge and has no command in progress, so a STATUS read that shows
busy 0 also shows the command's result. While the core is in reset or runs its clear after reset, core ready reads 0.
Busy then reads 0 if no command was in progress, and a command written then is accepted and carried out after the
clear. A command already in progress keeps busy at 1 until it has been carried out after the clear, except in the
case of a core reset given under Where requests meet. When core ready rises after a core reset, the node refreshes
COUNT with a no-op of its own, which sets busy for a few ``ring_clk`` cycles but locks no field: a field written
during it is kept, and a COMMAND written during it keeps busy at 1, waits for the refresh, and is then carried out
once and reported as any other command.

Resets
------

Each reset port is synchronized in its own domain (two cycles of that clock), and every control register then resets
synchronously while the synchronized reset is asserted. Each synchronized reset is asserted at the second edge of its
clock after its port falls and deasserted at the second edge after it rises, so the registers take their reset values
from the third edge after the fall. No register takes a port transfer at such an edge. ``result_valid`` can be high up to the fourth ``core_clk``
edge after ``core_rst_n`` falls, for results already in flight. Data registers are not reset, and no output shows them until
a control register has marked them valid.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - core reset alone
     - Tuples are dropped and, from the fourth ``core_clk`` edge, ``result_valid`` is low while it is asserted;
       other results in flight are lost. When it ends,
       the core runs a clear (256 cycles) before it accepts a command; lookups during it are misses. The miss queue
       returns to 0. A command that was running is abandoned. A command request still pending when the clear ends is
       then carried out. The ring keeps running: STATUS reads core ready 0 from the reset until COUNT has been
       refreshed after the clear. In revision B, STATUS bit 7 keeps its value.
   * - ring reset alone
     - The node forwards nothing while it is asserted (``ring_out_data`` and both strobes are 0), and a partial
       frame is lost. Afterwards it is in the initial state.
       CONTROL, STATUS and COUNT reset. The command fields keep their values. A command that the core has started is
       finished by the core, but not reported. Busy reads 1 until the core has no command in progress and COUNT has
       been refreshed. Lookups continue unaffected. In revision B, bit 7 is cleared with STATUS, and an insert that
       the core finishes afterwards does not set it.
   * - both
     - as both rows above

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a lookup and an insert or delete on the same row
     - the lookup sees the table before or after the whole command; the order is free within the command
   * - a lookup and a clear
     - a lookup that enters from the clear's first cycle to its last is a miss
   * - a host command and a core reset
     - the core starts a command only on a request that is still high after the clear: the command is then carried out
       once, on the empty table. If the node had already taken the acknowledge of an earlier execution, that result
       is reported, the command is not carried out again, and the clear has removed its effect: an insert can then
       read done with COUNT refreshed to 0. A field or COMMAND written during the count refresh that follows is kept
       (Commands and busy)
   * - a host command and a ring reset
     - the core finishes a started command, which then is not reported; a command not yet started may be carried out
       or not. Afterwards busy holds until the core is idle, and the next command gets its own result
   * - a ring frame and a ring reset
     - a write frame whose byte 8 arrives at the first or second ``ring_clk`` edge after ``ring_rst_n`` falls is
       committed, before the reset acts, and the reset then acts on what it wrote; a later one is lost, and nothing of
       it is committed
   * - a STATUS or COUNT read while a command completes
     - the value is captured once, when byte 1 arrives, so all four bytes belong to one moment
   * - a write to a command field while a command uses it
     - discarded, write rejected set (Commands and busy gives when the fields are locked)
   * - revision B: a lookup with flags bits 0 and 1 set that would hit, or that enters during a clear or with
       ``lookup_enable`` 0
     - a miss with the miss queue and filter ID 0, the same result for any number of these conditions; the tag and
       flags are returned unchanged
   * - revision B: an insert's result other than done and a STATUS write, in one ``ring_clk`` cycle
     - bit 7 is set; only a later write clears it
   * - revision B: an insert and a core reset
     - bit 7 follows the reported result. The insert carried out again on the empty table is done and leaves bit 7
       as it was. If the result of the earlier execution is reported instead, bit 7 is set when it is exists or full
