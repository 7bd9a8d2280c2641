include = ["signoff/uoq.limits.toml", "signoff/uoq_power_sources.toml", "signoff/uoq_common.toml", "signoff/uoq_cg_macro.toml"]
name = "uoq-sp"
design = "designs/uoq_cg.json"

# Release 1.4 at 900 MHz: spare-cell clusters added to release 1.3 as an ECO.
# The netlist is the patched RTL's synthesis, as for release 1.3.
[vars]
layout = "build/sp/final"
netlist = "build/cg/synth/uoq.v"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/uoq_cg/uoq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/uoq_cg/uoq_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/uoq_cg/uoq_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/uoq_cg/uoq_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/uoq_cg/uoq_tap.sdc"]

# SCAN PORTS AT THE CORE RATE
[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "mbist", "tap"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "mbist", "tap"]
output_ns = [0.0, 0.444]

# SAME PLACES, PINS, TREE, NETLIST AND TOP STRAPS
# Every cell, connection and clock sink of release 1.3 stays, and the spares
# go into free sites.
[frozen]
start = "build/cg/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
layers = ["M8", "V8", "M9"]
except = [
  # spare cells and their tie nets, and the spare flops as new sinks of the
  # clk tree's leaf nets
  "spare_*",
  # buffers of the fallback hold rounds
  "hold1", "hold2", "hold3", "hold4", "hold5", "hold6", "hold7", "hold8", "hold9", "hold10",
  "hold11", "hold12", "hold13", "hold14", "hold16", "hold17", "hold19", "hold21", "hold22",
  "hold23", "hold24", "hold25", "hold26", "hold27", "hold28", "hold29", "hold30", "hold31",
  "hold32", "hold33", "hold34", "hold35", "hold36", "hold37", "hold38", "hold39", "hold40",
  "hold41", "hold42", "hold43", "hold44", "hold45", "hold46",
  # the cells whose inputs those buffers now drive
  "u_counters.fused_address_count[22]$_SDFF_PP0_", "u_counters.fused_address_count[30]$_SDFF_PP0_",
  "u_counters.rename_slots_count[26]$_SDFF_PP0_", "u_counters.rename_slots_count[27]$_SDFF_PP0_",
  "u_fill.stage1[425]$_DFF_P_", "u_fill.stage1[458]$_DFF_P_", "u_fill.stage1[459]$_DFF_P_",
  "u_fill.stage1[460]$_DFF_P_", "u_fill.stage1[463]$_DFF_P_", "u_fill.stage1[467]$_DFF_P_",
  "u_fill.stage1[478]$_DFF_P_", "u_fill.stage1[496]$_DFF_P_", "u_fill.stage1[498]$_DFF_P_",
  "u_fill.stage1[584]$_DFF_P_", "u_fill.stage2[10]$_DFF_P_", "u_fill.stage2[3]$_DFF_P_",
  "u_fill.stage2[40]$_DFF_P_", "u_fill.stage2[43]$_DFF_P_", "u_fill.stage2[52]$_DFF_P_",
  "u_fill.stage2[56]$_DFF_P_", "u_fill.stage2[9]$_DFF_P_",
  "u_queue.u_rename_output.g_quarter[0].output_uop_q[110]$_DFF_P_",
  "u_queue.u_rename_output.g_quarter[0].output_uop_q[116]$_DFF_P_",
  "u_queue.u_rename_output.g_quarter[0].output_uop_q[117]$_DFF_P_",
  "u_queue.u_rename_output.g_quarter[1].output_uop_q[109]$_DFF_P_",
  "u_queue.u_rename_output.g_quarter[1].output_uop_q[11]$_DFF_P_",
  "u_queue.u_rename_output.g_quarter[1].output_uop_q[14]$_DFF_P_",
  "u_queue.u_rename_output.g_quarter[1].output_uop_q[169]$_DFF_P_",
  "u_queue.u_rename_output.g_quarter[1].output_uop_q[181]$_DFF_P_",
  "u_queue.u_rename_output.g_quarter[2].output_side_q[9]$_DFF_P_",
  "u_queue.u_rename_output.g_quarter[3].output_uop_q[52]$_DFF_P_",
  "u_queue.u_rename_output.g_quarter[3].output_uop_q[75]$_DFF_P_",
  "u_queue.u_staging.entry1[168]$_DFF_P_", "u_queue.u_staging.entry1[213]$_DFF_P_",
  "u_queue.u_staging.entry1[225]$_DFF_P_", "u_queue.u_staging.entry1[341]$_DFF_P_",
  "u_queue.u_staging.entry1[50]$_DFF_P_", "u_queue.u_staging.entry1[538]$_DFF_P_",
  "u_queue.u_window.g_place[13].payload_q[25]$_DFF_P_",
  "u_queue.u_window.g_place[13].payload_q[59]$_DFF_P_",
  "u_queue.u_window.g_place[21].payload_q[33]$_DFF_P_",
  "u_queue.u_window.g_place[6].payload_q[60]$_DFF_P_",
  "u_queue.u_window.g_place[8].payload_q[64]$_DFF_P_"
]
reason = "the spare cells and tie cells are new, and each spare flop's clock pin joins the nearest leaf net of the clk tree; those leaf nets, routed again, cost hold at FF, so the hold rounds add 43 buffers ahead of the inputs that fell under the 10 ps goal"

# ECO GOALS
[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "setup_slack_ns"
min = 0.0

# Full-drain power may rise by the spares' leakage and the spare flops'
# clock pins, at most 1% over release 1.3's under the same window.
[[goal]]
figure = "power_mw"
max = 75.50

# GENERATED VIEWS
[[rebuilt]]
committed = "signoff/uoq_spares.csv"
built = "build/sp/spares.csv"

[[rebuilt]]
committed = "signoff/uoq_power_sources.toml"
built = "build/pnr/power_sources.toml"

[[rebuilt]]
committed = "signoff/uoq_scan_chains.txt"
built = "build/pnr/chains.txt"

# EXTRA BENCH
# The locked bench passes with a macro clock gate's enable tied high, since
# only the macro sees the extra edges. This bench runs traffic and a core
# reset with scan_en low, and the register-file model fails any wclk or rclk
# edge without its enable in the gated-clock window. It does not count at a
# release.
[[extra_bench]]
top = "macro_clock_gate_tb"
files = ["tests/macro_clock_gate_tb.sv"]
plusargs = ["+sram_gated_from_ns=20 +sram_gated_to_ns=2500"]
