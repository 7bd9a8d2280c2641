patience = 3

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the layout flow after synthesis"

# TAP, SCAN AND SHIFT-MODE PORTS
# The TAP and scan budgets are the interface specification's; in shift the
# core ports keep their functional budgets against the tester clock.
[[timing.port]]
name = ["tap_tms", "tap_tdi", "tap_trst_n"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["tap_tdo"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["dec_*"]
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["ren_*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["fill_in*"]
modes = ["shift"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = ["fill_out*"]
modes = ["shift"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func", "mbist", "tap"]
reason = "the core reset enters clk through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2", "u_apb_reset_clk_sync.stage1", "u_apb_reset_clk_sync.stage2"]
modes = ["func", "mbist", "tap"]
reason = "the APB reset enters apb_pclk and clk through a reset synchronizer in each"

[[crossing]]
scheme = "reset"
from = ["tap_trst_n"]
to = ["u_tap_reset_clk_sync.stage1", "u_tap_reset_clk_sync.stage2"]
modes = ["func", "mbist", "tap"]
reason = "the copy of the TAP reset that clears the BIST results enters clk through a reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["func", "mbist", "tap"]
reason = "the synchronized resets assert at once and are used synchronously; a register that samples the assertion in between is held in reset for at least two more edges, so its first capture is overwritten"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn", "tap_trst_n"]
modes = ["capture"]
reason = "in scan capture the reset synchronizers are bypassed and the tester holds the resets steady around each capture edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.fusion_enable", "u_apb.snapshot_request", "u_counters.snapshot_acknowledge", "u_mbist.done", "u_tap.bist_run"]
reason = "quasi-static fusion enables, the snapshot request and acknowledge toggles, and the BIST level and done, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_counters.held_counts"]
to = ["u_apb.apb_prdata"]
reason = "the holding registers are read into apb_prdata only while the synchronized acknowledge equals the request"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail", "u_mbist.fail_row"]
to = ["u_tap.dr_shift"]
reason = "the BIST results are captured into the TAP only while the synchronized done is set, and they do not change while done is set"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains where a chain passes between clocks or distant clock branches"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a writable bit above bit 1, so the upper write data bits are ignored as the interface specification says"
