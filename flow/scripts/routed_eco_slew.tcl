# Routed ECO, slew

# Load the routed top at the slow corner in functional mode
foreach lib $::env(ECO_LIBS) {
    read_liberty $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)

# Repair and route until the routed wires leave no pin over the slew limit less the margin
# The router's detours through the crowded middle of the strip leave some long nets slower than the
# global route that the flow's repair saw, and a repaired net can detour again when it is routed, so
# each round is extracted and checked anew.
set limit [expr {$::env(ECO_SLEW_LIMIT_PS) - $::env(ECO_SLEW_MARGIN_PS)}]
set_max_transition $limit [current_design]
set filler_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $filler_masters} {
        lappend filler_masters [$master getName]
    }
}
set drc_report $::env(ECO_DRC)
for {set round 0} {$round <= 4} {incr round} {

    # Find the nets that drive a pin over the limit
    with_output_to_variable report {
        report_check_types -max_slew -violators
    }
    set slow [dict create]
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin]]]
            dict set slow [$net getName] 1
        }
    }
    puts "routed_eco_slew: round $round, [sta::max_slew_violation_count] pins over $limit ps on [dict size $slow] nets"
    if {[dict size $slow] == 0} {
        break
    }
    if {$round == 4} {
        error "routed_eco_slew: [dict size $slow] nets still over $limit ps after four rounds"
    }

    # Record the cells, then open an incremental route
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    remove_fillers
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_global_routing_layer_adjustment M2-M7 0.25
    global_route -start_incremental

    # Repair those nets alone
    set held {}
    foreach net [$block getNets] {
        if {![dict exists $slow [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    repair_design -slew_margin 0
    foreach net $held {
        $net setDoNotTouch 0
    }
    puts "routed_eco_slew: [sta::max_slew_violation_count] pins over $limit ps after the repair, before routing"

    # Place the new and resized cells with every other cell held
    set rerouted {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
            }
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ([$iterm isInputSignal] || [$iterm isOutputSignal])} {
                lappend rerouted [[$iterm getNet] getName]
            }
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    puts "routed_eco_slew: $changed cells added or resized"

    # Route the changed nets again
    foreach name [lsort -unique $rerouted] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 64 -verbose 1
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
    puts "routed_eco_slew: $violations router violations after the repair"
    if {$violations > 0} {
        error "routed_eco_slew: $violations router violations in $drc_report"
    }
    filler_placement $filler_masters

    # Extract the new wires for the next round
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
}
# Connect the supplies
global_connect
write_db $::env(ECO_ODB)
