slice-r13: the slice rebuilt from the committed flow, and signed off
====================================================================

With the spare hook back to its slice-r11 form, the slice was rebuilt from placement to views at 8 threads. The final
netlist and all four views are identical to slice-r11's (same MD5 for 6_final.v; LEF and the slow, typical and fast
Liberty compared equal), so the flow repeats at a fixed thread count.

Two things changed since slice-r11's sign-off, outside the layout:

* The slice testbench drives its ports from a module process. Verilator did not order netlist gates after a port
  written inside a class method, so on the final netlist the gate ``request_kind[0] & ~core_reset`` in front of the
  kind registers kept its value from time 0, and gatesim failed (cycle 283). On the RTL each flop reads the port
  itself, which hid it.
* A new bench test resets the slice while row-map updates are in flight and then walks every row. It kills the last
  surviving mutant (the reset value of ``map_update_s7``).

The whole sign-off run, at 4 threads:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  gatesim      6 of 6 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       14 of 14 items passed
   SIGNOFF PASS fdir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r13
   * - setup slack at SS / TT / FF
     - +7.1 / +74.7 / +108.8 ps
   * - hold slack at FF / TT / SS
     - +12.7 / +22.1 / +25.5 ps
   * - port skew (limit 40 ps)
     - 38.7 ps
   * - mean clock arrival at SS / TT / FF
     - 262.9 / 204.8 / 173.2 ps
   * - power at TT on the workload / IR drop
     - 54.6 mW (42.9 mW of it the SRAMs' Liberty figure) / 0.48%
   * - placed cells / registers
     - 9,450 / 1,566
   * - die / core
     - 215.352 x 182.52 um / 211.032 x 178.2 um

The project's own checks on the final netlist (``make check-scan-slice check-figures-slice``):

.. code-block:: text

   FIGURE scan_chains 4
   FIGURE scan_longest_chain 405
   PASS
   FIGURE utilization_pct 48.41
   FIGURE slvt_share_pct 12.31
   FIGURE spare_area_pct 2.16
   FIGURE spare_distance_um 33.1
   FIGURE sram_channel_max_um 11.95
   FAIL spare_distance_um

The spare reach misses by 3.1 um (one repair buffer in the empty upper east strip, see slice-r12) and stays in
signoff/pending. The sign-off does not measure spares.
