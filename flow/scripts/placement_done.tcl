# Placement record

# Report placed timing
set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
foreach clock [get_clocks *] {
    report_checks -path_delay max -group_path_count 3 -path_group [get_name $clock] >> $report
}
report_checks -path_delay min -group_path_count 3 >> $report
report_design_area

# Keep every port's buffer through the later repairs
# Setup repair after the clock tree took the buffer off an input port whose net reached one gate, and each
# port needs a cell of its own at the boundary. The buffers are sized for their loads by this stage's repair.
set block [ord::get_db_block]
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
        continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "placement_done: $kept port buffers kept from later repairs"

# Save the placement as DEF
write_def $::env(RESULTS_DIR)/3_place.def

# Write the stitched netlist
write_verilog $::env(RESULTS_DIR)/3_place.v
