# APB CROSSINGS
# apb_pclk is asynchronous to clk outside shift. The fusion enables and the snapshot toggles cross through
# synchronizers and the holding registers are read only while the snapshot is idle, so each crossing is bounded
# to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Same reason, from clk into the APB registers.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# SCAN PORTS
# Outside shift the tester holds scan_in and reads scan_out at the core
# rate in capture. Both keep the 40% share of the period that they have in
# shift, which also gives a chain that ends on a register held constant by
# case analysis its output delay.
set scan_delay [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $scan_delay [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
