top-r04: register banks and broadcast drivers
=============================================

The placer put each pipeline stage where HPWL was lowest, which is not where its wires go: the S4 broadcast bank
sat at the west end with the hash, the S2 logic sat halfway between S1 and the engine, and the engine stretched from
the tuple pins to the slices' responses. The floorplan hook now gives each stage's registers an inclusive region,
found by connectivity from the ports and the slice pins:

* S1, the registers that the tuple ports feed (and with tuple_valid, the engine's state), at the west end;
* the hash stages, the engine's beat registers and the command fields in the west part of the spine;
* S4 at the centre, halfway to every slice;
* the registers that capture each column's responses under that column's response pins;
* the result registers at the east end, and the ring registers on the north side of the centre.

top-r01 lists the figures of some of these runs as they were made. The first regions brought the TNS down by an
order of magnitude. What was left were two groups.

* The stand-in's FF figures scaled the top's share of the budget by 0.6 instead of the slice's share, and repair
  spent its effort on fast-corner setup that does not exist (``final | ... | -265.475 | ... |
  g_slice\[7\].u_slice/request_lanes[26]``). The fast arcs now give the slice 0.6 of its share and the top the
  rest.
* The engine's beat logic read the command fields, which the placer had put near the ring, 280 um from the beat
  registers. The command fields now join the hash bank.

That left only the broadcast. Each S4 bit reaches the slices through the inverter that turns the scan flop's QN
into Q, and within the net's span the placer may put that inverter anywhere: for s4_lanes[221] it sat 170 um west
of its register, and the east branch came back through it. The inverter and the buffers ahead of it are now moved
next to their register after global placement (724 cells). The repair still built the branches from weak buffers,
and left the last 220 um to the slice pin unbuffered:

.. code-block:: text

   _11303_/Y          INVx4_ASAP7_75t_SL     (447,207)    120.6
   place27622/Y       BUFx24_ASAP7_75t_SL    (288,200)    258.8
   ...
   place27617/Y       BUFx24_ASAP7_75t_SL    (590,197)    487.7
   g_slice[3].u_slice/request_lanes[183]                  651.1   slack -101.1

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - setup TNS
     - failing endpoints
     - cells
   * - before (top-r03)
     - -335.8 ps
     - -175,046 ps
     - 1,074 broadcast
     - 18,522
   * - S1, S4, S11 and ring banks
     - -189.7 ps
     - -18,681 ps
     - CRC, broadcast
     - 22,628
   * - hash and response banks, stand-in FF arcs, command fields west
     - -146.4 ps
     - -1,840 ps
     - 48 broadcast
     - 21,640
   * - top-r04 (broadcast drivers at their registers)
     - -101.1 ps
     - -4,591 ps
     - 194 broadcast, 76 others
     - 21,955

The far slices are 430 um from the centre, and a single S4 bank has 550 ps to reach them. The RTL then added an S5
stage, one register copy per column between its two slices, so the broadcast takes two cycles. top-r05 places it.

No picture: these databases were overwritten by the next runs.
