# Detailed route completion

# Repair the last misses on the routed wires
# Long nets and the hold padding at the ports are timed best once routed.
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
    source $::env(ROUTED_REPAIR_TCL)
}

# Buffer the input ports that the last repair left bare
# The buffers placed after the clock tree are held, so only a port buffer from placement can be missing here.
source [file join [file dirname [info script]] port_buffers.tcl]
set bare [bare_input_ports]
if {[llength $bare] > 0} {
    global_route -start_incremental
    buffer_input_ports $bare route
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
}
puts "detail_route_done: [llength $bare] input ports buffered after repair"
