# Partition, scan shift mode

# ck_scan
# The top's clock mux passes ck_scan to the partition's ck_core pin, and every root gate passes it through SE.
create_clock -name ck_scan -period 10000.0 [get_ports ck_core]
set_clock_uncertainty -setup 300.0 [get_clocks ck_scan]
set_clock_uncertainty -hold 8.0 [get_clocks ck_scan]

# Hold the test controls on in shift mode
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] dmc_subchannel.common.sdc]

if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}
set scan [at_mean_arrival ck_scan]

# Scan chains
# A quarter of the period is left to the scan path outside the partition.
set_input_delay {*}$scan -max 2500.0 $scan_inputs
set_input_delay {*}$scan -min 0.0 $scan_inputs
set_output_delay {*}$scan -max 2500.0 $scan_outputs
set_output_delay {*}$scan -min 0.0 $scan_outputs

# Functional ports
# Shift moves no functional data, and every other port gets the same quarter of the period so that no end is left open.
set functional_inputs [concat $host_inputs $sparing_inputs $config_inputs $dfi_inputs $reset_inputs [get_ports div_sync]]
set functional_outputs [concat $host_outputs $sparing_outputs $status_outputs $dfi_outputs]
set_input_delay {*}$scan -max 2500.0 $functional_inputs
set_input_delay {*}$scan -min 0.0 $functional_inputs

# Let the sparing commands change 20 ps after the mean clock arrival at the earliest
# They come from the top's command stage registers in this mode too, as in the functional constraints.
set_input_delay {*}$scan -min 20.0 $sparing_inputs
set_output_delay {*}$scan -max 2500.0 $functional_outputs
set_output_delay {*}$scan -min 0.0 $functional_outputs
