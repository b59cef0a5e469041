# Netlist of a placed DEF (NETLIST_DEF, NETLIST_OUT), without the cells that have no signal pins

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEF)] { read_lef $lef }
read_def $::env(NETLIST_DEF)

# Taps, fill and decaps
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
