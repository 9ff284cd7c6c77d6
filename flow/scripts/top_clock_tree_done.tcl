# Top clock tree completion

set script_dir [file dirname [info script]]
source [file join $script_dir clock_tree_hang.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_SL]
set delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_net [$block findNet $::trunk_root_net]
set root_driver ""
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set root_driver $iterm
    }
}
lassign [$root_driver getAvgXY] found root_x root_y

# Take out the buffers that the tree builder put between the clock port and the mux
# The mux's two clock inputs count as two sinks, which the builder gave a tree of two levels (about 40 ps).
set port_net [[$block findBTerm ck_core] getNet]
set port_buffers {}
set pending [list $port_net]
while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match clkbuf_* [$inst getName]]} {
            lappend port_buffers $inst
            lappend pending [[$inst findITerm Y] getNet]
        }
    }
}
foreach buffer $port_buffers {
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $port_buffers [$iterm getInst]] < 0} {
            $iterm disconnect
            $iterm connect $port_net
        }
    }
}
foreach buffer $port_buffers {
    set output_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}
puts "top_clock_tree_done: [llength $port_buffers] buffers taken out between the clock port and the mux"

# Take the SLVT twin of the clock mux
set mux [$root_driver getInst]
set mux_master [[$mux getMaster] getName]
regsub {_(R|L)$} $mux_master {_SL} fast_master
if {$fast_master ne $mux_master} {
    $mux swapMaster [$db findMaster $fast_master]
    puts "top_clock_tree_done: clock mux [$mux getName] swapped from $mux_master to $fast_master"
}

# Take the SLVT twins of the tree builder's buffers
# With the twenty local gates the built tree reached the top's registers about 20 ps after the partitions'
# registers, with no delay buffer in it to take out. The DFI inputs, timed from the top's mean, then lost
# that much inside u_sub3, and the latest registers passed 650 ps. The faster tree starts early, and the
# delay buffers below bring it to the partitions.
set swapped 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    regsub {_(R|L)$} $master {_SL} fast_master
    if {$fast_master ne $master} {
        $inst swapMaster [$db findMaster $fast_master]
        incr swapped
    }
}
puts "top_clock_tree_done: $swapped clock buffers swapped to SLVT"

# Place one buffer on the site grid and drive a new net from it
proc add_clock_buffer {master name x y input_net} {
    set block [ord::get_db_block]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {($x / $site_width) * $site_width}] [expr {($y / $row_height) * $row_height}]
    $buffer setPlacementStatus PLACED
    set output_net [odb::dbNet_create $block ${name}_y]
    $output_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    return $output_net
}

# Buffer each clock port ahead of the mux
# The mux is logic, and every port needs a cell between it and the logic it reaches.
foreach port_name {ck_core ck_scan} {
    set port_net [[$block findBTerm $port_name] getNet]
    set loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set buffered_net [add_clock_buffer $trunk_master port_buffer_$port_name $root_x $root_y $port_net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered_net
    }
    puts "top_clock_tree_done: $port_name buffered ahead of [llength $loads] mux pins"
}

# Find the partitions' clock pins
set pin_x {}
foreach name $::trunk_partitions {
    lassign [[[$block findInst $name] findITerm ck_core] getAvgXY] found x y
    lappend pin_x $x
    set pin_y $y
}

# Run a trunk segment from a net to a point, repeated in even steps of 100 um at most
# Each step costs a buffer's delay, but a longer one costs more on M6 at global route (about 85 ps for 160 um).
proc run_trunk {master name net from_x to_x y} {
    set steps [expr {max(1, int(ceil(abs(double($to_x - $from_x)) / [ord::microns_to_dbu 100.0])))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$from_x + $step * ($to_x - $from_x) / $steps}]
        set net [add_clock_buffer $master ${name}_$step $x $y $net]
    }
    return $net
}

# Run the trunk 3 um outside the partitions' clock pins
# With the pins on the partitions' south edges that is the middle of the band under them, where no signal
# wiring runs east to west. The trunk starts at the mux, runs to the middle of the row and splits there into
# two branches, each of which splits again between the pins of two partitions.
set partition_box [[$block findInst [lindex $::trunk_partitions 0]] getBBox]
if {$pin_y < ([$partition_box yMin] + [$partition_box yMax]) / 2} {
    set trunk_y [expr {$pin_y - [ord::microns_to_dbu 3.0]}]
} else {
    set trunk_y [expr {$pin_y + [ord::microns_to_dbu 3.0]}]
}
set center_x [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2}]
set left_x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}]
set right_x [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]
set net [add_clock_buffer $trunk_master trunk_root $root_x $trunk_y $root_net]
set center_net [run_trunk $trunk_master trunk_main $net $root_x $center_x $trunk_y]
set left_net [run_trunk $trunk_master trunk_left $center_net $center_x $left_x $trunk_y]
set right_net [run_trunk $trunk_master trunk_right $center_net $center_x $right_x $trunk_y]

# Drive each partition pin from a buffer right above it
# The router keeps clock nets on the trunk's layers only where they reach no block pin, so the branches end
# on these buffers and only the last microns run on lower layers.
foreach name $::trunk_partitions x $pin_x branch [list $left_net $left_net $right_net $right_net] {
    set pin_net [add_clock_buffer $trunk_master trunk_pin_$name $x $trunk_y $branch]
    [[$block findInst $name] findITerm ck_core] connect $pin_net
}
set trunk_count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] trunk_*]]
puts "top_clock_tree_done: trunk of $trunk_count buffers to [join $::trunk_partitions {, }]"

# Run a branch of its own up the west column to the SRAMs' leaf buffers
# No register on the SRAMs' ungated clock lies within 140 um of them, so their leaf buffers hung on a far
# register leaf's feed (685.6 ps at the remap log), and that long wire made the leaf's own registers late too.
# The mux sits at the column's foot. The branch starts beside it, so that the root net carries no long wire,
# and leaves the root net with the top's own tree, so the delay buffers below serve both. Each SRAM is then
# padded to the top's registers further down.
set sram_leaves {}
foreach inst [$block getInsts] {
    if {[string match sram_clock_leaf_* [$inst getName]]} {
        lassign [[$inst findITerm A] getAvgXY] found x y
        lappend sram_leaves [list $y $x $inst]
    }
}
set branch_x [expr {$root_x + [ord::microns_to_dbu 4.0]}]
set branch_y $root_y
set branch_net [add_clock_buffer $leaf_master sram_branch_0 $branch_x $branch_y $root_net]
set branch_count 1
foreach entry [lsort -integer -index 0 $sram_leaves] {
    lassign $entry leaf_y leaf_x leaf
    set steps [expr {max(1, int(ceil(abs(double($leaf_y - $branch_y)) / [ord::microns_to_dbu 60.0])))}]
    for {set step 1} {$step <= $steps} {incr step} {
        set y [expr {$branch_y + $step * ($leaf_y - $branch_y) / $steps}]
        set branch_net [add_clock_buffer $leaf_master sram_branch_$branch_count $branch_x $y $branch_net]
        incr branch_count
    }
    set branch_y $leaf_y
    set input [$leaf findITerm A]
    $input disconnect
    $input connect $branch_net
}
puts "top_clock_tree_done: [llength $sram_leaves] SRAM leaves on a branch of $branch_count buffers up the west column"

# Give the trunk wide wires on M6 and M7
# 0.16 um is the first wide width that the layers' width table allows, and wires from 0.033 um up need
# 0.072 um spacing. It has a fifth of the default width's resistance for about 1.4 times its capacitance,
# which the 100 um steps above turn into about 15 ps less a step. The band carries no other wiring along
# the trunk, so the wide wires can run straight; in the strip's south rows they had found no straight run.
# The short nets from the pin buffers to the partitions' pins keep the default rule.
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
set trunk_nets 0
foreach inst [$block getInsts] {
    if {[string match trunk_* [$inst getName]] && ![string match trunk_pin_* [$inst getName]]} {
        assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
        incr trunk_nets
    }
}
puts "top_clock_tree_done: $trunk_nets trunk nets on wide wires"
detailed_placement

# Load the clock arrival procedures
source [file join $script_dir clock_arrivals.tcl]

# Time the tree on the placement
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set top_pins {}
foreach pin [all_registers -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] ne "dmc_subchannel"} {
        lappend top_pins $pin
    }
}
set partition_pins [get_pins [lmap name $::trunk_partitions {string cat $name/ck_core}]]

# Delay the top's own tree until its registers meet the partitions' registers
# A partition's registers sit the mean latency inside it behind its pin. Each delay buffer goes between the
# root and every load but the trunk, beside the mux.
set file [open $::env(PARTITION_LATENCY)]
regexp {mean_ps ([0-9.]+)} [read $file] -> inside_ps
close $file
for {set round 0} {$round < 12} {incr round} {
    set target_ps [expr {[mean_arrival_ps $partition_pins] + $inside_ps}]
    set top_ps [mean_arrival_ps $top_pins]
    puts [format "top_clock_tree_done: partitions' registers %.1f ps, top's registers %.1f ps" $target_ps $top_ps]
    if {$target_ps - $top_ps < 12.0} {
        break
    }
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "trunk_root"} {
            lappend loads $iterm
        }
    }
    set delayed_net [odb::dbNet_create $block top_clock_delay_${round}_in]
    $delayed_net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $delayed_net
    }
    set delay [odb::dbInst_create $block $delay_master top_clock_delay_$round]
    $delay setLocation [expr {($root_x / $site_width) * $site_width}] [expr {($root_y / $row_height) * $row_height}]
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $root_net
    [$delay findITerm Y] connect $delayed_net
    detailed_placement
    estimate_parasitics -placement
}

# Pad each SRAM's leaf to the top's registers
# The branch has fewer levels than the tree, so each SRAM's leaf buffer gets delay buffers ahead of it until
# its clock pin is within 10 ps of the top's mean register arrival.
source [file join $script_dir sram_clock_pads.tcl]
pad_sram_leaves sram_clock_pad {
    detailed_placement
    estimate_parasitics -placement
}

source [file join $script_dir clock_tree_finish.tcl]
