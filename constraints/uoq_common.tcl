# CLOCK MARGINS
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register file has only a typical view, so its own delays carry twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# CLOCK ARRIVAL
# Port budgets count from the mean clock arrival at the registers. Before the tree is built the helper names the
# clock alone, and after it a register near the mean as reference pin.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# DECODE
set decode_inputs [get_ports {dec_valid dec_uop[*] dec_side[*]}]
set_input_delay {*}$core -max 440 $decode_inputs
set_input_delay {*}$core -min 0 $decode_inputs
set_output_delay {*}$core -max 440 [get_ports dec_ready]
set_output_delay {*}$core -min 0 [get_ports dec_ready]

# RENAME
set_input_delay {*}$core -max 500 [get_ports ren_ready]
set_input_delay {*}$core -min 0 [get_ports ren_ready]

set rename_outputs [get_ports {ren_valid ren_uop[*] ren_side[*]}]
set_output_delay {*}$core -max 500 $rename_outputs
set_output_delay {*}$core -min 0 $rename_outputs

# FILL BUS
set_input_delay {*}$core -max 555 [get_ports {fill_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {fill_in[*]}]
set_output_delay {*}$core -max 555 [get_ports {fill_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {fill_out[*]}]

# APB
set apb [at_mean_arrival apb_pclk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# TAP
set tap [at_mean_arrival tap_tck]

set tap_inputs [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$tap -max 10000 $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set_output_delay {*}$tap -clock_fall -max 10000 [get_ports tap_tdo]
set_output_delay {*}$tap -clock_fall -min 0 [get_ports tap_tdo]

# ASYNCHRONOUS RESETS
# rst_n only enters reset synchronizers, or bypasses them in scan mode, so its spread to the registers is bounded to
# one core period and removal is left to the synchronizers.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_presetn is handled like rst_n, bounded to one APB period because it also gates apb_pready, whose own
# budget is 4 ns of that period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# TEST CLOCK CROSSINGS
# tap_tck is asynchronous in every mode and meets clk only at synchronizers and at BIST results qualified by a
# synchronized done, so the word is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tap_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]

# tap_trst_n also clears its own synchronizer in clk. It is timed against tap_tck for the TAP, so that path gets
# the port's 10 ns and then one core period, and no hold check.
set_max_delay -ignore_clock_latency [expr {10000 + $core_period}] -from [get_ports tap_trst_n] -to [get_clocks clk]
set_false_path -hold -from [get_ports tap_trst_n] -to [get_clocks clk]

# Same reason as tap_tck into clk, from clk into the TAP.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tap_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]
