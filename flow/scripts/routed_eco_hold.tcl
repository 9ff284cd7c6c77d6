# Routed ECO, hold at the functional inputs

# Load the routed top at the fast corner in shift mode
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

# Read the registers that have setup to spare
set eligible [dict create]
set channel [open $::env(ECO_PADS)]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} {
        dict set eligible [lindex $line 0] [lindex $line 1]
    }
}
close $channel
puts "routed_eco_hold: [dict size $eligible] registers may take pads"

# Time the host, register interface and scan inputs
# A scan input's register takes it at SI, which only shift mode uses, with most of its 10 ns period to
# spare, so each of those may take pads without a listed setup slack.
set functional {}
foreach port [all_inputs] {
    if {[regexp {^(host_|axil_|scan_in)} [get_full_name $port]]} {
        lappend functional $port
    }
}

# Return the functional inputs' hold paths below the target
proc short_paths {functional target} {
    return [find_timing_paths -from $functional -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $target]
}

# Take the fill out and hold the registers and the clock network where they are
# Where the lanes' input registers stand packed with the hold buffers of the tree stage, a pad that only it
# could move went up to 27 um away, and its two long wires left thousands of router violations. The logic
# cells beside it may shift a few sites instead, and every net of a cell that moved is routed again.
set filler_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
        lappend filler_masters [$master getName]
    }
}
remove_fillers
set held {}
set free {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    set clocked [[$inst getMaster] isSequential]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {$clocked} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    } else {
        lappend free [list $inst [$inst getLocation]]
    }
}
puts "routed_eco_hold: [llength $held] registers and clock cells held, [llength $free] logic cells free to shift"

# Pad each short path at its register, one buffer a round
# The shift mode's input ports are timed here from the top's own registers' mean clock arrival, while flat
# timing counts them from the whole block's, which the partitions' registers set earlier at this corner.
# The target covers that difference.
set target $::env(ECO_HOLD_TARGET_PS)
set before [llength [short_paths $functional $target]]
set pads 0
set skipped [dict create]
set rerouted {}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Move the registers that the setup stage listed to the net that feeds their leaf clock buffer
set channel [open $::env(ECO_LEND)]
set moved 0
foreach line [split [read $channel] \n] {
    if {[llength $line] != 3} {
        continue
    }
    lassign $line name pin_name net_name
    set inst [$block findInst $name]
    set feed [$block findNet $net_name]
    if {$inst eq "NULL" || $feed eq "NULL"} {
        error "routed_eco_hold: no instance $name or net $net_name to move"
    }
    set clock_iterm [$inst findITerm $pin_name]
    if {$clock_iterm eq "NULL"} {
        error "routed_eco_hold: no pin $pin_name on $name"
    }
    set leaf [$clock_iterm getNet]
    lappend rerouted [$leaf getName] $net_name
    $clock_iterm disconnect
    $clock_iterm connect $feed
    incr moved
    puts "routed_eco_hold: $name now clocked from $net_name, was [$leaf getName]"
}
close $channel
for {set round 0} {$round < 4} {incr round} {
    set added 0
    foreach path [short_paths $functional $target] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set scan_pin [expr {[get_property $pin lib_pin_name] eq "SI" && [string first / [get_full_name \
            [get_property $pin instance]]] < 0}]
        if {!$scan_pin && ![dict exists $eligible $name]} {
            dict set skipped $name 1
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lappend rerouted [[$iterm getNet] getName]
        lassign [[$iterm getInst] getLocation] x y
        set pad eco_hold_$pads
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $pin] \
            -buffer_name $pad -net_name $pad]]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr pads
        incr added
    }
    puts "routed_eco_hold: round $round added $added pads"
    if {$added == 0} {
        break
    }
    detailed_placement
}
set after [short_paths $functional $target]
puts "routed_eco_hold: $pads pads, hold paths below $target ps from $before to [llength $after],\
    [dict size $skipped] without setup to spare"
set left {}
foreach path $after {
    lappend left [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
foreach entry [lrange [lsort -real -index 0 $left] 0 4] {
    puts [format "routed_eco_hold: left %s at %.1f ps" [lindex $entry 1] [lindex $entry 0]]
}

# Route the pads and the nets of every logic cell that shifted
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set shifted 0
foreach entry $free {
    lassign $entry inst location
    if {[$inst getLocation] ne $location} {
        incr shifted
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                lappend rerouted [$net getName]
            }
        }
    }
}
puts "routed_eco_hold: $shifted logic cells shifted for the pads"
foreach name [lsort -unique $rerouted] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
set drc_report $::env(ECO_DRC)
detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 64 -verbose 1
set channel [open $drc_report]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts "routed_eco_hold: $violations router violations after the pads"
if {$violations > 0} {
    error "routed_eco_hold: $violations router violations in $drc_report"
}

# Fill the gaps again and connect the supplies
filler_placement $filler_masters
global_connect
write_db $::env(ECO_ODB)
