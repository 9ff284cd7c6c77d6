# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set band [ord::microns_to_dbu 5.4]

# Group the scan flops by the clock net at their pin
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    dict lappend domains [[[$inst findITerm CLK] getNet] getName] $inst
}

# Order the domains from the largest, so that the small ones share the last chain
set sizes {}
dict for {net_name members} $domains {
    lappend sizes [list [llength $members] $net_name]
}
set domain_order {}
foreach entry [lsort -integer -decreasing -index 0 $sizes] {
    lappend domain_order [lindex $entry 1]
}

# Walk each domain in bands of four rows, turning at every band and at every domain
# The walk turns upward for every second domain, so that one domain ends where the next begins.
set order {}
set upward 0
foreach net_name $domain_order {
    set keyed {}
    foreach inst [dict get $domains $net_name] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key_row [expr {$upward ? $row : -$row}]
        set key_x [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list $key_row $key_x $inst $net_name]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lrange $entry 2 3]
    }
    set upward [expr {!$upward}]
    puts "scan_stitch: domain $net_name has [llength [dict get $domains $net_name]] flops"
}

# Cut the walk into chains of nearly equal length
set total [llength $order]
set chains {}
for {set index 0} {$index < $chain_count} {incr index} {
    set first [expr {($index * $total) / $chain_count}]
    set last [expr {(($index + 1) * $total) / $chain_count - 1}]
    lappend chains [lrange $order $first $last]
}

# Return the net on an output pin, with a new net where it has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Stitch each chain from its scan_in port to its scan_out port
# A lockup latch goes between two flops of different clock nets. It is open while its clock is low,
# so the next flop takes the data half a period later, whatever the skew between the branches.
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set description {}
set latch_count 0
# The top's own chains follow the partitions' on the scan ports
foreach chain $chains offset [lsearch -all $chains *] {
    set index [expr {$first_chain + $offset}]
    set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $in_net
    }
    set previous_net $in_net
    set previous_clock ""
    set previous_inst ""
    set flops {}
    set lockups {}
    foreach entry $chain {
        lassign $entry inst clock
        if {$previous_clock ne "" && $clock ne $previous_clock} {
            set latch [odb::dbInst_create $block $latch_master scan_lockup_${index}_[llength $lockups]]
            lassign [$previous_inst getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [$block findNet $previous_clock]
            set previous_net [odb::dbNet_create $block [$latch getName]_q]
            [$latch findITerm Q] connect $previous_net
            $latch setDoNotTouch 1
            lappend lockups [$latch getName]
            incr latch_count
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set previous_net [output_net [$inst findITerm QN] scan_q_${index}_[llength $flops]]
        set previous_clock $clock
        set previous_inst $inst
        lappend flops [$inst getName]
    }

    # Drive scan_out through its port buffer, and drop the tie cell that held it low
    set tie_net NULL
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver ne "" && [[$driver getInst] findITerm A] ne "NULL"} {
        set port_input [[$driver getInst] findITerm A]
        set tie_net [$port_input getNet]
        $port_input disconnect
        $port_input connect $previous_net
    } else {
        if {$driver ne ""} {
            $driver disconnect
            if {[string match TIE* [[[$driver getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$driver getInst]
            }
        }
        set port_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
        lassign [$previous_inst getLocation] x y
        $port_buffer setLocation $x $y
        $port_buffer setPlacementStatus PLACED
        [$port_buffer findITerm A] connect $previous_net
        [$port_buffer findITerm Y] connect $out_net
    }
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }

    set length [llength $flops]
    lappend description [dict create name chain_$index scan_in "scan_in\[$index\]" scan_out "scan_out\[$index\]" \
        length $length inverting [expr {$length % 2 == 1}] flops $flops lockups $lockups]
    puts "scan_stitch: chain $index has $length flops and [llength $lockups] lockup latches"
}
puts "scan_stitch: $total flops in $chain_count chains, $latch_count lockup latches"

# Write the chain description
proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
    return "\[[join [lmap item $items {json_string $item}] {, }]\]"
}

set channel [open $::env(SCAN_CHAINS_JSON) w]
puts $channel "{\"level\": \"[$block getName]\", \"chains\": \["
set entries {}
foreach chain $description {
    lappend entries [format {  {"name": "%s", "scan_in": "%s", "scan_out": "%s", "length": %d, "inverting": %s, "flops": %s, "lockups": %s}} \
        [dict get $chain name] [dict get $chain scan_in] [dict get $chain scan_out] [dict get $chain length] \
        [expr {[dict get $chain inverting] ? "true" : "false"}] [json_list [dict get $chain flops]] \
        [json_list [dict get $chain lockups]]]
}
puts $channel [join $entries ",\n"]
puts $channel "\]}"
close $channel
puts "scan_stitch: wrote $::env(SCAN_CHAINS_JSON)"

# Add the partitions' chains, each traced from the top's ports to a partition's pins
# The partition's description is read by its line format, because the layout shell may lack a JSON package.
proc scan_source {iterm} {
    set inverting 0
    set flops {}
    set lockups {}
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} {
            error "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no source"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverting $flops $lockups]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "scan_stitch: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            BUF* - HB* {
                set next A
            }
            INV* {
                set next A
                set inverting [expr {!$inverting}]
            }
            SDFH* {
                set next SI
                set inverting [expr {!$inverting}]
                set flops [linsert $flops 0 [$inst getName]]
            }
            DLL* {
                set next D
                set lockups [linsert $lockups 0 [$inst getName]]
            }
            default {
                error "scan_stitch: net [$net getName] is driven by [$inst getName] ($master)"
            }
        }
        set iterm [$inst findITerm $next]
        set net [$iterm getNet]
    }
}

proc scan_sink {iterm} {
    set inverting 0
    set flops {}
    set lockups {}
    set net [$iterm getNet]
    while {1} {
        if {$net eq "NULL"} {
            error "scan_stitch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no load"
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list [$bterm getName] $inverting $flops $lockups]
            }
        }
        set loads {}
        foreach candidate [$net getITerms] {
            if {[$candidate isInputSignal]} {
                lappend loads $candidate
            }
        }
        if {[llength $loads] != 1} {
            error "scan_stitch: net [$net getName] has [llength $loads] loads and no port"
        }
        set load [lindex $loads 0]
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master/[[$load getMTerm] getName] {
            BUF*/A - HB*/A {
                set next Y
            }
            INV*/A {
                set next Y
                set inverting [expr {!$inverting}]
            }
            SDFH*/SI {
                set next QN
                set inverting [expr {!$inverting}]
                lappend flops [$inst getName]
            }
            DLL*/D {
                set next Q
                lappend lockups [$inst getName]
            }
            default {
                error "scan_stitch: net [$net getName] enters [$inst getName] ($master)"
            }
        }
        set iterm [$inst findITerm $next]
        set net [$iterm getNet]
    }
}

if {[info exists ::env(PARTITION_SCAN_CHAINS_JSON)]} {
    set channel [open $::env(PARTITION_SCAN_CHAINS_JSON)]
    set partition_text [read $channel]
    close $channel
    if {![regexp {"level": "([^"]+)"} $partition_text -> partition_master]} {
        error "scan_stitch: $::env(PARTITION_SCAN_CHAINS_JSON) names no level"
    }
    set partition_chains [regexp -all -inline -line {^\s*\{"name": "([^"]+)", "scan_in": "([^"]+)", "scan_out": "([^"]+)", "length": (\d+), "inverting": (true|false)} $partition_text]
    set partition_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $partition_master} {
            lappend partition_insts [$inst getName]
        }
    }
    if {$partition_chains eq {} || $partition_insts eq {}} {
        error "scan_stitch: no chains of $partition_master, or no copy of it, to add"
    }
    puts "scan_stitch: [llength $partition_insts] copies of $partition_master with [expr {[llength $partition_chains] / 6}] chains each"

    # Trace each partition chain to its ports
    set partition_entries {}
    foreach inst_name [lsort -dictionary $partition_insts] {
        set inst [$block findInst $inst_name]
        foreach {match name pin_in pin_out inner_length inner_inverting} $partition_chains {
            lassign [scan_source [$inst findITerm $pin_in]] port_in inverting_in flops_in lockups_in
            lassign [scan_sink [$inst findITerm $pin_out]] port_out inverting_out flops_out lockups_out
            regexp {\[(\d+)\]} $port_in -> index
            set length [expr {[llength $flops_in] + $inner_length + [llength $flops_out]}]
            set inverting [expr {$inverting_in ^ ($inner_inverting eq "true") ^ $inverting_out}]
            set flops [concat [lmap flop $flops_in {json_string $flop}] \
                [list "{\"instance\": [json_string $inst_name], \"chain\": [json_string $name]}"] \
                [lmap flop $flops_out {json_string $flop}]]
            lappend partition_entries [list $index [format {  {"name": "chain_%d", "scan_in": "%s", "scan_out": "%s", "length": %d, "inverting": %s, "flops": [%s], "lockups": %s}} \
                $index $port_in $port_out $length [expr {$inverting ? "true" : "false"}] [join $flops {, }] \
                [json_list [concat $lockups_in $lockups_out]]]]
            puts "scan_stitch: chain $index runs from $port_in through $inst_name $name to $port_out, $length flops,\
                [expr {$inverting ? "inverting" : "true"}]"
        }
    }

    # Put them ahead of the top's own chains
    set channel [open $::env(SCAN_CHAINS_JSON)]
    set lines [split [string trimright [read $channel] "\n"] "\n"]
    close $channel
    set added [join [lmap entry [lsort -integer -index 0 $partition_entries] {lindex $entry 1}] ",\n"]
    set channel [open $::env(SCAN_CHAINS_JSON) w]
    puts $channel [join [linsert $lines 1 "$added,"] "\n"]
    close $channel
    puts "scan_stitch: added [llength $partition_entries] partition chains to $::env(SCAN_CHAINS_JSON)"
}

# Buffer scan_en as a tree of square tiles
# Placement then sees the enable as a tree from the start. The flow holds scan_en constant, so no later repair
# sees its slew, and each buffer must meet the slew limit as built: a tile with more loads than a buffer
# drives is split into strips along x.
proc buffer_tiles {sinks tile master prefix {most 0}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set size [ord::microns_to_dbu $tile]
    set tiles [dict create]
    foreach sink $sinks {
        lassign [$sink getAvgXY] found x y
        set key [expr {($x - [$core xMin]) / $size}],[expr {($y - [$core yMin]) / $size}]
        dict lappend tiles $key [list $x $sink]
    }
    set groups [dict create]
    dict for {key members} $tiles {
        set members [lsort -integer -index 0 $members]
        set parts [expr {$most > 0 ? int(ceil([llength $members] / double($most))) : 1}]
        set share [expr {int(ceil([llength $members] / double($parts)))}]
        for {set part 0} {$part < $parts} {incr part} {
            set chunk [lrange $members [expr {$part * $share}] [expr {($part + 1) * $share - 1}]]
            dict set groups $key.$part [lmap member $chunk {lindex $member 1}]
        }
    }
    set inputs {}
    set number 0
    foreach key [dict keys $groups] {
        set members [dict get $groups $key]
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign [$member getAvgXY] found x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$number]
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${prefix}_${number}_y]
        [$buffer findITerm Y] connect $net
        foreach member $members {
            $member disconnect
            $member connect $net
        }
        lappend inputs [$buffer findITerm A]
        incr number
    }
    return $inputs
}

set enable_net [$block findNet scan_en]
set sinks {}
foreach iterm [$enable_net getITerms] {
    lappend sinks $iterm
}
# Drive at most 24 enable pins from each leaf
# 24 pins and their tile's wire load a BUFx4f with about 35 fF, well inside the slew limit at SS.
set level_inputs [buffer_tiles $sinks 14.0 BUFx4f_ASAP7_75t_R scan_en_leaf 24]
puts "scan_stitch: scan_en has [llength $sinks] pins under [llength $level_inputs] leaf buffers"
set level_inputs [buffer_tiles $level_inputs 56.0 BUFx8_ASAP7_75t_R scan_en_branch 24]
set level_inputs [buffer_tiles $level_inputs 200.0 BUFx12f_ASAP7_75t_R scan_en_root]
foreach input $level_inputs {
    $input connect $enable_net
}
puts "scan_stitch: scan_en port drives [llength $level_inputs] root buffer"
