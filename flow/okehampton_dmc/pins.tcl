# Top pin sides

set core [[ord::get_db_block] getCoreArea]
set partition [[ord::get_db] findMaster dmc_subchannel]
set partition_width [ord::dbu_to_microns [$partition getWidth]]
set column_right [expr {[ord::dbu_to_microns [$core xMin]] + 55.0}]

# Place the clock pins on the west edge, level with the band under the partitions
# The trunk to the partitions' clock pins runs along that band.
set die [[ord::get_db_block] getDieArea]
set clock_y [expr {[ord::dbu_to_microns [$core yMin]] + $::env(TOP_SOUTH_BAND) / 2.0}]
place_pin -pin_name ck_core -layer M4 -location [list [ord::dbu_to_microns [$die xMin]] $clock_y] -force_to_die_boundary
place_pin -pin_name ck_scan -layer M4 -location [list [ord::dbu_to_microns [$die xMin]] [expr {$clock_y + 0.864}]] -force_to_die_boundary

# Put the other control and test pins and AXI4-Lite on the west edge
set_io_pin_constraint -region left:* -pin_names {axil_* rst_core_n rst_half_n rst_quarter_n div_sync test_mode scan_en scan_in* scan_out* ck_half_phase}

# Put each lane above its partition and each DFI below it
# The span is the placed partition's where it stands already. It is narrowed by 0.2 um at each end,
# because the macro placement moves the partitions onto the routing tracks by up to a pitch, and the
# first pin of lanes 2 and 3 landed 36 nm west of its partition.
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getMaster] eq $partition} {
        lappend partitions [list [$inst getName] $inst]
    }
}
set partitions [lsort -dictionary -index 0 $partitions]
for {set lane 0} {$lane < 4} {incr lane} {
    set inst [lindex $partitions $lane 1]
    if {$inst ne "" && [$inst isPlaced]} {
        set box [$inst getBBox]
        set left [ord::dbu_to_microns [$box xMin]]
        set right [ord::dbu_to_microns [$box xMax]]
    } else {
        set left [expr {$column_right + $lane * ($partition_width + 10.0)}]
        set right [expr {$left + $partition_width}]
    }
    set left [expr {$left + 0.2}]
    set right [expr {$right - 0.2}]
    set_io_pin_constraint -region top:$left-$right -pin_names "host_req${lane}_* host_rsp${lane}_*"
    set_io_pin_constraint -region bottom:$left-$right -pin_names "dfi${lane}_*"
}
