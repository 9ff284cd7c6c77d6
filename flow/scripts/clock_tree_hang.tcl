# Clock tree leaves for SRAMs and enable registers

# Hang the SRAMs and enable registers on the tree beside their neighbours
# An SRAM gets a leaf buffer of its own, fed from the net that feeds its neighbour's leaf buffer. Two SRAMs
# on one register leaf loaded it to 69 fF, and its registers' clock slew reached 123 ps. The leaf buffer is
# as strong as the register leaves' largest, because a BUFx4f took 58 ps into the SRAM's 25 fF clock pin and
# its wire, and clocked the SRAMs up to 17 ps after the latest register.
set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
foreach entry $::leaf_neighbours {
    lassign $entry inst_name pin_name neighbour
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    set leaf [[[$block findInst $neighbour] findITerm CLK] getNet]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    if {[string match fakeram7_* [[$inst getMaster] getName]]} {
        set feed $leaf
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
                set feed [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set buffer [odb::dbInst_create $block $leaf_master sram_clock_leaf_$count]
        lassign [$pin getAvgXY] found x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block sram_clock_leaf_${count}_y]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm Y] connect $leaf
        incr count
    }
    $pin connect $leaf
    puts "clock_tree_done: $inst_name/$pin_name on [$leaf getName]"
}

# Even out the tree with its new loads
# Port registers must stay near the mean arrival, because every port delay counts from it with 5% derates
# on both sides, and the sparing and reset ports have no setup or hold to spare for skew.
if {[info exists ::env(CLOCK_TREE_REPAIR_TCL)]} {
    source $::env(CLOCK_TREE_REPAIR_TCL)
}
