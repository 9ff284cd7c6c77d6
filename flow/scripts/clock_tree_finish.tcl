# Clock tree finish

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

# Repair setup and hold at both corners
repair_timing_helper

# Repair slew on the test control nets that setup repair rebuffered
source [file join [file dirname [info script]] test_control_slew.tcl]
repair_test_control_slew 0

# Buffer the input ports that the repair left bare, then legalize
# Setup repair takes a port's buffer off where that gains, and the port buffering at placement passes by the
# inputs under case analysis (test_mode). Every port needs a cell of its own at the boundary.
source [file join [file dirname [info script]] port_buffers.tcl]
set bare [bare_input_ports]
buffer_input_ports $bare cts
puts "clock_tree_finish: [llength $bare] input ports buffered after repair"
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
