# Clock tree completion

set script_dir [file dirname [info script]]
source [file join $script_dir clock_tree_hang.tcl]
source [file join $script_dir clock_tree_finish.tcl]
