# Stage netlist

read_db $::env(STAGE_ODB)

# List the cells without function
# Fill, decap and tap cells go, as in the flow's final netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal || [regexp {^(CORE_SPACER|CORE_WELLTAP|CORE_ANTENNACELL|CORE_FEEDTHROUGH|ENDCAP)} $type]} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(STAGE_NETLIST)
puts "stage_netlist: [llength [[ord::get_db_block] getInsts]] instances in $::env(STAGE_ODB), [llength $physical] cell types left out, wrote $::env(STAGE_NETLIST)"
