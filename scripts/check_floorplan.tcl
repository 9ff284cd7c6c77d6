# Floorplan check

set level $::env(CHECK_LEVEL)
set failures 0

proc check {name ok detail} {
    global failures
    if {$ok} {
        puts "PASS  $name  $detail"
    } else {
        puts "FAIL  $name  $detail"
        incr failures
    }
}

# Read the flow's settings of the level
set settings [dict create]
set channel [open $::env(CHECK_CONFIG)]
while {[gets $channel line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*:?=\s*(.*)$} $line -> name value]} {
        dict set settings $name [string trim $value]
    }
}
close $channel

# Read the views and the floorplan
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_FLOORPLAN_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# Check the utilization at the start of placement against the specification's target, not the flow's setting
set target $::env(CHECK_UTILIZATION)
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAP* [$inst getName]]} {
        continue
    }
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / $core_area}]
check utilization [expr {abs($utilization - $target) <= 2.0}] [format "%.1f%% at the start, target %s%% +- 2" $utilization $target]

# Read the placed design in place of the floorplan
odb::dbChip_destroy [$block getChip]
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set left [ord::dbu_to_microns [$core xMin]]
set bottom [ord::dbu_to_microns [$core yMin]]
set right [ord::dbu_to_microns [$core xMax]]
set top [ord::dbu_to_microns [$core yMax]]
set height [expr {$top - $bottom}]

proc box {inst} {
    set bbox [$inst getBBox]
    list [ord::dbu_to_microns [$bbox xMin]] [ord::dbu_to_microns [$bbox yMin]] \
        [ord::dbu_to_microns [$bbox xMax]] [ord::dbu_to_microns [$bbox yMax]]
}

# Collect macros and blocks
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# Check keep-outs: macros inside the core, apart, and clear of standard cells
set overlaps 0
foreach first $macros {
    lassign [box $first] x1 y1 x2 y2
    check "inside/[$first getName]" [expr {$x1 >= $left - 0.001 && $y1 >= $bottom - 0.001 && $x2 <= $right + 0.001 && $y2 <= $top + 0.001}] \
        [format "(%.2f %.2f) (%.2f %.2f)" $x1 $y1 $x2 $y2]
    foreach second $macros {
        if {[$first getName] >= [$second getName]} {
            continue
        }
        lassign [box $second] u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
            incr overlaps
        }
    }
}
check macro_overlaps [expr {$overlaps == 0}] "$overlaps pairs"
set covered 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    lassign [box $inst] x1 y1 x2 y2
    foreach macro $macros {
        lassign [box $macro] u1 v1 u2 v2
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
            incr covered
            break
        }
    }
}
check cells_under_macros [expr {$covered == 0}] "$covered cells"

# Check the macro arrangement of the level
if {$level eq "dmc_subchannel"} {
    foreach macro $macros {
        lassign [box $macro] x1 y1 x2 y2
        set master [[$macro getMaster] getName]
        set orient [$macro getOrient]
        if {$master eq "fakeram7_64x256"} {
            set west [expr {abs($x1 - $left) < 0.5}]
            set east [expr {abs($x2 - $right) < 0.5}]
            set facing [expr {($west && $orient eq "MY") || ($east && $orient eq "R0")}]
            check "line_buffer/[$macro getName]" [expr {($west || $east) && $facing}] "$orient at x [format %.2f $x1]"
        } else {
            check "table/[$macro getName]" [expr {$y1 >= $bottom + 2.0 * $height / 3.0}] [format "bottom %.2f, north third from %.2f" $y1 [expr {$bottom + 2.0 * $height / 3.0}]]
        }
    }
} else {
    set names {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "dmc_subchannel"} {
            lappend names [$macro getName]
        }
    }
    set partitions [lmap name [lsort -dictionary $names] { $block findInst $name }]
    set previous ""
    foreach partition $partitions {
        lassign [box $partition] x1 y1 x2 y2
        check "south_band/[$partition getName]" [expr {abs($y1 - $bottom - 6.0) < 0.5}] [format "%.2f um above the core edge" [expr {$y1 - $bottom}]]
        set strip_least [dict get $settings TOP_STRIP]
        check "strip/[$partition getName]" [expr {$top - $y2 >= $strip_least - 0.5}] [format "%.2f um of strip above, at least %s" [expr {$top - $y2}] $strip_least]
        if {$previous ne ""} {
            set gap [expr {$x1 - $previous}]
            check "channel/[$partition getName]" [expr {$gap >= 9.9 && $gap <= 12.0}] [format "%.2f um from its west neighbour" $gap]
        }
        set previous $x2
    }
    lassign [box [lindex $partitions 0]] first_left
    check west_column [expr {abs($first_left - $left - 55.0) < 0.5}] [format "%.2f um wide" [expr {$first_left - $left}]]
    foreach partition $partitions index {0 1 2 3} {
        lassign [box $partition] x1 y1 x2 y2
        set strays 0
        foreach bterm [$block getBTerms] {
            if {![regexp "^(host_req${index}_|host_rsp${index}_|dfi${index}_)" [$bterm getName]]} {
                continue
            }
            lassign [$bterm getFirstPinLocation] found x y
            set x [ord::dbu_to_microns $x]
            if {$x < $x1 || $x > $x2} {
                incr strays
            }
        }
        check "lane_pins/[$partition getName]" [expr {$strays == 0}] "$strays lane $index or DFI $index pins outside its span"
    }
    foreach macro $macros {
        if {[[$macro getMaster] getName] eq "dmc_subchannel"} {
            continue
        }
        lassign [box $macro] x1 y1 x2 y2
        set gap [expr {$first_left - $x2}]
        check "column_sram/[$macro getName]" [expr {[$macro getOrient] eq "R0" && $gap >= 0.0 && $gap <= 10.0}] \
            [format "%s, %.2f um from the first partition" [$macro getOrient] $gap]
    }
}

# Check pin sides
set sides [dict create]
foreach line [split $::env(CHECK_PIN_SIDES) ";"] {
    if {[llength $line] >= 2} {
        dict set sides [lindex $line 0] [lrange $line 1 end]
    }
}
set die [$block getDieArea]
set misplaced {}
set layer_limit [[[ord::get_db_tech] findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set too_high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns {
            if {$expected eq "" && [string match $pattern $name]} {
                set expected $side
            }
        }
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $layer_limit} {
                lappend too_high $name
            }
            set side ""
            if {[$shape yMax] >= [$die yMax]} { set side north }
            if {[$shape yMin] <= [$die yMin]} { set side south }
            if {[$shape xMin] <= [$die xMin]} { set side west }
            if {[$shape xMax] >= [$die xMax]} { set side east }
            if {$expected ne "" && $side ne $expected} {
                lappend misplaced "$name ($side, not $expected)"
            }
        }
    }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
check pin_layers [expr {[llength $too_high] == 0}] "[llength $too_high] pins above [dict get $settings MAX_ROUTING_LAYER]"

# Check the routing layers of the settings
check routing_layers [expr {[dict get $settings MAX_ROUTING_LAYER] eq $::env(CHECK_TOP_LAYER)}] \
    "signals up to [dict get $settings MAX_ROUTING_LAYER], wanted $::env(CHECK_TOP_LAYER)"

# Check the scan chains against the placed netlist
# Every scan flop must be on one chain, each link must run from a flop's QN to the next SI through buffers,
# pairs of inverters or one lockup latch, and no chain may end on a synchronizer's first stage.
package require json
set channel [open $::env(CHECK_CHAINS)]
set chains [dict get [json::json2dict [read $channel]] chains]
close $channel
set first_chain [expr {[dict exists $settings SCAN_FIRST_CHAIN] ? [dict get $settings SCAN_FIRST_CHAIN] : 0}]
set chain_count [dict get $settings SCAN_CHAINS]

# Return the flop or latch that drives a net through buffers and pairs of inverters
proc scan_driver {net} {
    set inversions 0
    for {set hop 0} {$hop < 16} {incr hop} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$inversions % 2 ? "inverted" : $driver}]
}

set chained [dict create]
set ports {}
set broken {}
set passed 0
foreach chain $chains {
    # Check a partition's chain only for its instance, since the partition stitched it
    set first [lindex [dict get $chain flops] 0]
    if {[llength $first] == 4 && [lindex $first 0] eq "instance"} {
        set inst [$block findInst [dict get $first instance]]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            lappend broken "[dict get $chain name] names [dict get $first instance], which is no partition"
        }
        incr passed
        continue
    }
    lappend ports [dict get $chain scan_in]
    set previous ""
    foreach name [dict get $chain flops] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend broken "$name missing"
            continue
        }
        dict set chained $name 1
        set driver [scan_driver [[$inst findITerm SI] getNet]]
        if {$previous eq ""} {
            set ok [expr {$driver eq "" && [[$inst findITerm SI] getNet] ne "NULL"}]
        } elseif {$driver ne "" && [string match DLL* [[$driver getMaster] getName]]} {
            set ok [expr {[scan_driver [[$driver findITerm D] getNet]] eq $previous}]
        } else {
            set ok [expr {$driver eq $previous}]
        }
        if {!$ok} {
            lappend broken "$name/SI"
        }
        set previous $inst
    }
    if {$previous ne "" && [regexp {stage1_q} [$previous getName]]} {
        lappend broken "[dict get $chain name] ends on [$previous getName]"
    }
}
set wanted_ports {}
for {set index 0} {$index < $chain_count} {incr index} {
    lappend wanted_ports "scan_in\[[expr {$first_chain + $index}]\]"
}
set unchained {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        lappend unchained [$inst getName]
    }
}
check scan_chains [expr {[lsort $ports] eq [lsort $wanted_ports]}] \
    "[llength $ports] chains on [lindex $ports 0] to [lindex $ports end], $passed partition chains passed through"
check scan_links [expr {[llength $broken] == 0}] "[llength $broken] broken links [lrange $broken 0 4]"
check scan_flops [expr {[llength $unchained] == 0 && [dict size $chained] > 0}] \
    "[dict size $chained] flops chained, [llength $unchained] scan flops left out [lrange $unchained 0 4]"

puts "check_floorplan: $level, $failures failed"
exit [expr {$failures > 0}]
