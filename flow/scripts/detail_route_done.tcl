# Detailed route completion

# Repair the last misses on the routed wires
# Long nets and the hold padding at the ports are timed best once routed.
if {[info exists ::env(ROUTED_REPAIR_TCL)]} {
    source $::env(ROUTED_REPAIR_TCL)
}

# Extract the routed wires
# The timer sees an extraction only once it is read back.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file join $::env(RESULTS_DIR) 5_2_route_repair.spef]
write_spef $spef
read_spef $spef

# Find the hold misses that the routed repair left
# Sign-off found two ends behind the partition's sparing port 1.5 ps short at FF, where the repair, on its
# quickly priced wires, had stopped 1.1 ps short. Each is padded in front of its own pin, and only where that
# pin's setup slack covers the pads: a BUFx2 adds about 9 ps at FF and costs up to 25 ps at SS.
set scale [expr {1e-12 / [sta::unit_scale time]}]
set hold_target 4.0
set hold_pads {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                  -slack_max [expr {$hold_target * $scale}]] {
    set pin [get_property $path endpoint]
    set hold [expr {[get_property $path slack] / $scale}]
    set setup [expr {[get_property $pin slack_max] / $scale}]
    set count [expr {int(ceil(($hold_target - $hold) / 9.0))}]
    if {$setup > 25.0 * $count + 5.0} {
        lappend hold_pads [list $pin $count]
    } else {
        puts [format "detail_route_done: %s misses hold by %.1f ps with %.1f ps of setup, no room for a pad" \
            [get_full_name $pin] $hold $setup]
    }
}

# Find the input ports that the last repair left bare
# The buffers placed after the clock tree are held, so only a port buffer from placement can be missing here.
source [file join [file dirname [info script]] port_buffers.tcl]
set bare [bare_input_ports]

# Count the slew misses on the test control nets
source [file join [file dirname [info script]] test_control_slew.tcl]
set controls [get_ports {test_mode scan_en}]
unset_case_analysis $controls
set control_slew [sta::max_slew_violation_count]
set_case_analysis 0 $controls

# Make the changes and route them
if {[llength $hold_pads] > 0 || [llength $bare] > 0 || $control_slew > 0} {
    global_route -start_incremental
    if {$control_slew > 0} {
        repair_test_control_slew 1
    }
    foreach pad $hold_pads {
        lassign $pad pin count
        for {set step 0} {$step < $count} {incr step} {
            insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_pad_route
        }
        puts "detail_route_done: [get_full_name $pin] padded with $count buffers"
    }
    buffer_input_ports $bare route
    detailed_placement
    global_route -end_incremental
    detailed_route {*}$::all_args
}
puts "detail_route_done: [llength $hold_pads] hold ends padded, [llength $bare] input ports buffered and $control_slew test control slew misses repaired after repair"
