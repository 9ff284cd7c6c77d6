# Settings of every layout stage

# Load the platform's layer values, then have estimates follow the extraction rules
# The platform's values price the clock trunk's M6 and M7 wires at about half their extracted delay.
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file -flow $::env(PLATFORM_DIR)/rcx_patterns.rules
