# Detailed route completion

# Repair the last misses on the routed wires
# Long nets and the hold padding at the ports are timed best once routed.
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
    source $::env(ROUTED_REPAIR_TCL)
}

# Buffer the input ports that reach logic
# Setup repair can take a port's buffer off, and the port buffering at placement passes by the inputs under
# case analysis (test_mode). Holding the buffers against repair froze their size and broke the slew limit
# on the DFI read data, so the bare ports get a buffer here, once the last repair is done.
set block [ord::get_db_block]
set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend bare $bterm
            break
        }
    }
}
if {[llength $bare] > 0} {
    global_route -start_incremental
    foreach bterm $bare {
        set net [$bterm getNet]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_buffer_eco
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "detail_route_done: [$bterm getName] buffered at its pin"
    }
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
}
puts "detail_route_done: [llength $bare] input ports buffered after repair"
