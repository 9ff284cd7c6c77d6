# Port buffers

# Return the input ports whose nets reach logic
proc bare_input_ports {} {
    set bare {}
    foreach bterm [[ord::get_db_block] getBTerms] {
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
    return $bare
}

# Put a buffer at the pin of each given input port
# The buffers are held against later repair, which can then only work round them. Each routed net that
# changes loses its wires.
proc buffer_input_ports {ports stage} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach bterm $ports {
        set net [$bterm getNet]
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name port_buffer_$stage]
        [$block findInst [get_full_name $buffer]] setDoNotTouch 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "port_buffers: [$bterm getName] buffered at its pin after the $stage repair"
    }
}
