# Slew repair on the test control nets

# Return the nets from the test control ports through their buffers and inverters
proc test_control_nets {} {
    set block [ord::get_db_block]
    set found {}
    set queue {}
    foreach name {test_mode scan_en} {
        set net [[$block findBTerm $name] getNet]
        if {$net ne "NULL"} {
            lappend queue $net
        }
    }
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# Repair slew on the test control nets alone, with test_mode and scan_en free, then hold them again
# The functional constraints hold both at 0, so the timer gives their nets no slew, and repair never sees the
# scan enable branches that setup repair has rebuffered. Sign-off checks slew on those pins all the same
# (17 partition and 107 top scan enable pins at up to 353.7 ps against 320 ps). Every other net is held
# for the repair, because freed test controls also put slew on functional nets that the constrained flow
# has already timed: unheld, the repair buffered 869 cells of the top, some with cells of the excluded
# sizes, and its setup fell to -246 ps. On a routed block every net of a resized or new cell loses its
# wires, so that the router connects it again.
proc repair_test_control_slew {routed} {
    set block [ord::get_db_block]
    set_dont_use $::env(DONT_USE_CELLS)
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Hold every net outside the test control trees
    set free {}
    foreach net [test_control_nets] {
        dict set free [$net getName] 1
    }
    set held {}
    foreach net [$block getNets] {
        if {![dict exists $free [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }

    set controls [get_ports {test_mode scan_en}]
    unset_case_analysis $controls
    set before [sta::max_slew_violation_count]
    repair_design -slew_margin 5
    set after [sta::max_slew_violation_count]
    set_case_analysis 0 $controls
    foreach net $held {
        $net setDoNotTouch 0
    }

    # Free the wires of the changed cells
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
    puts "test_control_slew: [dict size $free] test control nets, $before slew violations with the controls free, $after after repair, $changed cells changed"
    return $before
}
