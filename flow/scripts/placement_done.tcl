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

# Save the placement as DEF
write_def $::env(RESULTS_DIR)/3_place.def

# Write the stitched netlist
write_verilog $::env(RESULTS_DIR)/3_place.v
