# Settings of the top's routed ECO, in ps, which the GDS stage's stamp reads as an input

# Setup swaps: every path below the first figure, and paths into a partition below the second
ECO_SETUP_TARGET_PS = 8
ECO_PIN_SETUP_TARGET_PS = 28

# Hold pads: only at registers with at least this much setup at the slow corner
# A pad at the D pin costs 26 to 31 ps there, so 35 ps leaves at least 4 ps. At 50 ps, three lane inputs
# kept 21 to 22 ps of hold in the pads' own timing and missed by up to 3.1 ps in flat timing.
ECO_PAD_SETUP_PS = 35

# Hold target of the pads at the fast corner in shift mode
# The pads time the inputs from the top's own mean clock arrival, and flat timing from the whole block's,
# which the partitions' registers set earlier while the top's tree leads them. At 35 ps, a lane input
# still missed by 3.1 ps in flat timing.
ECO_HOLD_TARGET_PS = 50

# A register moved one clock buffer earlier keeps at least this much hold at its outputs beyond the move
ECO_LEND_HOLD_MARGIN_PS = 30

# Slew repair: the nets that drive a pin within the margin of the limit at the slow corner
ECO_SLEW_LIMIT_PS = 320
ECO_SLEW_MARGIN_PS = 20
