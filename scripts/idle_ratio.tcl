# Standard-cell power of one level under each run's activity

set level $::env(POWER_LEVEL)
puts "idle_ratio: power of $level"

# Read the placed level
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}

# Read the layout and its parasitics, or a synthesized netlist alone
if {$::env(POWER_DEF) ne ""} {
    read_def $::env(POWER_DEF)
    read_sdc $::env(POWER_SDC)
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    if {![file exists $::env(POWER_SPEF)]} {
        puts "idle_ratio: FAIL no parasitics in $::env(POWER_SPEF)"
        exit 1
    }
    read_spef $::env(POWER_SPEF)
    puts "idle_ratio: layout $::env(POWER_DEF), parasitics $::env(POWER_SPEF)"
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $level
    read_sdc $::env(POWER_SDC)
    puts "idle_ratio: netlist $::env(POWER_NETLIST) without wires or clock tree"
}

# Sum the standard cells' rows of the power report
proc cell_power {} {
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    set total 0.0
    set rows 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(Sequential|Combinational|Clock)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
            set total [expr {$total + $sum}]
            puts "idle_ratio:   $group internal $internal switching $switching leakage $leakage"
            incr rows
        }
    }
    if {$rows != 3} {
        puts "idle_ratio: FAIL power report not understood:\n$text"
        exit 1
    }
    return $total
}

# Write every cell's power for the breakdown
proc cell_table {path} {
    if {[info commands sta::cmd_scene] ne ""} {
        set corner [sta::cmd_scene]
    } else {
        set corner [sta::cmd_corner]
    }
    set table [open $path w]
    puts $table "instance\tcell\tinternal\tswitching\tleakage"
    set cells 0
    foreach instance [get_cells *] {
        lassign [sta::instance_power $instance $corner] internal switching leakage
        if {$internal == 0.0 && $switching == 0.0 && $leakage == 0.0} {
            continue
        }
        puts $table "[get_full_name $instance]\t[get_property $instance ref_name]\t$internal\t$switching\t$leakage"
        incr cells
    }
    close $table
    return $cells
}

# Annotate each run and scope, and report
foreach entry $::env(POWER_RUNS) {
    lassign [split $entry =] run pattern
    foreach scope $::env(POWER_SCOPES) {
        set file [string map [list %SCOPE% [lindex [split $scope /] end]] $pattern]
        if {![file exists $file]} {
            puts "idle_ratio: FAIL no activity file $file"
            exit 1
        }
        sta::redirect_string_begin
        read_saif -scope $scope $file
        report_activity_annotation
        set annotation [sta::redirect_string_end]
        set annotated 0
        set unannotated 0
        foreach line [split $annotation "\n"] {
            if {[regexp {^\s*(saif|vcd)\s+(\d+)} $line -> kind count]} {
                set annotated $count
            }
            if {[regexp {^\s*unannotated\s+(\d+)} $line -> count]} {
                set unannotated $count
            }
        }
        set total [expr {$annotated + $unannotated}]
        foreach line [split [string trim $annotation] "\n"] {
            puts "idle_ratio:   $line"
        }
        set watts [cell_power]
        puts "idle_ratio: POWER $run $scope cells $watts annotated $annotated of $total"
        set table $::env(POWER_TABLES)/$run.[lindex [split $scope /] end].tsv
        set rows [cell_table $table]
        puts "idle_ratio: TABLE $run $scope $table rows $rows"
    }
}
puts "idle_ratio: DONE $level"
