# Top clock tree preparation

# Take the partitions' clock pins off the root net
# The tree builder would hang the partitions on a macro tree of their own. They get the hand-placed trunk
# once the top's own tree stands.
set block [ord::get_db_block]
set ::trunk_partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dmc_subchannel"} {
        continue
    }
    set pin [$inst findITerm ck_core]
    set ::trunk_root_net [[$pin getNet] getName]
    $pin disconnect
    lappend ::trunk_partitions [$inst getName]
}
set ::trunk_partitions [lsort -dictionary $::trunk_partitions]
puts "top_clock_tree_prepare: [llength $::trunk_partitions] partition clock pins taken off $::trunk_root_net"

# Move the clock mux beside the clock port
# The port sits level with the band that carries the trunk, so the trunk starts straight from the mux. The
# placer had put the mux among the top's registers, away from the port.
set root_net [$block findNet $::trunk_root_net]
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set mux [$iterm getInst]
    }
}
set port_box [lindex [[lindex [[$block findBTerm ck_core] getBPins] 0] getBoxes] 0]
set core [$block getCoreArea]
$mux setLocation [expr {[$core xMin] + [ord::microns_to_dbu 1.0]}] [$port_box yMin]
$mux setPlacementStatus PLACED
detailed_placement
lassign [$mux getLocation] mux_x mux_y
puts "top_clock_tree_prepare: clock mux [$mux getName] moved to [ord::dbu_to_microns $mux_x] [ord::dbu_to_microns $mux_y]"

# Note the SRAMs' and root gate enables' neighbours, as in a partition
source [file join [file dirname [info script]] clock_tree_prepare.tcl]
