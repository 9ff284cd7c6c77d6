# Clock arrivals

# Return a pin's late arrival in ps, or an empty string where it has none
proc arrival_ps {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
        return ""
    }
    return [expr {$arrival * [sta::unit_scale time] / 1e-12}]
}

# Return a clock pin's late arrival in ps, and stop where the clock doesn't reach it
# A pin without an arrival would otherwise be compared as an empty string, or skipped without a word.
proc clock_pin_arrival_ps {pin} {
    set arrival [arrival_ps $pin]
    if {$arrival eq ""} {
        error "no clock arrival at [get_full_name $pin]"
    }
    return $arrival
}

# Return the mean late arrival in ps over the pins that have one, and stop where none has
proc mean_arrival_ps {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [arrival_ps $pin]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "no clock arrival at any of [llength $pins] pins"
    }
    return [expr {$sum / $count}]
}
