revb-r17: the revision-B ECO on routed top-r17
==============================================

``make revb-eco`` (``flow/fdir_top/revision_b_eco.tcl``, 6 threads, ``REVB_DRT_PASSES`` = 6) on top-r17's final
database, from a worktree of commit 0df53c8 on the same build folder. This is the first time the script ran past
its cell changes into routing; before, it had only run on placed databases.

Cell changes, as the script reports them (``revision_b_gates.txt``):

.. code-block:: text

   Revision B: 3 ring clock spare clusters within 30 um of STATUS: spare_25 (15.8 um), spare_24 (17.4 um), spare_48 (24.4 um)
   Change 1, forced miss (S14 hit select): 3 spare cells of at most 30
     cells: revision_b_spare_inv (INVx2_ASAP7_75t_SL), revision_b_spare_nor2 (NOR2x2_ASAP7_75t_SL), spare_61_nor2 (NOR2x1_ASAP7_75t_L)
   Change 2, insert-failed flag (STATUS bit 7): 13 spare cells of at most 30
     cells: spare_24_inv, spare_24_mux, spare_24_nand2, spare_24_nor2, spare_25_flop0, spare_25_inv, spare_25_mux,
            spare_25_nand2, spare_25_nor2, spare_48_inv, spare_48_mux, spare_48_nand2, spare_48_nor2
   Revision B: 36 nets routed again

The detailed router, on the 36 nets and the markers they make, left 541 violations after its pass 0 (about 25
minutes) and 235 after pass 1 (about 10 minutes).

In its pass 2 the router stopped with an error, and with it the script and ``make revb-eco``:

.. code-block:: text

   [ERROR DRT-1231] Pin column_result\[71\]$_DFF_P_/SI does not have access point
   Error: revision_b_eco.tcl, 836 DRT-1231

So no revision-B database was written. ``column_result[71]`` is not among the changed cells; the router lost the
access point of a pin on a net that the ECO did not touch. The fix to try next, known from other ECOs on routed
blocks, is to catch DRT-1231, destroy the wires of the named pin's net as well, keep the guides, and route again.
Until then revision B has no routed database, views or sign-off run, and its margin check (127.5 ps on top-r17
against 150) stays open.
