# Partition clock latency

# Load the routed partition at the slow corner with its extracted wires
foreach lib $::env(LATENCY_LIBS) {
    read_liberty $lib
}
read_db $::env(FINAL_ODB)
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
read_sdc constraints/dmc_subchannel.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)

# Average the clock arrival over every register's clock pin
# The top's own tree is balanced to this mean, as the port budgets count from the mean arrival too.
set count 0
set sum 0.0
set low ""
set high ""
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        continue
    }
    incr count
    set sum [expr {$sum + $arrival}]
    if {$low eq "" || $arrival < $low} { set low $arrival }
    if {$high eq "" || $arrival > $high} { set high $arrival }
}
if {$count == 0} {
    error "partition_latency: no register clock pin has an arrival"
}
set mean [expr {$sum / $count}]

# Write the figures in ps
set scale [expr {1e-12 / [sta::unit_scale time]}]
set channel [open $::env(LATENCY_FILE) w]
puts $channel [format "mean_ps %.1f" [expr {$mean / $scale}]]
puts $channel [format "min_ps %.1f" [expr {$low / $scale}]]
puts $channel [format "max_ps %.1f" [expr {$high / $scale}]]
puts $channel "pins $count"
close $channel
puts [format "partition_latency: mean %.1f ps, %.1f to %.1f ps over %d clock pins" \
    [expr {$mean / $scale}] [expr {$low / $scale}] [expr {$high / $scale}] $count]
