# Partition, functional mode

# ck_core
create_clock -name ck_core -period 952.381 [get_ports ck_core]
set_clock_uncertainty -setup 28.572 [get_clocks ck_core]
set_clock_uncertainty -hold 8.0 [get_clocks ck_core]

# Find the root clock gates by instance name
foreach gate [get_cells -hierarchical -filter "ref_name == ICGx2_ASAP7_75t_R"] {
    set name [get_full_name $gate]
    if {[string match *u_half_gate* $name]} { set half_gate $name }
    if {[string match *u_quarter_gate* $name]} { set quarter_gate $name }
}

# ck_half and ck_quarter
# Each is a divided clock on its root gate's output, never on the phase counter. The gate cell has arcs to GCLK
# from CLK alone, so the latency follows the clock through the gate and not through the enable register.
# Each pulse is one ck_core high phase wide: ck_half rises at the edges where the phase goes to 0 or 2, ck_quarter at 0.
create_generated_clock -name ck_half -source [get_pins $half_gate/CLK] -master_clock ck_core \
    -edges {1 2 5} [get_pins $half_gate/GCLK]
create_generated_clock -name ck_quarter -source [get_pins $quarter_gate/CLK] -master_clock ck_core \
    -edges {1 2 9} [get_pins $quarter_gate/GCLK]
set_clock_uncertainty -setup 57.143 [get_clocks ck_half]
set_clock_uncertainty -hold 8.0 [get_clocks ck_half]
set_clock_uncertainty -setup 114.286 [get_clocks ck_quarter]
set_clock_uncertainty -hold 8.0 [get_clocks ck_quarter]

# Hold the test controls off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] dmc_subchannel.common.sdc]

if {[info commands at_mean_arrival] eq ""} {
    source [file join $::env(SIGNOFF_HOME) sdc.tcl]
}
set core [at_mean_arrival ck_core]
set half [at_mean_arrival ck_half]
set quarter [at_mean_arrival ck_quarter]

# Host port
# The top's request FIFOs and response buses run on ck_core, so a host port path has one ck_core period.
# The partition spends at most 250 ps of it between pin and register.
set_input_delay {*}$core -max 673.810 $host_inputs
set_input_delay {*}$core -min 0.0 $host_inputs
set_output_delay {*}$core -max 673.810 $host_outputs
set_output_delay {*}$core -min 0.0 $host_outputs

# Sparing port
# The sparing controller sits in the top's west column, up to 600 um away, so the partition keeps 200 ps.
set_input_delay {*}$core -max 723.810 $sparing_inputs

# Let the sparing commands change 20 ps after the mean clock arrival at the earliest
# Every spr_cmd_ pin is driven by the top's command stage register beside the partition, and flat timing of
# both levels put the earliest of them 38.5 ps after the mean arrival at FF. From 0 ps, two ends missed hold
# by 1.5 ps with under 5 ps of setup, which no pad fits.
set_input_delay {*}$core -min 20.0 $sparing_inputs
set_output_delay {*}$core -max 723.810 $sparing_outputs
set_output_delay {*}$core -min 0.0 $sparing_outputs

# Configuration and status ports
# The top's ck_quarter stage stands beside the partition. The partition keeps 600 ps.
set_input_delay {*}$quarter -max 3095.238 $config_inputs
set_input_delay {*}$quarter -min 0.0 $config_inputs
set_output_delay {*}$quarter -max 3095.238 $status_outputs
set_output_delay {*}$quarter -min 0.0 $status_outputs

# DFI
# Outputs leave within 420 ps of the register clock. Read data gets 400 ps from pin to register, because
# the DFI's 380 ps and about 100 ps for the top's port buffer and south band fit in the rest of the period.
set_input_delay {*}$core -max 523.810 $dfi_inputs

# Let read data change 60 ps before the mean clock arrival
# At the top, read data counts from the top's own registers, which lead this partition's registers by up to
# about 100 ps once the trunk is routed and the unshared branches are derated. The partition pads these
# paths itself, where the register at the pin has setup to spare, and keeps the top's south band free of
# hold buffers, which crowded it past routing at the top's global route.
set_input_delay {*}$core -min -60.0 $dfi_inputs
set_output_delay {*}$core -max 503.810 $dfi_outputs
set_output_delay {*}$core -min 0.0 $dfi_outputs

# Resets
# Each reset pin feeds only its synchronizer's first stage, which runs on the clock of its own domain, so
# each pin counts from that clock. Against ck_core, the reset into ck_quarter took that clock's 114 ps of
# setup uncertainty in one ck_core period and had no room left for the hold buffers it needs.
set_input_delay {*}$core -max 723.810 [get_ports rst_core_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_core_n]
set_input_delay {*}$half -max 723.810 [get_ports rst_half_n]
set_input_delay {*}$half -min 0.0 [get_ports rst_half_n]
set_input_delay {*}$quarter -max 723.810 [get_ports rst_quarter_n]
set_input_delay {*}$quarter -min 0.0 [get_ports rst_quarter_n]

# div_sync
# The pulse gates the host port and return logic directly, so the partition keeps 350 ps. The top's last
# retiming stage then has 574 ps to reach u_sub3 from the west column.
set_input_delay {*}$core -max 573.810 [get_ports div_sync]
set_input_delay {*}$core -min 0.0 [get_ports div_sync]

# Scan ports
# With scan_en held at 0 these paths carry nothing, and half the period keeps them constrained.
set_input_delay {*}$core -max 476.190 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 476.190 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
