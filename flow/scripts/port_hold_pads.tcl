# Hold padding at input ports

# Pad the hold-critical branches of the input ports' paths on their own
# Hold repair pads a net at its driver or at the register's D pin. Behind an input port those nets also feed
# setup-critical logic (the spr_cmd_op bits feed both the command decode and the ready logic), so each pad
# took setup slack and was taken back. Here the first load along a port's failing path that has setup slack
# gets a chain of buffers of its own, one buffer at a time, until it meets hold or the next buffer would
# cost its setup. The fast corner sets the length, because a buffer gains there less than half of what it
# costs at the slow corner.
set margin $::env(HOLD_SLACK_MARGIN)
set pad_setup_cost 16.0
set pad_count 0

proc pin_slacks {pins} {
    set hold inf
    set setup inf
    foreach pin $pins {
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        set setup [expr {min($setup, [get_property $pin slack_max])}]
    }
    list $hold $setup
}

for {set round 0} {$round < 4} {incr round} {
    set padded {}
    set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0.0]
    foreach path $paths {
        set points [get_property $path points]
        if {[string first / [get_full_name [get_property [lindex $points 0] pin]]] >= 0} {
            continue
        }

        # Find the first load along the path that can take a pad
        set chosen ""
        foreach point [lrange $points 1 end] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            lassign [pin_slacks [list $pin]] hold setup
            if {$hold < 0.0 && $setup > $pad_setup_cost} {
                set chosen $pin
                break
            }
        }
        if {$chosen eq "" || [get_full_name $chosen] in $padded} {
            continue
        }

        # Add buffers in front of it while it misses hold
        lassign [pin_slacks [list $chosen]] hold setup
        set before $hold
        set length 0
        while {$hold < $margin && $setup > $pad_setup_cost && $length < 8} {
            set name port_hold_${::port_hold_stage}_$pad_count
            set last_setup $setup
            set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $chosen] -buffer_name $name -net_name $name]
            estimate_parasitics {*}$::port_hold_parasitics
            lassign [pin_slacks [list $chosen]] hold setup

            # Take a faster threshold voltage where the pad costs the setup
            foreach master {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL} {
                if {$setup > 2.0} {
                    break
                }
                replace_cell $buffer $master
                estimate_parasitics {*}$::port_hold_parasitics
                lassign [pin_slacks [list $chosen]] hold setup
            }
            # A load with no setup check has infinite slack before and after
            set cost [expr {$setup == inf ? 0.0 : $last_setup - $setup}]
            puts [format "port_hold_pads: %s %s costs %.1f ps of setup" $name \
                [get_property $buffer ref_name] $cost]
            incr pad_count
            incr length
        }
        lappend padded [get_full_name $chosen]
        puts [format "port_hold_pads: %s behind %d buffers, hold %.1f to %.1f ps, setup %.1f ps" \
            [get_full_name $chosen] $length $before $hold $setup]
    }
    if {[llength $padded] == 0} {
        break
    }
}

# Legalize the pads
if {$pad_count > 0} {
    detailed_placement
    estimate_parasitics {*}$::port_hold_parasitics
}
