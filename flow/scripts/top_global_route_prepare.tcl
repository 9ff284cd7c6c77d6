# Top global route preparation

# Route once before the flow does, so that the trunk is timed on the wires the router gives it
# The placement estimate times the trunk's M6 and M7 segments at about 280 ps, and they route in about 370,
# which left the partitions' registers about 100 ps behind the top's.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
pin_access
global_route -allow_congestion
estimate_parasitics -global_routing

# Load the clock arrival procedures
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Put a delay buffer in front of a set of loads, beside a given instance
proc insert_delay {name loads driver_net beside} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
    set net [odb::dbNet_create $block ${name}_y]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$beside getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driver_net
    [$buffer findITerm Y] connect $net
}

# Even out the partitions' clock pins
# A branch that the router laid shorter gets delay buffers ahead of its pin buffer, until it is within
# 10 ps of the latest pin.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dmc_subchannel"} {
        lappend partitions [$inst getName]
    }
}
set partitions [lsort $partitions]
set partition_pins [get_pins [lmap name $partitions {string cat $name/ck_core}]]
for {set round 0} {$round < 4} {incr round} {
    set latest 0.0
    foreach pin $partition_pins {
        set latest [expr {max($latest, [clock_pin_arrival_ps $pin])}]
    }
    set added 0
    foreach name $partitions pin $partition_pins {
        set arrival [clock_pin_arrival_ps $pin]
        puts [format "top_global_route_prepare: %s clock pin %.1f ps, latest %.1f ps" $name $arrival $latest]
        if {$latest - $arrival < 10.0} {
            continue
        }
        set pin_buffer [$block findInst trunk_pin_$name]
        set input [$pin_buffer findITerm A]
        insert_delay trunk_pad_${name}_$round [list $input] [$input getNet] $pin_buffer
        incr added
    }
    if {$added == 0} {
        break
    }
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Delay the top's own tree until its registers lead the partitions' registers by 15 ps on these wires
# Each stage goes between the clock mux and every load but the trunk, as at the clock tree. Once routed and
# extracted, the top's tree reads about 36 ps earlier than on the global route's wires, and the partitions'
# registers about 19 ps later than their pin plus the partition's mean, which is taken with no driver on
# its clock pin. Balanced to within 10 ps here, the partitions' outputs were launched up to 145 ps after
# the top registers that capture them, against the 120 ps boundary skew limit. Led by 50 ps, the top's
# launches into the partitions came 107 ps before their capture, and flat timing missed hold at the fast
# corner on inputs whose budget counts from the whole block's mean clock arrival.
set file [open $::env(PARTITION_LATENCY)]
regexp {mean_ps ([0-9.]+)} [read $file] -> inside_ps
close $file
set top_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ne "dmc_subchannel"} {
        lappend top_pins $pin
    }
}
set root_net [[[$block findInst trunk_root] findITerm A] getNet]
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
    }
}
for {set round 0} {$round < 12} {incr round} {
    set target_ps [expr {[mean_arrival_ps $partition_pins] + $inside_ps}]
    set top_ps [mean_arrival_ps $top_pins]
    puts [format "top_global_route_prepare: partitions' registers %.1f ps, top's registers %.1f ps" $target_ps $top_ps]
    if {$top_ps - $target_ps >= 15.0} {
        break
    }
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "trunk_root"} {
            lappend loads $iterm
        }
    }
    insert_delay top_clock_late_$round $loads $root_net $mux
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}

# Pad each SRAM's leaf again on the routed wires
source [file join [file dirname [info script]] sram_clock_pads.tcl]
pad_sram_leaves sram_route_pad {
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}
