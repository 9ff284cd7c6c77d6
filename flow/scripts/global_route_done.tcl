# Global route record

# Pad the input ports' hold-critical loads again on the global routes
global_route -start_incremental
set ::port_hold_stage grt
set ::port_hold_parasitics -global_routing
source [file join [file dirname [info script]] port_hold_pads.tcl]
global_route -end_incremental
estimate_parasitics -global_routing

# Report timing on the global routes at both corners
set report [file join $::env(REPORTS_DIR) 5_1_grt_timing.rpt]
report_wns -digits 1 > $report
report_tns -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_clock_latency -corner slow -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_design_area

# Save the global route as DEF
write_def $::env(RESULTS_DIR)/5_1_grt.def
