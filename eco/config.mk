# HOLD ECO
# Hold is repaired at every sign-off corner in every mode, the fast corner
# first, with one corner loaded at a time as sign-off loads them.
ECO_CORNERS = FF TT SS
ECO_MODES   = func shift capture mbist tap

# Sign-off wants 10 ps of hold slack. The router's timer read the worst hold
# path 0.53 ps better than sign-off's timer on the same wires, so repair aims
# 1 ps above the goal. A scenario gets at most ECO_ROUNDS repair rounds.
export ECO_HOLD_TARGET = 10
export ECO_HOLD_MARGIN = 11
ECO_ROUNDS = 3

# The wires are extracted by the open OpenROAD, as sign-off extracts them.
ECO_EXTRACTOR ?= openroad -no_init -exit
