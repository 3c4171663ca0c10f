revb-r19: revision B's ECO routed again from the guides
=======================================================

Two runs of ``flow/fdir_top/revision_b_eco.tcl`` are recorded here: a trial on routed top-r17 of the script that
routes only the changed nets around the kept wires and catches DRT-1231, and ``make revb-eco`` on routed top-r19 with
the script of commit 349c1b5, which routes every signal net again from the global route's guides.

Trial on top-r17: the changed nets around the kept wires
--------------------------------------------------------

The script of revb-r17 with two additions: the guides of the nets that keep their wires are set aside, and when the
detailed router stops on DRT-1231 the named pin's net loses its wires, gets its guides back, and the route starts
again. It ran at 6 threads on a copy of top-r17's final database (``/var/cache`` scratch, outside the build). Violations
after each pass:

.. code-block:: text

   attempt 1 (36 nets)   541   235   then DRT-1231 on column_result[71]$_DFF_P_/SI in pass 2
   attempt 2 (37 nets)   778   461   449   430   430   430   430   (pass limit 6 reached)

The retry worked: the net of ``column_result[71]`` (``_01772_``) was routed again and the router did not stop again.
But the route did not converge. Of the 430 markers left, 411 are metal spacing, and 340 of the markers' sources are
the supply nets: the clock nets of the ring key registers' clock gates and the engine's gated clocks
(``clknet_0_u_ring.u_registers.g_key[*].key_clk`` and others) against VDD and VSS on M1 and M2, near the changed
cells in the ring node. None of those nets had a guide, so the router could not route them again, and the markers
stayed from pass 3 on. The script was therefore changed to route every signal net again from the guides, as the
flow's own detailed route does.

revb-r19: ``make revb-eco`` and ``make revb-gds`` on routed top-r19
-------------------------------------------------------------------

``make revb-eco`` (6 threads) and ``make revb-gds`` (12 threads) ran in a worktree of commit 349c1b5 on the build
folder, on top-r19's final database. The script finds its spares and nets by function, as before, and reports the
gate count of each change (``revision_b_gates.txt``):

.. code-block:: text

   Revision B: 10 ring clock spare clusters within 30 um of STATUS: spare_93 (5.0 um), spare_92 (7.2 um), spare_55 (10.6 um), ...
   Change 1, forced miss (S14 hit select): 3 spare cells of at most 30
     cells: revision_b_spare_inv (INVx2_ASAP7_75t_SL), revision_b_spare_nor2 (NOR2x2_ASAP7_75t_SL), spare_109_nor2 (NOR2x1_ASAP7_75t_L)
   Change 2, insert-failed flag (STATUS bit 7): 13 spare cells of at most 30
     cells: spare_55_inv, spare_55_mux, spare_55_nand2, spare_55_nor2, spare_92_inv, spare_92_mux, spare_92_nand2,
            spare_92_nor2, spare_93_flop0, spare_93_inv, spare_93_mux, ...
   Revision B: 36 nets changed, 31273 signal nets routed again

Its check of the changed registers' functions against revision B's passed before routing. The detailed router, on
every signal net from the guides, without a pass limit, left after each pass:

.. code-block:: text

   pass        0      1      2     3    4   5   6   7
   revb-r19  14,840  3,164  2,792  132  14   1   1   0     (1 h 21 min, 6 threads, beside other runs)

No DRT-1231 occurred. ``make revb-gds`` then ran the flow's final report and GDS merge on the changed database.

Sign-off of revision B
----------------------

``signoff run signoff/fdir_top_revb.toml --record`` at ``-j 10``, one whole run of about 52 minutes; its figures are
in ``runs/signoff.csv`` (setup -40.0 ps, hold -15.5 ps, wire 1,122,550 um). Its ``[frozen]`` table starts from
top-r19's final database. Verdicts:

.. code-block:: text

   PASS  frozen       5 of 5 items passed      (base layers, placement, pins, pin order, outline)
   PASS  equiv        6 of 6 items passed      (compared with scan_enable = 0, scan_mode = 0)
   PASS  rtl          7 of 7 items passed      (11 of 19,679 compare points rest on 20,000 random cycles)
   PASS  bench        16 of 16 items passed
   PASS  routing, lvs, gatesim, design, structure, placement, ...
   FAIL  crossings    5 of 7 items passed      (see below; passes with the corrected entry)
   FAIL  slack        setup -40.0 ps at SS (77 endpoints), hold -15.5 ps at FF (198 endpoints)
   FAIL  electrical   15 slew pins at SS, worst wire11391/A 392 ps, spare_93_nand2/A 356 ps
   FAIL  clocks       port skew 65.3 ps at SS, clock slew 116.4 ps at TT (revision A's tree)
   PASS  drc          3 of 3 items passed      (deck on 828 of 4,140 windows, 40 min)
   PASS  goals        7 of 7 items passed      (no cell added, removed, resized or moved)
   SIGNOFF FAIL fdir_top_revb (not signed off): 26 passed; failed: crossings, slack, clocks, electrical

``crossings`` failed because the configuration named the insert-failed flag by its RTL register,
``u_ring.u_registers.status_insert_failed``, which the ECO'd netlist does not have: the flag is the ring-clock spare
flop ``spare_93_flop0``, which the script chose, and it takes ``held_result`` on the same enable from the synchronised
acknowledge as the status register. The entry now names the spare flops (``spare_*_flop*``) with that reason; run
alone on the same database (``--only crossings``), the check passed, 7 of 7 items. With that entry the whole run's
verdict would be OPEN on the rows that revision B carries over from revision A.

The whole run was then repeated on the same database with the corrected entry (``signoff run
signoff/fdir_top_revb.toml --record``, ``-j 8``, about 75 minutes, ``drc`` 44 of them). It ended in ``SIGNOFF OPEN``:
27 checks passed, ``crossings`` (7 of 7 items), ``frozen``, ``equiv``, ``rtl``, ``drc``, ``routing``, ``lvs`` and
``goals`` among them, and ``slack``, ``clocks`` and ``electrical`` are open on the pending rows, with the same figures
as above. Its figures lay within 2% of ``runs/signoff.csv``, so the file did not change.

The slack, electrical and clock rows of revision B are in ``signoff/pending``: they are revision A's misses, carried
over with the same cells, and the routes that the ECO laid again moved the worst setup path to a core reset path into
``side_valid[13]`` (-40.0 ps). The margin that revision A keeps for the forced miss (132.7 ps on top-r19 against 150)
is revision A's row.
