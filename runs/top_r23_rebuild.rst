top-r23: the top rebuilt from a clean checkout, and the whole make signoff rehearsed
====================================================================================

Purpose: before the release run, which must fit in one session, find out whether a clean checkout rebuilds the top
that the records describe, how long each part of ``make signoff`` takes with the pinned thread counts, and whether
the new parts of ``make signoff`` (revision B's build, views, sign-off and own checks, run beside revision A's
sign-off) work end to end.

How it was run
--------------

- A clean clone of commit 21f2d30 in a folder of its own, with an empty build folder, except that slice-r15's build
  folder was copied in, so that the slice's stages were up to date by their input hashes. The slice had already been
  shown to rebuild identically from a clean checkout (slice-r14 against slice-r13).
- ``make top-gds`` with the pinned ``TOP_CORES`` = 12 and no detailed-route pass limit, alone on the machine apart
  from short runs of 3 threads: 15:25 to 16:40, 75 minutes.
- Then the clone was moved to commit 2ef850a, which changes no input of any stage, and ``make signoff`` was run in it
  (from 17:23), so that its slice and top parts found their stamps current and went straight to the sign-off runs.

The top from a clean checkout
-----------------------------

Every stage's database has the same SHA-1 (the flow's own log line, first 20 characters) as top-r19's, which was
built at 6 threads to global route and 9 in the detailed route:

.. code-block:: text

   stage           top-r23 (12 threads)   top-r19 (6 to 9 threads)   elapsed in top-r23
   3_3_place_gp    85a4904b1b15cb1ac8e0   85a4904b1b15cb1ac8e0        59 s
   4_1_cts         edfedc38ee3aacfda468   edfedc38ee3aacfda468        8 min 30 s
   5_1_grt         a683b3e482bba24ab2dc   a683b3e482bba24ab2dc        12 min 25 s
   5_2_route       6d2f96da3b7a8ad58235   6d2f96da3b7a8ad58235        42 min 2 s
   5_3_fillcell    55f3b62a49916041a565   55f3b62a49916041a565        14 s

The detailed router went through the same counts, 14,717 / 3,178 / 2,415 / 96 / 11 / 9 / 4 / 4 / 0 violations, and
converged after 9 passes without a limit. The final netlist and constraints are byte for byte top-r19's, and the SPEF
differs only in its date line. Synthesis, floorplan and placement took 4 min 30 s, the final report 3 min 49 s, and
the three timing views a few minutes more. top-r23's figures are therefore top-r19's, and the release run, which
builds the same way, can be expected to give them again.

make signoff
------------

``make signoff`` in the clone from 17:23, with the slice's and the top's stamps current (so the first step took
seconds) and the CI run of the landing checks beside it at low priority from 17:56 to about 18:30:

.. code-block:: text

   part            start     end       result
   slice_build     17:23:05  17:23:06  exit 0 (stamps current)
   top_build       17:23:06  17:23:07  exit 0 (stamps current)
   slice_signoff   17:23:06  17:26:49  SIGNOFF PASS fdir_slice, 29 passed (3 min 43 s)
   top_signoff     17:26:49  18:42:17  SIGNOFF OPEN fdir_top, 27 passed; open slack, clocks, electrical
                                       (75 min at -j 6; drc 4,523 s, mutants 1,506 s, routing 901 s)
   revb_build      17:26:49  18:40:46  exit 0 (74 min: synthesis, ECO with every signal net routed again at 9
                                       threads, 63 min; final report, GDS and views)
   revb_signoff    18:42:17  19:18:56  SIGNOFF OPEN fdir_top_revb, 28 passed; open slack, clocks, electrical
                                       (37 min at -j 12; drc 2,190 s)
   checks          18:42:17  18:51:53  exit 2: flat timing misses in func at SS and FF and in shift at FF, the
                                       revision-B margin, the S1 and S14 banks; scan shift, design figures pass
   checks_revb     19:18:56  19:27:35  exit 2: the same misses on revision B's netlist; scan shift and design
                                       figures pass
   handoff         19:27:35  19:27:44  exit 0; the pin orders and spare-cell maps equal the committed ones

The top's sign-off run gave top-r19's figures (setup -35.9 ps at SS, hold -13.4 ps at FF), and its ``record``
check found all 18 main figures within 2% of ``runs/signoff.csv``. Revision B's ECO changed 3 spare cells for the
forced miss and 13 for the insert-failed flag, and its router went through revb-r19's counts (14,840 / 3,164 /
2,792 / 132 / 14 / 1 / 1 / 0); its netlist and database are byte for byte revb-r19's, at 9 threads against 6.

Revision B's sign-off run passed 28 checks (``frozen``, ``equiv``, ``rtl``, ``crossings``, ``drc``, ``lvs``,
``routing``, ``goals`` and ``record`` among them) and left open the three rows that it carries from revision A. The
own checks gave top-r19's and revb-r19's figures: flat timing ``func`` setup -36.1 ps at SS and hold -13.5 ps at FF,
``shift`` hold -7.0 ps at FF on revision A (-40.0, -14.7 and -9.4 ps on revision B); every scan chain shifted (slice 4
chains, top 37, longest 1,334); the design figures passed on both (top SLVT 16.66%, spares 2.39% at 22.9 um); the
revision-B margin read 132.7 ps. ``make signoff`` ended at 19:27:44 with exit status 2, because the own checks
failed on those misses: 2 h 5 min from its start, with the build stamps current.


What it means for the release run
---------------------------------

A clean checkout builds the slice (about 50 minutes at 8 threads, slice-r15) and the top (75 minutes at 12), and
then takes the three sign-off steps above, so ``make signoff`` should take about 4 h 10 min: 52 minutes for the slice, 75 for the top, 75 for revision A's sign-off beside
revision B's build, 37 for revision B's sign-off and 9 for its own checks. The results are
expected to be slice-r15's, top-r19's and revb-r19's again.
