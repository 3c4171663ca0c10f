# CORE CLOCK
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its access time carries twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# PORT ENVIRONMENT
# write_timing_model would count the clock's driving cell into every arc of the slice's timing views, so the
# session that writes them sets WRITE_VIEWS and the clock port goes undriven there.
set inputs [get_ports {core_reset slice_id[*] request_* scan_enable scan_in[*]}]
set outputs [get_ports {response_* scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
if {![info exists ::env(WRITE_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 10 $outputs

# REQUEST AND RESPONSE BUDGETS
# Requests leave the top's S4 register at the spine centre, with about 60 ps of clock-to-output and about 350 ps of
# buffered route to the farthest slice pins (about 470 um) at SS. The 550 ps input delay leaves the slice 225 ps
# from the pin to its S5 register, which sits at the pin.
# Responses go from the S9 register at the pin to the top's S10 merge register under the column pair, about 60 um
# away, through the OR of two slices. The 450 ps output delay leaves the slice 325 ps for S9 clock-to-output
# and the pin buffer.
# The minimum delays cover the shortest route at FF: 40 ps from S4, and no margin needed at S10.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 550 [get_ports {request_* scan_in[*]}]
set_input_delay {*}$core_arrival -min 40 [get_ports {request_* scan_in[*]}]
set_output_delay {*}$core_arrival -max 450 $outputs
set_output_delay {*}$core_arrival -min 0 $outputs

# CONTROL BUDGETS
# The top registers core_reset once for each slice, beside the slice's pins, so it arrives 250 ps after the edge.
# The reset reaches most registers through their data logic.
set_input_delay {*}$core_arrival -max 250 [get_ports core_reset]
set_input_delay {*}$core_arrival -min 40 [get_ports core_reset]

# slice_id is tied at the top and never switches, so it gets a nominal 100 ps.
set_input_delay {*}$core_arrival -max 100 [get_ports {slice_id[*]}]
set_input_delay {*}$core_arrival -min 40 [get_ports {slice_id[*]}]

# scan_enable is static in this mode. It stays timed, from a short 200 ps route off the top's port, so that the
# flow builds its tree and repairs hold on the shift paths, which the shift mode times at 10 ns.
set_input_delay {*}$core_arrival -max 200 [get_ports scan_enable]
set_input_delay {*}$core_arrival -min 40 [get_ports scan_enable]
