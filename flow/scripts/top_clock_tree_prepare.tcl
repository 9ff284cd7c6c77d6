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

# Note the SRAMs' and root gate enables' neighbours, as in a partition
source [file join [file dirname [info script]] clock_tree_prepare.tcl]
