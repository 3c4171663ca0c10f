slice-r05: clock tree, SRAM clocks and clock gate branches
==========================================================

The clock tree stage takes the SRAM clock pins off their net before CTS and puts them back after it, as the
platform's tree builder would otherwise give the SRAMs a macro tree of their own. The first form hung each SRAM on
the leaf net of the register nearest its clock pin. For comparison, the plain tree builder with the SRAMs on their
own macro tree clocked them at about 300 ps at FF against 225 to 308 ps for the registers, and left -78 ps of hold
before repair. The hold repair then ran out of buffers:

.. code-block:: text

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2745 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The SRAM clock pins sit at the far end of each macro, away from the registers, and the wire from the leaf buffer to
the pin added 55 to 70 ps. The SRAMs were clocked about 110 ps after the registers at FF, and each SRAM input needs
50 ps of hold. The loaded leaf also slowed its own
registers, and the scan inputs behind them missed hold by up to 86 ps. Two changes followed.

* Each SRAM gets a BUFx8 of its own at its clock pin. The buffer is fed from the net, on the path from the port to
  the nearest register, that brings the SRAM clock closest to 30 ps before the mean arrival of the ungated
  registers at FF. The chosen nets were 0.6 to 14.5 ps from that target. Slightly early SRAM clocks also favour the
  read paths.
* The tree builder hangs the three clock gates near the root and builds their branches apart. With the SRAMs off
  the tree, the gated registers arrived at about 175 ps at FF and the ungated ones at 225 to 300 ps, which left
  1,187 hold endpoints and -130 ps before repair. One HB4xp67 in front of each clock gate brings its registers
  within 13 ps of the ungated mean. The HB delay cells are freed for this and for
  hold repair, because the platform's ``*xp*`` pattern bars them and a BUFx2 gives only about 17 ps at FF.

.. code-block:: text

   Clock gate u_lanes_s6_gate.u_cell: 1 delay cells, -12.6 ps before the ungated mean of core_clk at FF
   Clock gate u_lanes_s7_gate.u_cell: 1 delay cells, -2.5 ps before the ungated mean of core_clk at FF
   Clock gate u_row_map.u_map_gate.u_cell: 1 delay cells, -4.6 ps before the ungated mean of core_clk at FF

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - hold WNS at FF
     - hold repair
     - cells
   * - SRAMs on the nearest leaf
     - not reached
     - -87 ps before repair
     - stopped at 2,745 buffers (RSZ-0060)
     -
   * - slice-r05
     - +0.1 ps (TNS 0)
     - -18.4 ps
     - completed, with misses left
     - 8,917

.. image:: img/slice_r05_cts.png

The picture (slice-r05, 4_cts) shows the clock buffers in orange. The hold buffers took the cell count from 7,599 to
8,917 and the cell area from 1,353 to 1,544 um2, mostly on the S5 inputs, whose registers sit late in the tree
against the port budget's 40 ps minimum, and on scan inputs between registers on different leaves. The worst hold
paths left are of that kind:

.. code-block:: text

   row_s5[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  328.1  309.7  -18.4 (VIOLATED)
   row_s5[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  328.0  315.3  -12.7 (VIOLATED)
   lanes_s5[142]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  318.8  309.2   -9.5 (VIOLATED)

An earlier form of the same run, which aimed the SRAM clocks at the mean of all registers, gated ones included,
ended at -0.9 ps of setup and -6.6 ps of hold. The per-clock form was kept because the top has two clocks.

Still open: the hold misses on the S5 inputs at FF, the spread of the register arrivals (about 100 ps at SS), which
also matters for the sign-off's port skew limit of 30 ps, and the core_clk port net, which drove the root with a
250 ps slew. Nothing after CTS was run. The SRAM figures rest on a typical-only view.
