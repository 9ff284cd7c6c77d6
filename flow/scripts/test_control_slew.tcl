# Slew repair on the test control nets

# Repair slew with test_mode and scan_en free, then hold them again
# The functional constraints hold both at 0, so the timer gives their nets no slew, and repair never sees the
# scan enable branches that setup repair has rebuffered. Sign-off checks slew on those pins all the same
# (17 partition and 107 top scan enable pins at up to 353.7 ps against 320 ps). On a routed block every net
# of a resized or new cell loses its wires, so that the router connects it again.
proc repair_test_control_slew {routed} {
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    set controls [get_ports {test_mode scan_en}]
    unset_case_analysis $controls
    set before [sta::max_slew_violation_count]
    repair_design -slew_margin 5
    set after [sta::max_slew_violation_count]
    set_case_analysis 0 $controls

    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        incr changed
        if {!$routed} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    puts "test_control_slew: $before slew violations with the test controls free, $after after repair, $changed cells changed"
    return $before
}
