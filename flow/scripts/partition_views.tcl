# Timing views and abstract of a level

set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)

# Load one corner only, because a second corner in the session leaks its clock-to-output into the view
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)

# Read the constraints without port drivers and with the tree built
# A driver on the clock port would be counted into every arc of the view.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Extract the routed wires
set spef $::env(VIEWS_DIR)/${design}_$corner.spef
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Write the timing view
set raw $::env(VIEWS_DIR)/${design}_$corner.raw.lib
write_timing_model -library_name ${design}_$corner $raw
puts "partition_views: wrote the $corner view into $raw"

# Write the abstract once
# It blocks M1 to M6 over the whole partition, so the top crosses it on M7 alone.
if {$::env(VIEW_ABSTRACT) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
    puts "partition_views: wrote the abstract $::env(VIEW_ABSTRACT)"
}

# Setup margins that the view's arcs leave out
# The view counts every setup check from the clock pin with the pin clock's uncertainty, while a register on a
# divided clock has a larger one. The top also bounds the resets from its ports with the clock latency ignored,
# which a check arc inside the view can't follow. Each input's missing margin is measured here, on the paths
# that the view summarizes, and added to its setup arcs afterwards.
set clock_ports [dict get {dmc_subchannel {ck_core} okehampton_dmc {ck_core ck_scan}} $design]
set bounded_ports $::env(VIEW_BOUNDED_INPUTS)
set pin_clock [get_clocks ck_core]
set period [get_property $pin_clock period]
set channel [open $sdc]
set text [read $channel]
close $channel
if {![regexp {set_clock_uncertainty -setup ([0-9.]+) \[get_clocks ck_core\]} $text -> pin_uncertainty]} {
    error "partition_views: no setup uncertainty of ck_core in $sdc"
}
set data_inputs {}
foreach port [all_inputs] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] < 0} {
        lappend data_inputs $port
    }
}
set_input_delay 0.0 -clock ck_core $data_inputs
set scale [expr {1e-12 / [sta::unit_scale time]}]
proc slack_ps {port} {
    global scale
    set slack [get_property $port slack_max]
    if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e20} {
        return ""
    }
    return [expr {$slack / $scale}]
}

# Slack of each input at each input slew of the view's tables, with the constraints' uncertainties, with none,
# and for the resets under the top's bound from the port with clock latency ignored
set slews {0 5 10 20 40 80 160 320}
proc slacks {ports} {
    global slews
    set found {}
    foreach slew $slews {
        set_input_transition $slew $ports
        foreach port $ports {
            dict lappend found [get_full_name $port] [slack_ps $port]
        }
    }
    return $found
}
set actual [slacks $data_inputs]
foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0.0 $clock
}

# Time the resets as clocked inputs first, because a level's own constraints may bound them already
if {[llength $bounded_ports] > 0} {
    unset_path_exceptions -setup -from [get_ports $bounded_ports]
}
set bare [slacks $data_inputs]
set bound {}
if {[llength $bounded_ports] > 0} {
    set_max_delay $period -ignore_clock_latency -from [get_ports $bounded_ports]
    set bound [slacks [get_ports $bounded_ports]]
}

# Write one line a port: its name, whether the margin is the clock's or the bound's, and the margin in ps at each slew
set margins $::env(VIEWS_DIR)/${design}_$corner.margins
set channel [open $margins w]
puts $channel "slews $slews"
set count 0
foreach port $data_inputs {
    set name [get_full_name $port]
    set line {}
    if {[dict exists $bound $name]} {
        set kind bound
        set others [dict get $bound $name]
        set offset 0.0
    } else {
        set kind clock
        set others [dict get $actual $name]
        set offset $pin_uncertainty
    }
    foreach free [dict get $bare $name] other $others {
        set margin 0.0
        if {$free ne "" && $other ne ""} {
            set margin [expr {max(0.0, $free - $other - $offset)}]
        }
        lappend line [format %.3f $margin]
    }
    if {[tcl::mathfunc::max {*}$line] > 0.05} {
        puts $channel "$name $kind $line"
        incr count
    }
}
close $channel
puts "partition_views: setup margins for $count inputs in $margins"
