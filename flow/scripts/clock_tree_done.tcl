# Clock tree completion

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

# Read the constraints again with the tree built
# Port delays now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Report the tree before repair
set report [file join $::env(REPORTS_DIR) 4_cts_clocks.rpt]
report_clock_latency -corner slow -digits 1 > $report
report_clock_latency -corner fast -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report

# Repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Pad the input ports' hold-critical loads
set ::port_hold_stage cts
set ::port_hold_parasitics -placement
source [file join [file dirname [info script]] port_hold_pads.tcl]

# Record the stage
set report [file join $::env(REPORTS_DIR) 4_cts_timing.rpt]
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
write_def $::env(RESULTS_DIR)/4_cts.def
