# Top, functional mode

# ck_core
create_clock -name ck_core -period 952.381 [get_ports ck_core]
set_clock_uncertainty -setup 28.572 [get_clocks ck_core]
set_clock_uncertainty -hold 8.0 [get_clocks ck_core]

# Find the top's own root clock gates by instance name
foreach gate [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_R"] {
    set name [get_full_name $gate]
    if {[string match *u_half_gate* $name]} { set half_gate $name }
    if {[string match *u_quarter_gate* $name]} { set quarter_gate $name }
}

# ck_half and ck_quarter
# Each is a divided clock on its root gate's output, never on the phase counter. The gate cell has arcs to GCLK
# from CLK alone, so the latency follows the clock through the gate and not through the enable register.
create_generated_clock -name ck_half -source [get_pins $half_gate/CLK] -master_clock ck_core \
    -edges {1 2 5} [get_pins $half_gate/GCLK]
create_generated_clock -name ck_quarter -source [get_pins $quarter_gate/CLK] -master_clock ck_core \
    -edges {1 2 9} [get_pins $quarter_gate/GCLK]
set_clock_uncertainty -setup 57.143 [get_clocks ck_half]
set_clock_uncertainty -hold 8.0 [get_clocks ck_half]
set_clock_uncertainty -setup 114.286 [get_clocks ck_quarter]
set_clock_uncertainty -hold 8.0 [get_clocks ck_quarter]

# Select ck_core at the clock mux and hold the scan enable off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold ck_scan low, as the tester does outside shift
# The synthesized mux keeps a term of both clocks that the select alone doesn't block, so without this
# constant the scan clock's port would reach the clock network as data.
set_case_analysis 0 [get_ports ck_scan]

source [file join [file dirname [info script]] okehampton_dmc.common.sdc]

if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}
set core [at_mean_arrival ck_core]
set half [at_mean_arrival ck_half]

# Host lanes
set_input_delay {*}$half -max 1050.0 $host_inputs
set_input_delay {*}$half -min 0.0 $host_inputs
set_output_delay {*}$half -max 1050.0 $host_outputs
set_output_delay {*}$half -min 0.0 $host_outputs

# AXI4-Lite
set_input_delay {*}$half -max 950.0 $axil_inputs
set_input_delay {*}$half -min 0.0 $axil_inputs
set_output_delay {*}$half -max 950.0 $axil_outputs
set_output_delay {*}$half -min 0.0 $axil_outputs

# DFI
set_input_delay {*}$core -max 380.0 $dfi_inputs
set_input_delay {*}$core -min 0.0 $dfi_inputs
set_output_delay {*}$core -max 380.0 $dfi_outputs
set_output_delay {*}$core -min 0.0 $dfi_outputs

# div_sync
set_input_delay {*}$core -max 430.0 [get_ports div_sync]
set_input_delay {*}$core -min 0.0 [get_ports div_sync]

# ck_half_phase
# The host samples this flag with its own ck_core to find the ck_half edge. It is given the DFI's 380 ps,
# because both leave a register at the pins for a neighbour on the same clock.
set_output_delay {*}$core -max 380.0 [get_ports ck_half_phase]
set_output_delay {*}$core -min 0.0 [get_ports ck_half_phase]

# Resets
# A reset is asserted without regard to any clock and feeds only the synchronizers' first stages, here and in
# the four partitions, so it is timed as an asynchronous input. One ck_core period bounds its route across
# the die, and it has no hold check, because its release is synchronized in each level before use.
set_max_delay 952.381 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports
# The ports keep their hold checks here. Setup is timed in shift mode only, because with scan_en held at 0
# no scan input is selected, and a scan output is read only by the tester while it shifts. A chain's end in
# u_sub3 leaves its partition about 580 ps after the clock and crosses 550 um of the top to the west edge.
set_input_delay {*}$core -max 476.190 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 476.190 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
set_false_path -setup -from $scan_inputs
set_false_path -setup -to $scan_outputs

# Partition configuration and status pins
# Each partition captures cfg_ and sts_sel and launches sts_data and sts_summary on its own ck_quarter,
# which div_sync holds in phase with the top's. A partition's timing view relates these pins to ck_core
# at its clock pin, so where the partitions are blocks the paths get back the four ck_core periods of
# ck_quarter, and hold stays at the launch edge. A flat netlist times them on each partition's own
# ck_quarter and takes no exception.
set blocks {}
foreach cell [get_cells -quiet -filter "ref_name == dmc_subchannel" u_sub*] {
    if {![get_property $cell is_hierarchical]} {
        lappend blocks $cell
    }
}
if {[llength $blocks] > 0} {
    set config_pins {}
    set status_pins {}
    foreach block $blocks {
        set config_pins [concat $config_pins [get_pins [get_full_name $block]/cfg_*] [get_pins [get_full_name $block]/sts_sel*]]
        set status_pins [concat $status_pins [get_pins [get_full_name $block]/sts_data*] [get_pins [get_full_name $block]/sts_summary*]]
    }
    set_multicycle_path 4 -setup -end -from [get_clocks ck_quarter] -to $config_pins
    set_multicycle_path 3 -hold -end -from [get_clocks ck_quarter] -to $config_pins
    set_multicycle_path 4 -setup -start -through $status_pins -to [get_clocks ck_quarter]
    set_multicycle_path 3 -hold -start -through $status_pins -to [get_clocks ck_quarter]
}
