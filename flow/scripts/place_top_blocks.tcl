# Top block and SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set column_width 55.0
set channel 10.0
set south_band 6.0

# Collect the partitions and SRAMs by master
set partitions {}
set srams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "dmc_subchannel"} {
        lappend partitions [$inst getName]
    } elseif {[string match fakeram7_* $master]} {
        lappend srams [list $master [$inst getName]]
    }
}
set partitions [lsort -dictionary $partitions]
puts "place_top_blocks: [llength $partitions] partitions, [llength $srams] SRAMs"

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Row the partitions along the south edge in subchannel order
# Each partition is moved onto the routing tracks by up to a pitch, or the router finds no access to its pins.
set x [expr {$core_left + $column_width}]
set partition_bottom [expr {$core_bottom + $south_band}]
foreach name $partitions {
    lassign [macro_size $name] width height
    place_macro -macro_name $name -location [list $x $partition_bottom] -orientation R0
    set x [expr {$x + $width + $channel}]
}

# Stack the sparing controller's SRAMs in the east half of the west column
# They stay unrotated, so their pins face west to the controller, and their east edges stand 6 um from u_sub0.
set column_right [expr {$core_left + $column_width - 6.0}]
set order {fakeram7_2048x39 fakeram7_64x256 fakeram7_64x28}
set stack {}
foreach master $order {
    foreach entry [lsort -index 1 $srams] {
        if {[lindex $entry 0] eq $master} {
            lappend stack [lindex $entry 1]
        }
    }
}
set stack_height 0.0
foreach name $stack {
    set stack_height [expr {$stack_height + [lindex [macro_size $name] 1]}]
}
set gap [expr {($core_top - $core_bottom - $stack_height) / ([llength $stack] + 1)}]
set y [expr {$core_bottom + $gap}]
foreach name $stack {
    lassign [macro_size $name] width height
    place_macro -macro_name $name -location [list [expr {$column_right - $width}] $y] -orientation R0
    set y [expr {$y + $height + $gap}]
}
