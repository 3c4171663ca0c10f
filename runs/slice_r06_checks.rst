slice-r06: CI checks of the slice, on good and bad inputs
=========================================================

``make ci-slice`` runs the slice from synthesis through global placement, then the floorplan check and the sign-off's
early run. From an empty build folder it took 3 min 11 s on six threads and ended in:

.. code-block:: text

   check_floorplan: passed
   PASS  sdc          22 of 22 items passed, 22 s
   SIGNOFF PARTIAL fdir_slice (not signed off): 5 passed; not run: design, bench, ...

The sign-off configuration used here was a scratch copy under the build folder, with the port entries that the
slice's SDC needs (listed below). Without them the sdc check failed on every port ("no [[timing.port]] gives
input_ns"), and it failed on the clock port until the SDC gave it a driving cell. An entry of [0, 0] for slice_id
failed as "max above 0", so slice_id got a nominal 100 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - input_ns
     - output_ns
   * - core_reset
     - func
     - [0.04, 0.25]
     -
   * - scan_enable
     - func
     - [0.04, 0.2]
     -
   * - slice_id*
     - func
     - [0.04, 0.1]
     -
   * - every other port
     - func
     - [0.04, 0.55]
     - [0.0, 0.45]
   * - every port
     - shift
     - [0.04, 4.0]
     - [0.0, 4.0]

All entries use the driver BUFx4_ASAP7_75t_R and 10 fF of load. The specific entries come before "*".

Bad inputs
----------

The checks after global placement (flow/common/place_checks.tcl) were run on the placed database of slice-r03 with
a copy of the SDC whose output list named ``result_*`` instead of ``scan_out[*]``, one SRAM moved onto its neighbour
and one cell's VSS pin opened after global_connect. All four faults were reported and the step stopped:

.. code-block:: text

   PLACE CHECK FAILED: SDC: port 'result_*' not found.
   PLACE CHECK FAILED: check_setup reports unconstrained endpoints, unclocked registers, missing port delays or loops
   PLACE CHECK FAILED: macros g_level\[0\].g_way\[0\].g_word\[1\].u_sram.u_macro and g_level\[0\].g_way\[0\].g_word\[0\].u_sram.u_macro overlap
   PLACE CHECK FAILED: supply pin _5158_/VSS is not on a GROUND net

scripts/check_floorplan.tcl was run on a copy of the placed database with one way-1 SRAM turned to MY and the
chain from scan_in[2] cut after its first flop, and on a copy of config.mk with MAX_ROUTING_LAYER = M7. It exited
with status 1 and ten failures, among them:

.. code-block:: text

   FAIL MAX_ROUTING_LAYER is 'M7', the slice routes up to M6
   FAIL SRAM g_level\[0\].g_way\[1\].g_word\[0\].u_sram.u_macro is MY, way 1 of the north-row slice is R0
   FAIL macros g_level\[0\].g_way\[0\].g_word\[0\].u_sram.u_macro and g_level\[0\].g_way\[1\].g_word\[0\].u_sram.u_macro overlap
   FAIL chain 2 does not reach scan_out[2]
   FAIL 403 scan flops are in no chain
   check_floorplan: 10 failures

The bad inputs were made by short scripts under the build folder and are not kept. A failure in the
post-placement hook was seen to stop make (the first runs stopped there on errors of the hook itself, with
"Error 1" from ORFS and make).

With the project's signoff/fdir_slice.toml as it stands, which has no port entries, ``make slice-early`` fails the
sdc check on every port in both modes ("no [[timing.port]] gives input_ns", "no [[timing.port]] gives its
driver"). The entries above close that.
