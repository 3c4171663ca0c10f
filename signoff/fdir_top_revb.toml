include = "signoff/fdir_top.limits.toml"
design = "designs/fdir_top_revb.json"
patience = 4

[vars]
slice_views = "build/fdir_slice/views"

# REVISION B RESULTS
# The revision-B ECO stage writes all three: 1_2_yosys.v by synthesis of the patched sources in build/revb/rtl, the
# database and GDS by the metal-only change on revision A's routed database.
[files]
synth = "build/fdir_top_revb/1_2_yosys.v"
odb = "build/fdir_top_revb/6_final.odb"
gds = "build/fdir_top_revb/6_final.gds"

# FROZEN REVISION A
# Revision B uses spare cells and tie cells only, so every cell of revision A stays where it is and only the wires
# may change.
[frozen]
start = "build/fdir_top/results/asap7/fdir_top/base/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# Clocks, resets and the scan ports in functional mode, and every port in shift mode, where the specification
# gives only the scan ports. Each keeps the specification's driver and load.
[[timing.port]]
name = "*_clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "fdir_slice"
lef = "$slice_views/fdir_slice.lef"
gds = "build/fdir_slice/results/asap7/fdir_slice/base/6_final.gds"
report = "build/fdir_slice/signoff_full/report.json"
lib = { slow = "$slice_views/fdir_slice_slow.lib", typical = "$slice_views/fdir_slice_typical.lib", fast = "$slice_views/fdir_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/fdir_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fdir_top_shift.sdc"]

# SCAN
# The RTL has the scan ports; the top's own chains end on scan_out[32] to scan_out[36], which the RTL ties low. The
# flow swaps in scan flops and stitches the chains after synthesis, so the netlists are compared with the enable and
# the scan mode held low, as the functional SDC holds them.
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement"

# CLOCK DOMAIN CROSSINGS
# The register ring (ring_clk) and the core (core_clk) meet only at the command port's four-phase handshake. The
# insert-failed flag is a ring register, but its set term reads the held result, so it is taken like the result.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_handshake.request", "u_ring.u_registers.lookup_enable", "u_command_port.acknowledge",
  "u_command_port.core_busy", "u_command_port.core_ready"]
reason = "handshake and status bits, each into a two-stage fdir_sync in the other domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
reason = "each raw reset into its domain's two-flop reset synchroniser (fdir_reset_sync), asserted and released at the second edge of the domain's clock, which runs during the reset; scan mode passes the port through"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_registers.g_key[*].key_word", "u_ring.u_registers.field_filter_id", "u_ring.u_registers.field_queue",
  "u_ring.u_registers.field_miss_queue", "u_ring.u_registers.command_code", "u_ring.u_handshake.refresh_request"]
to = ["u_command_port.command_key", "u_command_port.command_filter_id", "u_command_port.command_queue",
  "u_command_port.command_miss_queue", "u_command_port.command_code"]
reason = "command fields, locked by the ring from a COMMAND write until the core is idle after that command, taken by the core through a clock gate enabled from the synchronised request; the count refresh's no-op also takes them, possibly while one changes, and uses none of them"

[[crossing]]
scheme = "qualified"
from = ["u_command_port.held_result", "u_command_port.held_count"]
to = ["u_ring.u_registers.status_result", "u_ring.u_registers.entry_count", "spare_*_flop*"]
reason = "result and count, held by the core while acknowledge is high, taken by the ring on an enable from the synchronised acknowledge; the insert-failed flag is set on the same enable. In the ECO'd netlist the flag is a ring-clock spare flop, chosen by revision_b_eco.tcl from the clusters near STATUS (spare_49_flop0 on revb-r26), whose D function the script checks against revision B's; no other spare flop takes held_result"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["g_slice[*].u_slice.scan_in"]
modes = ["func"]
reason = "scan data into the slices' chains: in functional mode scan_enable is held at 0, so no slice register takes it; shift mode times it against core_clk"
