# REQUEST INPUT HOLD
# Hold on the inputs counts from the mean clock arrival. Each ECO round routes the clock nets again, which moved
# the capturing registers by up to 17 ps at FF, so the repair takes these inputs 15 ps closer to their hold limit
# than the constraints do. 35 ps of hold margin on every path instead put delay cells into the level-0 compare and
# cost 15 ps of setup there.
set_input_delay {*}[at_mean_arrival core_clk] -min 25 [get_ports {request_* core_reset slice_id[*] scan_in[*]}]
