slice-r03: response registers and row map in the east strip
============================================================

The timing-driven placer pulled the response registers towards their data logic at the band, far from their pins,
and put the row map into the w1 channel, where the lanes, compares and key registers need the room. The floorplan
hook now gives both a placement region in the east strip: the response registers in an 8 um band along its south
edge (2 um above the core edge, which is left to the port buffers) and the row map above it, up to the level-1 SRAMs.

Inclusive regions failed in detailed placement, because the detailed placer keeps every cell that is not in a
region's group out of it, and global placement had put port buffers, output inverters and spares inside:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 139 instances:
   [INFO DPL-0035]  _8250_
   [INFO DPL-0035]  spare_10_inv
   [ERROR DPL-0036] Detailed placement failed.

Exclusive regions keep other cells out in global placement too. A repair buffer that repair_design then put in the
middle of the row map's region could not be moved out within the detailed placer's reach (DPL-0034 on wire3881).
The regions are therefore removed right after global placement, in the post-placement hook, once they have done
their work. Later buffers and the clock tree may then sit anywhere.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS at SS
     - setup TNS
     - worst path
   * - slice-r02
     - -57.5 ps
     - -57.5 ps
     - response register to its port
   * - slice-r03
     - -47.0 ps
     - -1,094.5 ps
     - level-1 SRAM read to a response register

The port paths were met. The worst path was then the level-1 read, compare and merge into the response register,
which the plan names as a risk: 240 ps of SRAM access, a 321-bit AND tree over three columns and about 150 um to the
south edge. The RTL was changed at that time to register the level-1 compare at S8 (slice latency 5), which removed
this path. slice-r04 is the first run on that RTL.

Not checked here: routing congestion of the channels.
