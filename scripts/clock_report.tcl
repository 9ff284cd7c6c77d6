# Clock arrivals of one level

set level $::env(CLOCK_LEVEL)
set table_file $::env(CLOCK_TABLE)

# Read the layout
foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
if {[info exists ::env(CLOCK_ODB)] && $::env(CLOCK_ODB) ne ""} {
    read_db $::env(CLOCK_ODB)
} else {
    read_def $::env(CLOCK_DEF)
}
read_sdc $::env(CLOCK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Propagate the clocks once a tree is built, else keep them ideal
# An unbuffered clock net of thousands of sinks gives nanoseconds of latency that mean nothing.
set block [ord::get_db_block]
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match -nocase "clkbuf*" [$inst getName]] || [string match -nocase "*cts*" [$inst getName]]} {
        incr tree_buffers
    }
}
set propagate [expr {$tree_buffers > 0}]
if {[info exists ::env(CLOCK_PROPAGATE)] && $::env(CLOCK_PROPAGATE) ne ""} {
    set propagate $::env(CLOCK_PROPAGATE)
}
puts "clock_report: $level, [llength [all_registers -clock_pins]] register clock pins, $tree_buffers clock buffers"
if {$propagate} {
    if {[info exists ::env(CLOCK_SPEF)] && [file exists $::env(CLOCK_SPEF)]} {
        read_spef $::env(CLOCK_SPEF)
        puts "clock_report: parasitics from $::env(CLOCK_SPEF)"
    } else {
        estimate_parasitics -placement
        puts "clock_report: no parasitics file, so they are estimated from the placement"
    }
    set_propagated_clock [all_clocks]
    puts "clock_report: clocks propagated"
} else {
    puts "clock_report: no clock tree, so the clocks stay ideal and every arrival is the clock's edge"
}

set table [open $table_file w]
puts $table "# level $level clock_buffers $tree_buffers propagated $propagate"

proc clock_of {pin} {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_name $clock]
    }
    if {$names eq ""} {
        return "-"
    }
    return [join [lsort -unique $names] ,]
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
        return "-"
    }
    return [format %.2f $value]
}

proc arrival_or_edge {pin} {
    global propagate
    if {!$propagate} {
        return 0.00
    }
    return [arrival $pin]
}

# Record every register clock pin
set count 0
foreach pin [all_registers -clock_pins] {
    puts $table "REG [get_full_name $pin] [clock_of $pin] [arrival_or_edge $pin]"
    incr count
}
puts "clock_report: $count register clock pins recorded"

# Write the boundary paths, one a register, with their clock paths
proc record_paths {kind file arguments} {
    global table
    sta::redirect_file_begin $file
    report_checks {*}$arguments -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -format json
    sta::redirect_file_end
    puts $table "PATHS $kind $file"
    puts "clock_report: $kind paths written to $file"
}

set ports [get_ports -quiet $::env(CLOCK_PORTS)]
set inputs [get_ports -quiet $ports -filter "direction == input"]
set outputs [get_ports -quiet $ports -filter "direction == output"]
if {[llength $inputs]} {
    record_paths PORT_IN $table_file.port_in.json [list -from $inputs]
}
if {[llength $outputs]} {
    record_paths PORT_OUT $table_file.port_out.json [list -to $outputs]
}

# At a top, the paths to and from each partition and its clock pin
foreach inst [get_cells -quiet * -filter "ref_name == $::env(CLOCK_PARTITION)"] {
    set name [get_full_name $inst]
    puts $table "BLOCK $name [arrival_or_edge [get_pins $name/ck_core]]"
    record_paths PIN_IN $table_file.$name.in.json [list -to [get_pins $name/* -filter "direction == input"]]
    record_paths PIN_OUT $table_file.$name.out.json [list -from [get_pins $name/* -filter "direction == output"]]
}
close $table
puts "clock_report: table written to $table_file"
