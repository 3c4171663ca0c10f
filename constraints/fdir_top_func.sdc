# CLOCKS
# Times are in ps and capacitances in fF.
create_clock -name core_clk -period 800 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN CONTROLS
# The tester holds scan_mode low in functional mode, so each reset comes from its synchronizer.
set_case_analysis 0 [get_ports scan_mode]
# The flow sets FDIR_TIME_SHIFT_PATHS to leave scan_enable free, so that hold repair also sees the chain paths.
set time_shift_paths [expr {[info exists ::env(FDIR_TIME_SHIFT_PATHS)] && $::env(FDIR_TIME_SHIFT_PATHS)}]
if {!$time_shift_paths} {
  # scan_enable is low in functional mode, so every scan flop takes D.
  set_case_analysis 0 [get_ports scan_enable]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE CLOCK PORTS
# Port budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay {*}$core_outside -max 350 [get_ports tuple_*]
set_input_delay {*}$core_outside -min 0 [get_ports tuple_*]
set_output_delay {*}$core_outside -max 400 [get_ports result_*]
set_output_delay {*}$core_outside -min 0 [get_ports result_*]

# RING CLOCK PORTS
set ring_outside [at_mean_arrival ring_clk]

set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* ring_node_id*}]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# SCAN PORTS
# Chains 0 to 35 hold core_clk flops and chain 36 the ring_clk flops.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$core_outside 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside 0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside 0 [get_ports scan_in\[36\]]
set_output_delay {*}$ring_outside 0 [get_ports scan_out\[36\]]

if {$time_shift_paths} {
  # Shift paths have ten core clock periods in shift mode, so only their hold is repaired here.
  set_input_delay {*}$core_outside 0 [get_ports scan_enable]
  set_input_delay {*}$ring_outside 0 -add_delay [get_ports scan_enable]
  set_false_path -setup -from [get_ports {scan_enable scan_in[*]}]
  set_false_path -setup -to [get_ports scan_out[*]]
} else {
  # Scan inputs reach only SI pins, which scan_enable (held low here) keeps out of every functional path.
  set_false_path -from [get_ports scan_in[*]]
  # The chains' last flops reach scan_out, which only the tester reads, and only in shift mode.
  set_false_path -to [get_ports scan_out[*]]
}

# RESETS
# Each reset port is sampled by its own two-flop synchronizer, so only the wire to the first stage is bounded, to one
# core clock period. The bound counts from the port's own edge, not from the mean register arrival, which the top's
# tree puts over 700 ps after the port at SS. Hold does not apply to an asynchronous input.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# CROSSINGS BETWEEN CORE_CLK AND RING_CLK
# The clocks are asynchronous. Every path between them ends on a two-flop synchronizer or on a register that samples
# held data after a synchronized request or acknowledge, so the wire is bounded to one core clock period to keep
# the synchronizer's resolution time, and hold is not checked.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
