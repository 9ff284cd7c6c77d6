# SRAM clock pads

# Load the clock arrival procedures
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Put one BUFx4f ahead of an instance's clock input, beside it
proc sram_clock_pad {name inst} {
    set block [ord::get_db_block]
    set input [$inst findITerm A]
    set feed [$input getNet]
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $input disconnect
    $input connect $net
}

# Pad the top's SRAM branch until each SRAM is clocked within 10 ps before the top's registers
# The branch's head is delayed first, while its latest SRAM is early, and then each leaf on its own. Every
# round adds one BUFx4f where it is needed and runs the given script to legalize and time the new cells.
proc pad_sram_leaves {prefix refresh} {
    set block [ord::get_db_block]
    set register_pins {}
    foreach pin [all_registers -clock_pins] {
        set ref [get_property [get_property $pin instance] ref_name]
        if {$ref ne "dmc_subchannel" && ![string match fakeram7_* $ref]} {
            lappend register_pins $pin
        }
    }
    set leaves {}
    foreach inst [$block getInsts] {
        if {[string match sram_clock_leaf_* [$inst getName]]} {
            foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend leaves [list $inst [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
                }
            }
        }
    }

    # Delay the whole branch at its head
    set head [$block findInst sram_branch_0]
    for {set round 0} {$round < 24} {incr round} {
        set mean [mean_arrival_ps $register_pins]
        set latest 0.0
        foreach entry $leaves {
            set latest [expr {max($latest, [clock_pin_arrival_ps [lindex $entry 1]])}]
        }
        puts [format "sram_clock_pads: latest SRAM %.1f ps, top's registers %.1f ps" $latest $mean]
        if {$mean - $latest <= 10.0} {
            break
        }
        sram_clock_pad ${prefix}_head_$round $head
        uplevel #0 $refresh
    }

    # Delay each leaf that is still early
    for {set round 0} {$round < 16} {incr round} {
        set mean [mean_arrival_ps $register_pins]
        set added 0
        foreach entry $leaves {
            lassign $entry leaf sram_pin
            set arrival [clock_pin_arrival_ps $sram_pin]
            puts [format "sram_clock_pads: %s %.1f ps, top's registers %.1f ps" [get_full_name $sram_pin] $arrival $mean]
            if {$mean - $arrival <= 10.0} {
                continue
            }
            sram_clock_pad ${prefix}_${round}_[$leaf getName] $leaf
            incr added
        }
        if {$added == 0} {
            break
        }
        uplevel #0 $refresh
    }
}
