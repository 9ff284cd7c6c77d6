# Routed timing repair

# Repair setup, hold and slew on the extracted wires, and route the changes
# Hold keeps the clock tree stage's margin of 4 ps.
repair_routed_timing -rounds 3 -all_gains -hold_margin 4 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
