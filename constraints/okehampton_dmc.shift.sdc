# Top, scan shift mode

# ck_scan
create_clock -name ck_scan -period 10000.0 [get_ports ck_scan]
set_clock_uncertainty -setup 300.0 [get_clocks ck_scan]
set_clock_uncertainty -hold 8.0 [get_clocks ck_scan]

# Select ck_scan at the clock mux and open every root gate through SE
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# Hold ck_core low during shift
# The synthesized mux keeps a term of both clocks that the select alone doesn't block, so without this
# constant the functional clock's port would reach the clock network as data.
set_case_analysis 0 [get_ports ck_core]

source [file join [file dirname [info script]] okehampton_dmc.common.sdc]

if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}
set scan [at_mean_arrival ck_scan]

# Scan chains
# A quarter of the period is left to the tester's side of each chain.
set_input_delay {*}$scan -max 2500.0 $scan_inputs
set_input_delay {*}$scan -min 0.0 $scan_inputs
set_output_delay {*}$scan -max 2500.0 $scan_outputs
set_output_delay {*}$scan -min 0.0 $scan_outputs

# Functional ports
# Shift moves no functional data, and every other port gets the same quarter of the period so that no end is left open.
set functional_inputs [concat $host_inputs $axil_inputs $dfi_inputs [get_ports div_sync]]
set functional_outputs [concat $host_outputs $axil_outputs $dfi_outputs [get_ports ck_half_phase]]
set_input_delay {*}$scan -max 2500.0 $functional_inputs
set_input_delay {*}$scan -min 0.0 $functional_inputs
set_output_delay {*}$scan -max 2500.0 $functional_outputs
set_output_delay {*}$scan -min 0.0 $functional_outputs

# Resets
# As in functional mode, a reset is asserted without regard to any clock and feeds only the synchronizers'
# first stages, so it has a bound on its route and no hold check. Its release is synchronized before use.
set_max_delay 952.381 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
