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
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Read the parasitics of the final layout
if {![file exists $::env(POWER_SPEF)]} {
    puts "idle_ratio: FAIL no parasitics in $::env(POWER_SPEF)"
    exit 1
}
read_spef $::env(POWER_SPEF)
puts "idle_ratio: layout $::env(POWER_DEF), parasitics $::env(POWER_SPEF)"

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
            incr rows
        }
    }
    if {$rows != 3} {
        puts "idle_ratio: FAIL power report not understood:\n$text"
        exit 1
    }
    return $total
}

# Annotate each run and scope, and report
foreach entry $::env(POWER_RUNS) {
    lassign [split $entry =] run file
    foreach scope $::env(POWER_SCOPES) {
        sta::redirect_string_begin
        if {[string match *.vcd $file]} {
            read_vcd -scope $scope $file
        } else {
            read_saif -scope $scope $file
        }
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
    }
}
puts "idle_ratio: DONE $level"
