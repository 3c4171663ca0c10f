top-r12: the column carry and a 60 um spine, placed, clock-built and globally routed
====================================================================================

top-r12 is the first top on the RTL with the column carry (S12) and on the 60 um spine, built at 8 threads on the
views of slice-r14. It was taken through global routing in this session; detailed routing was still in its first
pass at hand-in, so there is no routed database, GDS or whole sign-off run of the top yet.

.. image:: img/top_r12_place.png

The placed top. The placer's routability mode spread the west half of the spine (hash and request banks) and left
the east half sparse.

.. list-table::
   :header-rows: 1

   * - stage
     - top-r11 (50 um spine)
     - top-r12 (60 um spine, column carry)
   * - placed, setup WNS / TNS at SS
     - -62.5 / -62.5 ps (``merged_hit``)
     - +3.1 / 0.0 ps
   * - after the tree, setup WNS at SS / hold WNS at FF
     - -114.1 / -100.5 ps
     - -4.2 / -93.2 ps
   * - global route, overflow after 5 extra iterations
     - 648
     - 0 (9.4% of the tracks used)
   * - global route, after repair: setup at SS / hold at FF
     - not reached
     - +0.05 / -82.2 ps
   * - cells after global route
     - not reached
     - 29,742

The column carry took ``merged_hit`` off the list of failing paths, and the wider spine removed the overflow at the
east end of the hash bank. The global placement took 93 minutes, ten routability iterations that reduced the
placer's congestion figure only from 1.060 to 1.028. The routability mode reads the platform's track reserve, not
the 5% that the global route keeps, so its figure overstates the crowding.

Stray side-band leaf
--------------------

Hold at FF stays about 90 ps short on the first side-band registers (``side_tag[1]``, ``side_flags[1]``), which
capture ``tuple_tag`` and ``tuple_flags`` at the west end. The tree builder hung their leaf buffer
(``clkbuf_leaf_172``, at x = 11 um) on a branch buffer at x = 548 um, and clock net repair put four wire buffers
along the 540 um between. Those 17 registers are clocked 218 ps after the mean at SS and 155 ps after it at FF:

.. code-block:: text

   Port registers under wire23938 (17): fed from net23938, +218.0 ps at SS and +155.2 ps at FF from the mean of core_clk

   433.13   g_column[1].u_broadcast/lanes_out[113]$_DFF_P_/CLK (the budget's reference register, FF)
   589.38   data arrival time at side_tag[1][4]$_DFF_P_/D
   671.84   side_tag[1][4]$_DFF_P_/CLK
   -87.69   slack (VIOLATED), hold at FF on the clock-built database

Hold repair gave up with RSZ-0064 after the tree and again after global routing, with these paths still 82 ps short
at FF. Why it stopped there was not looked into. By the hook's own figures (estimated parasitics) the same leaf is
far outside the sign-off's 40 ps port-register skew, and the S1 bank's largest twig (141 registers) is 41.9 ps late
at SS. The twig hook of the post-CTS stage moves only the buffer
above a leaf, so it could not reach this case. A pass that feeds such a leaf from the input net of a sibling leaf
buffer within 60 um was tried on the clock-built database, outside the flow. The best sibling feeds brought the 17
registers to 43 ps from the mean, but with 180 to 270 ps of slew at the leaf buffer's input, against the hook's own
60 ps bound, so the pass changed nothing and was not put into the flow. A leaf that far from its branch needs a
buffer of its own on a nearer branch, or a tree built with the side-band registers among the S1 bank's sinks. It
stays open for the next run, together with the port-register skew of the S1 bank.

Not run
-------

Detailed routing left 17,412 violations after its first pass (34 minutes at 8 threads) and 5,369 after its second
(about 30 minutes), and was in its third pass at hand-in. The ECO, finishing, GDS, views, the whole sign-off run of the top, the scan shift through the top's
chains, flat timing and the revision-B margin on the routed top were not run.
