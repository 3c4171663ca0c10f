Design review
=============

The plan of the flow-steering filter was reviewed against the requirements before design work began. The review worked
concrete cases through the plan and recomputed its budgets. Findings R1 to R14 came from that review, and R15 to R19
were found afterwards by working the host handshake and the two resets through it. R20 to R38 cover later changes (the
slice's added stage, the beat select behind S1, the cell count found at trial synthesis, the beat select moved in front
of S1, the two-cycle broadcast, the grouped select behind S1, the column carry, the top's leaf clusters, its banks,
its reset launch, the command fields' bank taken back, the far clock sinks and early port twigs, the core reset's
root, the clock repair on the routed top, the designed trunk of the top's clock and its balance on a route, the ring
node at a ring reset, the gated branches against the trunk, the repairs of the routed top), worked
through the same way. All fixes are in the specification.

Stage numbers are those of the current pipeline, in which the result registers are S14. The reviewed plan numbered
them S11.

The last column names the bench run, script or flow check that exercises each fix. The bench runs are ``workload``,
``core_reset`` (which ends with the reset race sweep), ``ring_reset``, ``commands``, ``fill``, ``frames``,
``handshake`` and ``random`` (two seeds), and the four-state run is ``tests/four_state/run.sh``. Items marked "not run yet" have no result so far. The
table does not record pass or fail, and a figure is quoted only beside the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 6 22 30 9 33 20

   * - item
     - finding
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - The platform SRAM model ORs write data into the stored word.
     - Insert K, delete K, look up K. Valid stays set, so the lookup still hits. From power-up the clear writes
       0 OR X = X and ``result_hit`` goes X.
     - serious
     - A replacement ``fakeram_256x128`` model, in which a write replaces the word, named for all simulations.
     - ``commands`` (insert, delete and another key in the same slot, then lookups of both), four-state run (power-up
       through the reset's clear and a clear command, with lookups)
   * - R2
     - One row for all slices fills the table early.
     - Random inserts with row = CRC bits 7..0 in all slices met the first ``full`` at a median of 4,976 of 8,192
       filters in a fill model of the placement policy.
     - serious
     - Each slice takes a separate 8-bit window of the CRC. The same model then met the first ``full`` at a median of
       7,450.
     - ``fill`` (first ``full`` at 7,567 of 8,192 filters on its seed)
   * - R3
     - A ring reset during a long command hands the next command an old acknowledge.
     - A clear or a starved insert runs, ``ring_rst_n`` pulses, busy drops, and a new command completes on the old
       command's acknowledge without running.
     - serious
     - The core finishes a started command but acknowledges only a request that is still high, and returns core-busy.
       After a ring reset, busy holds until both are low.
     - ``ring_reset`` (reset during a clear and during an insert held back by back-to-back tuples, then COMMAND written
       in the first frame), ``handshake``
   * - R4
     - The revision B gate does not fit a 60 ps margin.
     - With 60 ps of slack kept on the S14 endpoints, a spare 30 um from the hit select adds about 60 um of wire and an
       unsized gate, about 80 ps at SS, and the path fails.
     - serious
     - Revision A keeps 150 ps of setup slack on the S14 hit, queue and filter ID endpoints, with a reserved x2
       cluster within 10 um of the hit select driver.
     - revision A timing on those endpoints (``make check-revision-b``: 150.9 ps on top-r14's clock-built database,
       estimated; 116.1 ps on the routed top-r14 and 132.7 ps on top-r19, missed; 205.3 ps on the routed top-r35) and the
       revision B ECO run (revb-r19, on top-r19)
   * - R5
     - Output budget against clock insertion delay.
     - The 400 ps output delay charged from the clock pin, with 400 to 800 ps of insertion delay to S14, fails.
     - none
     - Not a fault, because port budgets count from the mean clock arrival at the port registers. The specification
       says so and holds the S1 and S14 banks within 30 ps of their mean.
     - sign-off port budget and port skew of the slice, all modes and corners (slice-r14, 38.7 ps); the top's in the
       whole run of top-r14 (``clocks`` open only on clock slew at TT); ``make check-port-banks``
       against the specification's 30 ps on the routed top-r14: S1 -4.0 to +35.6 ps and S14 -30.3 to -23.7 ps at SS
       (missed), within 27.1 ps at FF
   * - R6
     - Link allocation could orphan a chain.
     - A (way 0) and B (way 1, holding the link to row X), C in row X. Delete A, delete B, insert D, insert E. E takes
       a new row and overwrites the link, so C is lost.
     - minor
     - A row is taken only when no way has link valid, and a rewrite of the way that holds the link carries the link.
     - ``commands`` (that sequence, then lookups of C)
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
     - ``frames``
   * - R9
     - Command symbols inside a frame are not fully defined by the reference.
     - A frame cut by initialize, then a good write frame, is counted from the wrong byte and fails or commits shifted
       fields.
     - minor
     - The specification states each command's next state, and any command ends a partial frame without a commit and
       clears the count.
     - ``frames`` (each of the 16 codes at each frame position, then a good frame)
   * - R10
     - A core reset can change the result while the ring samples it.
     - A core reset while the acknowledge is high clears the held result under the ring's sample.
     - minor
     - The held result and count are not cleared by the core reset and change only while the acknowledge is low.
     - ``core_reset`` (reset during a clear and during an insert). The phase of the acknowledge at the reset is not
       steered.
   * - R11
     - A spare flop on a gated leaf could miss its event in revision B.
     - A spare flop on a gated leaf, used for the revision B flag, is clocked only while that gate is enabled and misses
       the insert's completion.
     - minor
     - Spare flops hang on ungated leaves only.
     - spare insertion of the flow ties each spare flop to the ungated clock of its region, and the spare-cell map
       (``make handoff-files``, ``scripts/spare_map.tcl``) fails on a spare flop clocked through a clock gate.
   * - R12
     - The plan's latency was counted one short.
     - The plan gave one cycle less than its register ranks, so a testbench built on it would fail every lookup.
     - minor
     - The latency is the number of register ranks from S1 to the result registers, carried by ``fdir_pkg`` and the
       interface note. It is 14 cycles since R26.
     - ``workload`` (``FIGURE lookup_latency_cycles``, 14)
   * - R13
     - The SRAM power figure was taken below the platform's.
     - The platform Liberty gives about 3.5 mW for each SRAM at 1.25 GHz, not the 2.0 mW that the requirements take, and
       an IR analysis at 2.0 mW would be optimistic.
     - minor
     - The Liberty figure is kept as the conservative one, with a scaled copy at 2.0 mW if it alone breaks a limit.
       SRAM timing figures are marked as estimates.
     - sign-off IR drop of the slice (slice-r14, 0.48% at the Liberty's SRAM power); the top's ``ir`` passed in the
       whole run of top-r14
   * - R14
     - The clear and the free-row map disagreed.
     - The plan said the clear empties the row maps, which would mark all level-1 rows used.
     - minor
     - A clear marks all level-1 rows free.
     - ``commands`` (insert and delete after a clear command), ``handshake`` (255 inserts after a clear), ``random``
   * - R15
     - A command field written while busy was lost silently.
     - A key word written during an insert is dropped, and the next insert stores a key made of two writes.
     - serious
     - Writes to command fields while they are locked, from a COMMAND write until the core is idle after that
       command, are discarded and set the sticky write-rejected bit.
     - ``handshake`` (key word written during a clear, then an insert with the old word)
   * - R16
     - After a ring reset the acknowledge and core-busy synchronizers read low at once.
     - A clear is running when the ring is reset. Busy drops, and a new command takes the clear's acknowledge.
     - serious
     - The ring reset sets both flops of both synchronizers to 1.
     - ``ring_reset``, ``handshake`` (reset during a clear, then a command as soon as busy falls)
   * - R17
     - A ring reset changed the command fields while the core could still sample them.
     - The core samples KEY0 to KEY9 after the synchronized request while a ring reset clears them, and stores a
       corrupted key.
     - serious
     - The command fields are not reset by the ring reset, and writes to them stay blocked after it until the core
       is first seen idle.
     - ``ring_reset`` (reset during an insert, then lookups of the key)
   * - R18
     - A register read could mix bytes from before and after a command completes.
     - COUNT goes from 0x00FF to 0x0100 between the bytes of one read, which returns 0 or 511.
     - minor
     - The register is captured once, when the read/write byte arrives.
     - ``handshake`` (COUNT read twelve times while an insert takes it from 255 to 256)
   * - R19
     - The entry count was wrong after either domain was reset alone.
     - After a core reset alone COUNT still shows the entries of the cleared table. After a ring reset alone it shows
       zero while the table still holds entries.
     - minor
     - After either reset an internal no-op refreshes COUNT, and core ready waits for it. The refresh locks no
       command field: a field written during it is kept, and a COMMAND written during it waits for it and is then
       carried out and reported.
     - ``core_reset`` (its reset race sweep: a core reset swept across a command's field and COMMAND writes),
       ``ring_reset``, ``handshake``
   * - R20
     - The level-1 compare, the merge and the response register did not fit one cycle.
     - At global placement of the slice (SS), the path from the level-1 SRAM read data through the 320-bit compare and
       the merge into the response register missed 800 ps by 42 ps.
     - serious
     - The level-1 compare ends in its own register (S9), and the merge and response register follow at S10. The
       slice answers five cycles after its request, and the lookup latency rose by one cycle, to 12 (13 since R24, 14 since R26).
       The margin of R4 moves with the result registers.
     - slice placement slice-r04 (setup WNS +10.5 ps at SS), ``workload``
   * - R21
     - With the beat select behind S1, the engine's beat register was read one cycle after its beat was taken.
     - An insert's low-word beat is taken at one edge. If the engine loaded the high-word beat at the same edge, the
       lanes selected in the next cycle would be the high word's, and w0 and w1 would be written with w2's data.
     - serious
     - The engine loads its beat register only in cycles in which it offers no beat, with one reload cycle between the
       two write beats of a command. Since R23, S1 captures the lanes at the edge that takes the beat and the hazard
       no longer arises, but the rule and the reload cycle are kept.
     - ``commands``, ``random`` (two seeds), ``workload`` (inserts and deletes with 20 tuples in every 21 cycles)
   * - R22
     - The design is far below the requirements' cell estimate.
     - The estimate of 183,000 placed cells rests on 21,000 cells a slice. Trial synthesis gives 5,783 cells a slice at
       ``WAYS`` = 2, and the design comes to about 74,000 placed cells (87,000 at ``WAYS`` = 3).
     - minor
     - None in the design. ``WAYS`` = 3 needs 144 SRAMs instead of 96, breaks the slice floorplan of facing way pairs
       and still stays under half the estimate, and no logic is added to reach a size. ``WAYS`` stays 2, and the cell
       count is reported as measured.
     - trial synthesis of the slice at ``WAYS`` = 1, 2 and 3, placed cell count of each flow run
   * - R23
     - The beat select behind S1 spread its select net over the whole hash.
     - At the top's placement with stand-in slice views (SS), the worst path, at -190 ps, ran from the S1 beat-select
       register through a 400 ps buffer tree over the whole hash into the S2 CRC partial registers.
     - serious
     - The select between tuple and engine beat sits in front of the S1 lane registers, next to the tuple pins.
       ``tuple_valid`` and the engine's offer select the lanes inside the 350 ps input budget, and S1 to S2 holds only
       the partial XOR trees.
     - top timing at placement, tuple inputs to S1 and S1 to S2 (no figure recorded yet), ``commands``, ``random`` (two
       seeds), ``workload``
   * - R24
     - A single broadcast register at the spine centre cannot reach the far slices in one cycle.
     - At the next top placement, the path from S4 to ``request_lanes`` of slice 3 arrived at 696 ps at SS, 146 ps
       after the slices' 550 ps input budget.
     - serious
     - A new stage S5 holds one register copy of the beat (kind, lanes and the two rows) for each column, between its
       north and south slice (``fdir_broadcast``, four instances). Synthesis keeps that module's hierarchy
       (``SYNTH_KEEP_MODULES``), because flat synthesis merges equal registers. Each copy also registers the core
       reset for its two slices. The plan's reset copy for each slice had been merged by flat synthesis into one flop
       that drove all eight. The latency became 13 cycles, and the engine takes its search
       statuses ``SLICE_LATENCY`` + 1 cycles after S4.
     - top timing at placement, S4 to S5 and S5 to the slice request pins (top-r12, met within +3.1 ps at SS overall), ``workload`` (1,190.5 Mpps,
       ``FIGURE lookup_latency_cycles``, 13), ``commands``, ``fill``, ``random`` (two seeds), ``core_reset``
   * - R25
     - Port budgets pay for the derates of the whole clock tree, and the select in front of S1 did not fit.
     - After the top's clock tree (top-r09), ``tuple_valid`` to the S1 lane registers missed by 84.8 ps at SS. The
       register that the input budget counts from and the S1 register share no credited clock path, and 5% derates on
       their latencies of about 730 ps took about 73 ps.
     - serious
     - The tuple lanes and the engine's beat lanes are registered apart at S1, and the select sits behind S1 in ten
       groups of 32 lanes, each with its own select register (``fdir_lane_select``, kept apart in synthesis).
     - ``workload``, ``commands``, ``random`` (two seeds), top timing after the clock tree and at sign-off
   * - R26
     - The west columns' responses cannot reach the final merge in one cycle.
     - On the placed top (top-r11) the path from column 0's merge register through the hit masking into the final
       merge register ran about 750 um along the spine and missed by 62.5 ps at SS, and by up to 173 ps after the
       clock tree (top-r07 to top-r10).
     - serious
     - A new stage S12 carries each column's hit and result one register rank east, in all four columns, so that the
       latency stays one constant. The latency is 14 cycles, two under the limit.
     - ``workload`` (1,190.5 Mpps, ``FIGURE lookup_latency_cycles``, 14), ``random`` (two seeds), top timing at
       placement (top-r12, +3.1 ps at SS) and at sign-off (top-r14, whole run: the worst setup
       path, -54.3 ps at SS, runs from ``carried_result[1]`` into ``merged_result[1]``, whose clock arrives 148 ps
       before the launch register's)
   * - R27
     - The top's leaf clusters are left to the tree builder, which made them up to 130 um wide.
     - On top-r14 a leaf buffer clocked spare flops and column registers up to 120 um away, and their clock slew at TT
       was 127.9 ps against the 60 ps limit. A register moved to another leaf changes its arrival, so port registers
       and the S1 and S14 banks must be measured again after the change.
     - serious
     - Leaf clusters of at most 20 registers in 40 um, and a register still more than 50 um from its leaf buffer moves
       to the nearest leaf buffer at most half as far with fewer than 32 pins (``flow/fdir_top/far_sinks.tcl``), ahead
       of the port-register twig passes.
     - clock tree stage of top-r15 (register-tree leaves reach at most 63 um; S1 bank +35.0 ps at SS, still beyond
       30 ps, ``make check-port-banks``). Clock slew on a routed top not measured yet.
   * - R28
     - The banks' regions hold only registers, and the hash bank holds the command fields and squeezes column 0's
       request bank.
     - The placer counts a region as full for every cell outside its group, while the logic between the banked
       registers is pulled into the regions by its wires: the placer's loop for free cells never converged and
       legalization packed tiles to 0.84 to 0.92 of cell area (top-r15). Column 0's request bank had 41 um of the
       140 um that its pins span, and the command fields, fed from the ring node at the centre, stacked against the
       hash bank's east edge. The detailed router's markers stayed in those corners (top-r14, top-r15).
     - serious
     - The regions are removed after the first placement and the placer goes on without them from where it stopped
       (``FINISH_DENSITY_PENALTY``); the hash bank ends at 100 um, column 0's request bank gets 71 um and the command
       fields get a bank north of it (``flow/fdir_top/floorplan.tcl``, ``post_global_place.tcl``). Every placed
       registered path keeps its bank, so the timing figures are taken again at each stage.
     - placement trials and top-r16 (runs/top_r16_place.rst: densest tile 0.73 against 0.86 to 0.92); the
       routed figures are in the run records that follow it
   * - R29
     - The core reset's synchroniser must reach the whole spine's synchronous resets in one cycle from the centre.
     - Its paths to the broadcast copies of columns 2 and 3, about 350 um east, missed setup by up to 116.4 ps at
       SS at global route on top-r16, behind a leaf that the tree builder made late, and repair could not mend them.
     - serious
     - The synchroniser's second stage is clocked at least 100 ps earlier than its leaf (``RESET_EARLY_PS``,
       ``flow/fdir_top/early_launch.tcl``). It is not a port register, so the 30 ps bank limit does not apply to it;
       the reset paths to registers near it lose the same hold slack, which the flow's hold repair restores in both
       modes.
     - the clock-tree database of top-r16 (column 3's ``kind_out[0]`` from -51.4 to +85.9 ps at SS) and the routed
       runs after it
   * - R30
     - The command fields have a bank of their own, north of column 0's request bank (R28).
     - Their loads are the engine's beat registers in the hash bank, and the bank pulled the engine's beat logic east:
       on top-r17, 242 of the 511 setup misses at sign-off ran from the engine's state at the west end to its beat
       lanes (-95.7 ps at SS). The same floorplan without that bank had met setup at global route (+0.1 ps).
     - serious
     - The command fields are in the hash bank again (``flow/fdir_top/floorplan.tcl``). The tile that the bank was
       made for (0.73 of cell area on top-r16) lies below top-r17's densest tile (0.80), which routed clean, since
       the placer now spreads to the end without the regions.
     - top-r19 (runs/top_r19_route.rst): no engine-state path among the misses after the tree or at global route
   * - R31
     - Registers far from their leaf buffer keep it when no near leaf can take them, and a twig of port registers that
       arrives early stays early.
     - On top-r17 twelve leaves drove registers 60 to 141 um away (spare flops, ``side_tag[1][5]`` behind a
       ``max_length`` repeater that the pass did not follow), all of them among the 67 clock pins over the 60 ps slew
       limit at TT. The twig passes could only feed a twig from higher up, which makes it earlier, and the result
       registers (S14) arrived 53.7 to 65.3 ps before the mean at SS, which also took that much from the revision-B
       margin on their paths. The estimates that the passes used had a third of the clock wires' routed resistance.
     - serious
     - Far registers get a leaf buffer of their own, a copy of their leaf fed from the same net; the pass follows
       ``max_length`` repeaters too; an early twig whose loads are all leaf buffers gets up to three copies of itself
       in series (``flow/fdir_top/far_sinks.tcl``, ``post_cts.tcl``). The top's estimates use the clock and M6 wire
       values and the signal wire capacitance measured on routed top-r17 (``flow/fdir_top/set_rc.tcl``). The
       copies shift the registers under them, whose paths are then repaired with the rest.
     - the clock-tree stage of top-r18 and top-r19, and routed top-r19 (runs/top_r19_route.rst)
   * - R32
     - The core reset reaches the spine from wherever the placer puts the gates between its synchroniser and the net
       ``core_reset``.
     - Those gates also feed reset logic at the west end and were placed there: on top-r18 ``core_reset``'s driver
       stood 280 um west of the synchroniser at the centre, and the reset path to column 3's broadcast ran west and
       back east through 27 repeaters, -96.7 ps at SS after the tree and -186.5 ps at global route after repair.
     - serious
     - The gates on the shortest way from the synchroniser's output to ``core_reset``'s driver are placed beside the
       synchroniser after global placement (``flow/fdir_top/post_global_place.tcl``), so the resizer builds the
       net's tree from the centre. The reset's other fan-out is left to placement.
     - top-r19: setup met after the tree (+0.0 ps at SS); at global route the worst path, -49.0 ps into
       ``side_valid[13]``, is still a reset path, through a gate that the pass does not move (runs/top_r19_route.rst)
   * - R33
     - The top's clock tree is repaired only before routing, on estimated wires, and the port budgets were balanced
       against the mean of the port registers.
     - On routed top-r19, twig nets of up to 228 um and 25 leaf buffers reached their far loads 106 ps after their
       driver with 317 ps of slew, registers hung on branch nets of up to 243 um, and the S1 and S14 banks lay
       +63.6 and -61.2 ps from the clock's mean at SS. The sign-off, and the helper that the SDC sources for the port
       budgets, count from the mean over every register of the clock, each midway between its early and late arrival.
     - serious
     - The ECO round repairs the clock tree on the routed database before the data paths
       (``flow/fdir_top/clock_eco.tcl``): long twig nets split, far sinks on leaf buffers that keep their arrival,
       early gated branches and port-register leaves delayed to the clock's mean, late twigs fed from higher up, and
       bounded useful skew for leaves that capture setup misses; changed nets get a wire model written as SPEF. Hold
       cells that cost setup after the clock moves are made smaller, and every signal net is routed again
       (``flow/fdir_top/reroute.tcl``). The round stays off by default until a whole sign-off run judges it.
     - trials top-r20 and top-r22 (runs/top_r20_eco.rst); the west S1 bank stays about 40 ps late in the round's
       model, a fault of the tree as built
   * - R34
     - The tree builder's H-tree serves a block as wide as it is high; the top's spine is 917 um wide and 60 um high.
     - The builder splits its region in x and y by turns, and its y splits move almost nothing on the spine, so its
       last level ended on 16 points with regions about 115 um wide: on top-r25's clock-tree database (estimated at
       SS) each of those nets fed up to 25 leaf buffers over up to 223 um, with up to 494 ps of slew at their inputs
       and 150 ps of spread among the leaves of one net, and the core clock's registers spread from 730 to 960 ps
       (standard deviation 43.1 ps). The S1 bank reached +36.2 ps of the mean. Routed (top-r19), the banks lay
       +63.6 and -61.2 ps from the mean, and the worst setup path launched from a leaf 158.5 ps behind its twig.
     - serious
     - The register tree's upper levels are rebuilt after the tree builder (``flow/fdir_top/trunk.tcl``): a binary
       trunk in x only from the root buffer at the spine's centre to 16 taps 55.9 um apart, the edges of each level
       equally long with the same number of repeaters, twigs of at most 8 leaf buffers, every leaf the same number of
       buffers from the root; once the other passes are done, taps more than 10 ps early get copies of their buffer
       in front, and the delay chain above the root loses buffers while that brings the leaves nearer their old mean
       arrival, against which the slices were balanced. The port-twig passes are skipped on the trunk. The core reset's synchroniser launches early through
       a leaf buffer of its own. Far registers go only to a leaf within 25 um and of fewer than 24 pins, else to a
       new leaf fed from the nearest twig.
     - clock-tree stage and global route of top-r26 to top-r32, and routed top-r32 (runs/top_r26_trunk.rst): routed,
       the west half's trunk came 82 ps after the east half's and the banks missed as before; R35 takes it on
   * - R35
     - The designed trunk is balanced on the clock-tree stage's estimate, which gives every clock wire the leaves'
       values and cannot see where the router takes a net.
     - Routed top-r32: the west half's trunk nets took 1,690 um of wire against the east half's 996 um, in detours
       around the crowded banks, and its twigs were clocked 82 ps after the east half's. On top-r33's global route
       the early launch's leaf buffer, hung on the west half's first edge 160 um from its driver, made that edge's
       node 47 ps late. On the first global route of top-r35's clock-tree database the taps' twigs spread from 669.9
       to 772.2 ps at SS, against 8 ps on the estimate, and the trunk's registers came 74.8 ps after the gated
       branches' mean.
     - serious
     - Clock nets above the leaves are routed on M5 to M7 (``flow/fdir_top/pre_global_route.tcl``). The early
       launch's leaf buffer is fed from the trunk's root net through a delay chain beside the register
       (``flow/fdir_top/early_launch.tcl``). After the clock-tree stage the database is routed globally once, in a
       session of its own, and the taps and the delay chain above the root are corrected on that route
       (``flow/fdir_top/trunk_balance.tcl``).
     - top-r33 to top-r35 (runs/top_r33_trunk_route.rst): routed top-r35 spread its registers with a standard
       deviation of 18.6 ps (43.4 ps on top-r25), and its sign-off run passed hold and port skew at every corner
       and missed setup by 31.4 ps on 20 endpoints
   * - R36
     - The ring node formed its register write from the byte count, the frame type and the CRC compare of the state
       before the edge, with no term for the ring reset.
     - A KEY0 write frame whose byte 8 arrives at the third ``ring_clk`` edge after ``ring_rst_n`` falls, the first
       edge at which the synchronized reset is asserted: the command fields, which have no reset, take the write
       while CONTROL and STATUS are reset, and KEY0 reads the new word after the reset.
     - serious
     - The node's symbol decode carries the synchronized ring reset, so no register of the node or behind it takes a
       symbol at an edge at which the reset is asserted. The core clock's only port transfer, a tuple, is taken
       through registers whose synchronous reset wins at such an edge.
     - ``ring_reset``, whose last step places byte 8 of a KEY0 write at each of the first five edges after the fall
   * - R37
     - The tree builder balances each clock gate's branch against its own register tree, which the designed trunk
       replaces, so each gated branch keeps the offset that the builder's delay chains gave it.
     - On the first global route of top-r38's clock-tree database, against the mean of the core clock's registers
       outside the trunk, the engine's select, rows, decision and target branches came 110 to 193 ps late at SS
       and the beat and status branches 32 and 38 ps early. Unaligned, hold repair at global route had -101.8 ps to
       mend on the engine's target registers and inserted 1,584 buffers without closing.
     - serious
     - On the same first global route, before the trunk is balanced, each gated branch is brought to the mean of the
       core clock's registers outside the trunk, against which the slices' clock pins were balanced: delay buffers above gates
       whose branches are all late are taken out, a gate still late is moved up the chain above it, and an early
       gate gets copies of the chain's buffer in front (``::align_gated_branches`` in ``flow/fdir_top/trunk.tcl``).
     - top-r38 (runs/top_r38_ring_reset.rst): the branches -10.4 to +21.8 ps of that mean on the estimate, and the
       sign-off run met functional hold at every corner
   * - R38
     - Three of the flow's own steps leave faults that only the routed database shows: the global route's hold cells
       are judged for setup on the route's estimate, the wide-leaf split hangs its copies on the twig above the
       leaf, which the trunk limits to 8 leaf buffers, and the resizer leaves a net that the constraints hold
       constant.
     - Routed top-r38: HB4 cells from the global route's hook cost ``u_engine.beat_lanes[225]`` and ``[132]`` 140 ps
       each at SS (setup -157.2 ps), ``trunk_twig_1_0`` drove 16 leaf buffers with 109.8 ps of slew, which put
       the S1 bank up to +38.5 ps from the core clock's mean, and ``scan_mode`` reached its loads at 561 ps.
     - serious
     - Two stages after the detailed route repair the routed database on its own extraction: the ECO round
       (``flow/fdir_top/route_eco.tcl``, ``clock_eco.tcl``) takes out hold cells that cost setup, splits the
       overloaded twig, balances far sinks, gated branches and port leaves, buffers inputs that the resizer leaves,
       and repairs slews, setup and hold; the finishing round (``flow/fdir_top/finish_eco.tcl``) restores
       revision B's margin on the S14 inputs, puts delay cells to a hold margin at FF and SS, and keeps the scan
       ports' channel to M7. Each routes every signal net again.
     - top-r39 (runs/top_r39_eco.rst)
