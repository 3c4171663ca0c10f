# CLOCKS
# Times are in ps and capacitances in fF. The tester drives both clock ports at 100 MHz while the chains shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 150 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name ring_clk -period 10000 [get_ports ring_clk]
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
# The tester holds scan_mode high in this mode, so the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_mode]
# The tester holds scan_enable high while the chains shift, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_enable]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# SCAN PORTS
# Chains 0 to 35 hold core_clk flops and chain 36 the ring_clk flops.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set core_scan_inputs [get_ports [concat scan_enable scan_mode $core_scan_in]]
set core_scan_outputs [get_ports $core_scan_out]
set ring_scan_input [get_ports scan_in\[36\]]
set ring_scan_output [get_ports scan_out\[36\]]

set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$ring_outside -max 3000 $ring_scan_input
set_input_delay {*}$ring_outside -min 0 $ring_scan_input
set_output_delay {*}$ring_outside -max 3000 $ring_scan_output
set_output_delay {*}$ring_outside -min 0 $ring_scan_output

# RESETS
# Scan mode bypasses the reset synchronizers, so the tester drives each reset port as a data input of its domain.
set_input_delay {*}$core_outside -max 3000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 3000 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]

# FUNCTIONAL PORTS
# These keep their functional budgets, so that no port is left unconstrained while the chains shift.
set_input_delay {*}$core_outside -max 350 [get_ports tuple_*]
set_input_delay {*}$core_outside -min 0 [get_ports tuple_*]
set_output_delay {*}$core_outside -max 400 [get_ports result_*]
set_output_delay {*}$core_outside -min 0 [get_ports result_*]

set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_* ring_node_id*}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* ring_node_id*}]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# CROSSINGS BETWEEN CORE_CLK AND RING_CLK
# Each chain holds one clock domain, so no shift path crosses. The functional crossings keep the bound of
# functional mode, one core clock period without hold, since the tester's two clocks are not aligned.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
