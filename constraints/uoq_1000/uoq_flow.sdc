# CLOCKS
# APB runs here at ten core periods, in phase with clk, which is its own 10 ns. Repair then meets each APB
# crossing within one core period, as the mission modes bound it, and sees hold between the two domains as it
# stands in shift.
set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period [expr {10 * $core_period}] [get_ports apb_pclk]
create_clock -name tap_tck -period 40000 [get_ports tap_tck]

# PORTS AND CROSSINGS
source constraints/uoq_common.tcl

# SCAN PORTS
# scan_mode and scan_en are left free so that the shift paths and the scan_en tree are repaired. Shift gives the
# scan ports 4 ns of the tester's 10 ns, and here they keep that share of the core period.
set scan_delay [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $scan_delay [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# scan_mode only selects the reset bypass and is static. It keeps a bound of one APB period, as apb_presetn does
# on the same multiplexers, and no hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]

# MACRO CORNER DERATES
source constraints/uoq_1000/macro_derates.tcl
