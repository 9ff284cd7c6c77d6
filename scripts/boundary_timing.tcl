# Boundary timing of the top, flat or on the partition's views

set mode $::env(BOUNDARY_MODE)
set corner $::env(BOUNDARY_CORNER)
set source $::env(BOUNDARY_SOURCE)
set top $::env(BOUNDARY_TOP)
set partition $::env(BOUNDARY_PARTITION)
puts "boundary_timing: $top, $source, mode $mode, corner $corner"

# Read the libraries and the netlists
# Flat, the partition's own netlist stands in each copy. On the views, its timing model does.
foreach lib $::env(BOUNDARY_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(BOUNDARY_NETLISTS) {
    if {![file exists $netlist]} {
        puts "boundary_timing: FAIL no netlist $netlist"
        exit 1
    }
    read_verilog $netlist
}
link_design $top
set copies [lsort [lmap cell [get_cells * -filter "ref_name == $partition"] {get_full_name $cell}]]
if {[llength $copies] == 0} {
    puts "boundary_timing: FAIL no copy of $partition in $top"
    exit 1
}
puts "boundary_timing: copies $copies"

# Read the parasitics
foreach spef [concat $::env(BOUNDARY_TOP_SPEF) [expr {$source eq "flat" ? $::env(BOUNDARY_PARTITION_SPEF) : ""}]] {
    if {![file exists $spef]} {
        puts "boundary_timing: FAIL no parasitics in $spef"
        exit 1
    }
}
if {$source eq "flat"} {
    foreach copy $copies {
        read_spef -path $copy $::env(BOUNDARY_PARTITION_SPEF)
    }
}
read_spef $::env(BOUNDARY_TOP_SPEF)

# Read the top's constraints with the tree built, seeing the top's own cells and registers only
# The search for root gates would take the copies' gates too. The port budgets count from the mean clock
# arrival of the top's own registers, as they do where the partitions are blocks, because a reference
# register inside a copy shares that copy's clock path and moves the ports' slack by up to 85 ps.
proc own_objects {objects} {
    global copies
    set own {}
    foreach object $objects {
        set name [get_full_name $object]
        if {[lsearch -exact $copies [lindex [split $name /] 0]] < 0 || [string first / $name] < 0} {
            lappend own $object
        }
    }
    return $own
}
set ::clock_tree_built 1
rename get_cells boundary_get_cells
rename all_registers boundary_all_registers
proc get_cells {args} {
    set cells [boundary_get_cells {*}$args]
    if {[lsearch -exact $args -hierarchical] < 0} {
        return $cells
    }
    return [own_objects $cells]
}
proc all_registers {args} {
    return [own_objects [boundary_all_registers {*}$args]]
}
read_sdc $::env(BOUNDARY_SDC)
rename get_cells ""
rename boundary_get_cells get_cells
rename all_registers ""
rename boundary_all_registers all_registers

# Give each flat copy its own divided clocks, as the partition's constraints do
if {$source eq "flat" && $mode eq "func"} {
    foreach copy $copies {
        foreach {gate clock edges setup} {u_half_gate ck_half {1 2 5} 57.143 u_quarter_gate ck_quarter {1 2 9} 114.286} {
            set cells [get_cells -quiet $copy/*${gate}*]
            if {[llength $cells] != 1} {
                puts "boundary_timing: FAIL found [llength $cells] cells for $copy/$gate"
                exit 1
            }
            set name ${clock}_$copy
            create_generated_clock -name $name -source [get_pins [get_full_name $cells]/CLK] -master_clock ck_core \
                -edges $edges [get_pins [get_full_name $cells]/GCLK]
            set_clock_uncertainty -setup $setup [get_clocks $name]
            set_clock_uncertainty -hold 8.0 [get_clocks $name]
        }
    }
}
set_propagated_clock [all_clocks]

# Report the worst path through each group of a copy's pins
proc worst {arguments} {
    set paths [find_timing_paths {*}$arguments -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        return [list - -]
    }

    # Take the worst of the path groups, because each group returns its own
    set path [lindex $paths 0]
    foreach other $paths {
        if {[get_property $other slack] < [get_property $path slack]} {
            set path $other
        }
    }
    return [list [format %.1f [get_property $path slack]] \
        "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"]
}

if {[info exists ::env(BOUNDARY_EXTRA)]} {
    source $::env(BOUNDARY_EXTRA)
}

set groups {req {req_*} rsp {rsp_*} spr {spr_*} cfg {cfg_*} sts {sts_*} dfi {dfi_*} rst {rst_*} div_sync {div_sync} \
    scan {scan_in* scan_out*}}
foreach copy $copies {
    foreach {group patterns} $groups {
        set pins [get_pins -quiet [lmap pattern $patterns {string cat $copy / $pattern}]]
        if {[llength $pins] == 0} {
            puts "boundary_timing: FAIL no pins $copy/$patterns"
            exit 1
        }
        lassign [worst [list -through $pins -path_delay max]] setup setup_path
        lassign [worst [list -through $pins -path_delay min]] hold hold_path
        puts "boundary_timing: RESULT $mode $corner $copy/$group setup $setup hold $hold"
        puts "boundary_timing:   setup $setup_path"
        puts "boundary_timing:   hold $hold_path"
    }
}
puts "boundary_timing: DONE $source $mode $corner"
