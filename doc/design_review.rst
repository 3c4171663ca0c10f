Design review
=============

The plan of the flow-steering filter was reviewed against the requirements before design work began. The review worked
concrete cases through the plan and recomputed its budgets. Findings R1 to R14 came from that review, and R15 to R19
were found afterwards by working the host handshake and the two resets through it. All fixes are in the specification.
The coverage column names the testbench runs and flow checks that are planned to show each fix, and none of them has run
yet.

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 9 33 20

   * - item
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by (planned)
   * - R1
     - The platform SRAM model ORs write data into the stored word.
     - Insert K, delete K, look up K. Valid stays set, so the lookup still hits. From power-up the clear writes
       0 OR X = X and ``result_hit`` goes X.
     - serious
     - A replacement ``fakeram_256x128`` model, in which a write replaces the word, named for all simulations.
     - ``commands`` (insert, delete, re-insert of another key in one slot) and a four-state run from power-up
       through the clear
   * - R2
     - One row for all slices fills the table early.
     - Random inserts with row = CRC bits 7..0 in all slices met the first ``full`` at about 60% of 8,192.
     - serious
     - Each slice takes a separate 8-bit window of the CRC. The first ``full`` then comes at about 91%.
     - ``fill``
   * - R3
     - A ring reset during a long command hands the next command an old acknowledge.
     - A clear or a starved insert runs, ``ring_rst_n`` pulses, busy drops, and a new command completes on the old
       command's acknowledge without running.
     - serious
     - The core finishes a started command but acknowledges only a request that is still high, and returns core-busy.
       After a ring reset, busy holds until both are low.
     - ``ring_reset`` (reset during a clear and during a starved insert, then a command in the first frame)
   * - R4
     - The revision B gate does not fit a 60 ps margin.
     - With 60 ps of slack kept on the S11 endpoints, a spare 30 um from the hit select adds about 60 um of wire and an
       unsized gate, about 80 ps at SS, and the path fails.
     - serious
     - Revision A keeps 150 ps of setup slack on the S11 hit, queue and filter ID endpoints, with a reserved x2
       cluster within 10 um of the hit select driver.
     - revision A timing on those endpoints and the revision B ECO run
   * - R5
     - Output budget against clock insertion delay.
     - The 400 ps output delay charged from the clock pin, with 400 to 800 ps of insertion delay to S11, fails.
     - none
     - Not a fault, because port budgets count from the mean clock arrival at the port registers. The specification
       says so and holds the S1 and S11 banks within 30 ps of their mean.
     - sign-off port budget and port skew, all modes and corners
   * - R6
     - Link allocation could orphan a chain.
     - A (way 0) and B (way 1, holding the link to row X), C in row X. Delete A, delete B, insert D, insert E. E takes
       a new row and overwrites the link, so C is lost.
     - minor
     - A row is taken only when no way has link valid, and a rewrite of the way that holds the link carries the link.
     - ``commands`` (that sequence, then a lookup of C)
   * - R7
     - The plan had a branch for an empty free-row map.
     - The branch cannot be taken, since 256 level-0 rows link at most 256 level-1 rows.
     - minor
     - Branch removed.
     - ``fill``
   * - R8
     - The frame was shorter than the reference node's.
     - The reference counts nine bytes after the node address.
     - minor
     - Frame of register address, read/write byte, four data bytes, two reserved bytes and the CRC-8.
     - ``ring_frames``
   * - R9
     - Command symbols inside a frame are not fully defined by the reference.
     - A frame cut by initialize, then a good write frame, is counted from the wrong byte and fails or commits shifted
       fields.
     - minor
     - The specification states each command's next state, and any command ends a partial frame without a commit and
       clears the count.
     - ``ring_frames`` (each command symbol at each frame position, then a good frame)
   * - R10
     - A core reset can change the result while the ring samples it.
     - A core reset while the acknowledge is high clears the held result under the ring's sample.
     - minor
     - The held result and count are not cleared by the core reset and change only while the acknowledge is low.
     - ``core_reset`` (reset at each phase of the acknowledge)
   * - R11
     - A spare flop on a gated leaf could miss its event in revision B.
     - A spare flop on a gated leaf, used for the revision B flag, is clocked only while that gate is enabled and misses
       the insert's completion.
     - minor
     - Spare flops hang on ungated leaves only.
     - spare map check of the flow
   * - R12
     - The latency was counted one short.
     - S1 to S11 are eleven register ranks, not ten.
     - minor
     - Latency 11 cycles, with five stages to add.
     - ``workload`` (``FIGURE lookup_latency_cycles``)
   * - R13
     - The SRAM power figure was taken below the platform's.
     - The platform Liberty gives about 3.5 mW for each SRAM at 1.25 GHz, not the 2.0 mW that the requirements take, and
       an IR analysis at 2.0 mW would be optimistic.
     - minor
     - The Liberty figure is kept as the conservative one, with a scaled copy at 2.0 mW if it alone breaks a limit.
       SRAM timing figures are marked as estimates.
     - sign-off IR drop of both levels
   * - R14
     - The clear and the free-row map disagreed.
     - The plan said the clear empties the row maps, which would mark all level-1 rows used.
     - minor
     - A clear marks all level-1 rows free.
     - ``fill`` (refill after a clear by command)
   * - R15
     - A command field written while busy was lost silently.
     - A key word written during an insert is dropped, and the next insert stores a key made of two writes.
     - serious
     - Writes to command fields while busy are discarded and set the sticky write-rejected bit.
     - ``handshake``
   * - R16
     - After a ring reset the acknowledge and core-busy synchronizers read low at once.
     - A clear is running when the ring is reset. Busy drops, and a new command takes the clear's acknowledge.
     - serious
     - The ring reset sets both flops of both synchronizers to 1.
     - ``ring_reset`` (reset during a clear, then a command in the first frame)
   * - R17
     - A ring reset changed the command fields while the core could still sample them.
     - The core samples KEY0 to KEY9 after the synchronized request while a ring reset clears them, and stores a
       corrupted key.
     - serious
     - The command fields are not reset by the ring reset, and writes stay blocked because busy is 1 after it.
     - ``ring_reset`` (reset during an insert, then a lookup of the key)
   * - R18
     - A register read could mix bytes from before and after a command completes.
     - COUNT goes from 0x00FF to 0x0100 between the bytes of one read, which returns 0 or 511.
     - minor
     - The register is captured once, when the read/write byte arrives.
     - ``handshake`` (COUNT read across that step)
   * - R19
     - The entry count was wrong after either domain was reset alone.
     - After a core reset alone COUNT still shows the entries of the cleared table. After a ring reset alone it shows
       zero while the table still holds entries.
     - minor
     - After either reset an internal no-op refreshes COUNT, and core ready waits for it.
     - ``core_reset``, ``ring_reset``
