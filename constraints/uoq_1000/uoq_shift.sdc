# CLOCKS
# The 1.0 GHz grade shifts at the same 10 ns as the 900 MHz grade.
# The tester drives clk and apb_pclk from one 10 ns clock in phase, so the chains may pass between the two
# domains through lockup latches and both checks hold there.
set core_period 10000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name tap_tck -period 40000 [get_ports tap_tck]

# TEST CONTROLS
# Shift: the reset synchronizers are bypassed so that the tester holds the resets.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# PORTS AND CROSSINGS
source constraints/uoq_common.tcl

# SCAN PORTS
set_input_delay {*}$core -max 4000 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# MACRO CORNER DERATES
source constraints/uoq_1000/macro_derates.tcl
