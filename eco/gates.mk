# CLOCK-GATING ECO
# The gate that drives a macro clock pin (25 fF) is sized for the pin's
# 60 ps slew limit, and starts CG_GATE_OFFSET um west of the macro's clock
# buffer before legalization. The gates hang behind that buffer (buffer), so
# that no cell of the release moves or goes. In place of the buffer, on its
# feed net (feed), they clocked the macros 15 ps later at SS in place of 29,
# but moved other sinks of that net and left 5.3 ps of hold at FF.
CG_GATE_CELL   ?= ICGx5_ASAP7_75t_L
CG_GATE_OFFSET ?= 1.0
CG_CLOCK_TAP   ?= buffer
export CG_GATE_CELL CG_GATE_OFFSET CG_CLOCK_TAP
