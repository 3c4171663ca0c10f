top-r15: global placement without the routability rounds
=========================================================

Global placement of the top took 78 minutes on top-r14, for about 23,000 movable cells. Its log shows why. The placer
ran one Nesterov loop for the core and one for each of the eleven register banks, whose regions hold the pipeline
stages' registers. With the routability mode on, it reverted to a snapshot and inflated cells seven times and more,
because its congestion estimate stayed above its target (1.060 to 1.028 on top-r12) while global routing used only
9% of the tracks. At the step coefficient of 1.02, which top-r14 used to avoid a divergence stop (GPL-0307), the
banks' penalties grew slowly, and the ring bank stayed at an overflow of 0.87 to 0.92 for thousands of iterations.

The hot spot that held the detailed router on top-r14 comes from the same loop. When the placer stopped, the hash
bank's region had not converged. Its registers, whose loads all lie east, stood packed against the bank's east edge.

We placed the top on the slice's stand-in views from the same floorplan in three ways and timed each:

.. list-table::
   :header-rows: 1

   * - trial
     - global placement
     - hash bank overflow at the end
     - densest 10 um tile after legalization
   * - routability mode, step 1.02 (top-r14's settings)
     - stopped by hand after 14 minutes (6 threads), in its seventh routability round at iteration 5,390
     - 0.63 to 0.69 in each round
     - not reached
   * - no routability mode, step 1.02
     - 4 minutes 47 seconds (3 threads)
     - 0.70 (the placer stopped on a divergence in the S4 bank)
     - 0.92 at x = 130 um, the hash bank's east edge
   * - no routability mode, stock step 1.05
     - 3 minutes 38 seconds (3 threads)
     - converged at iteration 231
     - 0.74 at x = 430 um (S4 bank); the hash bank's edge is not among the six densest

The flow now runs the placer without its routability mode and at the stock step (``flow/fdir_top/config.mk``). On the
slice's own views (slice-r15), top-r15's global placement took 3 minutes 18 seconds at 10 threads, and placement
from synthesis to the legal placement about 6 minutes. Eight of the eleven banks converged. The core's loop
reverted to iteration 254 on a divergence, at an overflow of 0.193:

.. code-block:: text

   [INFO GPL-1016] Region 'hash_bank' placement finished at iteration 224
   [WARNING GPL-0999] Revert to iter:  254 overflow: 0.193 HPWL: 1245311442
   Took 175 seconds: global_placement -density 0.55 ... -timing_driven -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05

Densest 10 um tiles of the legal placement (``3_place.odb``), against 1.05 at the hash bank's east edge on top-r14's
globally routed database:

.. code-block:: text

   tile x   160 y   210 density 0.86   (column 0's S5 copies)
   tile x   420 y   210 density 0.84   (S4 bank)
   tile x   170 y   210 density 0.68
   tile x   450 y   230 density 0.64

Setup at SS after detailed placement is +0.1 ps and hold at FF -1.3 ps (flow's report, before the clock tree), with
25,642 cells. Global routing then had no overflow after three extra iterations and used 10.9% of the tracks.

Cell padding trial
------------------

The placer's divergence stop left three 10 um tiles of top-r15 at 0.84 to 0.92 of cell area (runs/top_r15_route.rst).
Steps of 1.03 and 1.04 diverged in the same way, right after the timing-driven step that keeps its repair buffers near
an overflow of 0.2, and left tiles of 0.90 to 0.92. A trial that kept none of those buffers (``GPL_KEEP_OVERFLOW`` = 0)
stopped with GPL-0307 at iteration 270, since it had no snapshot to return to.

A trial with two sites of padding on each side of every cell, in global and detailed placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT`` and ``CELL_PAD_IN_SITES_DETAIL_PLACEMENT`` = 2), was taken to global routing
from the same floorplan at 13 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - top-r15
     - padding trial
   * - densest 10 um tiles after legalization
     - 0.86, 0.84, 0.68
     - 0.75 (S4 bank), 0.60, 0.58
   * - setup at SS after the clock tree's repair (flow)
     - -5.4 ps, TNS -0.02 ns
     - -96.2 ps, TNS -0.37 ns
   * - S1 bank's far-leaf twig from the mean at SS
     - +35.0 ps
     - -0.3 ps
   * - global route overflow / track use
     - 0 / 10.9%
     - 0 / 10.8%
   * - setup at SS after the repair at global route (flow)
     - -44.3 ps, 4 endpoints, TNS -0.10 ns
     - -52.5 ps, 178 endpoints (slice 7's inputs), TNS -2.09 ns

The trial was stopped in the hold repair of global routing, for the end of the session, so its detailed route is not
known. Padding spreads the dense banks, but it costs setup at global route, and it is not adopted yet.
