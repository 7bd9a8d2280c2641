# CLOCKS
set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name tap_tck -period 40000 [get_ports tap_tck]

# TEST CONTROLS
# Capture: the reset synchronizers are bypassed so that the tester controls the resets.
set_case_analysis 1 [get_ports scan_mode]
# Capture: the scan flops take their functional data at the core rate.
set_case_analysis 0 [get_ports scan_en]

# PORTS AND CROSSINGS
source constraints/uoq_common.tcl
source constraints/uoq_core_rate.tcl

# MACRO CORNER DERATES
source constraints/uoq_1000/macro_derates.tcl
