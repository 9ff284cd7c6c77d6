# Boundary timing of a level, flat or through its timing view

set level $::env(VIEW_LEVEL)
set source $::env(VIEW_SOURCE)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
puts "view_timing: $level $source, mode $mode, corner $corner"

# Read the libraries, then the level's netlists, or its view in a harness of the same ports
# Flat, the level itself is the top, so that its ports meet their own parasitic networks.
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
if {$source eq "view"} {
    if {![file exists $::env(VIEW_MODEL)]} {
        puts "view_timing: FAIL no view $::env(VIEW_MODEL)"
        exit 1
    }
    read_liberty $::env(VIEW_MODEL)
    set netlists [list $::env(VIEW_HARNESS)]
    set design ${level}_harness
} else {
    set netlists $::env(VIEW_NETLISTS)
    set design $level
}
foreach netlist $netlists {
    if {![file exists $netlist]} {
        puts "view_timing: FAIL no netlist $netlist"
        exit 1
    }
    read_verilog $netlist
}
link_design $design

# Read the parasitics, flat only
# Each entry is an instance path, or - for the level itself, and its SPEF.
if {$source eq "flat"} {
    set count 0
    foreach {path spef} $::env(VIEW_SPEFS) {
        if {![file exists $spef]} {
            puts "view_timing: FAIL no parasitics in $spef"
            exit 1
        }
        if {$path eq "-"} {
            read_spef $spef
        } else {
            read_spef -path $path $spef
        }
        incr count
    }
    puts "view_timing: parasitics read from $count files"
}

# Clock the level's clock pin as the mode does, with ideal port delays around it
# Paths are timed on one clock, without the divided clocks, so that both sources see the same edges.
set clock_port [dict get {func ck_core shift ck_scan} $mode]
if {$level eq $::env(VIEW_PARTITION)} {
    set clock_port ck_core
}
set period [dict get {func 952.381 shift 10000.0} $mode]
create_clock -name clock -period $period [get_ports $clock_port]
set held [dict get {func 0 shift 1} $mode]
set_case_analysis $held [get_ports {test_mode scan_en}]
foreach other {ck_core ck_scan} {
    if {$other ne $clock_port && [llength [get_ports -quiet $other]] > 0} {
        set_case_analysis 0 [get_ports $other]
    }
}
source constraints/$level.common.sdc
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne $clock_port} {
        lappend data_inputs $port
    }
}
set_input_delay 0.0 -clock clock $data_inputs
set_output_delay 0.0 -clock clock [all_outputs]
set_propagated_clock [all_clocks]

# Worst slack through each port
set scale [expr {1e-12 / [sta::unit_scale time]}]
proc picoseconds {value} {
    global scale
    if {$value eq "" || $value eq "INF" || abs($value) > 1e20} {
        return -
    }
    return [format %.2f [expr {$value / $scale}]]
}
set count 0
foreach port [concat $data_inputs [all_outputs]] {
    set name [get_full_name $port]
    puts "view_timing: PORT $name [picoseconds [get_property $port slack_max]] [picoseconds [get_property $port slack_min]]"
    incr count
}
puts "view_timing: DONE $source $mode $corner, $count ports"
