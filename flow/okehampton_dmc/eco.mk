# Settings of the top's routed ECO, in ps, which the GDS stage's stamp reads as an input

# Setup swaps: every path below the first figure, and paths into a partition below the second
ECO_SETUP_TARGET_PS = 8
ECO_PIN_SETUP_TARGET_PS = 28

# Hold pads: only at registers with at least this much setup at the slow corner, which a pad's delay leaves
# above the swaps' target
ECO_PAD_SETUP_PS = 50

# Hold target of the pads at the fast corner in shift mode
ECO_HOLD_TARGET_PS = 22

# A register moved one clock buffer earlier keeps at least this much hold at its outputs beyond the move
ECO_LEND_HOLD_MARGIN_PS = 30

# Slew repair: the nets that drive a pin within the margin of the limit at the slow corner
ECO_SLEW_LIMIT_PS = 320
ECO_SLEW_MARGIN_PS = 20
