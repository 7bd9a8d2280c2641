# CLOCKS
set core_period 1000
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name tap_tck -period 40000 [get_ports tap_tck]

# TEST CONTROLS
# Memory BIST runs with scan off.
set_case_analysis 0 [get_ports scan_mode]
# The scan flops take their functional data while BIST runs.
set_case_analysis 0 [get_ports scan_en]

# BIST POSITION
# While BIST runs the bank multiplexers pass the controller's address, data and enables, so the last stage of
# the run-level synchronizer, which selects them, is held set. Its flop has only an inverted output, hence the 0.
set_case_analysis 0 [get_pins {u_mbist.u_run_sync.stage2*/QN}]

# PORTS AND CROSSINGS
source constraints/uoq_common.tcl
source constraints/uoq_core_rate.tcl

# MACRO CORNER DERATES
source constraints/uoq_1000/macro_derates.tcl
