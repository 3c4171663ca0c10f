top-r07 to top-r09: the slice's own views, the clock tree and the first global routes
=====================================================================================

The top was placed on the slice's own views for the first time, written from slice-r11's final database with
propagated clocks, one corner a session (slow, typical and fast), in place of the stand-in abstract of top-r06.

Slice clock pins before the tree
--------------------------------

The floorplan hook set the slice clock pins 278.8 ps early until the tree was built, so that placement would see the
budgets that the slices' arcs assume. The timer already does this for an ideal clock: it subtracts the clock tree
path of the slice's view at the pin. The early latency was counted twice, and the slice's reset input missed by
103.5 ps at placement:

.. code-block:: text

   -278.8  521.2   clock network delay (ideal)
   -188.9  307.3   macro clock tree delay
   -210.8   96.4   library setup time
           -103.5   slack (VIOLATED)

Without the latency the same path has +175.3 ps, and the placed top's worst setup slack at SS was -20.8 ps, on the
hit select. The latency was removed from the hook (top-r08 on).

Clock tree
----------

The tree builder balances the slices' clock pins against the registers with the insertion delay of the slices' views
(189 ps to 279 ps at SS). It put nine BUFx16f delay buffers (205 ps) between the root and the register tree, so that
the top's registers arrive at SS about 730 ps after the clock port and the slice pins about 430 ps after it:

.. list-table::
   :header-rows: 1

   * - sinks (top-r07, SS late / FF early)
     - mean
     - range
   * - every core_clk register
     - 734.7 / 415.2 ps
     - 679.6 to 828.7 ps at SS
   * - S1 registers (tuple inputs)
     - 772.3 / 442.9 ps
     - 756.5 to 788.0 ps at SS
   * - result registers
     - 747.2 / 426.2 ps
     - 735.1 to 757.8 ps at SS
   * - slice clock pins
     - 433.7 / 274.6 ps
     - 419.2 to 445.2 ps at SS

Two consequences were found on the tree:

* The S1 bank at the west end arrived up to 53 ps after the mean at SS, over the sign-off's port-register limit. A
  new hook (flow/fdir_top/post_cts.tcl) feeds each twig that clocks port registers from the net on its path to the
  root that brings them nearest the mean. On top-r07's tree it took the S1 bank's latest register from +53 to
  +47 ps at SS, which is not enough.
* Port budgets count from the register nearest the mean, and the timer gives that reference no credit for the clock
  path it shares with the capturing register. With 5% derates on a 730 ps tree, every input and output path pays
  about 73 ps at SS. The tuple inputs, whose lane select drives 322 multiplexers in front of S1, missed by 84.8 ps
  after the tree (top-r09), while the result outputs kept 217 ps.

The reset ports had their 800 ps bound counted from the mean register arrival, which put the 730 ps of latency into
an asynchronous path (-222 ps). They now count from the port itself (``against = "pin"`` in the top's sign-off
configuration).

Placement and global routing
----------------------------

The placer's routability mode took 29 minutes on top-r07 and inflated the cells by 109%. A global route of that
placement without the platform's 25% track reserve used 9.5% of the tracks and left 2 tiles over capacity after five
iterations. top-r09 was placed without the routability mode, in 4 minutes, and its global route at the platform's
reserve left 17,330 tiles over capacity after five iterations, around the east end of the hash bank. The routability
mode was restored, and the global route now keeps 5% of the tracks (flow/fdir_top/pre_global_route.tcl).
