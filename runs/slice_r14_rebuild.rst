slice-r14: the slice rebuilt on a new machine
=============================================

The build folder did not survive a change of machine, so the slice was rebuilt from the committed flow at 8 threads
(``make slice-gds``), from synthesis to views, in 106 minutes. The package now carries the top's latency of 14 cycles,
which the slice does not use, so the synthesis stamp changed and nothing else did. The rebuild repeats slice-r13:

.. list-table::
   :header-rows: 1

   * - figure
     - slice-r13
     - slice-r14
   * - setup slack at SS / hold slack at FF
     - +7.1 / +12.7 ps
     - +7.122 / +12.725 ps
   * - port skew at SS (limit 40 ps) / mean clock arrival at SS
     - 38.7 / 262.9 ps
     - 38.72 / 262.87 ps
   * - power on the workload
     - 54.6 mW
     - 54.62 mW
   * - cell area / wire length
     - 1,402.06 um2 / 228,255 um
     - 1,402.1 um2 / 228,255 um

The ECO stage (``5_4_eco.log``) took the routed slice from -31.8 ps to +10.3 ps of setup at SS in two rounds, by its
own timing, and from +1.8 ps to +17.1 ps of hold at FF. The final netlist's MD5 is
``67bb06debf1b521102b690b72856df5f``.

The whole sign-off run, at 4 threads, in 16 minutes:

.. code-block:: text

   PASS  record       14 of 14 items passed, 0 s
   figures: synth_cells=6000 die_area_um2=39306 core_area_um2=37606 cell_area_um2=1402.1 wire_length_um=2.2826e+05
            power_mw=54.62 period_ns=0.8 setup_slack_ns=0.007122 hold_slack_ns=0.012725 timed_endpoints=11371
   SIGNOFF PASS fdir_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The project's own checks (``make check-scan-slice check-figures-slice``) gave the same figures as slice-r13: four
chains of at most 405 flops, shifted through in the routed netlist (PASS), utilization 48.41% at start, SLVT 12.31%,
spare area 2.16%, and a spare reach of 33.1 um, which fails its 30 um target and stays in signoff/pending.
