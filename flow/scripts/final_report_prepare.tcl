# Final report preparation

# Give the supply mesh layers their resistance
# The platform leaves M8 and M9 without one, and the final report's drop analysis stops on that.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
