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
# Outside shift the tester holds scan_in and strobes scan_out only at its own period, so both keep a bound of one
# core period and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency $core_period -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
