# Top detailed route completion

# Repair the last misses on the routed wires
# The long nets across the strip and the hold padding into the partitions are timed best once routed.
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
    source $::env(ROUTED_REPAIR_TCL)
}
