# Routed timing repair

# Repair setup, hold and slew on the extracted wires, and route the changes
# Hold keeps the clock tree stage's margin of 4 ps. Slew keeps 5% in hand, because most nets are priced
# quickly here (about 2% off, small nets 5%), and sign-off found 17 scan enable pins 0.9% over the limit
# that the repair had passed.
repair_routed_timing -rounds 3 -all_gains -hold_margin 4 \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args [list -slew_margin 5]
