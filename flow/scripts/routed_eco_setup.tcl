# Routed ECO, setup

# Load the routed top at the slow corner in functional mode
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

# Return the worst setup slack in ps
proc worst_setup {} {
    return [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
}
puts [format "routed_eco_setup: worst setup slack %.1f ps before" [worst_setup]]

# Return the SLVT twin of a cell's master, or an empty string
proc slvt_twin {master} {
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> base]} {
        return ""
    }
    set twin ${base}_ASAP7_75t_SL
    if {[[ord::get_db] findMaster $twin] eq "NULL"} {
        return ""
    }
    return $twin
}

# Swap cells on the paths below the target to SLVT
# Each round takes, on every such path, the slowest cell that has an SLVT twin. The twins share the
# footprint and pins of the cell they replace, so the routed wires stay as they are. A path into a
# partition gets a larger target, because its capture clock runs along the trunk's wide wires, which
# this extraction makes about 20 ps slower than sign-off's does.
set target $::env(ECO_SETUP_TARGET_PS)
set pin_target $::env(ECO_PIN_SETUP_TARGET_PS)
set partition_inputs {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == dmc_subchannel"]] {
    if {[get_property $pin direction] eq "input"} {
        lappend partition_inputs $pin
    }
}
set swaps 0
for {set round 0} {$round < 30} {incr round} {
    set paths [concat \
        [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $target] \
        [find_timing_paths -to $partition_inputs -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $pin_target]]
    set swapped {}
    foreach path $paths {
        set chosen ""
        set chosen_delay 0.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]

            # Time a launching register from its clock pin
            if {$previous eq "" && [get_property $pin direction] eq "output"} {
                foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
                    set clock_arrival [get_property $clock_pin arrival_max_rise]
                    if {[get_property $clock_pin is_register_clock] && [string is double -strict $clock_arrival]} {
                        set previous $clock_arrival
                    }
                }
            }
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set inst [get_property $pin instance]
                set delay [expr {$arrival - $previous}]
                set master [get_property $inst ref_name]
                # Leave the scan lockup latches, which are kept as placed
                if {$delay > $chosen_delay && [slvt_twin $master] ne "" && [get_full_name $inst] ni $swapped
                    && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
                    set chosen $inst
                    set chosen_delay $delay
                }
            }
            set previous $arrival
        }
        if {$chosen eq ""} {
            continue
        }
        set master [get_property $chosen ref_name]
        replace_cell $chosen [slvt_twin $master]
        lappend swapped [get_full_name $chosen]
        puts [format "routed_eco_setup: %s %s to SLVT, %.1f ps, slack %.1f ps at %s" [get_full_name $chosen] $master \
            $chosen_delay [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    incr swaps [llength $swapped]
    if {[llength $swapped] == 0} {
        break
    }
}
set short [llength [concat \
    [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] \
    [find_timing_paths -to $partition_inputs -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $pin_target]]]
puts [format "routed_eco_setup: %d cells swapped to SLVT, worst setup slack %.1f ps after, %d ends below target" \
    $swaps [worst_setup] $short]

# Launch one clock buffer earlier where a path into a partition is still short
# Once no cell on such a path has an SLVT twin left, its launching register may take its clock from the net that
# feeds its leaf buffer. It then launches earlier by that buffer's delay, when its own inputs have that much setup to
# spare beyond the target and its outputs that much hold beyond the hold margin. The hold stage makes the move,
# inside its incremental routing, and this stage lists it.
set lend_margin $::env(ECO_LEND_HOLD_MARGIN_PS)
set channel [open $::env(ECO_LEND) w]
set lent {}
foreach path [find_timing_paths -to $partition_inputs -path_delay max -group_path_count 200 -endpoint_path_count 1 \
        -slack_max $pin_target] {
    set inst [get_property [get_property $path startpoint] instance]
    if {$inst eq "" || [get_full_name $inst] in $lent} {
        continue
    }
    set clock_pin ""
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            set clock_pin $pin
        }
    }
    if {$clock_pin eq ""} {
        continue
    }
    set leaf_driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
    if {[llength $leaf_driver] != 1} {
        continue
    }
    # Only a buffer passes the clock unchanged
    set leaf_buffer [get_property $leaf_driver instance]
    if {![string match BUF* [get_property $leaf_buffer ref_name]]} {
        continue
    }
    set feed_pin [get_pins -of_objects $leaf_buffer -filter "direction == input"]
    if {[llength $feed_pin] != 1} {
        continue
    }
    set feed_net [[sta::sta_to_db_net [get_nets -of_objects $feed_pin]] getName]
    set gain [expr {[get_property $clock_pin arrival_max_rise] - [get_property $feed_pin arrival_max_rise]}]
    set setup_in ""
    set hold_out ""
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        if {$direction eq "input" && ![get_property $pin is_register_clock]} {
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && ($setup_in eq "" || $slack < $setup_in)} {
                set setup_in $slack
            }
        } elseif {$direction eq "output"} {
            set slack [get_property $pin slack_min]
            if {[string is double -strict $slack] && ($hold_out eq "" || $slack < $hold_out)} {
                set hold_out $slack
            }
        }
    }
    set name [get_full_name $inst]
    if {$setup_in eq "" || $hold_out eq "" || $setup_in < $gain + $target || $hold_out < $gain + $lend_margin} {
        puts [format "routed_eco_setup: %s not moved, %.1f ps earlier would leave setup %s ps in and hold %s ps out" \
            $name $gain $setup_in $hold_out]
        continue
    }
    puts $channel [list [[sta::sta_to_db_inst $inst] getName] [get_property $clock_pin lib_pin_name] $feed_net]
    lappend lent $name
    puts [format "routed_eco_setup: %s to clock net %s, %.1f ps earlier, slack %.1f ps at %s, setup in %.1f ps, hold out %.1f ps" \
        $name $feed_net $gain [get_property $path slack] [get_full_name [get_property $path endpoint]] \
        $setup_in $hold_out]
}
close $channel
puts "routed_eco_setup: [llength $lent] registers to launch one clock buffer earlier"

# List the functional inputs' registers that have setup to spare for hold pads
# The hold stage pads only these, at the fast corner, where the slow corner's slack is out of sight.
set functional {}
foreach port [all_inputs] {
    if {[regexp {^(host_|axil_)} [get_full_name $port]]} {
        lappend functional $port
    }
}
set channel [open $::env(ECO_PADS) w]
set listed 0
foreach path [find_timing_paths -from $functional -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set slack [get_property $pin slack_max]
    if {$slack >= $::env(ECO_PAD_SETUP_PS)} {
        puts $channel [format "%s %.1f" [get_full_name $pin] $slack]
        incr listed
    }
}
close $channel
puts "routed_eco_setup: $listed registers behind [llength $functional] functional inputs may take hold pads"

write_db $::env(ECO_ODB)
