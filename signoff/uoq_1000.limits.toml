kind = "block"
kit = "asap7"
cells = 66000                          # twice the 32,800 cells of the first synthesis at the largest window depth

# The 1.0 GHz speed grade of the same block, in the same outline and pins.
# The port budgets keep their 900 MHz figures in picoseconds, since the chip's
# wires to the block keep their lengths at the faster clock. The clock
# uncertainties, the APB, TAP and scan clocks and every other limit are those
# of the 900 MHz grade.

[limits]
ir_drop_pct = 2.4                      # 3% per rail at 1.25 times the workload power

# The register file's Liberty view already gives each macro about 5 mW at full
# drain, more than the specification's 2.0 mW, and sign-off adds power.macro_mw
# to that figure, so no macro power is added here.

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist", "tap"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "shift", "capture", "mbist", "tap"]
period_ns = 40.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["dec_*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["ren_*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["fill_in*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["fill_out*"]
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift", "capture", "mbist", "tap"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_uops_per_cycle"
min = 8.0

[[goal]]
figure = "bench_empty_queue_latency_cycles"
max = 5

# HOLD MARGIN
# Flat timing at the chip reads hold inside the block a few picoseconds worse
# than the block alone, so the block keeps 10 ps of its own.
[[goal]]
figure = "hold_slack_ns"
min = 0.010

# OUTLINE
# The die of the 900 MHz grade: 170.154 x 100.44 um
[[goal]]
figure = "die_area_um2"
min = 17085.0
max = 17095.0

# FULL-DRAIN POWER WINDOW
# Power and IR drop are judged over the workload's bank phase, in which the
# queue drains at full rate through the banks. The bench prints its bounds.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
