# Constraints of one mode as the timer reads them

set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)

# Read the final layout at the slow corner with its tree built
foreach lib $::env(SDC_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]

# Write the constraints with every sourced procedure and search resolved
write_sdc $::env(SDC_OUT)
puts "handoff_sdc: $level $mode constraints in $::env(SDC_OUT)"
