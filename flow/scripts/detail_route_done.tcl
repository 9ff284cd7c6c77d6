# Detailed route completion

# Repair the last misses on the routed wires
# Long nets and the hold padding at the ports are timed best once routed.
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
    source $::env(ROUTED_REPAIR_TCL)
}
