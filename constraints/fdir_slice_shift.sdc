# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 150 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its access time carries twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# SHIFT MODE
# Scan shift holds the enable high, so every flop loads from its chain.
set_case_analysis 1 [get_ports scan_enable]

# PORT ENVIRONMENT
set inputs [get_ports {core_reset slice_id[*] request_* scan_in[*]}]
set outputs [get_ports {response_* scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 10 $outputs

# SCAN BUDGETS
# The top gives its scan ports 3.0 ns and routes them straight to the slice pins, so 4.0 ns covers its port and
# route. The other ports keep the same budget because the top's registers drive them during shift.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 4000 $inputs
set_input_delay {*}$core_arrival -min 40 $inputs
set_output_delay {*}$core_arrival -max 4000 $outputs
set_output_delay {*}$core_arrival -min 0 $outputs
